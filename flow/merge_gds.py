# GDS of a routed DEF with the layouts of its cells and blocks merged in
import pya


# KLayout ends a script that calls sys.exit with a message as a success, so a
# failure is raised instead.
def fail(message):
    raise RuntimeError(f"merge_gds: {message}")


# The reader takes relative LEF and layout paths from the DEF's folder, so the
# caller gives them whole.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_layout_files = layouts.split()

# Every cell and block takes its drawn layout, never its LEF outline.
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_in, options)

# A block's GDS holds its own copies of the kit's cells and vias. They are
# skipped for the ones already read, which they equal by name, so that every
# instance of a kit cell refers to one cell of that name.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for block in globals().get("blocks", "").split():
    layout.read(block, block_options)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{len(tops)} top cells in {def_in}")
top = tops[0]

# A cell that is used must have a layout.
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0):
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells without a layout: {' '.join(sorted(empty)[:20])}")

# No timestamps, so that the same layout always gives the same file, which
# the top's sign-off compares with the one the tile was signed off with.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_out, save_options)
print(f"merge_gds: {top.name} with {len(top.called_cells())} cells to {gds_out}")
