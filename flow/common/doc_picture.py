import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# Arguments from klayout -rd: def_file, lef_files, out, width

# UNITS BY INSTANCE NAME
# Each entry is a legend label, a colour and the name pattern of its cells. Synthesis and repair name many cells
# without their hierarchy, and these are given a unit through the netlist below.
UNITS = {
    "mxu": [
        ("decoder", "#ffe119", r"^u_decode\."),
        ("A broadcast", "#f58231", r"^u_a_broadcast\."),
        ("B permute", "#3cb44b", r"^u_b_permute\."),
        ("west skew", "#e6194b", r"^u_west_skew\."),
        ("north skew", "#f032e6", r"^u_north_skew\."),
        ("drain", "#42d4f4", r"^u_drain\.|^d_head_flush"),
        ("ring", "#ffffff", r"^u_ring\."),
    ],
    "mxu_tile": [
        ("element 0_0", "#e6194b", r"^u_element_0_0\."),
        ("element 0_1", "#3cb44b", r"^u_element_0_1\."),
        ("element 1_0", "#4f8dff", r"^u_element_1_0\."),
        ("element 1_1", "#ffe119", r"^u_element_1_1\."),
    ],
}
CLOCK = ("clock tree", "#9d9dff", r"^clkbuf_|^clk_")
HOLD = ("hold buffers", "#b5773a", r"^hold\d")
OTHER = ("other", "#a9a9a9")
MACRO = ("tiles", "#34425e", "#8898bb")
ROWS = ("rows and fill", "#333333")
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# Nets wider than this (reset, scan enable, selects) would join unrelated units.
MAX_NET_PINS = 24

# LEF SIZES
cell_size = {}
site_height = None
for lef in lef_files.split():
    macro = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1:
                macro = (words[0], words[1])
            elif words[0] == "SIZE" and macro:
                size = (float(words[1]), float(words[3]))
                if macro[0] == "MACRO":
                    cell_size[macro[1]] = size
                elif site_height is None:
                    site_height = size[1]

# DEF
design = None
die = []
rows = []
cells = {}
macros = []
nets = []
fill_count = 0
with open(def_file) as stream:
    section = None
    pending = ""
    for line in stream:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                die = list(zip(numbers[0::2], numbers[1::2]))
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x, y, x + count * step, y + round(site_height * dbu)))
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue

        if section == "COMPONENTS":
            pending += " " + line
            if not line.rstrip().endswith(";"):
                continue
            words = pending.split()
            pending = ""
            name, master = words[1], words[2]
            if PHYSICAL_CELL.match(master):
                fill_count += master.startswith("FILL")
                continue
            place = words.index("(")
            x, y, orient = int(words[place + 1]), int(words[place + 2]), words[place + 4]
            size_x, size_y = (round(side * dbu) for side in cell_size[master])
            if orient in ("E", "W", "FE", "FW"):
                size_x, size_y = size_y, size_x
            box = (x, y, x + size_x, y + size_y)
            if words[place - 1] == "FIXED" and size_y > 10 * site_height * dbu:
                macros.append((name, box))
            else:
                cells[name] = box

        elif section == "NETS":
            if words[0] == "-":
                nets.append([])
                collecting = True
            if collecting:
                for inst in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", line.split("+")[0]):
                    if inst != "PIN":
                        nets[-1].append(inst)
                if "+" in line or line.rstrip().endswith(";"):
                    collecting = False

if design not in UNITS:
    sys.exit(f"doc_picture: no unit table for design {design}")

# CLASSES
label = {}
for index, (_, _, pattern) in enumerate(UNITS[design]):
    for name in cells:
        if re.search(pattern, name):
            label[name] = index
clock = {name for name in cells if re.search(CLOCK[2], name)}
hold = {name for name in cells if re.search(HOLD[2], name)}
label.update((name, -1) for name in clock)

# Unnamed cells take the unit that most of their labelled neighbours belong to, one ring of the netlist at a time.
# Hold buffers pass a unit on to the port buffers behind them, and clock buffers pass on none.
neighbours = defaultdict(list)
for members in nets:
    members = [name for name in members if name in cells and name not in clock]
    if 1 < len(members) <= MAX_NET_PINS:
        for name in members:
            neighbours[name].extend(member for member in members if member != name)

while True:
    found = {}
    for name in cells:
        if name in label:
            continue
        votes = Counter(label[other] for other in neighbours[name] if other in label)
        if votes:
            found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    label.update(found)
label.update((name, -2) for name in hold)

# PLACEMENT OF THE LEGEND
# The legend goes into the largest corner without rows (the top's notch), or below a die that has none.
die_box = db.Polygon([db.Point(*point) for point in die]).bbox() if len(die) > 2 else db.Box(*die[0], *die[1])
row_region = db.Region([db.Box(*box) for box in rows]).merged()
macro_region = db.Region([db.Box(*box) for _, box in macros])

# Classes are drawn in this order, so hold buffers show only where no unit's cell lies over them.
classes = [(-2, *HOLD[:2]), (None, *OTHER)]
classes += [(index, text, colour) for index, (text, colour, _) in enumerate(UNITS[design])]
classes += [(-1, *CLOCK[:2])]
counts = Counter(label.get(name) for name in cells)
legend = [(MACRO[0], MACRO[1], MACRO[2])] if macros else []
legend += [(text, colour, colour) for key, text, colour in classes[2:] + classes[:2] if counts[key]]
legend += [(ROWS[0] if fill_count else "rows", ROWS[1], "#5a5a5a")]

pitch = round(die_box.width() * 0.034)
free = (db.Region(die_box) - row_region - macro_region).sized(-pitch).sized(pitch)
corner = max(free.each(), key=lambda polygon: polygon.bbox().area(), default=db.Polygon()).bbox()
inside = not corner.empty() and corner.width() > die_box.width() // 5 and corner.height() > pitch * len(legend) * 3 // 4
if inside:
    pitch = min(pitch, corner.height() // (len(legend) + 1))
    origin = db.Point(corner.left + pitch // 2, corner.top - pitch)
    view_box = die_box
else:
    origin = db.Point(die_box.left + pitch, die_box.bottom - pitch * 3 // 2)
    lines = (len(legend) + 1) // 2
    view_box = die_box + db.Box(die_box.left, die_box.bottom - pitch * (lines + 1), die_box.right, die_box.bottom)

# LAYOUT
layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell(design)
styles = []


def add_shapes(shapes, fill, frame, line_width=1):
    layer = layout.layer(len(styles) + 1, 0)
    top.shapes(layer).insert(shapes)
    styles.append((layer, fill, frame, line_width))


add_shapes(row_region, ROWS[1], ROWS[1])
add_shapes(macro_region, MACRO[1], MACRO[2])

# Where a pixel is wider than a row, cells are grown by a pixel on each side. Otherwise the top's units, which are
# thin bands along the die edges, vanish at the size of the picture.
pixel = view_box.width() // int(width)
grow = pixel if pixel > site_height * dbu else 0
for key, _, colour in classes:
    region = db.Region([db.Box(*box) for name, box in cells.items() if label.get(name) == key])
    add_shapes(region.sized(grow).merged(), colour, colour)

outline = db.Region(die_box) - db.Region(die_box).sized(-max(pixel, 1))
add_shapes(outline, "#9a9a9a", "#9a9a9a")

# LEGEND
texts = db.Shapes()
for index, (text, fill, frame) in enumerate(legend):
    if inside:
        x, y = origin.x, origin.y - index * pitch
    else:
        x = origin.x + (index % 2) * die_box.width() // 2
        y = origin.y - (index // 2) * pitch
    add_shapes(db.Box(x, y, x + pitch * 6 // 10, y + pitch * 6 // 10), fill, frame)
    label_text = db.Text(text, db.Trans(db.Point(x + pitch * 8 // 10, y + pitch * 3 // 10)))
    label_text.valign = db.VAlign.VAlignCenter
    texts.insert(label_text)
# A line width of zero keeps the text origins from being drawn as dots.
add_shapes(texts, "#d8d8d8", "#d8d8d8", 0)

# DRAWING
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-lazy-rendering", "false")
view.set_config("text-font", "0")
view.show_layout(layout, False)
view.clear_layers()
for layer, fill, frame, line_width in styles:
    node = lay.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = 0
    node.width = line_width
    view.insert_layer(view.end_layers(), node)
view.max_hier()

height = round(int(width) * view_box.height() / view_box.width())
margin = view_box.width() * 0.01
target = db.DBox(view_box.left - margin, view_box.bottom - margin, view_box.right + margin, view_box.top + margin)
view.save_image_with_options(out, int(width), height, 1, 1, 1, target * layout.dbu, False)

# The picture names its source and generator in a text chunk after the PNG header.
comment = f"Comment\0Drawn from {def_file} by flow/common/doc_picture.py (make pictures)".encode()
chunk = struct.pack(">I", len(comment)) + b"tEXt" + comment + struct.pack(">I", zlib.crc32(b"tEXt" + comment))
with open(out, "rb") as stream:
    picture = stream.read()
with open(out, "wb") as stream:
    stream.write(picture[:33] + chunk + picture[33:])

for key, text, _ in classes:
    print(f"{text}: {counts.get(key, 0)} cells")
print(f"{MACRO[0]}: {len(macros)}")
