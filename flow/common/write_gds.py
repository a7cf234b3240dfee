import os
import sys

import klayout.db as db

# INPUTS
design_def = os.environ["GDS_DEF"]
output_gds = os.environ["GDS_OUTPUT"]
lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split()
cell_gds_files = os.environ["CELL_GDS"].split()
layer_map = os.environ["GDS_LAYER_MAP"]

# CELL LAYOUTS
# Every placed cell takes its drawn layout from the kit's GDS, found by the
# FOREIGN name of its LEF macro.
cell_layouts = []
for path in cell_gds_files:
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)
drawn_cells = {cell.name for layout in cell_layouts for cell in layout.each_cell()}

# DESIGN
# The layer map puts wires on datatype 0, pin shapes on datatype 2 and pin
# labels on datatype 25, as the kit's own cells carry them.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.read_lef_with_def = False
config.lef_files = lef_files
config.macro_layouts = cell_layouts
config.dbu = 0.001
design = db.Layout()
design.read(design_def, options)
top = design.top_cell()

# CHECKS
# A cell without a drawn layout would be streamed from its LEF abstract,
# which LVS cannot use. Vias are drawn from the technology LEF.
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
placed = {instance.cell.name for instance in top.each_inst()}
missing = (placed & macros) - drawn_cells
if missing:
    sys.exit(f"cells without a drawn layout: {' '.join(sorted(missing))}")
labels = 0
for layer_index in design.layer_indexes():
    info = design.get_info(layer_index)
    if info.datatype != 25:
        continue
    labels += sum(1 for shape in top.shapes(layer_index).each() if shape.is_text())
print(f"top cell {top.name}: {top.child_instances()} instances, {labels} pin labels")

# STREAM
design.write(output_gds)
print(f"wrote {output_gds}")
