# Streams a level's DEF to GDS with KLayout, its cells taken from the kit's GDS and from
# the GDS of each hardened block.
#
#   klayout -zz -rd design=NAME -rd def_file=FILE -rd tech=LYT -rd gds="A.gds B.gds" -rd out=FILE \
#       -rd allow_empty=REGEX -r scripts/stream_gds.py
#
# A block's GDS carries its own copies of the kit's cells. Each file is read with
# OverwriteCell, so that a cell read twice keeps one drawing instead of two on top of
# each other, and the block's drawing replaces the abstract placeholder from its LEF.

import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"no cell {design} in the DEF")

# The placeholders from the LEFs are emptied; the vias the DEF reader made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds.split():
    layout.read(path, merge)

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)

allowed = re.compile(allow_empty) if allow_empty else None
errors = 0
for cell in output.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print(f"ERROR cell {cell.name} has no drawing")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1
# No write date in the file, so that the same DEF always streams to the same bytes.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
output.write(out, save)
print(f"wrote {out}, {errors} errors")
sys.exit(1 if errors else 0)
