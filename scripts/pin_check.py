#!/usr/bin/env python3

import argparse
import re
import sys


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if section is None:
        raise ValueError(f"{path}: no PINS section")
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if name is None or "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if layer is None or placed is None:
            raise ValueError(f"{path}: pin {name.group(1)} is not placed")
        x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
        px, py = int(placed.group(1)), int(placed.group(2))
        corners = [rotate(x, y, placed.group(3)) for x, y in ((x0, y0), (x1, y1))]
        xs = sorted(px + x for x, _ in corners)
        ys = sorted(py + y for _, y in corners)
        pins[name.group(1).replace("\\", "")] = (layer.group(1), xs[0], ys[0], xs[1], ys[1])
    macros = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                          entry, re.S)
        if match and match.group(2).startswith("fakeram"):
            macros[match.group(1)] = (int(match.group(3)), int(match.group(4)), match.group(5))
    return units, die, pins, macros


def rotate(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
    }[orient]


def side(pin, die):
    _, x0, y0, x1, y1 = pin
    if x0 <= die[0]:
        return "west"
    if x1 >= die[2]:
        return "east"
    if y0 <= die[1]:
        return "south"
    if y1 >= die[3]:
        return "north"
    return "inside"


def main():
    parser = argparse.ArgumentParser(
        description="Compare the pins and macros of A0 and B0 in chip coordinates.")
    parser.add_argument("a0_def")
    parser.add_argument("b0_def")
    parser.add_argument("--same", action="store_true",
                        help="the two layouts are one revision, before and after an ECO: die, pins and macros equal")
    args = parser.parse_args()

    units, die_a, pins_a, macros_a = read_def(args.a0_def)
    units_b, die_b, pins_b, macros_b = read_def(args.b0_def)
    faults = []
    if args.same:
        if (units, die_a) != (units_b, die_b):
            faults.append(f"die differs: {die_a} and {die_b}")
        for name in sorted(set(pins_a) | set(pins_b)):
            if pins_a.get(name) != pins_b.get(name):
                faults.append(f"pin {name}: {pins_a.get(name)} and {pins_b.get(name)}")
        if macros_a != macros_b:
            faults.append("macros moved or differ")
        print(f"{len(pins_a)} pins, {len(macros_a)} macros compared")
        for fault in faults[:50]:
            print(f"FAIL {fault}")
        print(f"pin check failed: {len(faults)} faults" if faults else "pin check passed")
        return 1 if faults else 0
    if units != units_b:
        faults.append(f"database units differ: {units} and {units_b}")
    width = die_a[2] - die_a[0]
    strip = width - (die_b[2] - die_b[0])
    if abs(strip * 20 - width) > 20:
        faults.append(f"B0 is {strip / units} um narrower than A0, not W/20 = {width / 20 / units} um")
    if (die_a[1], die_a[3]) != (die_b[1], die_b[3]):
        faults.append("the revisions differ in height")
    if die_a[0] != 0 or die_b[0] != 0:
        faults.append("a revision does not have its origin at its own west edge")
    if set(pins_a) != set(pins_b):
        faults.append(f"pins only in A0: {sorted(set(pins_a) - set(pins_b))[:10]}, "
                      f"only in B0: {sorted(set(pins_b) - set(pins_a))[:10]}")

    kept = 0
    west_a = []
    west_b = []
    for name in sorted(set(pins_a) & set(pins_b)):
        pin_a = pins_a[name]
        pin_b = pins_b[name]
        edge_a = side(pin_a, die_a)
        edge_b = side(pin_b, die_b)
        if edge_a != edge_b:
            faults.append(f"{name} is on the {edge_a} edge of A0 and the {edge_b} edge of B0")
            continue
        if edge_a == "inside":
            faults.append(f"{name} lies on no edge")
            continue
        if edge_a != "west" and pin_a[1] < die_a[0] + strip:
            faults.append(f"{name} lies in A0's west strip")
        if edge_a == "west":
            if pin_a[0] != pin_b[0] or (pin_a[2], pin_a[4]) != (pin_b[2], pin_b[4]):
                faults.append(f"west pin {name} moved in y or changed layer")
            west_a.append((pin_a[2], name))
            west_b.append((pin_b[2], name))
            continue
        # B0 sits one strip east of A0's origin in the chip
        shifted = (pin_b[0], pin_b[1] + strip, pin_b[2], pin_b[3] + strip, pin_b[4])
        if shifted != pin_a:
            faults.append(f"{name} moved: A0 {pin_a}, B0 in chip coordinates {shifted}")
        kept += 1
    if [name for _, name in sorted(west_a)] != [name for _, name in sorted(west_b)]:
        faults.append("the west pins changed order")

    for name, (x, y, orient) in macros_a.items():
        if name not in macros_b:
            faults.append(f"macro {name} is missing in B0")
        elif macros_b[name] != (x - strip, y, orient):
            faults.append(f"macro {name} moved: A0 {(x, y, orient)}, B0 {macros_b[name]}")

    print(f"strip {strip / units} um, {kept} kept-edge pins, {len(west_a)} west pins, "
          f"{len(macros_a)} macros")
    for fault in faults[:50]:
        print(f"FAIL {fault}")
    if faults:
        print(f"pin check failed: {len(faults)} faults")
        return 1
    print("pin check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
