# Renders a GDS to a small PNG with the kit's layer colours.
# Run as: klayout -zz -r scripts/render_layout.py -rd gds=IN.gds -rd png=OUT.png -rd width=1200 -rd lyp=FILE
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
if lyp:
    view.load_layer_props(lyp)
view.max_hier()
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")
box = view.cellview(0).layout().top_cell().dbbox()
view.zoom_box(box)

# signal metal only, so that the cell rows do not hide the floorplan
shown = ("Metal3", "Metal4", "Metal5", "TopMetal2")
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = any(props.name.startswith(name) for name in shown) or props.name == ""
    view.set_layer_properties(layer, props)
    layer.next()

height = int(int(width) * box.height() / box.width())
view.save_image(png, int(width), height)
