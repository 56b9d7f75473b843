# =============================================================================
# images_routed.py          Routed floorplan picture with macros and pins
# =============================================================================

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

build = sys.argv[1]
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")


def fail(message):
    sys.exit(f"images_routed: {message}")


# -----------------------------------------------------------------------------
# Styles
# -----------------------------------------------------------------------------

# Macro roles by instance name: pattern, label, legend, fill, frame
MACRO_ROLES = [
    (r"^u_corner\.g_bank\[(\d+)\]",    "bank\n{}", "corner-turn bank", 0xbcd4f0, 0x2c5d9c),
    (r"^u_engine_a\.g_state\[(\d+)\]", "A{}",      "engine A state",   0xf6c89a, 0xa0561a),
    (r"^u_engine_b\.g_state\[(\d+)\]", "B{}",      "engine B state",   0xb9e0b0, 0x2f7a2a),
    (r"^u_fft\.u_delay_ram",           "FFT",      "FFT delay",        0xdcc4ec, 0x6a3d8c),
]

# Port groups by pin name: pattern, label, colour
PIN_GROUPS = [
    (r"_clk$|_rst_n$",      "clk/rst", 0xc0392b),
    (r"^smp_",              "smp",     0x1f6fb2),
    (r"^bin_",              "bin",     0x1e8449),
    (r"^ring_",             "ring",    0xb9770e),
    (r"^scan_|^test_mode$", "scan",    0x7d3c98),
]

# Sizes in um, except the image width
MACRO_TEXT      = 4.0
PIN_TEXT        = 3.6
LEGEND_TEXT     = 3.0
TEXT_BIAS       = 0.02
LABEL_PAD       = 0.6
LABEL_CLEARANCE = 2.5
TICK_LENGTH     = 1.6
TICK_WIDTH      = 0.5
BAND_OFFSET     = 1.8
BAND_WIDTH      = 0.7
CLUSTER_GAP     = 12.0
STRAP_WIDTH     = 0.1
SCALE_BAR       = 20.0
IMAGE_WIDTH     = 1280

# -----------------------------------------------------------------------------
# Routed layout
# -----------------------------------------------------------------------------

routed = db.Layout()
routed.read(os.path.join(build, "6_final.gds"))
top = routed.top_cell()

outlines = list(top.shapes(routed.layer(235, 0)).each())
if len(outlines) != 1:
    fail(f"expected one die outline on 235/0, found {len(outlines)}")
die = outlines[0].dpolygon
die_box = die.bbox()

picture = db.Layout()
picture.dbu = routed.dbu
canvas = picture.create_cell("picture")
to_dbu = db.CplxTrans(picture.dbu).inverted()


def layer(name):
    return picture.layer(db.LayerInfo(name))


def insert_box(name, box):
    canvas.shapes(layer(name)).insert(to_dbu * box)


# Signal routing on M3 to M7. The supply straps are the only shapes on those
# layers wider than STRAP_WIDTH, so they are dropped by width.
strap_limit = int(round(STRAP_WIDTH / routed.dbu))
for metal in (3, 4, 5, 6, 7):
    wires = db.Region(top.shapes(routed.layer(10 * metal, 0)))
    wires.merged_semantics = False
    canvas.shapes(layer("routing")).insert(wires.with_bbox_min(0, strap_limit, False))

canvas.shapes(layer("die")).insert(to_dbu * die)

# -----------------------------------------------------------------------------
# Text
# -----------------------------------------------------------------------------

font = db.TextGenerator.default_generator()
font_cap = 0.7
line_gap = 0.4


def text_block(text, height, rotate=False):
    """Glyphs of one or more centred lines, rotated to read upward if asked."""
    lines = text.upper().split("\n")
    block = db.Region()
    widths = [font.text(line, picture.dbu, height / font_cap).bbox().width() for line in lines]
    pitch = int(round(height * (1 + line_gap) / picture.dbu))
    for number, line in enumerate(lines):
        glyphs = font.text(line, picture.dbu, height / font_cap, False, TEXT_BIAS)
        shift = db.Vector((max(widths) - widths[number]) // 2, (len(lines) - 1 - number) * pitch)
        block += glyphs.moved(shift)
    if rotate:
        block.transform(db.ICplxTrans(1.0, 90.0, False, 0, 0))
    return block


def block_size(block):
    box = block.bbox()
    return box.width() * picture.dbu, box.height() * picture.dbu


def place(name, block, x, y, align="center"):
    """Puts a block with its centre, or its left middle, at (x, y) um."""
    box = block.bbox()
    target = to_dbu * db.DPoint(x, y)
    origin = box.center() if align == "center" else db.Point(box.left, box.center().y)
    moved = block.moved(target - origin)
    canvas.shapes(layer(name)).insert(moved)
    return moved.bbox().to_dtype(picture.dbu)


# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

def macro_size(master):
    path = os.path.join(lef_dir, f"{master}.lef")
    if not os.path.exists(path):
        fail(f"no LEF for macro {master} in {lef_dir}")
    with open(path) as lef:
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
    if not match:
        fail(f"no SIZE in {path}")
    return float(match.group(1)), float(match.group(2))


macros = []
for instance in top.each_inst():
    master = instance.cell.name
    if not master.startswith("fake"):
        continue
    name = instance.property(1)
    if name is None:
        fail(f"{master} at {instance.dcplx_trans.disp} has no instance name")
    role = next((number for number, entry in enumerate(MACRO_ROLES) if re.search(entry[0], name)), None)
    if role is None:
        fail(f"macro {name} matches no role")
    width, height = macro_size(master)
    box = instance.dcplx_trans * db.DBox(0, 0, width, height)
    label = MACRO_ROLES[role][1].format(*re.search(MACRO_ROLES[role][0], name).groups())
    macros.append((role, label, master, box))

if not macros:
    fail("no macros in the layout")

# Largest label that fits, upright only where it is clearly larger
for role, label, master, box in macros:
    insert_box(f"macro{role}", box)
    inner_width = box.width() - 2 * LABEL_PAD
    inner_height = box.height() - 2 * LABEL_PAD
    unit_width, unit_height = block_size(text_block(label, 1.0))
    flat = min(MACRO_TEXT, inner_width / unit_width, inner_height / unit_height)
    upright = min(MACRO_TEXT, inner_height / unit_width, inner_width / unit_height)
    rotate = upright > flat / 0.75
    block = text_block(label, upright if rotate else flat, rotate)
    placed = place("label", block, box.center().x, box.center().y)
    if not box.contains(placed.p1) or not box.contains(placed.p2):
        fail(f"label {label!r} leaves its macro")

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

edges = list(die.each_edge())


def edge_of(point):
    for number, edge in enumerate(edges):
        if edge.distance_abs(point) < 0.5 and edge.bbox().enlarged(0.5, 0.5).contains(point):
            return number
    return None


def outward(edge):
    direction = edge.d() * (1.0 / edge.d().length())
    normal = db.DVector(-direction.y, direction.x)
    probe = edge.p1 + edge.d() * 0.5 + normal * 0.1
    return -normal if die.inside(probe) else normal


# Port labels on M1 to M7
pins = {}
for layer_number in (19, 20, 30, 40, 50, 60, 70):
    for shape in top.shapes(routed.layer(layer_number, 2)).each():
        if shape.is_text():
            pins[shape.text_string] = shape.dtext.position()

if not pins:
    fail("no port labels on M1 to M7")

clusters = {}
for name, point in sorted(pins.items()):
    group = next((number for number, entry in enumerate(PIN_GROUPS) if re.search(entry[0], name)), None)
    if group is None:
        fail(f"pin {name} belongs to no port group")
    edge = edge_of(point)
    if edge is None:
        fail(f"pin {name} at {point} is not on the die edge")
    clusters.setdefault((group, edge), []).append(point)

pin_labels = []
for (group, edge_number), points in sorted(clusters.items()):
    edge = edges[edge_number]
    normal = outward(edge)
    along = edge.d() * (1.0 / edge.d().length())
    across_x = abs(normal.x) > 0.5
    position = (lambda point: point.y) if across_x else (lambda point: point.x)
    points.sort(key=position)

    # Split the group where its pins stand apart
    runs = [[points[0]]]
    for point in points[1:]:
        if position(point) - position(runs[-1][-1]) > CLUSTER_GAP:
            runs.append([])
        runs[-1].append(point)

    for run in runs:
        for point in run:
            tick = db.DBox(point, point + normal * TICK_LENGTH)
            insert_box(f"pin{group}", tick.enlarged(abs(along.x) * TICK_WIDTH / 2,
                                                    abs(along.y) * TICK_WIDTH / 2))
        first = run[0] - along * TICK_WIDTH
        last = run[-1] + along * TICK_WIDTH
        insert_box(f"pin{group}", db.DBox(first + normal * BAND_OFFSET,
                                          last + normal * (BAND_OFFSET + BAND_WIDTH)))

        # Label beyond the band. A label that meets one already placed slides
        # along its run first, then moves outward by a row.
        block = text_block(PIN_GROUPS[group][1], PIN_TEXT)
        width, height = block_size(block)
        depth = width if across_x else height
        middle = run[0] + (run[-1] - run[0]) * 0.5
        reach = (position(run[-1]) - position(run[0])) / 2
        slides = [0.0] + [sign * step for step in range(1, int(reach) + 1) for sign in (1, -1)]
        distance = BAND_OFFSET + BAND_WIDTH + 1.2 + depth / 2
        centre = None
        while centre is None:
            for slide in slides:
                candidate = middle + along * slide + normal * distance
                box = db.DBox(candidate.x - width / 2, candidate.y - height / 2,
                              candidate.x + width / 2, candidate.y + height / 2)
                if not any(box.enlarged(LABEL_CLEARANCE, LABEL_CLEARANCE).overlaps(other)
                           for other in pin_labels):
                    centre = candidate
                    break
            distance += depth + LABEL_CLEARANCE
        pin_labels.append(place(f"pintext{group}", block, centre.x, centre.y))

# -----------------------------------------------------------------------------
# Legend and scale bar
# -----------------------------------------------------------------------------

frame = die_box.dup()
for box in pin_labels:
    frame += box

swatch = LEGEND_TEXT
x = die_box.left
y = frame.bottom - 2.5 - LEGEND_TEXT / 2
for role, entry in enumerate(MACRO_ROLES):
    members = [macro for macro in macros if macro[0] == role]
    if not members:
        continue
    block = text_block(f"{entry[2]} ({members[0][2].split('_')[-1]})", LEGEND_TEXT)
    width, _ = block_size(block)
    if x + 1.6 * swatch + width > die_box.right:
        x = die_box.left
        y -= 2.0 * LEGEND_TEXT
    insert_box(f"macro{role}", db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
    place("label", block, x + 1.6 * swatch, y, align="left")
    x += 1.6 * swatch + width + 5.0

# Scale bar at the right end of the last row
block = text_block(f"{SCALE_BAR:.0f} um", LEGEND_TEXT)
bar_x = die_box.right - SCALE_BAR
text_x = bar_x - 1.5 - block_size(block)[0]
if x > text_x:
    y -= 2.0 * LEGEND_TEXT
insert_box("label", db.DBox(bar_x, y - 0.25, bar_x + SCALE_BAR, y + 0.25))
insert_box("label", db.DBox(bar_x, y - 0.25, bar_x + 0.4, y + 1.2))
insert_box("label", db.DBox(bar_x + SCALE_BAR - 0.4, y - 0.25, bar_x + SCALE_BAR, y + 1.2))
place("label", block, text_x, y, align="left")
frame += db.DBox(die_box.left, y - LEGEND_TEXT, die_box.right, y)

# -----------------------------------------------------------------------------
# Rendering
# -----------------------------------------------------------------------------

view = lay.LayoutView()
view.show_layout(picture, False)
view.clear_layers()


def show(name, fill, frame_color=None, pattern=0, width=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{name}@1"
    node.fill_color = fill
    node.frame_color = fill if frame_color is None else frame_color
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)


# Later layers are drawn on top, and the die edge is drawn last as a frame
show("die", 0xf2f3f5)
show("routing", 0xd5dae2)
for role, entry in enumerate(MACRO_ROLES):
    show(f"macro{role}", entry[3], entry[4], width=2)
show("label", 0x1a1a1a)
for group, entry in enumerate(PIN_GROUPS):
    show(f"pin{group}", entry[2])
    show(f"pintext{group}", entry[2])
show("die", 0x000000, 0x303030, pattern=1, width=2)

for key, value in [
    ("background-color", "#ffffff"),
    ("grid-visible", "false"),
    ("cell-box-visible", "false"),
    ("text-visible", "false"),
]:
    view.set_config(key, value)

view.max_hier()
image_dir = os.path.join(build, "images")
os.makedirs(image_dir, exist_ok=True)
frame = frame.enlarged(2.0, 2.0)
height = int(round(IMAGE_WIDTH * frame.height() / frame.width()))
view.save_image_with_options(os.path.join(image_dir, "chan_routed.png"),
                             IMAGE_WIDTH, height, 0, 0, 0, frame, False)
print(f"chan_routed.png {IMAGE_WIDTH} x {height} px, {len(macros)} macros, "
      f"{len(pins)} pins under {len(pin_labels)} group labels")
