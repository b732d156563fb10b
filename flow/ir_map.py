import csv
import re
import pya

# Static drop map of one supply net from sign-off's ir/NET.voltage.csv (one row a cell pin: instance,
# terminal, layer, x, y, volts). Each tile shows its worst pin, on a fixed scale in percent of the supply, so
# maps of different runs compare directly. Feed points come from the power settings when sources_file is given.
#   klayout -zz -r flow/ir_map.py -rd csv_file=ir/VDD.voltage.csv -rd png_file=VDD.png
#       [-rd net=VDD] [-rd supply=0.7] [-rd sources_file=signoff/he_acq.power.toml] [-rd title=...] [-rd width=560]

# SETTINGS
net_name = globals().get("net") or re.sub(r"\..*", "", csv_file.split("/")[-1])
supply_volts = float(globals().get("supply") or 0.7)
tile_um = 2.0
step_pct = 0.5
limit_pct = 3.0
colors = [0x2040a0, 0x2060d0, 0x2090e0, 0x20c0c0, 0x30c070, 0x80d030, 0xd0d020, 0xf0a020, 0xf06020, 0xe02020,
          0xa00060]

# READ PINS
worst = {}
worst_pin = None
with open(csv_file) as handle:
    for row in csv.DictReader(handle):
        volts = float(row["Voltage"])
        drop = supply_volts - volts if net_name != "VSS" else volts
        x = float(row["X location"])
        y = float(row["Y location"])
        key = (int(x // tile_um), int(y // tile_um))
        if drop > worst.get(key, -1.0):
            worst[key] = drop
        if worst_pin is None or drop > worst_pin[0]:
            worst_pin = (drop, x, y, row["Instance"])
if not worst:
    raise SystemExit(f"ir_map: no pins in {csv_file}")

sources = []
sources_file = globals().get("sources_file")
if sources_file:
    with open(sources_file) as handle:
        for line in handle:
            if line.startswith(f"sources.{net_name} "):
                sources = [(float(x), float(y)) for x, y in re.findall(r'"\w+", *([\d.]+), *([\d.]+)', line)]

# TILES
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("ir_map")
bands = [layout.layer(index + 1, 0) for index in range(len(colors))]
for (column, row), drop in worst.items():
    band = min(int(100.0 * drop / supply_volts / step_pct), len(colors) - 1)
    top.shapes(bands[band]).insert(pya.DBox(column * tile_um, row * tile_um, (column + 1) * tile_um,
                                            (row + 1) * tile_um))

right = (max(column for column, _ in worst) + 1) * tile_um
height = (max(row for _, row in worst) + 1) * tile_um
marks = layout.layer(100, 0)
for x, y in sources:
    top.shapes(marks).insert(pya.DBox(x - 2.0, y - 2.0, x + 2.0, y + 2.0))
worst_layer = layout.layer(101, 0)
top.shapes(worst_layer).insert(pya.DPath([pya.DPoint(worst_pin[1] - 4, worst_pin[2]),
                                          pya.DPoint(worst_pin[1] + 4, worst_pin[2])], 0.8))
top.shapes(worst_layer).insert(pya.DPath([pya.DPoint(worst_pin[1], worst_pin[2] - 4),
                                          pya.DPoint(worst_pin[1], worst_pin[2] + 4)], 0.8))

# LEGEND
labels = layout.layer(102, 0)
key_x = right + 8.0
key_height = min(12.0, height / (len(colors) + 4))
for index, layer in enumerate(bands):
    bottom = index * key_height
    top.shapes(layer).insert(pya.DBox(key_x, bottom, key_x + 8.0, bottom + key_height * 0.8))
    upper = f"{(index + 1) * step_pct:.1f}" if index < len(colors) - 1 else "up"
    text = pya.DText(f"{index * step_pct:.1f} to {upper} %", key_x + 10.0, bottom + key_height * 0.1)
    text.size = key_height * 0.6
    top.shapes(labels).insert(text)
notes = [f"{net_name} drop", f"worst {1000 * worst_pin[0]:.1f} mV", f"{100 * worst_pin[0] / supply_volts:.2f} % of {supply_volts} V",
         f"limit {limit_pct:.0f} %", "squares: feed points", "cross: worst pin"]
if globals().get("title"):
    notes.insert(0, title)
for index, note in enumerate(notes):
    text = pya.DText(note, key_x, height - (index + 1) * key_height * 1.1)
    text.size = key_height * 0.6
    top.shapes(labels).insert(text)
outline = layout.layer(103, 0)
top.shapes(outline).insert(pya.DPath([pya.DPoint(0, 0), pya.DPoint(0, height), pya.DPoint(right, height),
                                      pya.DPoint(right, 0), pya.DPoint(0, 0)], 0.4))

# PICTURE
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", "4")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "ir_map"
styles = [(layer, color, 0) for layer, color in zip(bands, colors)]
styles += [(marks, 0xffffff, 1), (worst_layer, 0x000000, 0), (labels, 0x000000, 1), (outline, 0x000000, 1)]
for layer, color, hollow in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = color
    properties.frame_color = 0x000000 if hollow and layer == marks else color
    properties.dither_pattern = 1 if hollow else 0
    properties.width = 2 if layer == marks else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
frame = pya.DBox(-2.0, -2.0, right + 82.0, height + 2.0)
view.zoom_box(frame)
width = int(globals().get("width") or 560)
view.save_image(png_file, width, int(width * frame.height() / frame.width()))
print("drop map written:", png_file)
