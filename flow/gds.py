import os
import re
import sys

import pya

# KLayout reads a relative LEF path from the DEF's folder and puts a dummy macro in place of a LEF it can't find,
# with only a warning, so every LEF must be given by an absolute path to a file.
for lef in lefs.split():
    if not os.path.isabs(lef) or not os.path.isfile(lef):
        print(f"gds: error: LEF {lef} is not an absolute path to a file")
        sys.exit(1)

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# The cells get their drawn layout from the GDS files. Only the vias that the DEF reader made keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds_files.split():
    layout.read(name)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

errors = 0
allowed = re.compile(allow_empty) if allow_empty else None
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays an empty cell")
        else:
            print(f"gds: error: {cell.name} has no layout")
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"gds: error: {cell.name} is not placed under {design}")
        errors += 1

via_cells = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA"))
print(f"gds: {merged.cells()} cells, {via_cells} via cells")
if via_cells == 0:
    print("gds: error: no via cells, the LEF vias were not found")
    errors += 1

if errors:
    sys.exit(1)
merged.write(out_file)
