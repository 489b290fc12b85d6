#!/usr/bin/env python3
"""Compare every signal net of an ECO layout with the layout it started from.

Each net of the two DEFs is read with its connections and its routed
segments. A net is unchanged, opened (its wires were removed by the ECO
stage and routed again, as eco1_opened_nets.txt lists), new, or moved by the
router (same connections, other wires, not opened). The check fails when a
net of the start is gone, when a new net or a net whose connections changed
is not in the opened list, when the opened list names a net that the ECO
layout lacks, or when a line of a NETS section can't be read. The list of
every changed net with its class goes to the report.
"""

import argparse
import re
import sys

HEADER = re.compile(r"^NETS (\d+) ;$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def unescape(name):
    return name.replace("\\", "")


def read_nets(path):
    """Map each net name to (connections, sorted wire segments, attributes)."""
    nets = {}
    declared = None
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if declared is None:
                match = HEADER.match(line)
                if match:
                    declared = int(match.group(1))
                continue
            if line == "END NETS":
                if statement:
                    raise ValueError(f"{path}:{number}: net statement not ended before END NETS")
                break
            if not line:
                continue
            if not statement and not line.startswith("- "):
                raise ValueError(f"{path}:{number}: unread line in NETS: {line[:80]}")
            statement.append(line)
            if line.endswith(";"):
                name, entry = parse_net(" ".join(statement), path, number)
                if name in nets:
                    raise ValueError(f"{path}:{number}: net {name} appears twice")
                nets[name] = entry
                statement = []
        else:
            raise ValueError(f"{path}: no complete NETS section")
    if len(nets) != declared:
        raise ValueError(f"{path}: NETS declares {declared} nets, {len(nets)} read")
    return nets


def parse_net(text, path, number):
    text = text[:-1].strip()
    parts = re.split(r"\s\+\s", " " + text[2:] + " ")
    head = parts[0].split(None, 1)
    if not head:
        raise ValueError(f"{path}:{number}: net without a name")
    name = unescape(head[0])
    rest = head[1] if len(head) > 1 else ""
    connections = frozenset((unescape(a), b) for a, b in CONNECTION.findall(rest))
    if CONNECTION.sub("", rest).strip():
        raise ValueError(f"{path}:{number}: unread connection text in net {name}")
    segments = []
    attributes = []
    for part in parts[1:]:
        part = part.strip()
        keyword = part.split(None, 1)[0] if part else ""
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            for segment in re.split(r"\sNEW\s", " " + part.split(None, 1)[1] + " "):
                segments.append(" ".join(segment.split()))
        elif keyword in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PROPERTY"):
            attributes.append(part)
        else:
            raise ValueError(f"{path}:{number}: unread statement '+ {part[:40]}' in net {name}")
    return name, (connections, tuple(sorted(segments)), tuple(sorted(attributes)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start_def")
    parser.add_argument("eco_def")
    parser.add_argument("opened", help="nets that the ECO stage opened, one a line")
    parser.add_argument("report")
    args = parser.parse_args()

    with open(args.opened) as handle:
        opened = {line.strip() for line in handle if line.strip()}
    try:
        start = read_nets(args.start_def)
        eco = read_nets(args.eco_def)
    except (OSError, ValueError) as error:
        print(f"net_wires: FAIL: {error}")
        return 1

    classes = {"unchanged": [], "opened": [], "new": [], "moved by the router": []}
    errors = []
    for name in sorted(set(start) | set(eco)):
        if name not in eco:
            errors.append(f"net {name} of the start layout is gone")
            continue
        if name not in start:
            classes["new"].append(name)
            if name not in opened:
                errors.append(f"new net {name} was not opened by the stage")
            continue
        before, after = start[name], eco[name]
        if before[0] != after[0] and name not in opened:
            errors.append(f"net {name} changed its connections without being opened")
        if before == after:
            classes["unchanged"].append(name)
        elif name in opened:
            classes["opened"].append(name)
        else:
            classes["moved by the router"].append(name)
    for name in sorted(opened - set(eco)):
        errors.append(f"opened net {name} is not in the ECO layout")
    opened_unchanged = sorted(name for name in classes["unchanged"] if name in opened)

    summary = [
        f"start {args.start_def}: {len(start)} nets; ECO {args.eco_def}: {len(eco)} nets",
        f"opened by the stage: {len(opened)} ({len(opened_unchanged)} of them routed as before)",
    ] + [f"{label}: {len(names)}" for label, names in classes.items()]
    with open(args.report, "w") as report:
        report.write("Generated by scripts/net_wires.py. Do not edit.\n")
        for line in summary:
            report.write(line + "\n")
        for line in errors:
            report.write("ERROR " + line + "\n")
        for label in ("new", "opened", "moved by the router"):
            for name in classes[label]:
                report.write(f"{label}\t{name}\n")
        for name in opened_unchanged:
            report.write(f"opened, routed as before\t{name}\n")
    for line in summary:
        print("net_wires: " + line)
    for line in errors[:20]:
        print("net_wires: ERROR " + line)
    if errors:
        print(f"net_wires: FAIL, {len(errors)} errors (report {args.report})")
        return 1
    print(f"net_wires: PASS (report {args.report})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
