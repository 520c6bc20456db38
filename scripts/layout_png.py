import pya

# CELL SIZES
sizes = {}
for path in lefs.split():
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

# PLACEMENT
units = 1000.0
die = None
placed = []
blockages = []
pins = []
section = None
pin_box = None
for line in open(layout):
    words = line.split()
    if not words:
        continue
    if words[0] == "UNITS":
        units = float(words[3])
    elif words[0] == "DIEAREA":
        die = [float(words[i]) / units for i in (2, 3, 6, 7)]
    elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES"):
        section = words[0]
    elif words[0] == "END":
        section = None
    elif section == "COMPONENTS" and words[0] == "-" and ("PLACED" in words or "FIXED" in words):
        at = words.index("PLACED" if "PLACED" in words else "FIXED")
        placed.append((words[2], float(words[at + 2]) / units, float(words[at + 3]) / units, words[at + 5]))
    elif section == "BLOCKAGES" and "RECT" in words:
        at = words.index("RECT")
        blockages.append([float(words[at + i]) / units for i in (2, 3, 6, 7)])
    elif section == "PINS" and "PLACED" in words:
        at = words.index("PLACED")
        pins.append((float(words[at + 2]) / units, float(words[at + 3]) / units))

picture = pya.Layout()
picture.dbu = 0.001
top = picture.create_cell("placement")
layers = {}
colors = {
    "die": (0x303030, 0x303030, 0),
    "logic": (0x4a7ab8, 0x4a7ab8, 0),
    "flop": (0x2e9c4a, 0x2e9c4a, 0),
    "buffer": (0xd08000, 0xd08000, 0),
    "tap": (0xb0b0b0, 0xb0b0b0, 0),
    "macro": (0x404040, 0x909090, 0),
    "blockage": (0xc04040, 0xc04040, 3),
    "pin": (0xc00000, 0xc00000, 0),
}
for number, name in enumerate(colors):
    layers[name] = picture.layer(pya.LayerInfo(number + 1, 0, name))


def box(layer, x0, y0, x1, y1):
    top.shapes(layers[layer]).insert(pya.DBox(x0, y0, x1, y1))


x0, y0, x1, y1 = die
edge = 0.2
for frame in ((x0, y0, x1, y0 + edge), (x0, y1 - edge, x1, y1), (x0, y0, x0 + edge, y1), (x1 - edge, y0, x1, y1)):
    box("die", *frame)
for master, x0, y0, orient in placed:
    width, height = sizes.get(master, (0, 0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master.startswith("fakeram"):
        kind = "macro"
    elif master.startswith("TAPCELL"):
        kind = "tap"
    elif master.startswith(("SDF", "DFF", "ICG")):
        kind = "flop"
    elif master.startswith(("BUF", "INV", "HB")):
        kind = "buffer"
    else:
        kind = "logic"
    box(kind, x0, y0, x0 + width, y0 + height)
for corners in blockages:
    box("blockage", *corners)
for x, y in pins:
    box("pin", x - 0.3, y - 0.3, x + 0.3, y + 0.3)

# IMAGE
view = pya.LayoutView()
view.show_layout(picture, False)
for name, (frame, fill, pattern) in colors.items():
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layers[name]
    properties.source_cellview = 0
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
width = 900 if die[2] > die[3] else 240
height = max(200, int(width * die[3] / die[2]))
view.save_image(png, width, height)
