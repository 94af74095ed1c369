# Final GDS (klayout -zz)
import re
import sys
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.cell(design)

# The DEF reader builds each cell from its LEF. Those cells are replaced by
# the kit's GDS, while the vias that the DEF made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

# A hardened block's GDS holds the kit's cells too. Those already read are
# skipped, and only the block's own cell, left empty as a ghost, is filled.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in blocks.split():
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.is_empty():
            cell.ghost_cell = True
    layout.read(path, block_options)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)

# A cell with no layout must match allow_empty, as the fakeram and
# fakeregfile macros do, which ship only LEF and Liberty views
errors = 0
allowed = re.compile(allow_empty)
for cell in final.each_cell():
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            print(f"empty cell {cell.name} allowed")
        else:
            print(f"ERROR cell {cell.name} has no layout")
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1

final.write(out)
print(f"wrote {out}, {errors} errors")
sys.exit(1 if errors else 0)
