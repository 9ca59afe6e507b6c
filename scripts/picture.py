# ----------------------------------------------------------------
# picture.py  Layout picture of a GDS for the README
# ----------------------------------------------------------------
# Run as: klayout -zz -r scripts/picture.py -rd gds=FILE -rd lyp=FILE -rd out=FILE.png
import pya

width  = int(globals().get("width", "900"))
height = int(globals().get("height", "570"))

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Metal 1 to 5 and the cell outlines, without the cells inside
keep = {(68, 20), (69, 20), (70, 20), (71, 20), (72, 20), (235, 4)}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = (props.source_layer, props.source_datatype) in keep
    view.set_layer_properties(layer, props)
    layer.next()

view.zoom_fit()
view.save_image(out, width, height)
print("wrote", out)
