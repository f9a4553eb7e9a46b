# Stream sao_top to GDS: the final DEF, the standard cells' layouts, register files as black boxes
import re
import sys

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# Cells from the DEF are abstracts; their drawn layouts come from the cell libraries.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

# Keep only the tree below the top cell
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top_name)
final_top.copy_tree(top)

black_box = re.compile(black_boxes)
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not black_box.fullmatch(cell.name):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    elif cell.is_empty():
        print(f"black box {cell.name}")
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1

if errors:
    sys.exit(1)
final.write(out_file)
print(f"wrote {out_file}")
