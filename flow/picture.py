import pya

# Placement picture: each instance drawn as its box, coloured by unit. Input lines are
# "die x0 y0 x1 y1" and "UNIT x0 y0 x1 y1" in um, as written by write_boxes in flow/common.tcl.
colors = {
    "die": 0x404040, "macros": 0x8080ff, "taps": 0x303030, "top": 0xc0c0c0, "slice": 0xff2020,
    "u_smp_front": 0xffd000, "u_stf_acorr": 0x00c0ff, "u_ltf_xcorr": 0xff8000, "u_fmt_detect": 0x00ff80,
    "u_ltf_est": 0xff40ff, "u_ctrl": 0x80ff00, "repair": 0xffffff,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("he_acq")
layers = {}
with open(boxes_file) as handle:
    for line in handle:
        unit, *numbers = line.split()
        if unit not in layers:
            layers[unit] = layout.layer(len(layers) + 1, 0, unit)
        box = pya.DBox(*[float(number) for number in numbers])
        shapes = top.shapes(layers[unit])
        shapes.insert(pya.DPath([box.p1, pya.DPoint(box.p1.x, box.p2.y), box.p2, pya.DPoint(box.p2.x, box.p1.y), box.p1], 0.3) if unit == "die" else box)

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "he_acq"
for unit, layer in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = colors.get(unit, 0xa0a0a0)
    properties.frame_color = colors.get(unit, 0xa0a0a0)
    properties.dither_pattern = 0
    properties.name = unit
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, int(width), int(int(width) * 1.5))
print("picture written:", png_file)
