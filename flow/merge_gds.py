# GDS of a routed DEF with the layouts of its cells and blocks merged in
import sys

import pya

# The LEF paths are given whole, so the DEF may lie in any folder.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_layout_files = layouts.split()

# Every cell and block takes its drawn layout, never its LEF outline.
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_in, options)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"merge_gds: {len(tops)} top cells in {def_in}")
top = tops[0]

# A cell that is used must have a layout.
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0):
        empty.append(cell.name)
if empty:
    sys.exit(f"merge_gds: {len(empty)} cells without a layout: {' '.join(sorted(empty)[:20])}")

# No timestamps, so that the same layout always gives the same file, which
# the top's sign-off compares with the one the tile was signed off with.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_out, save_options)
print(f"merge_gds: {top.name} with {len(top.called_cells())} cells to {gds_out}")
