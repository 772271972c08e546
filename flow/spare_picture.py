# Picture of the spare groups, from a DEF
# -rd: def, out, lef (optional)

# KLayout sets each -rd variable as a global, and def is a Python keyword, so
# they are read from globals() before any name below can shadow them.
given = {name: globals().get(name) for name in ("def", "out", "lef")}

import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_picture as picture
from layout_picture import SRAM, fail

picture.script = "spare_picture"
WIDTH = 800
MARGIN = 30.0
TEXT_SIZE = 40.0
MARK = 24.0
GROUP = re.compile(r"spare_(r\d+_c\d+)_")


for name in ("def", "out"):
    if not given[name]:
        fail(f"no -rd {name}=...")
picture.remove_old(given["out"])
lef_path = given["lef"] or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef", SRAM + ".lef")

units, die_points, components = picture.read_def(given["def"])
sram_width, sram_height = picture.read_sram_size(lef_path)

# group centres from the cells' lower left corners
groups = {}
macros = []
for name, master, x, y, orient in components:
    if master == SRAM:
        macros.append((x / units, y / units))
        continue
    match = GROUP.match(name)
    if match:
        groups.setdefault(match.group(1), []).append((x / units, y / units))
if not groups:
    fail(f"{given['def']}: no spare cell")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "sram", "group", "text"], 1)}

corners = [pya.DPoint(x / units, y / units) for x, y in die_points]
die = pya.DPolygon(pya.DBox(*corners) if len(corners) == 2 else corners)
top.shapes(layers["die"]).insert(die)
die_box = die.bbox()
for x, y in macros:
    top.shapes(layers["sram"]).insert(pya.DBox(x, y, x + sram_width, y + sram_height))
for cells in groups.values():
    x = sum(point[0] for point in cells) / len(cells)
    y = sum(point[1] for point in cells) / len(cells)
    top.shapes(layers["group"]).insert(pya.DBox(x - MARK / 2, y - MARK / 2, x + MARK / 2, y + MARK / 2))

cells = sum(len(entry) for entry in groups.values())
picture.label(top.shapes(layers["text"]), layout, TEXT_SIZE, f"spare groups: {len(groups)}, {cells} cells",
              die_box.left, die_box.top + MARGIN)

styles = {"die": (0xf2f2f2, 0x202020), "sram": (0xa8c0dc, 0x36577d), "group": (0xd81e1e, 0xd81e1e), "text": (0x000000, 0x000000)}
picture.render(layout, layers, styles, top.dbbox().enlarged(MARGIN, MARGIN), WIDTH, given["out"])
print(f"spare_picture: {given['out']}: {len(groups)} groups, {cells} cells")
