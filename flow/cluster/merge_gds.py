import os

import pya

# Variables from the command line (klayout -rd): def_file, technology, lefs, gds, output.
# The reader takes relative LEF paths from the DEF's folder, so every path is made absolute.
technology_file = technology
lef_files = [os.path.abspath(path) for path in lefs.split()]
gds_files = [os.path.abspath(path) for path in gds.split()]

tech = pya.Technology()
tech.load(technology_file)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
# The build folder also holds a stand-in LEF of the partition, which must not be read.
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELLS FROM GDS
# Every cell under the top that a GDS file holds is emptied and marked as a ghost, so
# that the GDS fills it by name; the vias of the DEF stay as they are. A cell that is
# already filled is not read again, which keeps one copy of each standard cell when the
# partition's GDS brings its own.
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

empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_ghost_cell())
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

print(f"merge_gds: {top.name} with {len(list(top.called_cells()))} cells from {len(gds_files)} GDS files")
# The kit's fakeram macros inside the partition have no layout; any other empty cell is a fault.
if empty:
    print("merge_gds: cells without layout: " + " ".join(empty))
missing = [name for name in empty if not name.startswith("fake")]
if missing:
    raise RuntimeError("merge_gds: no layout for " + " ".join(missing))
placeholders = [cell.name for cell in design_cells if cell.name not in in_gds and not cell.name.startswith("VIA")]
if placeholders:
    raise RuntimeError("merge_gds: no GDS for " + " ".join(sorted(placeholders)))

layout.write(output)
