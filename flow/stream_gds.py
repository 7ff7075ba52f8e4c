import re
import sys

import pya

# KLayout passes def_file, gds_file, top, technology_file, lef_files,
# cell_layouts and allow_empty as -rd variables.

# DEF
# The technology's reader options give the layer map. Its LEF paths are
# relative to the DEF's folder, so every LEF is named here with its full path,
# or the routed vias are lost with a warning only.
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream: no cell {top} in {def_file}")

# CELL LAYOUTS
# The cells hold their LEF abstracts after the DEF; they are emptied and
# filled from the kit's layouts. Vias made by the DEF reader stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for layout_file in cell_layouts.split():
    layout.read(layout_file)

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(top_cell)

# CHECKS
# Only the macros, which the kit ships without a layout, may stay empty.
allowed = re.compile(allow_empty)
errors = 0
for cell in output.each_cell():
    if cell.is_empty() and cell.name != top:
        if allowed.fullmatch(cell.name):
            print(f"stream: {cell.name} has no layout in the kit and stays an empty cell")
        else:
            print(f"stream: error: {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: error: {cell.name} is not placed under {top}")
        errors += 1
if errors:
    sys.exit(f"stream: {errors} errors, no GDS written")

output.write(gds_file)
print(f"stream: wrote {gds_file} with {output.cells()} cells")
