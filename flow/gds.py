import re
import sys

import pya

# The LEF files are given with their full paths, since the platform's .lyt
# names the technology LEF relative to the folder of the DEF, and a DEF read
# from another folder would lose its vias with a warning only.

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# LEF VIEWS OUT, CELL LAYOUTS IN
# Every cell but the top and the vias loses its LEF shapes, and the kit's cell
# layouts fill them again under the same names.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)

# TOP ONLY
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(layout.cell(top))

errors = 0
allowed = re.compile(empty)
for cell in final.each_cell():
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            print(f"GDS: {cell.name} has no layout in the kit and stays empty")
        else:
            print(f"GDS ERROR: {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"GDS ERROR: {cell.name} is not placed in {top}")
        errors += 1

if errors:
    sys.exit(1)
final.write(out)
print(f"GDS: wrote {out} with {final.cells()} cells")
