#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

# M2 to M7 tracks per micron, summed: the wire length that one square micron holds
TRACK_PITCHES_UM = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
TRACK_CAPACITY = sum(1.0 / pitch for pitch in TRACK_PITCHES_UM.values())

# dark to bright, roughly perceptual
COLOURS = np.array([
    [0, 0, 4], [40, 11, 84], [101, 21, 110], [159, 42, 99],
    [212, 72, 66], [245, 125, 21], [250, 193, 39], [252, 255, 164],
], dtype=float)


class InputError(Exception):
    pass


def read_table(path, columns):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames is None or list(reader.fieldnames) != columns:
            raise InputError(f"{path}: columns {reader.fieldnames}, expected {columns}")
        rows = list(reader)
    if not rows:
        raise InputError(f"{path} holds no rows")
    return rows


def numbers(rows, columns, path):
    try:
        return np.array([[float(row[column]) for column in columns] for row in rows])
    except ValueError as error:
        raise InputError(f"{path}: {error}") from None


def box_overlap(low, high, edges):
    """Length of [low, high] inside each interval between consecutive edges."""
    return np.clip(np.minimum(high, edges[1:]) - np.maximum(low, edges[:-1]), 0.0, None)


def rudy(boxes, x_edges, y_edges, tile):
    density = np.zeros((len(y_edges) - 1, len(x_edges) - 1))
    for x0, y0, x1, y1 in boxes:
        # a net flatter than a tile is spread over one tile's height or width
        if x1 - x0 < tile:
            middle = (x0 + x1) / 2
            x0, x1 = middle - tile / 2, middle + tile / 2
        if y1 - y0 < tile:
            middle = (y0 + y1) / 2
            y0, y1 = middle - tile / 2, middle + tile / 2
        width = x1 - x0
        height = y1 - y0
        per_area = (width + height) / (width * height)
        density += per_area * np.outer(box_overlap(y0, y1, y_edges), box_overlap(x0, x1, x_edges))
    return density / (tile * tile)


def colour(values, top):
    scaled = np.clip(values / top if top > 0 else values * 0, 0.0, 1.0) * (len(COLOURS) - 1)
    low = np.floor(scaled).astype(int)
    high = np.minimum(low + 1, len(COLOURS) - 1)
    fraction = (scaled - low)[..., None]
    return COLOURS[low] * (1 - fraction) + COLOURS[high] * fraction


def draw_outlines(image, boxes, x_edges, y_edges, scale):
    height = image.shape[0]
    for x0, y0, x1, y1 in boxes:
        column0 = int(np.searchsorted(x_edges, x0) * scale)
        column1 = min(int(np.searchsorted(x_edges, x1) * scale), image.shape[1] - 1)
        row0 = height - 1 - min(int(np.searchsorted(y_edges, y1) * scale), height - 1)
        row1 = height - 1 - int(np.searchsorted(y_edges, y0) * scale)
        image[row0:row1 + 1, [column0, column1]] = (0, 230, 230)
        image[[row0, row1], column0:column1 + 1] = (0, 230, 230)


def write_png(path, values, top, outlines, x_edges, y_edges, scale):
    image = colour(values[::-1], top)
    image = np.repeat(np.repeat(image, scale, axis=0), scale, axis=1)
    draw_outlines(image, outlines, x_edges, y_edges, scale)
    pixels = image.astype(np.uint8)
    raw = b"".join(b"\x00" + row.tobytes() for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", pixels.shape[1], pixels.shape[0], 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def estimate(folder, tile):
    outline_path = folder / "outline.csv"
    outline = read_table(outline_path, ["kind", "name", "x0", "y0", "x1", "y1"])
    boxes = {row["name"]: numbers([row], ["x0", "y0", "x1", "y1"], outline_path)[0]
             for row in outline if row["kind"] in ("die", "core")}
    if "die" not in boxes or "core" not in boxes:
        raise InputError(f"{outline_path} lacks the die or the core")
    die = boxes["die"]
    macros = numbers([row for row in outline if row["kind"] == "macro"] or [], ["x0", "y0", "x1", "y1"],
                     outline_path).reshape(-1, 4)

    nets_path = folder / "nets.csv"
    nets = numbers(read_table(nets_path, ["net", "pins", "x0", "y0", "x1", "y1"]),
                   ["pins", "x0", "y0", "x1", "y1"], nets_path)
    net_boxes = nets[:, 1:]
    slack = 1e-3
    outside = ((net_boxes[:, 0] < die[0] - slack) | (net_boxes[:, 1] < die[1] - slack)
               | (net_boxes[:, 2] > die[2] + slack) | (net_boxes[:, 3] > die[3] + slack)
               | (net_boxes[:, 2] < net_boxes[:, 0]) | (net_boxes[:, 3] < net_boxes[:, 1]))
    if outside.any():
        raise InputError(f"{nets_path}: {int(outside.sum())} net boxes lie outside the die or are inverted")
    if (nets[:, 0] < 2).any():
        raise InputError(f"{nets_path}: nets with fewer than two pins")

    pins_path = folder / "pins.csv"
    pins = numbers(read_table(pins_path, ["x", "y"]), ["x", "y"], pins_path)

    x_edges = np.arange(die[0], die[2] + tile / 2, tile)
    y_edges = np.arange(die[1], die[3] + tile / 2, tile)
    x_edges[-1] = die[2]
    y_edges[-1] = die[3]

    wire = rudy(net_boxes, x_edges, y_edges, tile) / TRACK_CAPACITY
    pin_counts, _, _ = np.histogram2d(pins[:, 1], pins[:, 0], bins=[y_edges, x_edges])
    tile_areas = np.outer(np.diff(y_edges), np.diff(x_edges))
    pin_density = pin_counts / tile_areas

    # tiles of rows only: those not wholly under a macro
    covered = np.zeros_like(tile_areas)
    for x0, y0, x1, y1 in macros:
        covered += np.outer(box_overlap(y0, y1, y_edges), box_overlap(x0, x1, x_edges))
    open_tiles = covered < 0.999 * tile_areas

    layers_path = folder / "layers.csv"
    layers = read_table(layers_path, ["layer", "resource", "demand", "usage_pct",
                                      "overflow_h", "overflow_v", "overflow"])
    missing = set(TRACK_PITCHES_UM) - {row["layer"] for row in layers}
    if missing:
        raise InputError(f"{layers_path} lacks layers {sorted(missing)}")

    gcells_path = folder / "gcells.csv"
    gcell_rows = read_table(gcells_path, ["layer", "column", "row", "x", "y", "capacity", "usage"])
    columns = max(int(row["column"]) for row in gcell_rows) + 1
    rows = max(int(row["row"]) for row in gcell_rows) + 1
    used = np.zeros((rows, columns))
    capacity_map = np.zeros((rows, columns))
    overflow_map = np.zeros((rows, columns))
    gcell_overflow = {}
    for row in gcell_rows:
        capacity = float(row["capacity"])
        usage = float(row["usage"])
        index = (int(row["row"]), int(row["column"]))
        used[index] += usage
        capacity_map[index] += capacity
        if usage > capacity:
            overflow_map[index] += usage - capacity
            count, tracks = gcell_overflow.get(row["layer"], (0, 0.0))
            gcell_overflow[row["layer"]] = (count + 1, tracks + usage - capacity)
    # usage counts blockages too, so macros and straps show as occupied
    usage_map = np.divide(used, capacity_map, out=np.zeros_like(used), where=capacity_map > 0)

    gx_edges = np.linspace(die[0], die[2], columns + 1)
    gy_edges = np.linspace(die[1], die[3], rows + 1)
    write_png(folder / "wire_density.png", wire, 1.0, macros, x_edges, y_edges, 8)
    write_png(folder / "pin_density.png", pin_density, max(pin_density.max(), 1e-9), macros, x_edges, y_edges, 8)
    write_png(folder / "route_usage.png", usage_map, 1.0, macros, gx_edges, gy_edges, 2)
    write_png(folder / "route_overflow.png", overflow_map, max(overflow_map.max(), 1.0), macros,
              gx_edges, gy_edges, 2)

    lines = [
        f"tile {tile} um, {len(nets)} nets, {len(pins)} pins",
        f"wire density (RUDY, share of M2-M7 tracks): max {100 * wire.max():.1f}%, "
        f"mean {100 * wire[open_tiles].mean():.1f}% over tiles with rows",
        f"pin density: max {pin_density.max():.2f} /um2, mean {pin_density[open_tiles].mean():.2f} /um2",
        f"route usage (M2-M7, blockages included): max {100 * usage_map.max():.1f}%, "
        f"mean {100 * usage_map.mean():.1f}% per gcell",
        f"gcells with overflow on some layer: {100 * (overflow_map > 0).mean():.2f}%",
        "layer  usage  overflow(router)  gcells over  tracks over",
    ]
    for row in layers:
        if row["layer"] in TRACK_PITCHES_UM:
            count, tracks = gcell_overflow.get(row["layer"], (0, 0.0))
            lines.append(f"{row['layer']:5}  {float(row['usage_pct']):5.2f}%  {int(row['overflow']):16d}  "
                         f"{count:11d}  {tracks:11.0f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Placement-stage congestion estimates and maps.")
    parser.add_argument("folder", type=Path, help="folder written by congestion.tcl")
    parser.add_argument("--tile", type=float, default=2.7, help="tile edge in um")
    args = parser.parse_args()
    if args.tile <= 0:
        print("congestion: the tile must be larger than 0", file=sys.stderr)
        return 1
    try:
        lines = estimate(args.folder, args.tile)
    except InputError as error:
        print(f"congestion: {error}", file=sys.stderr)
        return 1
    summary = "\n".join(lines) + "\n"
    (args.folder / "summary.txt").write_text(summary)
    print(summary, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
