"""Generates doc/clock_tree.png: the clk_core tree of a routed DEF over its SRAM macros."""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


def env_list(name):
    return os.environ[name].split()


def unescape(name):
    return name.replace("\\", "")


# Layout read with net and instance names
config = db.LEFDEFReaderConfiguration()
config.lef_files = [os.path.abspath(path) for path in
                    [os.environ["TECH_LEF"]] + env_list("CELL_LEFS") + env_list("MACRO_LEFS")]
config.read_lef_with_def = False
config.produce_net_names = True
config.produce_inst_names = True
for setting in ("produce_special_routes", "produce_fills", "produce_obstructions", "produce_blockages",
                "produce_pins", "produce_lef_pins", "produce_via_geometry", "produce_regions",
                "produce_placement_blockages"):
    setattr(config, setting, False)
options = db.LoadLayoutOptions()
options.lefdef_config = config
options.warn_level = 0

def_path = os.environ["PICTURE_DEF"]
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
dbu = layout.dbu

# Die area and the clock pin, net connections of the tree
die = None
pin_point = None
connections = {}
with open(def_path) as stream:
    section = None
    net = None
    for record in stream:
        words = record.split()
        if not words:
            continue
        if words[0] == "DIEAREA":
            die = db.DBox(int(words[2]) * dbu, int(words[3]) * dbu, int(words[6]) * dbu, int(words[7]) * dbu)
        elif words[0] in ("PINS", "NETS") and len(words) == 3:
            section = words[0]
        elif words[0] == "END" and len(words) == 2 and words[1] == section:
            section = None
        elif section == "PINS":
            if words[0] == "-":
                net = words[1]
            if net == "clk_core" and ("PLACED" in words or "FIXED" in words):
                start = words.index("PLACED" if "PLACED" in words else "FIXED") + 1
                pin_point = db.DPoint(int(words[start + 1]) * dbu, int(words[start + 2]) * dbu)
        elif section == "NETS":
            if words[0] == "-":
                net = unescape(words[1])
                if net.startswith("clk_core"):
                    connections[net] = []
            if net in connections and words[0] in ("-", "("):
                connections[net] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record.split("+")[0])
            if words[-1] == ";":
                net = None
if die is None:
    sys.exit("clock_tree_picture: %s has no DIEAREA" % def_path)


# The reader keeps one name on each shape and instance, under a key of its own choosing
def property_value(prop_id):
    values = list(layout.properties_hash(prop_id).values()) if prop_id else []
    return str(values[0]) if values else None


# Parts of the tree by net name
def net_part(name):
    if name == "clk_core" or name.startswith("clk_core_tree_trunk_"):
        return "trunk"
    if name.startswith("clk_core_tree_h_") or name.startswith("clk_core_tree_tap_band_"):
        return "htree"
    if name.startswith("clk_core_tree_tap_gap_") or name.startswith("clk_core_tree_tap_channel_"):
        return "branch"
    if name.startswith("clk_core_tap_"):
        return "level"
    return None


# Routed wires as centre lines
segments = {}
routing_layers = [index for index in layout.layer_indexes()
                  if re.fullmatch(r"met\d|li1", layout.get_info(index).name or "")]
part_of_property = {}
for index in routing_layers:
    for shape in top.shapes(index).each():
        if shape.prop_id not in part_of_property:
            name = property_value(shape.prop_id)
            part_of_property[shape.prop_id] = (name, net_part(unescape(name)) if name else None)
        name, part = part_of_property[shape.prop_id]
        if part is None:
            continue
        box = shape.dbbox()
        if box.width() >= box.height():
            centre = (db.DPoint(box.left, box.center().y), db.DPoint(box.right, box.center().y))
        else:
            centre = (db.DPoint(box.center().x, box.bottom), db.DPoint(box.center().x, box.top))
        segments.setdefault(unescape(name), []).append(centre)

# Cells of the tree, gates, free heads and macros
points = {}
gates = []
free_heads = []
tap_buffers = {}
stage_buffers = []
macros = []
masters = {}
for inst in top.each_inst():
    master = masters.setdefault(inst.cell_index, inst.cell.name)
    if not (master.startswith("sky130_fd_sc_hd__clkbuf") or master.startswith("sky130_fd_sc_hd__sdlclkp")
            or master.startswith("sky130_sram_")):
        continue
    name = unescape(property_value(inst.prop_id) or "")
    # The reader leaves standard cells without an outline, so these stand at their origin
    box = inst.dbbox()
    if box.empty():
        box = db.DBox(inst.dcplx_trans.disp, inst.dcplx_trans.disp)
    points[name] = box.center()
    if master.startswith("sky130_sram_"):
        macros.append((name, box))
    elif master.startswith("sky130_fd_sc_hd__sdlclkp"):
        gates.append(box.center())
    elif name.startswith("clk_core_free_"):
        free_heads.append(box.center())
    elif name.startswith("clk_core_tree_"):
        stage_buffers.append(box.center())
    else:
        match = re.fullmatch(r"clk_core_tap_(.+)_(\d+)_(\d+)_buf", name)
        if match and match.group(2) == "1":
            tap_buffers.setdefault(match.group(1), []).append(box.center())
if pin_point is not None:
    points["PIN"] = pin_point

# An unrouted net is drawn as straight lines from its driver to each of its sinks
for name, pins in connections.items():
    if net_part(name) is None or name in segments:
        continue
    ends = [points[inst] for inst, _ in pins if inst in points]
    drivers = [points[inst] for inst, pin in pins if inst in points and (pin == "X" or inst == "PIN")]
    if drivers:
        segments[name] = [(drivers[0], end) for end in ends if end != drivers[0]]

if not any(name.startswith("clk_core_tree_trunk_") for name in segments):
    sys.exit("clock_tree_picture: no trunk of clk_core in %s" % def_path)

# Picture layout in um, sized in pixels of the image
width = int(os.environ.get("PICTURE_WIDTH", "800"))
pixel = die.width() / (width * 0.94)
row_height = 22 * pixel
legend_rows = 3
frame = db.DBox(die.left - 24 * pixel, die.bottom - (legend_rows + 1) * row_height - 12 * pixel,
                die.right + 24 * pixel, die.top + 12 * pixel)
height = int(round(width * frame.height() / frame.width()))

picture = db.Layout()
picture.dbu = dbu
canvas = picture.create_cell("clock_tree")
styles = {}


def style(key, fill, edge):
    styles[key] = (picture.layer(len(styles) + 1, 0), fill, edge)


def shapes(key):
    return canvas.shapes(styles[key][0])


style("macro", 0xe4e4e4, 0x8c8c8c)
style("die", 0x707070, 0x707070)
style("level", 0xa9bfd6, 0xa9bfd6)
style("trunk", 0xd62728, 0xd62728)
style("htree", 0x1f5fb4, 0x1f5fb4)
style("branch", 0x2a9d3a, 0x2a9d3a)
style("stage", 0x202020, 0x202020)
style("gate", 0x8e44ad, 0x5e2a75)
style("free", 0xf39c12, 0x8a5200)
style("tap", 0x000000, 0x000000)
style("text", 0x202020, 0x202020)

wire_width = {"trunk": 4 * pixel, "htree": 3.5 * pixel, "branch": 3 * pixel, "level": 1.2 * pixel}
symbol_size = {"stage": 4 * pixel, "gate": 6 * pixel, "free": 7 * pixel, "tap": 11 * pixel}


# Labels start at their point, where the view's mark of a text's origin hides under the first letter
def text(string, x, y):
    label = db.DText(string, db.DTrans(db.DVector(x, y)))
    label.halign = db.HAlign.HAlignLeft
    label.valign = db.VAlign.VAlignCenter
    shapes("text").insert(label)


def symbol(key, point):
    half = symbol_size[key] / 2.0
    x, y = point.x, point.y
    if key == "gate":
        outline = [db.DPoint(x - half, y - half), db.DPoint(x + half, y - half), db.DPoint(x, y + half)]
    elif key == "free":
        outline = [db.DPoint(x, y - half), db.DPoint(x + half, y), db.DPoint(x, y + half), db.DPoint(x - half, y)]
    else:
        outline = [db.DPoint(x - half, y - half), db.DPoint(x + half, y - half),
                   db.DPoint(x + half, y + half), db.DPoint(x - half, y + half)]
    polygon = db.DPolygon(outline)
    if key == "tap":
        inner = half - 2 * pixel
        polygon.insert_hole(db.DBox(x - inner, y - inner, x + inner, y + inner))
    shapes(key).insert(polygon)


def line(key, start, end, width):
    shapes(key).insert(db.DPath([start, end], width, width / 2.0, width / 2.0))


# Floorplan
corners = [db.DPoint(die.left, die.bottom), db.DPoint(die.right, die.bottom),
           db.DPoint(die.right, die.top), db.DPoint(die.left, die.top)]
for start, end in zip(corners, corners[1:] + corners[:1]):
    line("die", start, end, pixel)
for name, box in macros:
    shapes("macro").insert(box)
    words = [word for word in name.split(".") if word not in ("u_sram", "u_macro", "u_lane")]
    short = " ".join(re.sub(r"^g_(\w+)\[(\d+)\]$", r"\1\2", word).removeprefix("u_").replace("_", " ")
                     for word in words)
    text(short, box.left + 8 * pixel, box.top - 12 * pixel)

# Tree, tap levels lowest
for part in ("level", "branch", "htree", "trunk"):
    for name, lines in segments.items():
        if net_part(name) == part:
            for start, end in lines:
                line(part, start, end, wire_width[part])

# Cells and taps
for point in stage_buffers:
    symbol("stage", point)
for point in gates:
    symbol("gate", point)
for point in free_heads:
    symbol("free", point)
for centres in tap_buffers.values():
    symbol("tap", db.DPoint(sum(point.x for point in centres) / len(centres),
                            sum(point.y for point in centres) / len(centres)))
if pin_point is not None:
    offset = -80 * pixel if pin_point.x > die.center().x else 8 * pixel
    text("clk_core", pin_point.x + offset, pin_point.y + 12 * pixel)

# Legend and scale bar below the die
entries = [("trunk", "trunk"), ("htree", "H-tree"), ("branch", "branch"),
           ("level", "tap level net"), ("tap", "tap"), ("stage", "stage buffer"),
           ("gate", "clock gate"), ("free", "free head"), ("macro", "SRAM macro")]
column_width = 190 * pixel
for number, (key, label) in enumerate(entries):
    x = die.left + (number // legend_rows) * column_width
    y = die.bottom - (number % legend_rows + 1) * row_height
    if key in wire_width:
        line(key, db.DPoint(x, y), db.DPoint(x + 28 * pixel, y), max(wire_width[key], 2 * pixel))
    elif key == "macro":
        shapes(key).insert(db.DBox(x, y - 6 * pixel, x + 28 * pixel, y + 6 * pixel))
    else:
        symbol(key, db.DPoint(x + 14 * pixel, y))
    text(label, x + 36 * pixel, y)

# Scale bar of 1, 2 or 5 times a power of ten, in the room right of the legend
room = die.right - (die.left + (len(entries) // legend_rows - 1) * column_width + 190 * pixel)
scale = 10 ** int(f"{room:e}".split("e")[1])
scale *= 5 if scale * 5 <= room else 2 if scale * 2 <= room else 1
bar_y = die.bottom - row_height
for start, end in ((db.DPoint(die.right - scale, bar_y), db.DPoint(die.right, bar_y)),
                   (db.DPoint(die.right - scale, bar_y - 5 * pixel), db.DPoint(die.right - scale, bar_y + 5 * pixel)),
                   (db.DPoint(die.right, bar_y - 5 * pixel), db.DPoint(die.right, bar_y + 5 * pixel))):
    line("stage", start, end, 2 * pixel)
text("%g um" % scale, die.right - scale, bar_y - row_height)
text("north up", die.right - scale, bar_y - 2 * row_height)

# Rendering
view = lay.LayoutView()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                   ("text-font", "0"), ("default-font-size", "1"), ("apply-text-trans", "false")):
    view.set_config(key, value)
view.show_layout(picture, False)
for key, (index, fill, edge) in styles.items():
    node = lay.LayerPropertiesNode()
    node.source = "%d/0" % picture.get_info(index).layer
    node.fill_color = fill
    node.frame_color = edge
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.save_image_with_options(os.environ["PICTURE_PNG"], width, height, 0, 3, 0, frame, False)
print("clock_tree_picture: %s, %d wire nets, %d taps, %d gates, %d free heads, %d macros"
      % (os.environ["PICTURE_PNG"], len(segments), len(tap_buffers), len(gates), len(free_heads), len(macros)))
