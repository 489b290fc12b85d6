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


EDGES = ("north", "east", "south", "west")


def edge_order(pins, die):
    places = {edge: [] for edge in EDGES + ("inside",)}
    for name, pin in pins.items():
        edge = side(pin, die)
        # Midpoints, so that a pin's order does not depend on its width
        along = pin[1] + pin[3] if edge in ("north", "south") else pin[2] + pin[4]
        places[edge].append((along, name))
    return {edge: sorted(entries) for edge, entries in places.items()}


def compare_order(reference_def, layout_def):
    _, die_reference, pins_reference, _ = read_def(reference_def)
    _, die_layout, pins_layout, _ = read_def(layout_def)
    faults = []
    only_reference = sorted(set(pins_reference) - set(pins_layout))
    only_layout = sorted(set(pins_layout) - set(pins_reference))
    if only_reference:
        faults.append(f"{len(only_reference)} pins only in the reference: {only_reference[:10]}")
    if only_layout:
        faults.append(f"{len(only_layout)} pins only in the layout: {only_layout[:10]}")
    order_reference = edge_order(pins_reference, die_reference)
    order_layout = edge_order(pins_layout, die_layout)
    edge_reference = {name: edge for edge, entries in order_reference.items() for _, name in entries}
    edge_layout = {name: edge for edge, entries in order_layout.items() for _, name in entries}

    moved = [name for name in sorted(set(edge_reference) & set(edge_layout))
             if edge_reference[name] != edge_layout[name]
             and "inside" not in (edge_reference[name], edge_layout[name])]
    for name in moved[:10]:
        faults.append(f"{name} is on the {edge_reference[name]} edge of the reference "
                      f"and the {edge_layout[name]} edge of the layout")
    if len(moved) > 10:
        faults.append(f"{len(moved) - 10} more pins changed edge")
    for label, order in (("reference", order_reference), ("layout", order_layout)):
        if order["inside"]:
            faults.append(f"pins on no edge of the {label}: {[name for _, name in order['inside']][:10]}")

    summary = []
    for edge in EDGES:
        names_reference = [name for _, name in order_reference[edge]]
        names_layout = [name for _, name in order_layout[edge]]
        ties = [f"{first} and {second} share one place on the {edge} edge of the {label}"
                for label, entries in (("reference", order_reference[edge]), ("layout", order_layout[edge]))
                for (along, first), (next_along, second) in zip(entries, entries[1:])
                if along == next_along]
        faults.extend(ties)

        # Pins that are missing or on another edge are reported above and left out here
        common = set(names_reference) & set(names_layout)
        sequence_reference = [name for name in names_reference if name in common]
        sequence_layout = [name for name in names_layout if name in common]
        differ = [(index, first, second) for index, (first, second)
                  in enumerate(zip(sequence_reference, sequence_layout)) if first != second]
        if differ:
            shown = "; ".join(f"place {index + 1} {first} in the reference, {second} in the layout"
                              for index, first, second in differ[:4])
            faults.append(f"{edge} edge order differs at {len(differ)} places: {shown}")

        counts = f"{len(names_reference)} pins"
        if len(names_layout) != len(names_reference):
            counts += f" in the reference, {len(names_layout)} in the layout"
        if len(common) != len(names_reference) or len(common) != len(names_layout):
            result = "pins differ"
        elif ties or differ:
            result = "order differs"
        else:
            result = "order kept"
        summary.append(f"{edge}: {counts}, {result}")

    for line in summary:
        print(line)
    for fault in faults[:50]:
        print(f"FAIL {fault}")
    if faults:
        print(f"pin order check failed: {len(faults)} faults")
        return 1
    print("pin order check passed")
    return 0


def main():
    parser = argparse.ArgumentParser(
        description="Compare the pins and macros of A0 and B0 in chip coordinates, "
                    "or the order of the pins along each edge of two outlines.")
    parser.add_argument("a0_def")
    parser.add_argument("b0_def")
    mode = parser.add_mutually_exclusive_group()
    mode.add_argument("--same", action="store_true",
                      help="the two layouts are one revision, before and after an ECO: die, pins and macros equal")
    mode.add_argument("--order", action="store_true",
                      help="the first file is the reference and the second a layout in another outline: "
                           "every pin on the same edge and in the same order along it")
    args = parser.parse_args()
    if args.order:
        return compare_order(args.a0_def, args.b0_def)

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
