#!/usr/bin/env python3

import argparse
import sys

from pin_check import read_def, side


def edge_order(path):
    _, die, pins, _ = read_def(path)
    edges = {"north": [], "south": [], "east": [], "west": []}
    for name, pin in pins.items():
        edge = side(pin, die)
        if edge not in edges:
            raise ValueError(f"{path}: pin {name} is not on an edge")
        _, x0, y0, x1, y1 = pin
        position = x0 + x1 if edge in ("north", "south") else y0 + y1
        edges[edge].append((position, name))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in edges.items()}


def main():
    parser = argparse.ArgumentParser(description="each edge's pins in order along the edge")
    parser.add_argument("layout", help="DEF whose pin order is kept")
    parser.add_argument("output")
    arguments = parser.parse_args()
    try:
        edges = edge_order(arguments.layout)
    except ValueError as error:
        sys.exit(str(error))
    with open(arguments.output, "w") as handle:
        for edge, names in edges.items():
            for name in names:
                handle.write(f"{edge} {name}\n")
    print(", ".join(f"{edge} {len(names)}" for edge, names in edges.items()))


if __name__ == "__main__":
    main()
