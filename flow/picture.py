import re
import pya

UNITS = [
    ("capture", r"u_capture\.", 0x1F77B4),
    ("order", r"u_order\.", 0xFF7F0E),
    ("transport", r"u_transport_(east|west)\.", 0x8C564B),
    ("framers", r"g_link\[\d\]\.u_framer\.", 0x2CA02C),
    ("deframers", r"g_link\[\d\]\.u_deframer\.", 0x17BECF),
    ("link queues", r"g_link\[\d\]\.u_queue\.", 0x9467BD),
    ("horizon", r"u_horizon\.", 0xE377C2),
    ("merge", r"u_merge\.", 0xD62728),
    ("replay", r"u_replay\.", 0xBCBD22),
    ("apb bridge", r"u_bridge\.", 0x1A1A80),
    ("registers", r"u_regs\.", 0xF0C000),
    ("reset synchronizers", r"u_reset_(base|apb)\.", 0x000000),
]
CLOCK = ("clock tree", r"clk", 0x7F98B0)
BUFFERS = ("hold and repair buffers", r"(hold|rebuffer|fanout|input|output|sram_t|remap|load_s)", 0xB8AC92)
TOP_LEVEL = ("top level", None, 0x555555)
FILL = ("fill and decap", None, 0xEEEEEE)
MACRO_FILL = 0xC4C4C4
MACRO_EDGE = 0x404040
PIN_SIDE = 0x202020
IO_PIN = 0x000000

PIN_GROUPS = [
    ("link0", r"link0_"),
    ("link1", r"link1_"),
    ("link2", r"link2_"),
    ("link3", r"link3_"),
    ("fpga", r"fpga_"),
    ("apb", r"(apb_|pclk|presetn)"),
    ("clocks, reset, scan", r"(clk_base|rst_n|test_mode|scan_)"),
]

ORIENTATIONS = {
    "N": pya.DTrans.R0, "S": pya.DTrans.R180, "W": pya.DTrans.R90, "E": pya.DTrans.R270,
    "FN": pya.DTrans.M90, "FS": pya.DTrans.M0, "FW": pya.DTrans.M45, "FE": pya.DTrans.M135,
}


def read_lef(path, sizes, pins):
    macro = pin = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            pins[macro] = []
        elif words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and macro:
            pin, signal, shapes = words[1], True, []
        elif words[0] == "USE" and pin:
            signal = words[1] not in ("POWER", "GROUND")
        elif words[0] == "RECT" and pin:
            shapes.append(pya.DBox(*(float(value) for value in words[-4:])))
        elif words[0] == "END" and pin and words[1:] == [pin]:
            if signal:
                pins[macro].extend(shapes)
            pin = None
        elif words[0] == "END" and words[1:] == [macro]:
            macro = None


def statements(path, lines, end):
    text = ""
    for line in lines:
        if line.startswith(end):
            return
        text += line
        if line.rstrip().endswith(";"):
            yield " ".join(text.split())
            text = ""
    raise RuntimeError(f"{path}: no '{end}'")


def read_def(path):
    die = None
    components, io_pins = [], []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                microns = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) / microns for value in re.findall(r"-?\d+", line)]
                die = pya.DBox()
                for point in zip(numbers[0::2], numbers[1::2]):
                    die += pya.DPoint(*point)
            elif words[0] == "COMPONENTS":
                for text in statements(path, lines, "END COMPONENTS"):
                    found = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                    if not found:
                        raise RuntimeError(f"{path}: component without placement: {text[:80]}")
                    name, master, x, y, orient = found.groups()
                    components.append((name.replace("\\", ""), master, float(x) / microns, float(y) / microns, orient))
            elif words[0] == "PINS":
                for text in statements(path, lines, "END PINS"):
                    if re.search(r"\+ USE (POWER|GROUND)", text):
                        continue
                    found = re.match(r"- (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                    if not found:
                        raise RuntimeError(f"{path}: pin without placement: {text[:80]}")
                    io_pins.append((found.group(1), float(found.group(2)) / microns, float(found.group(3)) / microns))
                break
    if die is None or not components or not io_pins:
        raise RuntimeError(f"{path}: DIEAREA, COMPONENTS or PINS missing")
    return die, components, io_pins


def placement(x, y, orient, size):
    rotation = pya.DTrans(ORIENTATIONS[orient])
    box = rotation * pya.DBox(0, 0, *size)
    return pya.DTrans(pya.DVector(x - box.left, y - box.bottom)) * rotation


def classify(name, master):
    if name.startswith("FILLER_") or master.startswith(("sg13g2_fill_", "sg13g2_decap_")):
        return FILL
    for unit in UNITS:
        if re.match(unit[1], name):
            return unit
    if name.startswith("clk"):
        return CLOCK
    if re.match(BUFFERS[1], name):
        return BUFFERS
    return TOP_LEVEL


def nearest_side(inner, outer):
    gaps = {
        "west": inner.left - outer.left, "east": outer.right - inner.right,
        "south": inner.bottom - outer.bottom, "north": outer.top - inner.top,
    }
    return min(gaps, key=gaps.get)


def text(label, height, origin, rotation=0, centred=True):
    region = generator.text(label.upper(), 0.001, height / generator.dheight())
    box = region.bbox()
    anchor = box.center() if centred else box.p1
    move = pya.ICplxTrans(1, rotation, False, origin.x / 0.001, origin.y / 0.001)
    return region.transformed(move * pya.ICplxTrans(1, 0, False, -anchor.x, -anchor.y))


generator = pya.TextGenerator.default_generator()
sizes, macro_pins = {}, {}
for lef in lefs.split():
    read_lef(lef, sizes, macro_pins)
die, components, io_pins = read_def(def_file)

# cells by group, macros with the side that holds their pins
cells = {}
macros = []
for name, master, x, y, orient in components:
    if master not in sizes:
        raise RuntimeError(f"{master} of {name} is in no LEF")
    place = placement(x, y, orient, sizes[master])
    box = place * pya.DBox(0, 0, *sizes[master])
    if master.startswith("RM_"):
        pins = pya.DBox()
        for shape in macro_pins[master]:
            pins += place * shape
        if pins.empty():
            raise RuntimeError(f"{master} has no signal pin in its LEF")
        macros.append((name, box, pins))
    else:
        cells.setdefault(classify(name, master)[0], []).append(box)
if len(macros) != 8:
    raise RuntimeError(f"{len(macros)} SRAM macros placed, 8 expected")

groups, pin_group = {}, {}
for name, x, y in io_pins:
    group = next((label for label, pattern in PIN_GROUPS if re.match(pattern, name)), None)
    if group is None:
        raise RuntimeError(f"pin {name} is in no pin group")
    pin_group[name] = group
    groups.setdefault(group, pya.DBox())
    groups[group] += pya.DPoint(x, y)
pin_sides = {group: nearest_side(span, die) for group, span in groups.items()}

for label, _, _ in UNITS + [CLOCK, BUFFERS, TOP_LEVEL, FILL]:
    print(f"{label:<24} {len(cells.get(label, [])):>7}")
print(f"{'macros':<24} {len(macros):>7}")
print(f"{'pins':<24} {len(io_pins):>7}")


def text_width(label, height):
    return generator.text(label.upper(), 0.001, height / generator.dheight()).bbox().width() * 0.001


def draw(picture, width):
    # sizes in pixels
    label_height = 12 if width >= 1200 else 9
    mark = 6 if width >= 1200 else 4
    gap = 3
    pin_bar = 4 if width >= 1200 else 3
    row = label_height * 1.9
    swatch = label_height * 1.4

    # pin labels run along the west and east edges where they fit, else across
    across = set()
    while True:
        margins = {}
        for side in ("west", "east", "south", "north"):
            labels = [group for group in groups if pin_sides[group] == side]
            depth = max((text_width(group, label_height) if side in across else label_height for group in labels), default=0)
            margins[side] = mark + gap + depth + label_height
        scale = die.width() / (width - margins["west"] - margins["east"])
        crowded = {pin_sides[group] for group, span in groups.items()
                   if pin_sides[group] in ("west", "east") and pin_sides[group] not in across
                   and text_width(group, label_height) * scale > 0.8 * span.height()}
        if not crowded:
            break
        across |= crowded
    label = label_height * scale

    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("cetu")
    styles = []

    def layer(fill, frame=None, hollow=False, line=1):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((index, fill, fill if frame is None else frame, hollow, line))
        return top.shapes(index)

    # cells, fill first
    legend = []
    fill_shapes = layer(FILL[2])
    for box in cells.get(FILL[0], []):
        fill_shapes.insert(box)
    legend.append((FILL[0], fill_shapes, "box"))
    for group in (BUFFERS, CLOCK, TOP_LEVEL) + tuple(UNITS):
        shapes = layer(group[2])
        for box in cells.get(group[0], []):
            shapes.insert(box)
        legend.append((group[0], shapes, "box"))

    # the reset synchronizers are too few to see without a ring
    ring = layer(0x000000, hollow=True, line=2)
    for box in cells.get("reset synchronizers", []):
        ring.insert(box.enlarged(3 * scale, 3 * scale))

    # macros and their pin sides
    macro_shapes = layer(MACRO_FILL, MACRO_EDGE)
    side_shapes = layer(PIN_SIDE)
    name_shapes = layer(0x202020)
    bar = pin_bar * scale
    for name, box, pins in macros:
        macro_shapes.insert(box)
        side = nearest_side(pins, box)
        if side == "west":
            edge = pya.DBox(box.left, pins.bottom, box.left + bar, pins.top)
        elif side == "east":
            edge = pya.DBox(box.right - bar, pins.bottom, box.right, pins.top)
        elif side == "south":
            edge = pya.DBox(pins.left, box.bottom, pins.right, box.bottom + bar)
        else:
            edge = pya.DBox(pins.left, box.top - bar, pins.right, box.top)
        side_shapes.insert(edge)
        found = re.match(r"g_link\[(\d)\]\.u_queue\.u_(\w+)_ram", name)
        title = f"link{found.group(1)} {found.group(2)} ram" if found else name
        name_shapes.insert(text(title, label * 1.2, box.center()))

    # die and pins
    outline = layer(0x000000, hollow=True)
    outline.insert(die)
    pin_shapes = layer(IO_PIN)
    length = mark * scale
    half = 0.6 * scale
    for name, x, y in io_pins:
        side = pin_sides[pin_group[name]]
        if side == "west":
            pin_shapes.insert(pya.DBox(die.left - length, y - half, die.left, y + half))
        elif side == "east":
            pin_shapes.insert(pya.DBox(die.right, y - half, die.right + length, y + half))
        elif side == "south":
            pin_shapes.insert(pya.DBox(x - half, die.bottom - length, x + half, die.bottom))
        else:
            pin_shapes.insert(pya.DBox(x - half, die.top, x + half, die.top + length))

    group_shapes = layer(0x202020)
    for group, span in groups.items():
        side = pin_sides[group]
        offset = (mark + gap) * scale
        middle = offset + label / 2
        if side in across:
            middle = offset + text_width(group, label_height) * scale / 2
        if side == "west":
            point, rotation = pya.DPoint(die.left - middle, span.center().y), 90
        elif side == "east":
            point, rotation = pya.DPoint(die.right + middle, span.center().y), 270
        elif side == "south":
            point, rotation = pya.DPoint(span.center().x, die.bottom - middle), 0
        else:
            point, rotation = pya.DPoint(span.center().x, die.top + middle), 0
        group_shapes.insert(text(group, label, point, 0 if side in across else rotation))
    legend.append(("sram, pins on dark edge", macro_shapes, "macro"))
    legend.append(("i/o pin", pin_shapes, "pin"))

    # legend below the die
    legend_text = layer(0x000000)
    column = max(text_width(entry[0], label_height) for entry in legend) + swatch + 3 * label_height
    columns = max(1, int((width - margins["west"] - margins["east"]) // column))
    rows = -(-len(legend) // columns)
    column *= scale
    top_edge = die.bottom - margins["south"] * scale
    for number, (title, shapes, kind) in enumerate(legend):
        left = die.left + (number // rows) * column
        middle = top_edge - (number % rows + 0.5) * row * scale
        box = pya.DBox(left, middle - swatch * scale / 2, left + swatch * scale, middle + swatch * scale / 2)
        if kind == "box":
            shapes.insert(box)
        elif kind == "macro":
            shapes.insert(box)
            side_shapes.insert(pya.DBox(box.left, box.bottom, box.right, box.bottom + bar))
        else:
            shapes.insert(pya.DBox(box.center().x - half, box.top - length, box.center().x + half, box.top))
        legend_text.insert(text(title, label, pya.DPoint(box.right + label, middle - label / 2), centred=False))

    frame = pya.DBox(die.left - margins["west"] * scale, top_edge - (rows * row + label_height) * scale,
                     die.right + margins["east"] * scale, die.top + margins["north"] * scale)
    height = int(round(frame.height() / scale))

    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for index, fill, frame_colour, hollow, line in styles:
        info = layout.get_info(index)
        node = pya.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = fill
        node.frame_color = frame_colour
        node.dither_pattern = 1 if hollow else 0
        node.width = line
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.save_image_with_options(picture, width, height, 0, 2, 0, frame, False)
    print("wrote", picture, width, "x", height)


draw(picture, int(picture_width))
draw(small_picture, int(small_width))
