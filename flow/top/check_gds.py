import os
import sys

import klayout.db as db

# EMPTY CELLS
# A cell that the top places but whose layout has neither shapes nor
# instances was streamed from no drawn layout, such as a LEF that the stream
# could not find. Only the top's own children count, because the SRAM's GDS
# holds empty cells of its own.
layout = db.Layout()
layout.read(os.environ["GDS_INPUT"])
top = layout.top_cell()
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_instances() == 0:
        empty.append(cell.name)
if empty:
    sys.exit(f"GDS FAIL {top.name}: empty cells {' '.join(sorted(empty)[:20])}")
print(f"GDS PASS {top.name}: {top.child_cells()} cells placed in the top, none empty")
