#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# LIBRARIES
# The same files and masters as the flow reads, and the same rules that
# flow/settings.tcl uses to tell the macros apart.
VT_TAGS = ("R", "L", "SL")
MACRO_MASTERS = {"fakeram_256x64": "tag", "fakeram_256x128": "map", "fakeram7_64x256": "buffer"}
WAYS = (0, 1, 2, 3)
WAY_PATTERN = re.compile(r"way[^0-9./]{0,3}([0-9]+)")
BUFFER_PATTERNS = (("write", re.compile(r"wbuf|write|wr_buf")), ("read", re.compile(r"rbuf|read|rd_buf")))
SKIPPED_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Nets wider than this (clock, reset, scan enable) would carry a unit across the
# whole block, so they take no part in shading.
SHADING_FANOUT = 16

# COLOURS
BACKGROUND = "#ffffff"
OUTLINE_COLOUR = 0x404040
CORE_COLOUR = 0xa0a0a0
MACRO_FILL = 0xf2f2f2
MACRO_FRAME = 0x202020
LABEL_COLOUR = 0x101010
OTHER_COLOUR = 0xc8c8c8
UNIT_COLOURS = [
    0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2,
    0x17becf, 0xbcbd22, 0x393b79, 0xffd92f, 0x00705a, 0x7b1f3a, 0xa6d854,
]

# DRAWING LAYERS
DIE_LAYER = 1
CORE_LAYER = 2
OTHER_LAYER = 9
UNIT_LAYER_BASE = 10
MACRO_LAYER = 50
LABEL_LAYER = 51
LEGEND_LAYER = 52


class InputError(Exception):
    pass


def read_lef(paths):
    masters = {}
    for path in paths:
        if not path.is_file():
            raise InputError(f"{path} is missing")
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    name = words[1]
                    masters[name] = {"class": None, "size": None}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def statements(handle, end):
    """Statements of one DEF section, joined across lines."""
    pending = []
    for line in handle:
        if line.startswith(end):
            return
        pending.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(pending)
            pending = []
    raise InputError(f"the DEF ends inside its section before {end}")


def net_members(handle):
    """Component names on each net, up to its first property."""
    members = None
    collecting = False
    for line in handle:
        if line.startswith("END NETS"):
            if members:
                yield members
            return
        text = line.strip()
        if text.startswith("- "):
            if members:
                yield members
            members = []
            collecting = True
            text = " ".join(text.split()[2:])
        if not collecting:
            continue
        for stop in ("+", ";"):
            if stop in text:
                text = text.split(stop, 1)[0]
                collecting = False
        for component, _pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
            if component != "PIN":
                members.append(component)
    raise InputError("the DEF ends inside its NETS section")


def read_def(path, with_nets):
    design = {"units": None, "die": None, "rows": [], "components": [], "nets": []}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif line.startswith("ROW "):
                words = line.split()
                design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]),
                                       int(words[11])))
            elif line.startswith("COMPONENTS "):
                for statement in statements(handle, "END COMPONENTS"):
                    words = statement.split()
                    if words[0] != "-":
                        continue
                    placement = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                    location = (int(placement.group(1)), int(placement.group(2)), placement.group(3)) \
                        if placement else None
                    design["components"].append((words[1], words[2], location))
            elif line.startswith("NETS ") and with_nets:
                design["nets"] = list(net_members(handle))
    if design["units"] is None or design["die"] is None:
        raise InputError(f"{path} has no UNITS or DIEAREA line")
    if not design["components"]:
        raise InputError(f"{path} has no components")
    return design


def footprint(location, size, units):
    x, y, orient = location
    width, height = (round(value * units) for value in size)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def macro_labels(design, masters):
    labels = {}
    roles = {"tag": {}, "map": {}, "write": {}, "read": {}}
    for name, master, location in design["components"]:
        if master not in masters:
            raise InputError(f"no LEF has master {master} of {name}")
        if masters[master]["class"] != "BLOCK":
            continue
        kind = MACRO_MASTERS.get(master)
        if kind is None:
            raise InputError(f"macro {name} has master {master}, which has no role")
        if location is None:
            raise InputError(f"macro {name} is not placed")
        if kind == "buffer":
            role = next((role for role, pattern in BUFFER_PATTERNS if pattern.search(name)), None)
            if role is None:
                raise InputError(f"cannot tell the buffer role of {name}")
            key, label = 0, f"{role} buffer"
        else:
            match = WAY_PATTERN.search(name)
            if match is None:
                raise InputError(f"no way index in macro {name}")
            role, key = kind, int(match.group(1))
            label = f"way {key} {kind}"
        if key in roles[role]:
            raise InputError(f"{label} is both {roles[role][key]} and {name}")
        roles[role][key] = name
        labels[name] = label
    if not labels:
        raise InputError("the DEF has no macros")
    for kind in ("tag", "map"):
        missing = [way for way in WAYS if way not in roles[kind]]
        if missing:
            raise InputError(f"no {kind} macro for way {', '.join(map(str, missing))}")
    for role in ("write", "read"):
        if not roles[role]:
            raise InputError(f"no {role} buffer macro")
    return labels


def top_unit(name):
    match = re.match(r"((?:[^.\\]|\\.)+)\.", name)
    return match.group(1) if match else None


def shade_units(cells, nets):
    """Units of the cells, by name where it has one and else by the majority of
    the nearest named cells on the nets between them."""
    units = {name: top_unit(name) for name in cells}
    nets = [members for members in nets if 2 <= len(members) <= SHADING_FANOUT]
    while True:
        votes = {}
        for members in nets:
            known = Counter(units[member] for member in members if units.get(member))
            if not known:
                continue
            for member in members:
                if member in units and units[member] is None:
                    votes.setdefault(member, Counter()).update(known)
        if not votes:
            return units
        for member, count in votes.items():
            units[member] = max(sorted(count), key=count.get)


# The built-in font has capitals only, and they fill 7/8 of its glyph cell.
def text_region(text, height, dbu, rotated=False):
    generator = db.TextGenerator.default_generator()
    lines = text.split("\n")
    magnification = height / (generator.height() * generator.dbu() * 0.875)
    region = db.Region()
    for index, line in enumerate(lines):
        glyphs = generator.text(line, dbu, magnification)
        line_box = glyphs.bbox()
        shift = db.Trans(-line_box.center().x, -round(index * 1.4 * height / dbu))
        region += glyphs.transformed(shift)
    region.move(-region.bbox().center().x, -region.bbox().center().y)
    if rotated:
        region.transform(db.Trans(db.Trans.R90))
    return region


def fit_label(label, box, height, dbu):
    """The first of one line, two lines or one line turned by 90 degrees that
    fits the box with a margin."""
    margin = 0.2 * height / dbu
    words = label.split(" ")
    choices = [(label, False), (label, True)]
    if len(words) > 1:
        choices.insert(1, (" ".join(words[:-1]) + "\n" + words[-1], False))
    for text, rotated in choices:
        region = text_region(text, height, dbu, rotated)
        extent = region.bbox()
        if extent.width() + 2 * margin <= box.width() and extent.height() + 2 * margin <= box.height():
            return region.moved(box.center().x, box.center().y)
    return None


def build_layout(design, masters, labels, units, label_height):
    dbu = 1.0 / design["units"]
    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell("placement")
    layer = {number: layout.layer(number, 0) for number in
             (DIE_LAYER, CORE_LAYER, OTHER_LAYER, MACRO_LAYER, LABEL_LAYER, LEGEND_LAYER)}

    # outline
    die = db.Box(*design["die"])
    top.shapes(layer[DIE_LAYER]).insert(die)
    rows = db.Region()
    for site, x, y, count, step in design["rows"]:
        if site not in masters:
            raise InputError(f"no LEF has site {site}")
        row_height = round(masters[site]["size"][1] * design["units"])
        rows.insert(db.Box(x, y, x + count * step, y + row_height))
    if not rows.is_empty():
        top.shapes(layer[CORE_LAYER]).insert(rows.bbox())

    # standard cells by unit
    counts = Counter(unit for unit in units.values() if unit)
    ranked = sorted((unit for unit, _ in counts.most_common(len(UNIT_COLOURS))),
                    key=lambda unit: unit.removeprefix("u_"))
    regions = {unit: db.Region() for unit in ranked}
    other = db.Region()
    for name, master, location in design["components"]:
        if name in labels or location is None or SKIPPED_MASTERS.match(master):
            continue
        box = footprint(location, masters[master]["size"], design["units"])
        unit = units.get(name)
        (regions[unit] if unit in regions else other).insert(box)
    legend = []
    for index, unit in enumerate(ranked):
        number = UNIT_LAYER_BASE + index
        layer[number] = layout.layer(number, 0)
        top.shapes(layer[number]).insert(regions[unit].merged())
        legend.append((unit.removeprefix("u_"), number, UNIT_COLOURS[index]))
    top.shapes(layer[OTHER_LAYER]).insert(other.merged())
    legend.append(("other", OTHER_LAYER, OTHER_COLOUR))

    # macros and their labels
    for name, master, location in design["components"]:
        if name not in labels:
            continue
        box = footprint(location, masters[master]["size"], design["units"])
        top.shapes(layer[MACRO_LAYER]).insert(box)
        text = fit_label(labels[name], box, label_height, dbu)
        if text is None:
            raise InputError(f"the label {labels[name]!r} does not fit macro {name}")
        top.shapes(layer[LABEL_LAYER]).insert(text)

    # legend under the die
    swatch = round(label_height / dbu)
    gap = swatch
    x = die.left
    y = die.bottom - 3 * swatch
    for text, number, _ in legend:
        words = text_region(text, label_height, dbu)
        entry = swatch + gap // 2 + words.bbox().width() + 2 * gap
        if x + entry > die.right and x > die.left:
            x = die.left
            y -= 2 * swatch
        top.shapes(layer[number]).insert(db.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
        words.move(x + swatch + gap // 2 + words.bbox().width() // 2, y)
        top.shapes(layer[LEGEND_LAYER]).insert(words)
        x += entry
    return layout, top, legend


def render(layout, top, legend, output, width):
    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.select_cell(top.cell_index(), index)
    view.max_hier()
    view.clear_layers()

    # last in the list is drawn on top
    styles = [(DIE_LAYER, None, OUTLINE_COLOUR, None, 2), (CORE_LAYER, None, CORE_COLOUR, None, 1)]
    styles += [(number, colour, colour, 0, 0) for _, number, colour in legend]
    styles += [
        (MACRO_LAYER, MACRO_FILL, MACRO_FRAME, 0, 3),
        (LABEL_LAYER, LABEL_COLOUR, LABEL_COLOUR, 0, 1),
        (LEGEND_LAYER, LABEL_COLOUR, LABEL_COLOUR, 0, 1),
    ]
    for number, fill, frame, dither, line_width in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.frame_color = frame
        node.width = line_width
        if fill is None:
            node.dither_pattern = 1
            node.fill_color = frame
        else:
            node.fill_color = fill
            node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)

    extent = top.dbbox()
    margin = 0.02 * extent.width()
    target = extent.enlarged(margin, margin)
    height = round(width * target.height() / target.width())
    try:
        view.save_image_with_options(str(output), width, height, 0, 3, 0, target, False)
    except RuntimeError as error:
        raise InputError(str(error).split(" in LayoutViewBase")[0]) from None
    if not output.is_file():
        raise InputError(f"no image was written to {output}")


def main():
    parser = argparse.ArgumentParser(description="Picture of a placed block: macros by role, cells by unit.")
    parser.add_argument("def_file", type=Path, metavar="DEF", help="placed or routed DEF")
    parser.add_argument("output", type=Path, metavar="OUTPUT", help="PNG to write")
    parser.add_argument("--lef-dir", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/lef",
                        help="folder of the platform's LEF files")
    parser.add_argument("--width", type=int, default=1600, help="image width in pixels")
    parser.add_argument("--label-height", type=float, default=5.0, help="label height in um")
    parser.add_argument("--no-shading", action="store_true", help="shade only the cells whose name gives their unit")
    args = parser.parse_args()
    lef_files = [args.lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in VT_TAGS]
    lef_files += [args.lef_dir / f"{master}.lef" for master in MACRO_MASTERS]
    try:
        if not args.def_file.is_file():
            raise InputError(f"{args.def_file} is missing")
        masters = read_lef(lef_files)
        design = read_def(args.def_file, not args.no_shading)
        labels = macro_labels(design, masters)
        cells = [name for name, master, _ in design["components"]
                 if name not in labels and not SKIPPED_MASTERS.match(master)]
        units = shade_units(cells + list(labels), design["nets"])
        layout, top, legend = build_layout(design, masters, labels, units, args.label_height)
        render(layout, top, legend, args.output, args.width)
    except InputError as error:
        print(f"placement_image: {error}", file=sys.stderr)
        return 1
    shaded = sum(1 for name in cells if units[name])
    print(f"placement_image: {len(labels)} macros, {shaded} of {len(cells)} cells shaded by unit, "
          f"{args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
