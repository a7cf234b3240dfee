import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description="Writes a GDS with one inverter whose input carries a long Metal2 wire.")
parser.add_argument("--cells", required=True, help="the kit's standard-cell GDS")
parser.add_argument("--gds", required=True)
parser.add_argument("--length", type=float, default=400.0)
args = parser.parse_args()

# LAYERS
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)

layout = db.Layout()
layout.read(args.cells)
inverter = layout.cell("sg13g2_inv_1")
top = layout.create_cell("antenna_case")
top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0, 0)))

# INPUT WIRE
# Pin A is the Metal1 box (0.31, 1.52)-(0.625, 1.85) with a gate area of
# 0.2418 um2, so 400 um of 0.5 um Metal2 gives a ratio of about 830.
metal1 = layout.layer(*METAL1)
via1 = layout.layer(*VIA1)
metal2 = layout.layer(*METAL2)
top.shapes(metal1).insert(db.DBox(0.31, 1.52, 0.625, 1.85))
top.shapes(via1).insert(db.DBox(0.3725, 1.59, 0.5625, 1.78))
top.shapes(metal2).insert(db.DBox(-args.length, 1.435, 0.625, 1.935))

layout.write(args.gds)
print("antenna case: sg13g2_inv_1 with %.0f um of Metal2 on pin A in %s" % (args.length, args.gds))
