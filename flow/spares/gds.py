import os

import pya

# Variables from the command line (klayout -rd): def_file, technology, lefs, gds, output.
# The reader takes relative LEF paths from the DEF's folder, so every path is made absolute.
lef_files = [os.path.abspath(path) for path in lefs.split()]
gds_files = [os.path.abspath(path) for path in gds.split()]

tech = pya.Technology()
tech.load(technology)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELLS FROM GDS
# Cells that a GDS file holds are emptied and filled from it by name; the DEF's vias stay.
in_gds = set()
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    in_gds.update(cell.name for cell in library.each_cell())

design_cells = [layout.cell(index) for index in top.called_cells()]
for cell in design_cells:
    if cell.name in in_gds:
        cell.clear()
        cell.ghost_cell = True

gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds_files:
    layout.read(path, gds_options)

for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

# The kit's fakeram models have no layout; any other empty cell is a fault.
empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_ghost_cell())
missing = [name for name in empty if not name.startswith("fake")]
if missing:
    raise RuntimeError("gds: no layout for " + " ".join(missing))
placeholders = [cell.name for cell in design_cells
                if cell.name not in in_gds and not cell.name.startswith(("VIA", "fake"))]
if placeholders:
    raise RuntimeError("gds: no GDS for " + " ".join(sorted(placeholders)))

# No time stamps, so that the same DEF and cells give the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(output, save_options)
print(f"gds: {top.name} with {len(design_cells)} cells from {len(gds_files)} GDS files, {len(empty)} without layout")
