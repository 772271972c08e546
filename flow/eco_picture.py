# Picture of a metal patch on its layout, from the patched DEF: the SRAMs,
# the spare groups (those in use filled), and the wires of the nets that
# the patch created
# -rd: def, patch, out, lef (optional)

# KLayout sets each -rd variable as a global, and def is a Python keyword, so
# they are read from globals() before any name below can shadow them.
given = {name: globals().get(name) for name in ("def", "patch", "out", "lef")}

import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_picture as picture
from layout_picture import SRAM, fail

picture.script = "eco_picture"
WIDTH = 1000
MARGIN = 30.0
TEXT_SIZE = 40.0
MARK = 24.0
WIRE = 6.0
GROUP = re.compile(r"spare_(r\d+_c\d+)_")

for name in ("def", "patch", "out"):
    if not given[name]:
        fail(f"no -rd {name}=...")
picture.remove_old(given["out"])
lef_path = given["lef"] or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef", SRAM + ".lef")

# nets that the patch creates, and the groups whose cells it connects
created = set()
used_groups = set()
for line in picture.read_lines(given["patch"]):
    words = line.split("#")[0].split()
    if len(words) == 2 and words[0] == "net":
        created.add(words[1])
    elif len(words) == 4 and words[0] == "connect":
        match = GROUP.match(words[1])
        if match:
            used_groups.add(match.group(1))
if not created:
    fail(f"{given['patch']}: no net created")

units, die_points, components = picture.read_def(given["def"])
sram_width, sram_height = picture.read_sram_size(lef_path)

# The wires of the created nets: every segment between two points of a
# ROUTED or NEW statement, '*' repeating the coordinate before it.
segments = []
found = set()
inside = False
current = None
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
for line in picture.read_lines(given["def"]):
    if line.startswith("NETS"):
        inside = True
        continue
    if line.startswith("END NETS"):
        break
    if not inside:
        continue
    start = re.match(r"\s*-\s+(\S+)", line)
    if start:
        current = start.group(1) if start.group(1) in created else None
        if current:
            found.add(current)
    if current is None:
        continue
    if not re.search(r"\b(ROUTED|NEW)\b", line):
        continue
    last = None
    for x, y in point.findall(line):
        x = last[0] if x == "*" else int(x)
        y = last[1] if y == "*" else int(y)
        if last is not None and (x, y) != last:
            segments.append((last, (x, y)))
        last = (x, y)
missing = created - found
if missing:
    fail(f"{given['def']}: {len(missing)} nets of the patch missing, for example {sorted(missing)[0]}")
if not segments:
    fail(f"{given['def']}: the patch's nets have no routed segment")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "sram", "group", "used", "wire", "text"], 1)}
corners = [pya.DPoint(x / units, y / units) for x, y in die_points]
die = pya.DPolygon(pya.DBox(*corners) if len(corners) == 2 else corners)
top.shapes(layers["die"]).insert(die)
die_box = die.bbox()

groups = {}
for name, master, x, y, orient in components:
    if master == SRAM:
        top.shapes(layers["sram"]).insert(pya.DBox(x / units, y / units, x / units + sram_width, y / units + sram_height))
        continue
    match = GROUP.match(name)
    if match:
        groups.setdefault(match.group(1), []).append((x / units, y / units))
for group, cells in groups.items():
    x = sum(p[0] for p in cells) / len(cells)
    y = sum(p[1] for p in cells) / len(cells)
    layer = layers["used"] if group in used_groups else layers["group"]
    top.shapes(layer).insert(pya.DBox(x - MARK / 2, y - MARK / 2, x + MARK / 2, y + MARK / 2))
for (x0, y0), (x1, y1) in segments:
    top.shapes(layers["wire"]).insert(pya.DPath([pya.DPoint(x0 / units, y0 / units), pya.DPoint(x1 / units, y1 / units)], WIRE))

picture.label(top.shapes(layers["text"]), layout, TEXT_SIZE,
              f"{os.path.basename(given['patch'])}: {len(created)} new nets, {len(used_groups)} spare groups in use (filled)",
              die_box.left, die_box.top + MARGIN)
styles = {"die": (0xf2f2f2, 0x202020), "sram": (0xa8c0dc, 0x36577d), "group": (0xffffff, 0xd81e1e),
          "used": (0xd81e1e, 0xd81e1e), "wire": (0x1a8f3a, 0x1a8f3a), "text": (0x000000, 0x000000)}
picture.render(layout, layers, styles, top.dbbox().enlarged(MARGIN, MARGIN), WIDTH, given["out"])
print(f"eco_picture: {given['out']}: {len(segments)} segments of {len(created)} nets, {len(used_groups)} groups in use")
