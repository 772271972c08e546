# Congestion map of a global route, from its congestion report and DEF
# -rd: report, def, out, title ({edges} and {short} are filled in), lef (optional)

# KLayout sets each -rd variable as a global, and def is a Python keyword, so
# they are read from globals() before any name below can shadow them.
given = {name: globals().get(name) for name in ("report", "def", "out", "title", "lef")}

import os
import re
import sys

import pya

SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
WIDTH = 800
MARGIN = 30.0
TEXT_SIZE = 40.0

# fill colour by tracks short, the last one for that many or more
SHORT_COLOURS = [0xf2c200, 0xf07800, 0xd81e1e, 0x7a1fa0]
SHORT_LAYERS = [f"short{level + 1}" for level in range(len(SHORT_COLOURS))]

# The gcells are 7.2 um, about two pixels at this width. Each edge is drawn
# as a bar of at least this size along its direction, so that one alone
# can be seen. Neighbouring bars overlap.
MARK_LENGTH = 24.0
MARK_WIDTH = 10.0


def fail(message):
    print(f"congestion_map: {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")


# congestion report
ENTRY = re.compile(r"violation type: (Horizontal|Vertical) congestion$")
SOURCES = re.compile(r"srcs:( .*)?$")
COMMENT = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")
BBOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer \S+$")


def read_congestion(path):
    edges = []
    edge = None
    for number, line in enumerate(read_lines(path), 1):
        text = line.strip()
        where = f"{path}:{number}"
        if not text:
            continue
        if match := ENTRY.match(text):
            if edge is not None and len(edge) < 3:
                fail(f"{where}: the entry before is incomplete")
            edge = {"direction": match[1]}
            edges.append(edge)
            continue
        if edge is None:
            fail(f"{where}: expected a violation type, got: {text}")
        if SOURCES.match(text):
            continue
        if match := COMMENT.match(text):
            edge["short"] = int(match[3])
        elif match := BBOX.match(text):
            edge["box"] = pya.DBox(*(float(value) for value in match.groups()))
        else:
            fail(f"{where}: cannot parse: {text}")
    if edge is not None and len(edge) < 3:
        fail(f"{path}: the last entry is incomplete")
    return edges


# die area and SRAM placements from the DEF, which ends its COMPONENTS long
# before the routes, so the rest of the file is never read
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"^-\s+(\S+)\s+(\S+).*\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def read_def(path):
    units = None
    die = None
    macros = []
    statement = ""
    in_components = False
    try:
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    die = [(int(x), int(y)) for x, y in POINT.findall(line)]
                elif words[0] == "COMPONENTS":
                    in_components = True
                elif words[:2] == ["END", "COMPONENTS"]:
                    break
                elif in_components:
                    statement += " " + line.strip()
                    if statement.rstrip().endswith(";"):
                        if match := PLACEMENT.match(statement.strip()):
                            if match[2] == SRAM:
                                macros.append((int(match[3]), int(match[4]), match[5]))
                        statement = ""
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    if not die or len(die) < 2:
        fail(f"{path}: no DIEAREA")
    return units, die, macros


def read_size(path):
    in_macro = False
    for line in read_lines(path):
        words = line.split()
        if words[:2] == ["MACRO", SRAM]:
            in_macro = True
        elif in_macro and words[:1] == ["SIZE"] and len(words) >= 4:
            return float(words[1]), float(words[3])
        elif in_macro and words[:2] == ["END", SRAM]:
            break
    fail(f"{path}: no SIZE for {SRAM}")


# settings
for name in ("report", "def", "out", "title"):
    if not given[name]:
        fail(f"no -rd {name}=...")

# An old picture is removed first, so that a failed run leaves none behind
# to be taken for this one.
try:
    if os.path.exists(given["out"]):
        os.remove(given["out"])
except OSError as error:
    fail(f"cannot remove the old {given['out']}: {error}")

lef_path = given["lef"] or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef", SRAM + ".lef")

edges = read_congestion(given["report"])
units, die_points, macros = read_def(given["def"])
sram_width, sram_height = read_size(lef_path)
if not macros:
    print(f"congestion_map: warning, no {SRAM} in {given['def']}", file=sys.stderr)

# layout in um, one layer for each kind of shape in drawing order
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
layer_names = ["die", "sram"] + SHORT_LAYERS + ["text"]
layers = {name: layout.layer(number, 0) for number, name in enumerate(layer_names, 1)}


def shapes(name):
    return top.shapes(layers[name])


corners = [pya.DPoint(x / units, y / units) for x, y in die_points]
die = pya.DPolygon(pya.DBox(*corners) if len(corners) == 2 else corners)
shapes("die").insert(die)
die_box = die.bbox()

# Rotated orientations swap the macro's width and height.
for x, y, orient in macros:
    width, height = (sram_height, sram_width) if orient in ("E", "W", "FE", "FW") else (sram_width, sram_height)
    shapes("sram").insert(pya.DBox(x / units, y / units, x / units + width, y / units + height))

for edge in edges:
    center = edge["box"].center()
    along, across = max(MARK_LENGTH, edge["box"].width()), max(MARK_WIDTH, edge["box"].height())
    if edge["direction"] == "Vertical":
        along, across = across, along
    level = min(max(edge["short"], 1), len(SHORT_LAYERS)) - 1
    shapes(SHORT_LAYERS[level]).insert(pya.DBox(center.x - along / 2, center.y - across / 2,
                                                center.x + along / 2, center.y + across / 2))

# title above the die, legend below it
generator = pya.TextGenerator.default_generator()


def label(string, x, y):
    shapes("text").insert(generator.text(string, layout.dbu, TEXT_SIZE).moved(
        pya.Point(round(x / layout.dbu), round(y / layout.dbu))))


heading = given["title"].replace("{edges}", str(len(edges)))
heading = heading.replace("{short}", str(sum(edge["short"] for edge in edges)))
if not edges:
    heading += " (no congested gcell edge in the report)"
label(heading, die_box.left, die_box.top + MARGIN)

legend_x = die_box.left
legend_y = die_box.bottom - MARGIN - TEXT_SIZE
for level in range(len(SHORT_COLOURS)):
    shapes(SHORT_LAYERS[level]).insert(pya.DBox(legend_x, legend_y, legend_x + TEXT_SIZE, legend_y + TEXT_SIZE))
    label(f"{level + 1}+" if level == len(SHORT_COLOURS) - 1 else str(level + 1), legend_x + 1.5 * TEXT_SIZE, legend_y)
    legend_x += 4 * TEXT_SIZE
label("tracks short", legend_x, legend_y)
shapes("sram").insert(pya.DBox(legend_x + 10 * TEXT_SIZE, legend_y, legend_x + 11 * TEXT_SIZE, legend_y + TEXT_SIZE))
label(SRAM, legend_x + 11.5 * TEXT_SIZE, legend_y)

# render
styles = {"die": (0xf2f2f2, 0x202020), "sram": (0xa8c0dc, 0x36577d), "text": (0x000000, 0x000000)}
styles.update({name: (colour, colour) for name, colour in zip(SHORT_LAYERS, SHORT_COLOURS)})
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("drawing-workers", "1")
cellview = view.show_layout(layout, False)
view.max_hier()
for name in layer_names:
    info = layout.get_info(layers[name])
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@{cellview + 1}"
    properties.fill_color, properties.frame_color = styles[name]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

frame = top.dbbox().enlarged(MARGIN, MARGIN)
height = round(WIDTH * frame.height() / frame.width())
try:
    view.save_image_with_options(given["out"], WIDTH, height, 1, 1, 0, frame, False)
except RuntimeError as error:
    fail(f"cannot write {given['out']}: {error}")
print(f"congestion_map: {given['out']}: {len(edges)} gcell edges, {len(macros)} SRAMs")
