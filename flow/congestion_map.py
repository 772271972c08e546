# Congestion map of a global route, from its congestion report and DEF
# -rd: report, def, out, title ({edges} and {short} are filled in), lef (optional)

# KLayout sets each -rd variable as a global, and def is a Python keyword, so
# they are read from globals() before any name below can shadow them.
given = {name: globals().get(name) for name in ("report", "def", "out", "title", "lef")}

import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_picture as picture
from layout_picture import SRAM, fail

picture.script = "congestion_map"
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


def read_macros(path):
    units, die, components = picture.read_def(path)
    return units, die, [(x, y, orient) for _, master, x, y, orient in components if master == SRAM]


# settings
for name in ("report", "def", "out", "title"):
    if not given[name]:
        fail(f"no -rd {name}=...")

picture.remove_old(given["out"])

lef_path = given["lef"] or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef", SRAM + ".lef")

edges = picture.read_congestion(given["report"])
units, die_points, macros = read_macros(given["def"])
sram_width, sram_height = picture.read_sram_size(lef_path)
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
def label(string, x, y):
    picture.label(shapes("text"), layout, TEXT_SIZE, string, x, y)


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
picture.render(layout, layers, styles, top.dbbox().enlarged(MARGIN, MARGIN), WIDTH, given["out"])
print(f"congestion_map: {given['out']}: {len(edges)} gcell edges, {len(macros)} SRAMs")
