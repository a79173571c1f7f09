#!/usr/bin/env python3
import json
import sys
from collections import defaultdict, deque

SYNCHRONIZER_FILE = "dfe_reset_sync.sv"
ASYNC_PINS = {"ARST", "SET", "CLR", "ALOAD", "AD"}
FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre",
         "$aldff", "$aldffe", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff"}
CONSTANTS = {"0", "1", "x", "z"}


def source_of(cell):
    return cell.get("attributes", {}).get("src", "?").split("|")[0]


def main(path):
    with open(path) as handle:
        design = json.load(handle)
    top = [name for name, module in design["modules"].items()
           if module.get("attributes", {}).get("top") not in (None, 0, "0", "00000000000000000000000000000000")]
    if len(top) != 1:
        print(f"RESET DATA FAIL: no single top module in {path}")
        return 1
    module = design["modules"][top[0]]
    cells = module["cells"]

    # NET LOADS
    loads = defaultdict(list)
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin, "input") != "output":
                for bit in bits:
                    if bit not in CONSTANTS:
                        loads[bit].append((name, pin))
    outputs = {}
    for name, port in module["ports"].items():
        if port["direction"] == "output":
            for bit in port["bits"]:
                if bit not in CONSTANTS:
                    outputs[bit] = name

    # SYNCHRONIZER OUTPUTS
    # A stage is a flop with an asynchronous load described in the synchronizer's file, so its output can
    # rise at any time. It may drive asynchronous pins. The one load allowed on a data pin is a plain copy
    # clocked by the synchronizer's own clock, whose output then asserts at a clock edge.
    clock_of = {}
    for name, cell in cells.items():
        if cell["type"] in FLOPS and SYNCHRONIZER_FILE in source_of(cell) and \
                ASYNC_PINS & set(cell["connections"]):
            for bit in cell["connections"]["Q"]:
                clock_of[bit] = (tuple(cell["connections"]["CLK"]), name)
    clocks = {clock for clock, _ in clock_of.values()}
    names = sorted({name for _, name in clock_of.values()})
    if len(clocks) < 2:
        print(f"RESET DATA FAIL: synchronizer stages in {len(clocks)} clocks, expected both clocks ({names})")
        return 1
    print(f"{len(names)} synchronizers: " + ", ".join(name.replace("$driver$", "") for name in names))

    # FORWARD FROM EACH OUTPUT
    faults = defaultdict(set)
    copies = 0
    for start, (clock, synchronizer) in sorted(clock_of.items()):
        seen = {start}
        queue = deque([start])
        while queue:
            bit = queue.popleft()
            if bit in outputs:
                faults[("output " + outputs[bit], "")].add(synchronizer)
            for name, pin in loads[bit]:
                cell = cells[name]
                kind = cell["type"]
                if pin in ASYNC_PINS or pin == "CLK" and kind in FLOPS:
                    continue
                if kind in FLOPS:
                    copy = (bit == start and pin == "D" and tuple(cell["connections"]["CLK"]) == clock
                            and not {"EN", "SRST"} & set(cell["connections"]))
                    if copy:
                        copies += 1
                    else:
                        faults[(name.replace("$driver$", ""), source_of(cell))].add(synchronizer)
                    continue
                if not kind.startswith("$") or kind.startswith("$mem"):
                    faults[(f"{name} pin {pin}", source_of(cell))].add(synchronizer)
                    continue
                for out_pin, direction in cell.get("port_directions", {}).items():
                    if direction == "output":
                        for out_bit in cell["connections"][out_pin]:
                            if out_bit not in CONSTANTS and out_bit not in seen:
                                seen.add(out_bit)
                                queue.append(out_bit)

    for (load, where), synchronizers in sorted(faults.items()):
        taken = ", ".join(sorted(name.replace("$driver$", "") for name in synchronizers))
        print(f"fault: {load} ({where}) takes {taken} as data")
    if faults:
        print(f"RESET DATA FAIL: {len(faults)} loads take a reset synchronizer output as data")
        return 1
    print(f"RESET DATA PASS: {len(clock_of)} synchronizer output bits, {copies} register stages, no other data load")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
