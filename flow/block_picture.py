# Floorplan picture of a routed DEF, with the standard cells shaded by unit
# -rd: def, out, width (optional), lef (optional, the platform's LEF folder)

# KLayout sets each -rd variable as a global, and def is a Python keyword, so
# they are read from globals() before any name below can shadow them.
given = {name: globals().get(name) for name in ("def", "out", "width", "lef")}

import collections
import os
import re
import sys
import time

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_picture as picture
from layout_picture import PLACEMENT, POINT, SRAM, fail

picture.script = "block_picture"
started = time.time()

WIDTH = 900
MARGIN = 40.0
TEXT_SIZE = 42.0
PIN_DEPTH = 30.0
PIN_WIDTH = 4.0
SCALE_BAR = 500.0
LEGEND_COLUMNS = 3
ROUNDS = 8
MAX_PINS = 50

# unit colours, in drawing order
UNITS = {
    "u_window": 0xf28e2b,
    "u_line_bank": 0xbcbd22,
    "u_coef_bank": 0x9c6b4e,
    "u_mac_r": 0xd62728,
    "u_mac_g": 0x2ca02c,
    "u_mac_b": 0x1f77b4,
    "u_ahb_regs": 0x9467bd,
    "u_line_ctrl": 0x17becf,
    "u_pix_in": 0xff9da7,
    "u_classifier": 0xe377c2,
    "u_pix_out": 0x8cd17d,
    "u_coef_cdc": 0x393b79,
    "u_stall_ctrl": 0x637939,
    "synchronizers and resets": 0x000000,
    "other units": 0x7f7f00,
}
OTHERS = {
    "unassigned": 0xcfcfcf,
    "clock tree": 0x8a8a8a,
}
SPARE = 0xff00ff
SRAM_COLOURS = (0x3f4f66, 0x1c2633)
PIN_COLOUR = 0x202020

TOP_INSTANCE = re.compile(r"u_\w+")
SYNCHRONIZER = re.compile(r"rst|sync")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)|tap", re.IGNORECASE)
CLOCK_TREE = ("clkbuf", "clkload")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


for name in ("def", "out"):
    if not given[name]:
        fail(f"no -rd {name}=...")
picture.remove_old(given["out"])

width = WIDTH
if given["width"]:
    try:
        width = int(given["width"])
    except ValueError:
        width = 0
    if width < 100:
        fail(f"width must be a whole number of pixels, at least 100: {given['width']}")

lef_folder = given["lef"]
if not lef_folder:
    if not os.environ.get("FLOW_HOME"):
        fail("FLOW_HOME is not set and no -rd lef=... is given")
    lef_folder = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef")


# width and height in um of every macro of a LEF
def read_cell_sizes(path):
    sizes = {}
    macro = None
    for line in picture.read_lines(path):
        words = line.split()
        if words[:1] == ["MACRO"] and len(words) >= 2:
            macro = words[1]
        elif macro and words[:1] == ["SIZE"] and len(words) >= 4:
            try:
                sizes[macro] = (float(words[1]), float(words[3]))
            except ValueError:
                fail(f"{path}: cannot parse the SIZE of {macro}: {line.strip()}")
        elif macro and words[:2] == ["END", macro]:
            macro = None
    if not sizes:
        fail(f"{path}: no MACRO with a SIZE")
    return sizes


sizes = read_cell_sizes(os.path.join(lef_folder, "sg13g2_stdcell.lef"))
sizes[SRAM] = picture.read_sram_size(os.path.join(lef_folder, SRAM + ".lef"))


# DEF reader
# The file is streamed because the routes make it well over 100 MB. Only the
# connection list at the head of each net is kept, and a net is marked as a
# clock or supply net by its USE, which may follow the routes.
class Block:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.components = []
        self.pins = []
        self.nets = []


def parse_component(block, statement, where):
    if match := PLACEMENT.match(statement):
        block.components.append((match[1].replace("\\", ""), match[2], int(match[3]), int(match[4]), match[5]))
    elif "PLACED" in statement or "FIXED" in statement:
        fail(f"{where}: cannot parse the component: {statement[:120]}")


def parse_pin(block, statement, where):
    words = statement.split()
    if "SPECIAL" in words or "POWER" in words or "GROUND" in words:
        return
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in words:
            break
    else:
        return
    match = POINT.search(statement, statement.index(keyword))
    if not match:
        fail(f"{where}: cannot parse the pin: {statement[:120]}")
    block.pins.append((words[1], int(match[1]), int(match[2])))


def read_block(path):
    block = Block()
    section = None
    statement = ""
    net = None
    heading = False
    try:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                text = line.strip()
                if not text:
                    continue
                if section == "NETS":
                    if text.startswith("- "):
                        net = {"members": [], "skip": False}
                        block.nets.append(net)
                        heading = True
                        words = text.split(None, 2)
                        text = words[2] if len(words) > 2 else ""
                    elif text.startswith("END NETS"):
                        section = "END"
                        break
                    if net is None:
                        fail(f"{path}:{number}: expected a net, got: {text[:120]}")
                    if "USE" in text:
                        words = text.split()
                        for index, word in enumerate(words[:-1]):
                            if word == "USE" and words[index + 1] in ("CLOCK", "POWER", "GROUND"):
                                net["skip"] = True
                    if heading:
                        stop = min((text.find(mark) for mark in "+;" if mark in text), default=len(text))
                        for instance, _pin in CONNECTION.findall(text[:stop]):
                            net["members"].append(instance.replace("\\", ""))
                        if stop < len(text):
                            heading = False
                    continue

                if section in ("COMPONENTS", "PINS"):
                    if text.startswith("END " + section):
                        if statement:
                            fail(f"{path}:{number}: the statement before is not closed")
                        section = None
                        continue
                    statement += " " + text
                    if text.endswith(";"):
                        if section == "COMPONENTS":
                            parse_component(block, statement.strip(), f"{path}:{number}")
                        else:
                            parse_pin(block, statement.strip(), f"{path}:{number}")
                        statement = ""
                    continue

                words = text.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
                    block.units = float(words[3])
                elif words[0] == "DIEAREA":
                    block.die = [(int(x), int(y)) for x, y in POINT.findall(text)]
                elif words[0] == "ROW" and len(words) >= 12 and words[6] == "DO" and words[10] == "STEP":
                    block.rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
    except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        fail(f"cannot read {path}: {error}")

    if section not in (None, "END"):
        fail(f"{path}: the file ends inside {section}")
    if block.units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    if not block.die or len(block.die) < 2:
        fail(f"{path}: no DIEAREA")
    if not block.components:
        fail(f"{path}: no placed component")
    if not block.nets:
        fail(f"{path}: no NETS")
    return block


block = read_block(given["def"])
units = block.units
parsed = time.time()


# classes of the cells
# A cell whose name carries no top-level instance takes the unit that most of
# its neighbours on small nets already have, round by round, so that buffers
# and synthesis cells follow the logic around them. Spare cells and the clock
# tree are kept out of this because they belong to no unit.
def unit_of(name):
    match = TOP_INSTANCE.match(name)
    if not match:
        return None
    if match[0] in UNITS:
        return match[0]
    if SYNCHRONIZER.search(match[0]):
        return "synchronizers and resets"
    return "other units"


cells = []
index_of = {}
for name, master, x, y, orient in block.components:
    if PHYSICAL.search(master):
        continue
    if master not in sizes:
        fail(f"{given['def']}: {name} is a {master}, which the LEF files do not define")
    if name.startswith("spare_"):
        kind = "spare"
    elif name.startswith(CLOCK_TREE):
        kind = "clock tree"
    elif master == SRAM:
        kind = "sram"
    else:
        kind = None
    index_of[name] = len(cells)
    cells.append({"name": name, "master": master, "x": x, "y": y, "orient": orient,
                  "kind": kind, "unit": unit_of(name) if kind in (None, "sram") else None})

open_cells = {index for index, cell in enumerate(cells) if cell["kind"] is None and cell["unit"] is None}

neighbourhoods = []
for net in block.nets:
    if net["skip"] or len(net["members"]) > MAX_PINS:
        continue
    members = [index_of[member] for member in net["members"] if member in index_of]
    if len(members) > 1:
        neighbourhoods.append(members)

for _ in range(ROUNDS):
    votes = collections.defaultdict(collections.Counter)
    for members in neighbourhoods:
        tally = collections.Counter(cells[member]["unit"] for member in members if cells[member]["unit"])
        if not tally:
            continue
        for member in members:
            if member in open_cells:
                votes[member].update(tally)
    if not votes:
        break
    for member, tally in votes.items():
        cells[member]["unit"] = max(sorted(tally), key=tally.get)
        open_cells.discard(member)

for cell in cells:
    if cell["kind"] is None:
        cell["kind"] = cell["unit"] or "unassigned"


# layout
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("block")
order = ["die", "core"] + list(OTHERS) + list(UNITS) + ["spare", "sram", "pins", "text"]
layers = {name: layout.layer(number, 0) for number, name in enumerate(order, 1)}
styles = {"die": (0xf0f0f0, 0x202020), "core": (0xffffff, 0xa0a0a0), "spare": (SPARE, SPARE),
          "sram": SRAM_COLOURS, "pins": (PIN_COLOUR, PIN_COLOUR), "text": (0x000000, 0x000000)}
for name, colour in list(UNITS.items()) + list(OTHERS.items()):
    styles[name] = (colour, colour)

corners = [pya.DPoint(x / units, y / units) for x, y in block.die]
die = pya.DPolygon(pya.DBox(*corners) if len(corners) == 2 else corners)
die_box = die.bbox()
top.shapes(layers["die"]).insert(die)

if block.rows:
    heights = sorted({y for _x, y, _count, _step in block.rows})
    pitch = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0)
    core = pya.DBox()
    for x, y, count, step in block.rows:
        core += pya.DBox(x / units, y / units, (x + count * step) / units, (y + pitch) / units)
    top.shapes(layers["core"]).insert(core)

counts = collections.Counter()
for cell in cells:
    cell_width, cell_height = sizes[cell["master"]]
    if cell["orient"] in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    x, y = cell["x"] / units, cell["y"] / units
    top.shapes(layers[cell["kind"]]).insert(pya.DBox(x, y, x + cell_width, y + cell_height))
    counts[cell["kind"]] += 1

# pin marks point out of the nearest die edge
for _name, x, y in block.pins:
    x, y = x / units, y / units
    edges = {"left": x - die_box.left, "right": die_box.right - x, "bottom": y - die_box.bottom, "top": die_box.top - y}
    edge = min(edges, key=edges.get)
    if edge == "left":
        mark = pya.DBox(die_box.left - PIN_DEPTH, y - PIN_WIDTH / 2, die_box.left, y + PIN_WIDTH / 2)
    elif edge == "right":
        mark = pya.DBox(die_box.right, y - PIN_WIDTH / 2, die_box.right + PIN_DEPTH, y + PIN_WIDTH / 2)
    elif edge == "bottom":
        mark = pya.DBox(x - PIN_WIDTH / 2, die_box.bottom - PIN_DEPTH, x + PIN_WIDTH / 2, die_box.bottom)
    else:
        mark = pya.DBox(x - PIN_WIDTH / 2, die_box.top, x + PIN_WIDTH / 2, die_box.top + PIN_DEPTH)
    top.shapes(layers["pins"]).insert(mark)


# scale bar and legend below the die
text = top.shapes(layers["text"])
line = TEXT_SIZE * 1.7
swatch = TEXT_SIZE
y = die_box.bottom - PIN_DEPTH - 2 * MARGIN - TEXT_SIZE
bar = min(SCALE_BAR, die_box.width() / 2)
text.insert(pya.DBox(die_box.left, y + TEXT_SIZE * 0.3, die_box.left + bar, y + TEXT_SIZE * 0.6))
text.insert(pya.DBox(die_box.left, y, die_box.left + TEXT_SIZE * 0.15, y + TEXT_SIZE * 0.9))
text.insert(pya.DBox(die_box.left + bar - TEXT_SIZE * 0.15, y, die_box.left + bar, y + TEXT_SIZE * 0.9))
picture.label(text, layout, TEXT_SIZE, f"{bar:g} um", die_box.left + bar + TEXT_SIZE * 0.5, y)
picture.label(text, layout, TEXT_SIZE, f"die {die_box.width():.0f} x {die_box.height():.0f} um",
              die_box.left + die_box.width() / LEGEND_COLUMNS, y)

entries = [name for name in list(UNITS) + list(OTHERS) if counts[name]]
entries += [name for name in ("spare", "sram") if counts[name]]
if block.pins:
    entries.append("pins")
names = {"spare": "spare cells", "sram": "SRAM", "pins": "I/O pins"}
rows = -(-len(entries) // LEGEND_COLUMNS)
column_width = die_box.width() / LEGEND_COLUMNS
for position, name in enumerate(entries):
    column, row = divmod(position, rows)
    x = die_box.left + column * column_width
    y = die_box.bottom - PIN_DEPTH - 2 * MARGIN - TEXT_SIZE - (row + 1) * line
    top.shapes(layers[name]).insert(pya.DBox(x, y, x + swatch * 1.6, y + swatch))
    picture.label(text, layout, TEXT_SIZE, names.get(name, name), x + swatch * 2.2, y)

frame = top.dbbox().enlarged(MARGIN, MARGIN)
picture.render(layout, layers, styles, frame, width, given["out"])

print(f"block_picture: {given['out']}: {len(cells)} cells, {len(block.pins)} pins, "
      f"{len(neighbourhoods)} nets used, read in {parsed - started:.1f} s, drawn in {time.time() - parsed:.1f} s")
for name in entries:
    if name != "pins":
        print(f"  {names.get(name, name):26} {counts[name]:7}")
