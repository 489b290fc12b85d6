#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Write a copy of a DEF with the placements of two pins exchanged.")
    parser.add_argument("input_def")
    parser.add_argument("output_def")
    parser.add_argument("first_pin")
    parser.add_argument("second_pin")
    args = parser.parse_args()
    if args.first_pin == args.second_pin:
        sys.exit(f"swap_pins: {args.first_pin} given twice")

    with open(args.input_def) as handle:
        text = handle.read()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if section is None:
        sys.exit(f"swap_pins: {args.input_def} has no PINS section")

    placements = {}
    entries = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET[^;]*;", re.M)
    for entry in entries.finditer(text, section.start(1), section.end(1)):
        name = entry.group(1).replace("\\", "")
        if name not in (args.first_pin, args.second_pin):
            continue
        if name in placements:
            sys.exit(f"swap_pins: pin {name} appears twice in {args.input_def}")
        placed = list(re.finditer(r"\+ (?:PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) \S+", entry.group(0)))
        if len(placed) != 1:
            sys.exit(f"swap_pins: pin {name} has {len(placed)} placements, not one")
        placements[name] = (entry.start() + placed[0].start(), entry.start() + placed[0].end())

    missing = [name for name in (args.first_pin, args.second_pin) if name not in placements]
    if missing:
        sys.exit(f"swap_pins: no pin {' or '.join(missing)} in {args.input_def}")

    first, second = sorted(placements.values())
    swapped = (text[:first[0]] + text[second[0]:second[1]] + text[first[1]:second[0]]
               + text[first[0]:first[1]] + text[second[1]:])
    with open(args.output_def, "w") as handle:
        handle.write(swapped)
    print(f"{args.first_pin} and {args.second_pin} exchanged in {args.output_def}")


if __name__ == "__main__":
    main()
