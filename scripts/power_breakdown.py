#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

# Every sum must meet the report's figure within this much (1 uW).
TOLERANCE_MW = 0.001

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

# CELL CLASSES (ASAP7 masters)
MACRO = re.compile(r"^fakeram")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
PASS_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}

# NETLIST
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(\s*([^()]*?)\s*\)", re.S)
CONSTANT = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$")


class BreakdownError(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def nets_of(text):
    text = text.strip()
    if text.startswith("{"):
        text = text.strip("{}")
    nets = []
    for part in text.split(","):
        part = part.strip()
        if not part or CONSTANT.match(part):
            continue
        nets.append(plain(part) if part.startswith("\\") else re.sub(r"\s+", "", part))
    return nets


def read_netlist(path, top):
    try:
        text = path.read_text()
    except OSError as error:
        raise BreakdownError(f"{path}: {error.strerror}")
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise BreakdownError(f"{path}: no module {top}")
    cells = {}
    # the first statement is the port list
    body = match.group(1).partition(";")[2]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire|assign)\b", statement):
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise BreakdownError(f"{path}: statement not understood: {statement[:80]}")
        master, name, body = instance.groups()
        inputs, outputs = [], []
        for pin, nets in CONNECTION.findall(body):
            (outputs if pin in OUTPUT_PINS else inputs).append((pin, nets_of(nets)))
        cells[plain(name)] = (master, inputs, outputs)
    return cells


# INPUTS
def read_report(folder, given_clocks):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except OSError as error:
        raise BreakdownError(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise BreakdownError(f"{path}: not JSON ({error})")
    figures = report.get("figures", {})
    needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [name for name in needed if name not in figures]
    if missing:
        raise BreakdownError(f"{path}: no figure {', '.join(missing)}")
    clocks = sorted(key[len("period_"):-len("_ns")] for key in figures
                    if key.startswith("period_") and key.endswith("_ns") and key != "period_ns")
    # A run of the power check alone gives no clock figures, so its clocks are named.
    if given_clocks:
        clocks = sorted(given_clocks.split(","))
    if not clocks:
        raise BreakdownError(f"{path}: no period_CLOCK_ns figure names a clock, and no --clocks were given")
    return report, figures, clocks


def read_instances(path):
    try:
        handle = path.open()
    except OSError as error:
        raise BreakdownError(f"{path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise BreakdownError(f"{path}: no column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        rows = {}
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
            name, cell = fields[index[0]], fields[index[1]]
            try:
                values = [float(fields[position]) for position in index[2:]]
            except ValueError:
                raise BreakdownError(f"{path}:{number}: a power that is not a number")
            if not all(math.isfinite(value) for value in values):
                raise BreakdownError(f"{path}:{number}: a power that is not finite")
            internal, switching, leakage, total = values
            # single-precision sums in the power engine: parts and total agree to about 1e-7
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise BreakdownError(f"{path}:{number}: {name}'s total is not the sum of its parts")
            if name in rows:
                raise BreakdownError(f"{path}:{number}: {name} is listed twice")
            rows[name] = (cell, internal * 1e3, switching * 1e3, leakage * 1e3)
    if not rows:
        raise BreakdownError(f"{path}: no instance")
    return rows


def read_macro_power(config_path):
    seen = set()
    macro_mw = {}

    def load(path):
        if path in seen:
            return
        seen.add(path)
        try:
            data = tomllib.loads(path.read_text())
        except OSError as error:
            raise BreakdownError(f"{path}: {error.strerror}")
        except tomllib.TOMLDecodeError as error:
            raise BreakdownError(f"{path}: {error}")
        for name, value in data.get("power", {}).get("macro_mw", {}).items():
            macro_mw[name] = float(value)
        includes = data.get("include", [])
        for include in [includes] if isinstance(includes, str) else includes:
            load(Path(include))

    load(config_path)
    return macro_mw


def read_select_duty(path, macros):
    try:
        text = path.read_text()
    except OSError as error:
        raise BreakdownError(f"{path}: {error.strerror}")
    duty = {}
    for name in macros:
        escaped = re.escape(name.replace("[", "\\[").replace("]", "\\]") + ".ce_in")
        match = re.search(rf'^set "::so::activity\({escaped}\)" \{{(\S+) (\S+)\}}', text, re.M)
        if not match:
            raise BreakdownError(f"{path}: no activity for {name}.ce_in")
        duty[name] = (float(match[1]), float(match[2]))
    return duty


# CLASSES
def clock_cells(cells, clock_ports):
    """Buffers, inverters and clock gates reached from a clock port through such cells."""
    loads = defaultdict(list)
    for name, (master, inputs, _) in cells.items():
        for pin, nets in inputs:
            for net in nets:
                loads[net].append((name, pin))
    found = set()
    queue = list(clock_ports)
    seen = set(queue)
    while queue:
        net = queue.pop()
        for name, pin in loads.get(net, []):
            master = cells[name][0]
            if PASS_CELL.match(master) and pin == "A" or CLOCK_GATE.match(master) and pin == "CLK":
                found.add(name)
                for _, nets in cells[name][2]:
                    for output in nets:
                        if output not in seen:
                            seen.add(output)
                            queue.append(output)
    return found


def group_of(master, name, clock):
    if MACRO.match(master):
        return "macro"
    if PHYSICAL.match(master):
        return "physical"
    if name in clock:
        return "clock"
    if SEQUENTIAL.match(master):
        return "sequential"
    return "combinational"


def unit_of_name(name):
    match = re.match(r"^(u_[A-Za-z0-9_]+)\.", name)
    return match[1] if match else None


def attribute_units(cells, tree):
    """Each cell without a unit in its name goes to the units of the named cells that its output cone reaches."""
    drivers = {}
    loads = defaultdict(list)
    for name, (_, inputs, outputs) in cells.items():
        for _, nets in outputs:
            for net in nets:
                drivers[net] = name
        for _, nets in inputs:
            for net in nets:
                loads[net].append(name)

    named = {name: unit_of_name(name) for name in cells}

    # depth first, so that every cell's set is made from its neighbours' finished ones
    def cone(start, step, memo):
        stack = [(start, False)]
        open_cells = set()
        while stack:
            name, expanded = stack.pop()
            if name in memo:
                continue
            neighbours = [other for other in step(name) if other not in tree]
            if not expanded:
                if name in open_cells:
                    continue
                open_cells.add(name)
                stack.append((name, True))
                stack.extend((other, False) for other in neighbours if named[other] is None and other not in memo)
                continue
            reached = set()
            for other in neighbours:
                if named[other] is not None:
                    reached.add(named[other])
                else:
                    reached |= memo.get(other, set())
            memo[name] = frozenset(reached)

    def fanout(name):
        return [load for _, nets in cells[name][2] for net in nets for load in loads.get(net, [])]

    def fanin(name):
        return [drivers[net] for _, nets in cells[name][1] for net in nets if net in drivers]

    forward, backward = {}, {}
    units = {}
    for name in cells:
        if name in tree:
            continue
        if named[name] is not None:
            units[name] = {named[name]: 1.0}
            continue
        if name not in forward:
            cone(name, fanout, forward)
        reached = forward[name]
        if not reached:
            if name not in backward:
                cone(name, fanin, backward)
            reached = backward[name]
        units[name] = {unit: 1.0 / len(reached) for unit in reached} if reached else {}
    return units


# TABLES
def table(headings, rows):
    columns = list(zip(*([headings] + rows)))
    widths = [max(len(str(item)) for item in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(item).ljust(width) if position == 0 else str(item).rjust(width)
                               for position, (item, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Breaks a sign-off folder's power down by group, unit and macro.")
    parser.add_argument("folder", help="sign-off output folder (report.json, power/, activity/, layout/)")
    parser.add_argument("--config", help="sign-off configuration with the macro powers (default signoff/NAME.toml)")
    parser.add_argument("--clocks", help="clock ports, comma-separated, for a folder whose report gives no periods")
    args = parser.parse_args()
    folder = Path(args.folder)

    report, figures, clock_ports = read_report(folder, args.clocks)
    rows = read_instances(folder / "power" / "instances.tsv")
    config = Path(args.config or f"signoff/{report.get('name')}.toml")
    macro_mw = read_macro_power(config)
    cells = read_netlist(folder / "layout" / "final.v", report.get("top", "ifr_engine"))

    # the netlist leaves out only cells without signal pins
    for name, (cell, *parts) in rows.items():
        if name not in cells:
            if not PHYSICAL.match(cell):
                raise BreakdownError(f"{name} ({cell}) has power but is not in the netlist")
            if any(parts):
                raise BreakdownError(f"{name} ({cell}) is fill or tap and has power")
        elif cells[name][0] != cell:
            raise BreakdownError(f"{name} is {cell} in the power table and {cells[name][0]} in the netlist")
    missing = [name for name in cells if name not in rows]
    if missing:
        raise BreakdownError(f"{len(missing)} netlist cells have no power row, such as {missing[0]}")

    clock = clock_cells(cells, clock_ports)
    if not clock:
        raise BreakdownError(f"no clock cell found from the ports {', '.join(clock_ports)}")

    # GROUPS
    groups = {group: [0.0, 0.0, 0.0] for group in ("macro", "clock", "sequential", "combinational", "physical")}
    counts = defaultdict(int)
    macros = {}
    for name, (cell, *parts) in rows.items():
        group = group_of(cell, name, clock)
        counts[group] += 1
        for position, value in enumerate(parts):
            groups[group][position] += value
        if group == "macro":
            if cell not in macro_mw:
                raise BreakdownError(f"{config}: no [power] macro_mw for {cell}")
            macros[name] = (cell, parts)
    full_rate = sum(macro_mw[cell] for cell, _ in macros.values())
    liberty_total = sum(sum(parts) for parts in groups.values())
    total = liberty_total + full_rate

    checks = [
        ("power_mw", total),
        ("internal_power_mw", sum(parts[0] for parts in groups.values())),
        ("switching_power_mw", sum(parts[1] for parts in groups.values())),
        ("leakage_power_mw", sum(parts[2] for parts in groups.values())),
        ("clock_power_mw", sum(groups["clock"])),
        ("sequential_power_mw", sum(groups["sequential"])),
        ("combinational_power_mw", sum(groups["combinational"]) + sum(groups["physical"])),
        ("macro_power_mw", sum(groups["macro"]) + full_rate),
    ]
    faults = [f"{figure}: {value:.6f} mW here, {figures[figure]:.6f} mW in report.json"
              for figure, value in checks if abs(value - figures[figure]) > TOLERANCE_MW]
    if faults:
        raise BreakdownError("sums do not match the report within %g mW: %s" % (TOLERANCE_MW, "; ".join(faults)))

    duty = read_select_duty(folder / "activity" / "activity.tcl", macros)

    # UNITS
    tree_cells = {name for name in clock if not CLOCK_GATE.match(cells[name][0])}
    units = attribute_units(cells, tree_cells)
    by_unit = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    for name, shares in units.items():
        cell, *parts = rows[name]
        if MACRO.match(cell):
            continue
        kind = 2 if CLOCK_GATE.match(cell) else 0 if SEQUENTIAL.match(cell) else 1
        power = sum(parts)
        if not shares:
            by_unit["(no unit)"][kind] += power
            by_unit["(no unit)"][3] += power
        for unit, share in shares.items():
            by_unit[unit][kind] += power * share
            by_unit[unit][3] += power * share
    tree = sum(sum(rows[name][1:]) for name in tree_cells)
    macro_clock_nets = {net for name, (master, inputs, _) in cells.items() if MACRO.match(master)
                        for pin, nets in inputs if pin == "clk" for net in nets}
    macro_branches = {name for name in tree_cells
                      if all(net in macro_clock_nets for _, nets in cells[name][2] for net in nets)}
    branch_power = sum(sum(rows[name][1:]) for name in macro_branches)
    unit_total = sum(values[3] for values in by_unit.values()) + tree
    logic_total = liberty_total - sum(groups["macro"])
    if abs(unit_total - logic_total) > TOLERANCE_MW:
        raise BreakdownError(f"units add to {unit_total:.6f} mW, and the logic draws {logic_total:.6f} mW")

    # OUTPUT
    print(f".. Generated by scripts/power_breakdown.py from {folder}. Do not edit.")
    print()
    print(f"Power of {report.get('name')} by group (mW), from power/instances.tsv, with the full-rate macro")
    print(f"power of {config} added per macro instance:")
    print()
    names = {"macro": "macro (Liberty)", "clock": "clock", "sequential": "sequential",
             "combinational": "combinational", "physical": "fill and tap"}
    lines = []
    for group in ("macro", "clock", "sequential", "combinational", "physical"):
        parts = groups[group]
        lines.append([names[group], counts[group], *map(mw, parts), mw(sum(parts))])
    lines.append([f"macro full-rate term ({len(macros)} instances)", "", "", "", "", mw(full_rate)])
    lines.append(["total (power_mw)", sum(counts.values()), *map(mw, (sum(p[i] for p in groups.values())
                                                                      for i in range(3))), mw(total)])
    print(table(["group", "cells", "internal", "switching", "leakage", "total"], lines))
    print()
    print(f"report.json gives power_mw = {figures['power_mw']:.3f} mW; every sum above meets its figure "
          f"within {TOLERANCE_MW:g} mW (clock, sequential, combinational with fill and tap, macro with the "
          f"full-rate term).")
    print()

    print("Logic power by unit (mW). Macros are left out and listed below.")
    print()
    lines = []
    for unit in sorted(by_unit, key=lambda unit: -by_unit[unit][3]):
        values = by_unit[unit]
        lines.append([unit, *map(mw, values)])
    lines.append([f"clock tree, macro branches ({len(macro_branches)} cells)", "", "", "", mw(branch_power)])
    lines.append([f"clock tree, the rest ({len(tree_cells) - len(macro_branches)} cells)", "", "", "",
                  mw(tree - branch_power)])
    lines.append(["total logic", "", "", "", mw(unit_total)])
    print(table(["unit", "sequential", "combinational", "clock gates", "total"], lines))
    print()

    print("Macro power by instance (mW): Liberty power, the limits' full-rate term, and the select's share of")
    print("the workload time from the activity that sign-off annotated on ce_in.")
    print()
    lines = []
    for name in sorted(macros):
        cell, parts = macros[name]
        rate, high = duty[name]
        lines.append([name, cell, *map(mw, parts), mw(macro_mw[cell]), mw(sum(parts) + macro_mw[cell]),
                      f"{100.0 * high:.2f}%"])
    lines.append(["total", "", *map(mw, groups["macro"]), mw(full_rate), mw(sum(groups["macro"]) + full_rate), ""])
    print(table(["instance", "macro", "internal", "switching", "leakage", "full rate", "total", "ce high"], lines))
    print()

    print("Cell classes:")
    print()
    print("- macro: a master named fakeram*; its row adds the limits' macro_mw for that master.")
    print("- clock: a buffer or inverter (BUF*, INV*, CKINV*, HB*) whose input, or a clock gate (ICG*) whose CLK,")
    print(f"  is on a net reached from a clock port ({', '.join(clock_ports)}) through such cells.")
    print("- sequential: any other flop or latch (DFF*, SDF*, DHL*, DLL*, ASYNC_DFF*).")
    print("- combinational: every other cell, ties and spare gates included. Fill and tap draw nothing.")
    print("- unit: the first name level (u_NAME) of a cell named in the hierarchy. A cell without one is")
    print("  shared evenly between the units of the named cells that its output cone reaches through unnamed")
    print("  logic, else those of its input cone. Clock gates go to their unit by name, and the clock tree's")
    print("  buffers and inverters form their own rows, the macro branches being those that drive only macro")
    print("  clock pins.")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except BreakdownError as error:
        print(f"power breakdown: {error}", file=sys.stderr)
        sys.exit(1)
