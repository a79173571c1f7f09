#!/usr/bin/env python3
"""The pin list of an outline against the interface specification's port tables.

Every table of doc/interface.rst whose header reads 'port direction width meaning' names ports with
their direction and width. Each port bit must stand in the pin list (pins.csv of make views) with
that direction, and the list may hold no other signal pin; the supplies are its only other pins.
The notch-wall ports (cmp_*) are counted apart, since the second outline moves them.
"""
import csv
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: interface_pins.py INTERFACE.rst PINS.csv")
spec_path, pins_path = sys.argv[1:]

ports = {}
with open(spec_path) as stream:
    lines = stream.read().split("\n")
for index, line in enumerate(lines):
    if not re.match(r"^port\s+direction\s+width\s+meaning\s*$", line):
        continue
    if index == 0 or not lines[index - 1].startswith("=") or not lines[index + 1].startswith("="):
        sys.exit(f"INTERFACE PINS FAIL: {spec_path}:{index + 1}: a port table header outside a table rule")
    row = index + 2
    while row < len(lines) and not lines[row].startswith("="):
        text = lines[row]
        if text and not text[0].isspace():
            match = re.match(r"^(\w+)\s+(in|out)\s+(\d+)\s", text + " ")
            if not match:
                sys.exit(f"INTERFACE PINS FAIL: {spec_path}:{row + 1}: unparsed port row: {text}")
            name, direction, width = match.group(1), match.group(2), int(match.group(3))
            if name in ports:
                sys.exit(f"INTERFACE PINS FAIL: {spec_path}:{row + 1}: port {name} named twice")
            ports[name] = (direction, width)
        row += 1
    if row >= len(lines):
        sys.exit(f"INTERFACE PINS FAIL: {spec_path}: a port table has no closing rule")
if not ports:
    sys.exit(f"INTERFACE PINS FAIL: no port table in {spec_path}")

expected = {}
for name, (direction, width) in ports.items():
    bits = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
    for bit in bits:
        expected[bit] = "input" if direction == "in" else "output"

pins = {}
supplies = set()
with open(pins_path, newline="") as stream:
    for row in csv.DictReader(stream):
        if row["use"] in ("power", "ground"):
            supplies.add(row["pin"])
            continue
        if row["use"] != "signal":
            sys.exit(f"INTERFACE PINS FAIL: {pins_path}: pin {row['pin']} of use {row['use']}")
        pins[row["pin"]] = row["direction"]
if not pins:
    sys.exit(f"INTERFACE PINS FAIL: no signal pin in {pins_path}")

faults = []
for bit in sorted(set(expected) - set(pins)):
    faults.append(f"missing {bit}: in the interface, not in the pin list")
for bit in sorted(set(pins) - set(expected)):
    faults.append(f"extra {bit}: in the pin list, not in the interface")
for bit in sorted(set(pins) & set(expected)):
    if pins[bit] != expected[bit]:
        faults.append(f"direction {bit}: {pins[bit]} in the pin list, {expected[bit]} in the interface")
for fault in faults:
    print(fault)
wall = sum(1 for bit in expected if bit.startswith("cmp_"))
if faults:
    sys.exit(f"INTERFACE PINS FAIL: {len(faults)} differences over {len(expected)} port bits")
print(f"INTERFACE PINS PASS: {len(ports)} ports, {len(expected)} bits ({len(expected) - wall} kept, {wall} cmp_), "
      f"each in the pin list with its direction; supplies {', '.join(sorted(supplies))}")
