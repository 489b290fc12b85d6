import glob
import sys

import klayout.db as db

# Two runs that draw the same window clip the same shapes, so a window is known by the count and extent of its
# shapes on every layer.


def fingerprint(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    layers = []
    for layer in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(layer))
        info = layout.get_info(layer)
        layers.append((info.layer, info.datatype, region.count(), str(region.bbox())))
    return tuple(sorted(layers))


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: drc_windows.py SIGNOFF_OUT...")
    union = set()
    for run in sys.argv[1:]:
        clips = glob.glob(f"{run}/drc/window*.gds")
        if not clips:
            raise SystemExit(f"{run}: no DRC window clips")
        windows = {fingerprint(clip) for clip in clips}
        if len(windows) != len(clips):
            raise SystemExit(f"{run}: {len(clips)} clips but only {len(windows)} distinct windows")
        print(f"{run}: {len(clips)} windows, {len(windows - union)} not judged by an earlier run")
        union |= windows
    print(f"distinct windows judged: {len(union)}")


if __name__ == "__main__":
    main()
