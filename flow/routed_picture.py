import re
import tomllib
import pya

UNIT_COLORS = {
    "u_smp_front": 0xffd000, "u_stf_acorr": 0x00c0ff, "u_ltf_xcorr": 0xff8000,
    "u_fmt_detect": 0x00ff80, "u_ltf_est": 0xff40ff, "u_ctrl": 0x80ff00,
}
OTHER_COLORS = {"clock": 0xb8b8b8, "repair": 0x6c6c6c, "taps": 0x303030}
PIN_COLORS = [0xff6060, 0x60a0ff, 0xffff60, 0x60ff60, 0xff60ff, 0x60ffff, 0xffa040, 0xc0c0ff, 0xffffff]
NET_COLORS = {"VDD": {"M8": 0xff4040, "M9": 0xffa0a0}, "VSS": {"M8": 0x3070ff, "M9": 0x90b8ff}}
HEAT_STEPS = [
    (0.0, "below 40 %", 0x2c0a4a), (0.4, "40 to 50 %", 0x3b3b8c), (0.5, "50 to 60 %", 0x2a6e9c),
    (0.6, "60 to 70 %", 0x1f9a8a), (0.7, "70 to 80 %", 0x4cbf5a), (0.8, "80 to 85 %", 0xa8d83a),
    (0.85, "85 to 90 %", 0xf0e030), (0.9, "90 to 95 %", 0xffa020), (0.95, "95 to 100 %", 0xff5010),
    (1.0, "100 % or more", 0xff00c0),
]
TEXT_COLOR = 0xffffff

width = int(width)


# SHAPES
def read_shapes(path):
    shapes = {"cell": [], "macro": [], "pin": [], "strap": []}
    with open(path) as handle:
        for line in handle:
            kind, *fields = line.split()
            if kind in ("die", "core"):
                shapes[kind] = pya.DBox(*map(float, fields))
            else:
                shapes[kind].append((fields[:-4], pya.DBox(*map(float, fields[-4:]))))
    return shapes


shapes = read_shapes(shapes_file)
die = shapes["die"]
core = shapes["core"]
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("he_acq")
styles = []


def add_layer(name, color, fill=True, frame=None, line=1, dither=0, order=0):
    layer = layout.layer(len(styles) + 1, 0, name)
    styles.append((layer, name, color, fill, frame if frame is not None else color, line, dither, order))
    return layer


def add_box(layer, box):
    top.shapes(layer).insert(box)


def add_text(layer, text, x, y, halign=pya.HAlign.HAlignCenter):
    label = pya.DText(text, pya.DTrans(x, y))
    label.halign = halign
    label.valign = pya.VAlign.VAlignCenter
    top.shapes(layer).insert(label)


def add_outline(layer, box, line):
    points = [box.p1, pya.DPoint(box.left, box.top), box.p2, pya.DPoint(box.right, box.bottom), box.p1]
    top.shapes(layer).insert(pya.DPath(points, line))


labels = add_layer("labels", TEXT_COLOR, fill=False, order=2)
label_backs = add_layer("label backs", 0x000000, order=1)


# LEGEND
# Entries stack down the right of the die, each a swatch and a label.
legend_x = die.right + 6.0
legend_y = [die.top - 4.0]


def legend_title(text):
    add_text(labels, text, legend_x, legend_y[0], pya.HAlign.HAlignLeft)
    legend_y[0] -= 7.0


def legend_entry(layer, text, outline=False):
    y = legend_y[0]
    swatch = pya.DBox(legend_x, y - 2.0, legend_x + 6.0, y + 2.0)
    if outline:
        add_outline(layer, swatch, 0.6)
    else:
        add_box(layer, swatch)
    add_text(labels, text, legend_x + 8.0, y, pya.HAlign.HAlignLeft)
    legend_y[0] -= 6.5


def macro_label(name, master):
    path = name.replace("\\", "").split(".")
    lines = [path[0].removeprefix("u_")]
    for part in path[1:]:
        if part not in ("u_ram", "u_sram"):
            lines.append(re.sub(r"\[(\d+)\]", r" \1", part.removeprefix("g_").removeprefix("u_")).replace("_sram", " SRAM"))
    lines.append(re.sub(r"fakeram7?_", "", master))
    return "\n".join(lines)


def draw_macros(frame_color, label=True, line=0.5, cover=None):
    if cover is not None:
        covers = add_layer("macro covers", cover)
    layer = add_layer("macros", frame_color)
    for (name, master), box in shapes["macro"]:
        if cover is not None:
            add_box(covers, box)
        add_outline(layer, box, line)
        if label:
            add_text(labels, macro_label(name, master), box.center().x, box.center().y)
    return layer


def unit_regions(cells):
    regions = {unit: pya.Region() for unit in UNIT_COLORS}
    for (unit,), box in cells:
        if unit in regions:
            regions[unit].insert(box.to_itype(layout.dbu))
    closing = int(1.5 / layout.dbu)
    for unit, region in regions.items():
        merged = region.merged().sized(closing).sized(-closing)
        regions[unit] = merged.with_area(int(60 / layout.dbu ** 2), None, False)
    return regions


# UNITS
if picture == "units":
    legend_title("cells by unit")
    for unit, color in list(UNIT_COLORS.items()) + list(OTHER_COLORS.items()):
        layer = add_layer(unit, color)
        for (cell_unit,), box in shapes["cell"]:
            if cell_unit == unit:
                add_box(layer, box)
        if unit != "taps":
            legend_entry(layer, {"clock": "clock tree", "repair": "repair, scan, top"}.get(unit, unit))
    macros = draw_macros(0xffffff)
    legend_entry(macros, f"SRAM macro ({len(shapes['macro'])})", outline=True)
    add_outline(add_layer("die", 0x808080), die, 0.3)

    # Pins are drawn as ticks outside the die edge, coloured by interface.
    legend_y[0] -= 4.0
    legend_title("pins")
    groups = {}
    for (name, metal), box in shapes["pin"]:
        group = re.match(r"s_axi|[a-z]+", name).group(0)
        groups.setdefault(group, []).append(box)
    for index, (group, boxes) in enumerate(sorted(groups.items(), key=lambda item: -len(item[1]))):
        layer = add_layer("pins " + group, PIN_COLORS[index % len(PIN_COLORS)])
        edges = set()
        for box in boxes:
            x, y = box.center().x, box.center().y
            if x < core.left:
                tick, edge = pya.DBox(die.left - 3.0, y - 0.15, die.left, y + 0.15), "west"
            elif x > core.right:
                tick, edge = pya.DBox(die.right, y - 0.15, die.right + 3.0, y + 0.15), "east"
            elif y > core.top:
                tick, edge = pya.DBox(x - 0.15, die.top, x + 0.15, die.top + 3.0), "north"
            else:
                tick, edge = pya.DBox(x - 0.15, die.bottom - 3.0, x + 0.15, die.bottom), "south"
            add_box(layer, tick)
            edges.add(edge)
        legend_entry(layer, f"{group} ({len(boxes)}, {'/'.join(sorted(edges))})")


# POWER
if picture == "power":
    legend_title("power grid")
    add_outline(add_layer("core", 0x505050), core, 0.4)
    macros = draw_macros(0x909090, label=False, line=0.5)
    legend_entry(macros, "SRAM macro", outline=True)
    for net in ("VDD", "VSS"):
        for metal in ("M9", "M8"):
            layer = add_layer(f"{net} {metal}", NET_COLORS[net][metal], dither=0)
            count = 0
            for (strap_net, strap_metal), box in shapes["strap"]:
                if strap_net == net and strap_metal == metal:
                    add_box(layer, box)
                    count += 1
            legend_entry(layer, f"{net} {metal} strap ({count})")

    # Feed points as rings, in the colour of their net
    with open(sources_file, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    legend_y[0] -= 4.0
    for net in ("VDD", "VSS"):
        layer = add_layer(f"{net} feed", NET_COLORS[net]["M8"], frame=0xffffff, line=2)
        for metal, x, y in sources[net]:
            top.shapes(layer).insert(pya.DPolygon(pya.DBox(x - 1.7, y - 1.7, x + 1.7, y + 1.7)).round_corners(0, 1.7, 32))
        legend_entry(layer, f"{net} feed point ({len(sources[net])})")


# CONGESTION
# Each GCell is coloured by the worse of its horizontal and vertical ratio of used to available tracks.
if picture == "congestion":
    bins = [pya.Region() for step in HEAT_STEPS]
    with open(congestion_file) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            x0, y0, x1, y1, h_usage, h_capacity, v_usage, v_capacity = map(float, line.split())
            ratio = max(h_usage / h_capacity if h_capacity else 0.0, v_usage / v_capacity if v_capacity else 0.0)
            index = max(i for i, step in enumerate(HEAT_STEPS) if ratio >= step[0])
            bins[index].insert(pya.DBox(x0, y0, x1, y1).to_itype(layout.dbu))
    legend_title("global route: tracks")
    legend_title("used or blocked,")
    legend_title("worse of H and V")
    for (low, text, color), region in zip(reversed(HEAT_STEPS), reversed(bins)):
        layer = add_layer(text, color)
        top.shapes(layer).insert(region.merged())
        legend_entry(layer, text)

    # Unit outlines, with the share of each unit's area at 90 % or more
    hot = pya.Region()
    for (low, text, color), region in zip(HEAT_STEPS, bins):
        if low >= 0.9:
            hot += region
    legend_y[0] -= 4.0
    legend_title("area at 90 % or more")
    outlines = add_layer("units", 0xffffff)
    for unit, region in unit_regions(shapes["cell"]).items():
        for polygon in region.each():
            top.shapes(outlines).insert(pya.Path(list(polygon.each_point_hull()) + [polygon.point_hull(0)],
                                                 int(0.5 / layout.dbu)))
        # The label goes where the unit is widest: the middle of what is left after shrinking its largest part.
        inside = pya.Region(max(region.each(), key=lambda polygon: polygon.area()))
        for margin in (10.0, 7.0, 5.0, 3.0, 0.0):
            core_part = inside.sized(-int(margin / layout.dbu))
            if not core_part.is_empty():
                break
        center = max(core_part.each(), key=lambda polygon: polygon.area()).bbox().center().to_dtype(layout.dbu)
        add_box(label_backs, pya.DBox(center.x - 1.0 * len(unit) - 1.0, center.y - 2.0,
                                      center.x + 1.0 * len(unit) + 1.0, center.y + 2.0))
        add_text(labels, unit, center.x, center.y)
        share = 100.0 * (region & hot).area() / max(region.area(), 1)
        add_text(labels, f"{unit} {share:.1f} %", legend_x, legend_y[0], pya.HAlign.HAlignLeft)
        legend_y[0] -= 6.0
    macros = draw_macros(0xc0c0c0, label=False, line=0.4, cover=0x282828)
    legend_entry(macros, "SRAM macro, not rated", outline=True)
    add_outline(add_layer("core", 0x909090), core, 0.3)


# IMAGE
# Layers are listed in the order they were made, so the last one made is painted on top. Labels come last.
view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "he_acq"
for layer, name, color, fill, frame, line, dither, texts in sorted(styles, key=lambda style: style[7]):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.name = name
    properties.fill_color = color
    properties.frame_color = frame
    properties.width = line
    properties.dither_pattern = dither if fill else 1
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

area = die.enlarged(5.0, 5.0) + pya.DBox(legend_x, die.top, legend_x + 62.0, die.bottom)
height = round(width * area.height() / area.width()) if area.height() < area.width() else width
image_width = round(height * area.width() / area.height())
view.zoom_box(area)
view.save_image(png_file, image_width, height)
print("picture written:", png_file)
