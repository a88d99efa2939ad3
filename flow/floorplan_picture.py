"""Floorplan picture of the routed lane: tiles, spine, strips, channels and pin groups.

Usage: $PYTHON_EXE flow/floorplan_picture.py OUT.png [WIDTH_PX] [DEF]
DEF defaults to build/mlse_lane/final.def. Run from the repository root.
Labels are laid out for widths near the default of 1200 px.
"""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay
import klayout.tl as tl

out = sys.argv[1]
width = int(sys.argv[2]) if len(sys.argv) > 2 else 1200
def_file = sys.argv[3] if len(sys.argv) > 3 else "build/mlse_lane/final.def"

# READ DEF
# The kit's LEF macros name a FOREIGN cell, so KLayout would make empty
# cells for them unless told to build every macro from its LEF.
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
config = db.LEFDEFReaderConfiguration()
config.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef")] + [os.path.abspath("build/mlse_tile/mlse_tile.lef")]
config.macro_resolution_mode = 1
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_fills = False
config.via_cellname_prefix = "VIA_"
config.instance_property_name = "name"
config.pin_property_name = "name"
# The reader warns once for every routing and via layer it was told to skip.
tl.Logger.set_verbosity(-1)
options = db.LoadLayoutOptions()
options.lefdef_config = config
source = db.Layout()
source.read(def_file, options)
top = source.top_cell()
die = top.dbbox()
outline = source.find_layer(db.LayerInfo("OUTLINE"))
if outline is None:
    sys.exit(f"{def_file}: no cell outlines")

# TILES AND CELLS
# Filler, decap and tap cells fill every row, so only the logic cells are drawn.
physical = re.compile(r"^(FILLER|DECAP|TAPCELL)")
tiles = {}
cell_boxes = []
for inst in top.each_inst():
    master = inst.cell
    if master.name.startswith(config.via_cellname_prefix):
        continue
    box = master.dbbox_per_layer(outline)
    if box.empty():
        sys.exit(f"{def_file}: no LEF outline for {master.name}")
    box = inst.dcplx_trans * box
    if master.name == "mlse_tile":
        index = int(re.search(r"([0-9]+)[^0-9]*$", inst.property("name")).group(1))
        tiles[index] = (box, inst.dcplx_trans)
    elif not physical.match(master.name):
        cell_boxes.append(box)
if sorted(tiles) != list(range(16)):
    sys.exit(f"{def_file}: expected tiles 0 to 15, found {sorted(tiles)}")
if not cell_boxes:
    sys.exit(f"{def_file}: no placed standard cells")

north = [tiles[index][0] for index in range(8)]
south = [tiles[index][0] for index in range(8, 16)]
array_left = min(box.left for box in north + south)
array_right = max(box.right for box in north + south)
spine = db.DBox(array_left, max(box.top for box in south), array_right, min(box.bottom for box in north))
west_strip = db.DBox(die.left, die.bottom, array_left, die.top)
east_strip = db.DBox(array_right, die.bottom, die.right, die.top)
row = sorted(north, key=lambda box: box.left)
channels = [db.DBox(a.right, a.bottom, b.left, a.top) for a, b in zip(row, row[1:])]
channel_width = min(channel.width() for channel in channels)

# PINS
pins = {}
for layer in source.layer_indexes():
    if not source.get_info(layer).name.endswith(".PIN"):
        continue
    for shape in top.shapes(layer).each():
        name = shape.property("name")
        if name and name not in ("VDD", "VSS"):
            pins.setdefault(name, shape.dbbox())


def edge_of(box):
    distance = {
        "west": box.left - die.left, "east": die.right - box.right,
        "south": box.bottom - die.bottom, "north": die.top - box.top}
    return min(distance, key=distance.get)


def bus_range(names):
    bits = sorted(int(re.search(r"\[([0-9]+)\]", name).group(1)) for name in names)
    return f"[{bits[-1]}:{bits[0]}]"


def pin_group(prefixes):
    names = [name for name in pins if any(name.startswith(prefix) for prefix in prefixes)]
    if not names:
        sys.exit(f"{def_file}: no pins named {' or '.join(prefixes)}")
    return names


clock_pins = ["lane_clk", "fabric_clk"]
for name in clock_pins:
    if name not in pins:
        sys.exit(f"{def_file}: no {name} pin")
adc_pins = pin_group(["adc_", "lane_rst_n"])
decision_pins = pin_group(["dec_"])
fabric_pins = pin_group(["fabric_rst_n", "ahb_"])
scan_pins = pin_group(["scan_"])
for names, edge in ((adc_pins + ["lane_clk"], "west"), (decision_pins, "east"),
                    (fabric_pins + ["fabric_clk"], "north"), (scan_pins, "south")):
    wrong = [name for name in names if edge_of(pins[name]) != edge]
    if wrong:
        sys.exit(f"{def_file}: {len(wrong)} pins off the {edge} edge, first {wrong[0]}")

# PICTURE SCALE
# Labels use KLayout's bitmap font, which has a fixed size in pixels, so the
# margins and label offsets are set in pixels and turned into microns.
side_margin = 150
top_margin = 64
bottom_margin = 72
char_width = 13       # default-font-size 3
line_height = 19
scale = (width - 2 * side_margin) / die.width()


def px(count):
    return count / scale


view_box = db.DBox(die.left - px(side_margin), die.bottom - px(bottom_margin),
                   die.right + px(side_margin), die.top + px(top_margin))
height = round(width * view_box.height() / view_box.width())

# PICTURE LAYOUT
picture = db.Layout()
picture.dbu = 0.001
cell = picture.create_cell(top.name)
styles = []


def style(fill, frame=None, hollow=False):
    layer = picture.layer(len(styles) + 1, 0)
    styles.append((layer, fill, frame if frame is not None else fill, hollow))
    return layer


# Later entries are drawn on top.
die_layer = style(0x707070, hollow=True)
tile_layer = style(0xee8c9c, 0xffb8c4)
cell_layer = style(0xb4b4b4)
region_layer = style(0x6fb4ff, hollow=True)
tile_mark_layer = style(0xa84660)
tile_label_layer = style(0x3c0f1c)
pin_layer = style(0xb4f03c)
clock_pin_layer = style(0xffd84a)
label_back_layer = style(0x000000)
region_label_layer = style(0x8ec8ff)
label_layer = style(0xe8e8e8)
clock_label_layer = style(0xffd84a)


def add_box(layer, box):
    cell.shapes(layer).insert(box)


def add_line(layer, x0, y0, x1, y1):
    half = px(0.5)
    add_box(layer, db.DBox(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))


def add_label(layer, lines, x, y, align="centre", back=False):
    if isinstance(lines, str):
        lines = [lines]
    halign = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter, "right": db.HAlign.HAlignRight}[align]
    top_line = y + px(line_height) * (len(lines) - 1) / 2
    for number, line in enumerate(lines):
        text = db.DText(line, db.DTrans(x, top_line - number * px(line_height)))
        text.halign = halign
        text.valign = db.VAlign.VAlignCenter
        cell.shapes(layer).insert(text)
    if back:
        half_width = px(char_width * max(len(line) for line in lines) / 2 + 5)
        half_height = px(line_height * len(lines) / 2 + 2)
        add_box(label_back_layer, db.DBox(x - half_width, y - half_height, x + half_width, y + half_height))


def add_glyphs(layer, string, x, y, mag):
    region = db.TextGenerator.default_generator().text(string, picture.dbu, mag)
    centre = region.bbox().center()
    region.move(round(x / picture.dbu) - centre.x, round(y / picture.dbu) - centre.y)
    cell.shapes(layer).insert(region)


# DIE, TILES AND CELLS
add_box(die_layer, die)
for index, (box, trans) in tiles.items():
    add_box(tile_layer, box)
    corner = px(14)
    cell.shapes(tile_mark_layer).insert(trans * db.DPolygon([db.DPoint(0, 0), db.DPoint(corner, 0), db.DPoint(0, corner)]))
    angle = round(trans.angle) % 360
    orientation = {0: "MX", 180: "MY"}.get(angle, f"MX R{angle}") if trans.is_mirror() else f"R{angle}"
    add_glyphs(tile_label_layer, str(index), box.center().x, box.center().y + px(12), px(42) / 0.7)
    add_glyphs(tile_label_layer, orientation, box.center().x, box.center().y - px(28), px(14) / 0.7)
cells = db.Region()
for box in cell_boxes:
    cells.insert(box.to_itype(picture.dbu))
cell.shapes(cell_layer).insert(cells.merged())

# SPINE, STRIPS AND CHANNELS
for box in (spine, west_strip, east_strip):
    add_box(region_layer, box)
add_label(region_label_layer, f"spine {spine.height():.1f} µm", north[1].center().x, spine.center().y, back=True)

upper_row = die.top + px(46)
add_label(region_label_layer, f"west strip {west_strip.width():.1f} µm", die.left, upper_row, "left")
add_line(region_label_layer, west_strip.center().x, die.top, west_strip.center().x, upper_row - px(10))
add_label(region_label_layer, f"east strip {east_strip.width():.1f} µm", die.right, upper_row, "right")
add_line(region_label_layer, east_strip.center().x, die.top, east_strip.center().x, upper_row - px(10))

lower_row = die.bottom - px(26)
channel = channels[-1]
add_label(region_label_layer, f"channels {channel_width:.1f} µm", die.right, lower_row, "right")
add_line(region_label_layer, channel.center().x, die.bottom, channel.center().x, lower_row + px(13))

# PIN MARKS
# Pins are 0.15 um long, so each is drawn as a tick outside its edge.
tick = px(10)


def add_pin(layer, name, length=tick, thickness=1):
    box = pins[name]
    edge = edge_of(box)
    half = px(thickness / 2)
    x, y = box.center().x, box.center().y
    mark = {
        "west": db.DBox(die.left - length, y - half, die.left, y + half),
        "east": db.DBox(die.right, y - half, die.right + length, y + half),
        "south": db.DBox(x - half, die.bottom - length, x + half, die.bottom),
        "north": db.DBox(x - half, die.top, x + half, die.top + length)}[edge]
    add_box(layer, mark)


for name in adc_pins + decision_pins + fabric_pins + scan_pins:
    add_pin(pin_layer, name)
for name in clock_pins:
    add_pin(clock_pin_layer, name, 2.2 * tick, 3)

# PIN LABELS
lane_clk_y = pins["lane_clk"].center().y
add_label(clock_label_layer, "lane_clk", die.left - 2.2 * tick - px(6), lane_clk_y, "right")
adc_bits = [name for name in adc_pins if name.startswith("adc_data")]
for above in (True, False):
    names = [name for name in adc_bits if (pins[name].center().y > lane_clk_y) == above]
    ys = [pins[name].center().y for name in names]
    add_label(label_layer, ["adc_data", bus_range(names)], die.left - tick - px(8), (min(ys) + max(ys)) / 2, "right")

dec_bits = [name for name in decision_pins if name.startswith("dec_data")]
ys = [pins[name].center().y for name in decision_pins]
add_label(label_layer, ["dec_data", bus_range(dec_bits), "dec_valid"], die.right + tick + px(8), (min(ys) + max(ys)) / 2, "left")

xs = [pins[name].center().x for name in fabric_pins]
fabric_row = die.top + px(18)
add_label(clock_label_layer, "fabric_clk", min(xs) - px(8), fabric_row, "right")
add_label(label_layer, "AHB-Lite and fabric_rst_n", max(xs) + px(8), fabric_row, "left")

chains = [name for name in scan_pins if name.startswith("scan_in")]
add_label(label_layer, f"{len(chains)} scan_in/scan_out pairs, scan_en", die.center().x, lower_row)

# SCALE, LEGEND AND SIZE
bottom_row = die.bottom - px(54)
bar = 50.0
add_box(label_layer, db.DBox(die.left, bottom_row - px(1), die.left + bar, bottom_row + px(1)))
for x in (die.left, die.left + bar):
    add_box(label_layer, db.DBox(x - px(1), bottom_row - px(5), x + px(1), bottom_row + px(5)))
add_label(label_layer, f"{bar:.0f} µm", die.left + bar + px(8), bottom_row, "left")
x = die.left + bar + px(100)
for layer, name in ((tile_layer, "mlse_tile"), (cell_layer, "standard cells")):
    add_box(layer, db.DBox(x, bottom_row - px(6), x + px(18), bottom_row + px(6)))
    add_label(label_layer, name, x + px(26), bottom_row, "left")
    x += px(26 + char_width * len(name) + 30)
add_label(label_layer, f"{top.name}  {die.width():.1f} x {die.height():.1f} µm", die.center().x, upper_row)

# IMAGE
view = lay.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-font-size", "3")
view.clear_layers()
for layer, fill, frame, hollow in styles:
    props = lay.LayerProperties()
    props.source = f"{picture.get_info(layer).layer}/0@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = 1 if hollow else 0
    props.width = 1 if hollow else 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.save_image_with_options(out, width, height, 0, 3, 0, view_box, False)
print(f"wrote {out}: {width} x {height} px, {len(tiles)} tiles, {len(cell_boxes)} cells, {len(pins)} signal pins")
