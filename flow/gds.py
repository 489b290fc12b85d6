import glob
import os
import sys

import pya

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
FLAVOURS = ("R", "L", "SL")
MACROS = ("fakeram_256x64", "fakeram_256x128", "fakeram7_64x256")

def_file = globals()["def"]
out_file = globals()["out"]

# READER
# The platform's technology holds the layer map. LEF paths are given in full,
# since the technology's own count from the DEF's folder.
technology = pya.Technology()
technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = (
    [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in FLAVOURS]
    + [os.path.join(PLATFORM, "lef", f"{macro}.lef") for macro in MACROS]
)
lefdef.read_lef_with_def = False
# Cells are taken from their GDS, never drawn from LEF, so each master comes
# in as an empty cell of its name until the library fills it.
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LIBRARIES
# Each library cell of the same name is merged into the empty cell that the
# DEF made for it. The macros have no layout and stay empty.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.AddToCell
for flavour in FLAVOURS:
    layout.read(os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"), merge)

# Library cells that the design does not use are dropped, so that the
# design's cell is the only top cell.
used = set(top.called_cells()) | {top.cell_index()}
for cell_index in [cell.cell_index() for cell in layout.each_cell()]:
    if cell_index not in used:
        layout.delete_cell(cell_index)
if len(list(layout.each_top_cell())) != 1:
    sys.exit("more than one top cell after the merge")

# Every cell but the macros must have come with a layout.
empty = sorted(
    layout.cell(index).name for index in top.called_cells()
    if layout.cell(index).is_empty() and layout.cell(index).name not in MACROS
)
if empty:
    sys.exit(f"{len(empty)} cells have no layout: {' '.join(empty[:10])}")

# The library and its cells carry no date, so that the same DEF always gives
# the same bytes.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out_file, save)
print(f"wrote {out_file}: top {top.name}, {len(used) - 1} cells, macros left empty: {' '.join(MACROS)}")
