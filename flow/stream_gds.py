import re
import sys

import pya

# def_file, output, layer_map, lef_files and gds_files come from klayout's -rd options

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.map_file = layer_map
lefdef.read_lef_with_def = False
lefdef.via_cellname_prefix = "VIA_"
lefdef.dbu = 0.001

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# every via that the signal routes name must have become a cell, or the GDS would lose it
used = set()
in_nets = False
for line in open(def_file):
    if line.startswith("NETS "):
        in_nets = True
    elif line.startswith("END NETS"):
        in_nets = False
    elif in_nets:
        used.update(name for name in re.findall(r"\)\s+([A-Za-z_]\w*)", line) if name not in ("NEW", "MASK", "RECT", "VIRTUAL"))
lost = sorted(name for name in used if not layout.has_cell("VIA_" + name))
if lost:
    print(f"stream_gds: vias without layout: {' '.join(lost)}")
    sys.exit(1)

# the cells' and macros' own layouts take the place of their LEF views
placed = {layout.cell(index).name for index in top.each_child_cell()}
placed = {name for name in placed if not name.startswith("VIA_")}
for name in placed:
    layout.cell(name).clear()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in gds_files.split():
    layout.read(gds, merge)

missing = sorted(name for name in placed if layout.cell(name).is_empty())
if missing:
    print(f"stream_gds: no layout for {' '.join(missing)}")
    sys.exit(1)

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(output, save)
print(f"stream_gds: {output}, {len(placed)} cells and {len(used)} signal via kinds under {top.name}")
