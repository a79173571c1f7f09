#!/usr/bin/env python3
"""Flip-flops left out of the scan chains, held to the plan's exceptions.

The plan (section Clocks and scan) keeps the reset synchronizer stages, the 12 valid and ready port
flip-flops of the core and reg_ack as plain flip-flops, because the kit has no scan flip-flop with
an asynchronous reset. This check lists every flip-flop of a netlist that is not a scan flip-flop
and compares the list with scripts/nonscan_flops.txt, which names each with its reason. A flop that
is missing from the list or a listed flop that is not found fails, as does a netlist without any
scan flip-flop.
"""
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: nonscan_flops.py NETLIST LIST")
netlist_path, list_path = sys.argv[1:]

REASONS = {
    "reset_sync": "a stage of a reset synchronizer (dfe_reset_sync), cleared asynchronously",
    "port_clear": "a core valid or ready port flip-flop, cleared asynchronously by the core reset",
    "reg_ack": "the register port's acknowledge, cleared asynchronously by the register reset",
}

listed = {}
with open(list_path) as stream:
    for number, line in enumerate(stream, 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 2 or fields[1] not in REASONS:
            sys.exit(f"NONSCAN FAIL: {list_path}:{number}: unparsed line: {line}")
        if fields[0] in listed:
            sys.exit(f"NONSCAN FAIL: {list_path}:{number}: {fields[0]} listed twice")
        listed[fields[0]] = fields[1]
if not listed:
    sys.exit(f"NONSCAN FAIL: no flop listed in {list_path}")

# ASAP7 flip-flops are DFF* (plain) and SDF* (scan); latches and clock gates are not flip-flops here.
instance = re.compile(r"^\s*((DFF|SDF)\w*_ASAP7_75t_(?:R|L|SL))\s+(\\\S+|\S+)\s*\(")
plain = {}
scan = 0
with open(netlist_path) as stream:
    for line in stream:
        match = instance.match(line)
        if not match:
            continue
        cell, kind, name = match.group(1), match.group(2), match.group(3)
        if name.startswith("\\"):
            name = name[1:]
        if kind == "SDF":
            scan += 1
        else:
            plain[name] = cell
if scan == 0:
    sys.exit(f"NONSCAN FAIL: no scan flip-flop in {netlist_path}")

unlisted = sorted(set(plain) - set(listed))
missing = sorted(set(listed) - set(plain))
counts = {}
for name in plain:
    if name in listed:
        counts[listed[name]] = counts.get(listed[name], 0) + 1
summary = ", ".join(f"{counts.get(key, 0)} {key}" for key in REASONS)
for name in unlisted:
    print(f"unlisted plain flip-flop {name} ({plain[name]})")
for name in missing:
    print(f"listed flop not found as a plain flip-flop: {name}")
if unlisted or missing:
    sys.exit(f"NONSCAN FAIL: {len(unlisted)} unlisted and {len(missing)} missing of {len(listed)} listed; "
             f"{scan} scan flip-flops")
print(f"NONSCAN PASS: {scan} scan flip-flops, {len(plain)} plain ones, all listed ({summary})")
