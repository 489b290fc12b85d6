#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path


def drop_ports(text, ports):
    for port in ports:
        header = re.compile(rf"^(\s*){re.escape(port)},\n", re.M)
        declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)};", re.M)
        text, found_header = header.subn("", text, count=1)
        text, found_declaration = declaration.subn(rf"\1wire\2 {port};", text, count=1)
        if not (found_header and found_declaration):
            raise SystemExit(f"output {port} is not a middle port of the netlist's top")
    return text


# The first instance of the cell gets two of its input pins exchanged, which
# must make the netlist differ from the RTL.
def swap_pins(text, cell, first, second):
    match = re.search(rf"^\s*({re.escape(cell)}\w*)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
    if match is None:
        raise SystemExit(f"no instance of {cell} in the netlist")
    body = match.group(3)
    for pin in (first, second):
        if f".{pin}(" not in body:
            raise SystemExit(f"{match.group(2)} has no pin {pin}")
    body = body.replace(f".{first}(", ".@(").replace(f".{second}(", f".{first}(").replace(".@(", f".{second}(")
    print(f"fault: {first} and {second} of {match.group(2)} ({match.group(1)}) exchanged")
    return text[:match.start(3)] + body + text[match.end(3):]


def main():
    parser = argparse.ArgumentParser(description="Writes the netlist copy and the job file of an equivalence run.")
    parser.add_argument("netlist")
    parser.add_argument("folder", help="the job's folder, whose in/ holds the reference and stages")
    parser.add_argument("--template", default=Path(__file__).with_name("equiv_job.yaml"))
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], metavar="PORT=VALUE")
    parser.add_argument("--drop-ports", nargs="*", default=[])
    parser.add_argument("--swap-pins", nargs=3, metavar=("CELL", "PIN", "PIN"))
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall-seconds", type=int, default=600)
    args = parser.parse_args()

    folder = Path(args.folder)
    text = drop_ports(Path(args.netlist).read_text(), args.drop_ports)
    if args.swap_pins:
        text = swap_pins(text, *args.swap_pins)
    (folder / "in" / "net.v").write_text(text)

    def quoted(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    constants = ", ".join(f"{port}: {value}" for port, value in (item.split("=") for item in args.hold))
    fields = {
        "TOP": args.top,
        "LIBERTY": quoted(os.path.realpath(path) for path in args.liberty),
        "CLOCKS": quoted(args.clocks),
        "CONSTANTS": "{" + constants + "}",
        "THREADS": str(args.threads),
        "WALL_SECONDS": str(args.wall_seconds),
    }
    job = Path(args.template).read_text()
    for key, value in fields.items():
        job = job.replace(f"@{key}@", value)
    (folder / "job.yaml").write_text(job)
    return 0


if __name__ == "__main__":
    sys.exit(main())
