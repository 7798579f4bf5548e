import os
import sys

import pya

# ARGUMENTS
# KLayout passes each -rd NAME=VALUE in as a global; "def" is a Python keyword.
def_path = globals()["def"]
gds_file = globals()["gds"]
lef_files = [os.path.abspath(path) for path in lefs.split()]
cell_gds_files = [os.path.abspath(path) for path in cell_gds.split()]
empty_pattern = allow_empty

# DEF WITH THE PLATFORM LAYER MAP
# The LEF paths of the platform's technology file count from the DEF's folder, so they
# are replaced here by absolute ones.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_path, options)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"gds: {len(tops)} top cells in {def_path}")
    sys.exit(1)
top = tops[0]

# CELL LAYOUTS
# Each standard cell's abstract from its LEF gives way to its drawn layout.
drawn = set()
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_gds_files:
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
    layout.read(path, cell_options)

# Every cell that the design places needs a layout, except the SRAM models, which are
# black boxes with no GDS and keep their LEF pins.
macros = set()
for path in lef_files:
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macros.add(words[1])
allowed = pya.GlobPattern(empty_pattern)
missing = []
for index in top.called_cells():
    name = layout.cell(index).name
    if name in macros and name not in drawn and allowed.match(name) is None:
        missing.append(name)
if missing:
    print(f"gds: no layout for {len(missing)} cells, first {sorted(missing)[0]}")
    sys.exit(1)

# CLEAN UP
# Cells that the GDS files brought but the design does not place are dropped.
used = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.each_cell()):
    if cell.cell_index() not in used:
        layout.delete_cell(cell.cell_index())

layout.write(gds_file)
print(f"gds: {gds_file}, top cell {top.name}, {len(used) - 1} cells")
