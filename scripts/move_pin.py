#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Write a copy of a DEF with one pin moved along x by a number of database units.")
    parser.add_argument("input_def")
    parser.add_argument("output_def")
    parser.add_argument("pin")
    parser.add_argument("shift", type=int)
    args = parser.parse_args()

    with open(args.input_def) as handle:
        text = handle.read()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if section is None:
        sys.exit(f"move_pin: {args.input_def} has no PINS section")

    entries = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET[^;]*;", re.M)
    found = [entry for entry in entries.finditer(text, section.start(1), section.end(1))
             if entry.group(1).replace("\\", "") == args.pin]
    if len(found) != 1:
        sys.exit(f"move_pin: pin {args.pin} appears {len(found)} times in {args.input_def}")
    entry = found[0]
    placed = list(re.finditer(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry.group(0)))
    if len(placed) != 1:
        sys.exit(f"move_pin: pin {args.pin} has {len(placed)} placements, not one")
    match = placed[0]
    moved = f"+ {match.group(1)} ( {int(match.group(2)) + args.shift} {match.group(3)} )"
    start = entry.start() + match.start()
    with open(args.output_def, "w") as handle:
        handle.write(text[:start] + moved + text[entry.start() + match.end():])
    print(f"{args.pin} moved by {args.shift} units along x in {args.output_def}")


if __name__ == "__main__":
    main()
