import pya

# LAYOUT FROM THE DEF
if view == "layout":
    options = pya.LoadLayoutOptions()
    options.lefdef_config.lef_files = lef_files.split(",")
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 1

    layout_view = pya.LayoutView()
    layout_view.set_config("background-color", "#ffffff")
    layout_view.set_config("grid-visible", "false")
    layout_view.set_config("text-visible", "false")
    layout_view.load_layout(layout_file, options, True)
    layout_view.max_hier()
    layout_view.zoom_fit()
    layout_view.save_image(image_file, 1200, 1200)
    raise SystemExit

# COLOURS
units = [
    ("host_link", "host link", 0x1f77b4),
    ("packet_decoder", "packet decoder", 0x7fb2e0),
    ("config", "configuration", 0x9467bd),
    ("planner", "planner", 0xff7f0e),
    ("point_buffer", "point buffer", 0x8c564b),
    ("mbist", "memory BIST", 0xe377c2),
    ("interpolator", "interpolator", 0x2ca02c),
    ("lane", "servo lane", 0xd62728),
    ("capture", "capture", 0xb8b800),
    ("pwm", "PWM", 0x17becf),
    ("clock_reset", "clock and reset", 0x202020),
    ("clock", "clock tree buffers", 0x8a8a8a),
    ("repair", "repair buffers", 0xc8c8c8),
]
colour = {key: value for key, _, value in units}
label_height = 34.0
text_colour = 0x000000

# SCENE
die = core = None
cells = {}
macros = []
pads = []
bands = []
wires = {"trunk": [], "leaf": []}
with open(scene_file) as scene:
    for line in scene:
        field = line.split()
        kind = field[0]
        if kind == "die":
            die = pya.DBox(*map(float, field[1:5]))
        elif kind == "core":
            core = pya.DBox(*map(float, field[1:5]))
        elif kind == "cell":
            cells.setdefault(field[1], []).append(pya.DBox(*map(float, field[3:7])))
        elif kind == "macro":
            macros.append((field[1], pya.DBox(*map(float, field[2:6]))))
        elif kind == "pad":
            pads.append((field[1], field[2], pya.DBox(*map(float, field[4:8]))))
        elif kind == "band":
            bands.append((" ".join(field[5:]), pya.DBox(*map(float, field[1:5]))))
        elif kind == "wire":
            wires[field[1]].append(pya.DBox(*map(float, field[2:6])))
        else:
            raise ValueError("unknown scene line: " + line)
if die is None or core is None or not cells:
    raise ValueError(scene_file + " holds no die, core or cells")
unknown = set(cells) - set(colour)
if unknown:
    raise ValueError("no colour for " + ", ".join(sorted(unknown)))

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layer_names = []
text = pya.TextGenerator.default_generator()


def shapes(name):
    if name not in layer_names:
        layer_names.append(name)
    return top.shapes(layout.layer(layer_names.index(name) + 1, 0, name))


def write(name, string, x, y, height, anchor="left"):
    region = text.text(string, layout.dbu, height / text.dheight())
    box = region.bbox()
    dx = -box.width() // 2 if anchor == "centre" else 0
    region.move(int(round(x / layout.dbu)) + dx, int(round(y / layout.dbu)) - box.height() // 2)
    shapes(name).insert(region)
    return region.bbox().to_dtype(layout.dbu)


# PAD RING
for pad_type, pad_unit, outline in pads:
    if pad_type == "COVER":
        shapes("bond pad").insert(outline)
    elif pad_type == "PAD_SPACER":
        shapes("pad filler").insert(outline)
    elif view == "units" and pad_unit in colour:
        shapes("pad " + pad_unit).insert(outline)
    else:
        shapes("pad").insert(outline)
shapes("die").insert(die)

# CELLS
for key, _, _ in units:
    for outline in cells.get(key, []):
        shapes("cell " + key).insert(outline)

# CLOCK WIRES
for kind in ("leaf", "trunk"):
    for outline in wires[kind]:
        shapes("clock " + kind).insert(outline)

# MACROS
for name, outline in macros:
    shapes("macro").insert(outline)
    label = write("macro label", name, outline.center().x, outline.center().y, label_height * 1.4, "centre")
    shapes("label backing").insert(label.enlarged(12, 10))

# BANDS
# A band is outlined at the core edges, and its label sits at its north-west corner.
for name, outline in bands:
    shapes("band").insert(outline)
    label = write("band label", name, outline.left + 12, outline.top - label_height, label_height)
    shapes("label backing").insert(label.enlarged(8, 8))

# LEGEND
present = [entry for entry in units if entry[0] in cells]
step = label_height * 2.0
x = die.right + 60
y = die.top - step
for key, name, _ in present:
    shapes("legend " + key).insert(pya.DBox(x, y - label_height / 2, x + 1.6 * label_height, y + label_height / 2))
    write("legend label", name, x + 2.4 * label_height, y, label_height)
    y -= step
for kind, name in (("trunk", "clock trunk"), ("leaf", "clock net")):
    if wires[kind]:
        shapes("legend clock " + kind).insert(pya.DBox(x, y - 3, x + 1.6 * label_height, y + 3))
        write("legend label", name, x + 2.4 * label_height, y, label_height)
        y -= step
if view == "units":
    shapes("band").insert(pya.DBox(x, y - label_height / 2, x + 1.6 * label_height, y + label_height / 2))
    write("legend label", "planned band", x + 2.4 * label_height, y, label_height)

# DRAWING
# KLayout draws the layers in list order, so the list runs from the pad ring up to the labels.
style = {
    "bond pad": (None, 0x606060, 1, 1),
    "pad filler": (0xdedede, 0xdedede, 0, 0),
    "pad": (0xa0a0a0, 0x606060, 0, 1),
    "die": (None, 0x808080, 1, 1),
}
for key, _, value in units:
    style["pad " + key] = (value, 0x606060, 0, 1)
for key, _, value in units:
    style["cell " + key] = (value, value, 0, 0)
    style["legend " + key] = (value, value, 0, 0)
style.update({
    "macro": (0xe6e6e6, 0x000000, 0, 2),
    "band": (None, 0x000000, 1, 2),
    "clock leaf": (0x707070, 0x707070, 0, 1),
    "legend clock leaf": (0x707070, 0x707070, 0, 1),
    "clock trunk": (0x000000, 0x000000, 0, 3),
    "legend clock trunk": (0x000000, 0x000000, 0, 3),
    "label backing": (0xffffff, 0xffffff, 0, 0),
    "macro label": (text_colour, text_colour, 0, 0),
    "band label": (text_colour, text_colour, 0, 0),
    "legend label": (text_colour, text_colour, 0, 0),
})
order = list(style)

layout_view = pya.LayoutView()
layout_view.set_config("background-color", "#ffffff")
layout_view.set_config("grid-visible", "false")
layout_view.set_config("text-visible", "false")
layout_view.show_layout(layout, False)
layout_view.clear_layers()
for name in sorted(layer_names, key=order.index):
    fill, frame, dither, width = style[name]
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % (layer_names.index(name) + 1)
    node.name = name
    node.fill_color = fill if fill is not None else 0xffffff
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = width
    if name == "band":
        node.line_style = 2
    layout_view.insert_layer(layout_view.end_layers(), node)

area = die.enlarged(20, 20) + pya.DBox(die.right, die.bottom, x + 16 * label_height, die.top)
width = 1400
height = int(round(width * area.height() / area.width()))
layout_view.max_hier()
layout_view.save_image_with_options(image_file, width, height, 0, 1, 0, area, False)
