#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")

# Taps, fill and decap carry no logic and are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_of_verilog(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        yield match[1]


def masters_of_def(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        return
    for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section[1], re.M):
        yield match[1]


def main():
    parser = argparse.ArgumentParser(description="Counts the standard cells of a netlist or DEF by threshold voltage.")
    parser.add_argument("design", help="a gate netlist (.v) or a DEF")
    parser.add_argument("--max-slvt", type=float, default=35.0, help="largest SLVT share in percent (default 35)")
    args = parser.parse_args()

    with open(args.design) as handle:
        text = handle.read()
    masters = masters_of_def(text) if args.design.endswith(".def") else masters_of_verilog(text)

    counts = Counter()
    for master in masters:
        match = CELL.match(master)
        if match and not PHYSICAL.match(master):
            counts[FLAVOURS[match[2]]] += 1
    total = sum(counts.values())
    if not total:
        print(f"{args.design}: no ASAP7 standard cell found", file=sys.stderr)
        return 1

    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for flavour in ("LVT", "RVT", "SLVT"):
        print(f"{flavour:8} {counts[flavour]:8d} {100.0 * counts[flavour] / total:6.1f}%")
    print(f"{'total':8} {total:8d}")

    slvt = 100.0 * counts["SLVT"] / total
    if slvt > args.max_slvt:
        print(f"FAIL: SLVT is {slvt:.1f}% of the cells, over {args.max_slvt:g}%")
        return 1
    print(f"PASS: SLVT is {slvt:.1f}% of the cells, at most {args.max_slvt:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
