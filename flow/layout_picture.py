import re
import pya

# Routed layout picture from the GDS, with the kit's layer colours: routing layers M2 to M9 only, since the
# cells' own layers would cover the whole core.
view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.load_layout(gds_file, True)
view.load_layer_props(layer_file)
shown = re.compile(r"\bM[2-9] drawing$")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = bool(shown.search(properties.name))
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(png_file, int(width), int(int(width) * 1.5))
print("picture written:", png_file)
