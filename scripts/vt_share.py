#!/usr/bin/env python3
import re
import sys
from collections import Counter

LIMIT = 0.25
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

if len(sys.argv) != 2:
    sys.exit("usage: vt_share.py NETLIST")

counts = Counter()
instance = re.compile(r"^\s*([A-Za-z]\w*_ASAP7_75t_(R|L|SL|SRAM))\s+\S+\s*\(")
with open(sys.argv[1]) as netlist:
    for line in netlist:
        match = instance.match(line)
        if match and not match.group(1).startswith(PHYSICAL):
            counts[match.group(2)] += 1

total = sum(counts.values())
if total == 0:
    sys.exit("FAIL no standard cells found in " + sys.argv[1])
share = counts["SL"] / total
flavors = ", ".join(f"{flavor}VT {counts[flavor]}" for flavor in ("L", "R", "SL") if counts[flavor])
print(f"cells {total}: {flavors}; SLVT share {100 * share:.1f}% (limit {100 * LIMIT:.0f}%)")
if share > LIMIT:
    sys.exit(f"FAIL SLVT share {100 * share:.1f}% is above {100 * LIMIT:.0f}%")
