#!/usr/bin/env python3
import csv
import sys


FIELDS = ["pin", "direction", "use", "layer", "x_um", "y_um", "width_um", "height_um", "edge"]
# Only notch-wall pins may move. The supply straps are held as well, because they meet the chip's straps.
FREE_EDGE = "notch wall"


def read_pins(path):
    pins = {}
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        if reader.fieldnames != FIELDS:
            raise ValueError(f"{path}: header is {reader.fieldnames}, expected {FIELDS}")
        for row in reader:
            shape = (row["edge"], row["layer"], float(row["x_um"]), float(row["y_um"]),
                     float(row["width_um"]), float(row["height_um"]))
            pins.setdefault(row["pin"], []).append(shape)
    if not pins:
        raise ValueError(f"{path}: no pins")
    return pins


def kept(shapes):
    return sorted(shape for shape in shapes if shape[0] != FREE_EDGE)


def describe(shapes):
    if not shapes:
        return "none"
    return "; ".join(f"{edge} {layer} ({x:.4f}, {y:.4f}) {width:.4f} x {height:.4f}"
                     for edge, layer, x, y, width, height in shapes)


def main():
    if len(sys.argv) != 3:
        print("usage: compare_pins.py FIRST.csv SECOND.csv", file=sys.stderr)
        return 1
    first_path, second_path = sys.argv[1:]
    try:
        first = read_pins(first_path)
        second = read_pins(second_path)
    except (OSError, ValueError, KeyError) as error:
        print(f"PIN COMPARISON FAIL: {error}")
        return 1

    faults = []
    for name in sorted(set(first) | set(second)):
        if name not in second:
            faults.append(f"missing {name}: not in {second_path}")
            continue
        if name not in first:
            faults.append(f"missing {name}: not in {first_path}")
            continue
        if kept(first[name]) != kept(second[name]):
            faults.append(f"moved {name}: {describe(kept(first[name]))} -> {describe(kept(second[name]))}")

    kept_count = sum(1 for shapes in first.values() if kept(shapes))
    if kept_count == 0:
        print(f"PIN COMPARISON FAIL: {first_path} has no kept pin")
        return 1
    free = [name for name, shapes in first.items() if not kept(shapes)]
    moved = [name for name in free if name in second and sorted(first[name]) != sorted(second[name])]

    for fault in faults:
        print(fault)
    if faults:
        print(f"PIN COMPARISON FAIL: {len(faults)} pins moved or missing, of {kept_count} kept pins")
        return 1
    print(f"PIN COMPARISON PASS: {kept_count} kept pins in place, {len(moved)} of {len(free)} notch-wall pins moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
