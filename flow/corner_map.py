# Picture of one corner of a channel mouth: SRAM pins, the cells in front
# of it, the guides of the nets that cross its congested gcell edges
# -rd: def, guides, report, window (x0,y0,x1,y1 in um), out, title, lef (optional)

given = {name: globals().get(name) for name in ("def", "guides", "report", "window", "out", "title", "lef")}

import os
import re
import sys
import zlib

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_picture as picture
from layout_picture import SRAM, fail, read_lines

picture.script = "corner_map"
WIDTH = 1100
TEXT_SIZE = 3.0
PIN_SIZE = 1.0
BUNDLE_STEP = 0.36


for name in ("def", "guides", "report", "window", "out", "title"):
    if not given[name]:
        fail(f"no -rd {name}=...")
try:
    window = pya.DBox(*(float(value) for value in given["window"].split(",")))
except (TypeError, ValueError):
    fail(f"window must be x0,y0,x1,y1 in um, got {given['window']}")
picture.remove_old(given["out"])

lef_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef")
lef_paths = given["lef"].split(",") if given["lef"] else [os.path.join(lef_dir, "sg13g2_stdcell.lef"), os.path.join(lef_dir, SRAM + ".lef")]


# cell sizes and the SRAM's signal pins, from the LEF
def read_lef(paths):
    sizes = {}
    pins = []
    for path in paths:
        macro = pin = None
        in_obs = False
        for line in read_lines(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro == SRAM:
                pin = words[1]
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
                in_obs = False
            elif words[0] == "RECT" and macro == SRAM and pin and not in_obs and not pin.startswith(("VDD", "VSS")):
                pins.append((pin, pya.DBox(*(float(value) for value in words[1:5]))))
    if SRAM not in sizes:
        fail(f"no SIZE for {SRAM} in {paths}")
    return sizes, pins


# guides: net, group, layer, x0, y0, x1, y1 in um
def read_guides(path):
    guides = []
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if len(fields) != 7:
            fail(f"{path}:{number}: expected 7 fields, got {len(fields)}")
        try:
            box = pya.DBox(*(float(value) for value in fields[3:]))
        except ValueError:
            fail(f"{path}:{number}: bad coordinates")
        guides.append((fields[0], fields[1], fields[2], box))
    return guides


# groups of nets and of cells, with their colours
NET_GROUPS = [
    ("write data", "write data", 0xd01c1c),
    ("read data", "read data", 0x1a8f2a),
    ("address and controls", "address and controls", 0x1f4fd0),
    ("clock tree", "clock", 0xc21ec2),
    ("logic", "other logic", 0xe08a00),
]
CELL_GROUPS = [
    ("staging", "staging registers", 0xf4a6a6),
    ("capture", "capture and read registers", 0x9fdca8),
    ("repeater", "buffers and inverters", 0xc8c8c8),
    ("cell", "other cells", 0xeeeeee),
]
HORIZONTAL = {"Metal1", "Metal3", "Metal5", "TopMetal2"}


def net_group(group):
    for key, _, _ in NET_GROUPS:
        if group.startswith(key):
            return key
    fail(f"unknown net group {group}")


def cell_group(name, master):
    if "stage_q" in name:
        return "staging"
    if any(part in name for part in ("pipe_q", "read_q", ".capture")):
        return "capture"
    if re.match(r"sg13g2_(buf|inv|dlygate)", master):
        return "repeater"
    return "cell"


sizes, sram_pins = read_lef(lef_paths)
units, _, components = picture.read_def(given["def"])
edges = picture.read_congestion(given["report"])
guides = read_guides(given["guides"])

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("corner")
layer_names = ["window", "sram"] + [f"cell_{key}" for key, _, _ in CELL_GROUPS] + ["pin_din", "pin_dout", "pin_other", "edge"] + \
    [f"net_{key}" for key, _, _ in NET_GROUPS] + ["text"]
layers = {name: layout.layer(number, 0) for number, name in enumerate(layer_names, 1)}


def shapes(name):
    return top.shapes(layers[name])


def clip(box):
    return box & window


# Cells and SRAMs, with the SRAM's pins enlarged to be seen. Orientations
# other than N and FS (MX) do not occur for the SRAMs here.
shapes("window").insert(window)
for name, master, x, y, orient in components:
    if master not in sizes or master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(x / units, y / units, x / units + width, y / units + height)
    if not box.overlaps(window):
        continue
    if master == SRAM:
        shapes("sram").insert(clip(box))
        for pin, rect in sram_pins:
            if orient in ("FS", "MX", "S"):
                rect = pya.DBox(rect.left, height - rect.top, rect.right, height - rect.bottom)
            pin_box = rect.moved(box.left, box.bottom)
            centre = pin_box.center()
            pin_box = pya.DBox(centre.x - PIN_SIZE / 2, centre.y - PIN_SIZE / 2, centre.x + PIN_SIZE / 2, centre.y + PIN_SIZE / 2)
            if pin_box.overlaps(window):
                kind = "pin_din" if pin.startswith("A_DIN") else "pin_dout" if pin.startswith("A_DOUT") else "pin_other"
                shapes(kind).insert(pin_box)
        continue
    shapes(f"cell_{cell_group(name, master)}").insert(clip(box).enlarged(-0.15, -0.15))

# gcells whose edge is over capacity
for edge in edges:
    if edge["box"].overlaps(window):
        shapes("edge").insert(clip(edge["box"]))

# Guides, each drawn along its centre line and moved by a small offset of
# its own net, so that the nets of one gcell form a readable bundle.
nets_drawn = set()
for net, group, layer, box in guides:
    if not box.overlaps(window.enlarged(10, 10)):
        continue
    offset = ((zlib.crc32(net.encode()) % 17) - 8) * BUNDLE_STEP
    centre = box.center()
    if layer in HORIZONTAL:
        path = pya.DPath([pya.DPoint(box.left + 1, centre.y + offset), pya.DPoint(box.right - 1, centre.y + offset)], 0.25)
    else:
        path = pya.DPath([pya.DPoint(centre.x + offset, box.bottom + 1), pya.DPoint(centre.x + offset, box.top - 1)], 0.25)
    polygon = path.polygon()
    region = pya.Region(polygon.to_itype(layout.dbu)) & pya.Region(window.to_itype(layout.dbu))
    shapes(f"net_{net_group(group)}").insert(region)
    nets_drawn.add(net)

# title and legend under the window
def label(string, x, y):
    picture.label(shapes("text"), layout, TEXT_SIZE, string, x, y)


label(f"{given['title']}: {len(nets_drawn)} nets", window.left, window.top + TEXT_SIZE)
x = window.left
y = window.bottom - 2.5 * TEXT_SIZE
entries = [(f"net_{key}", text) for key, text, _ in NET_GROUPS] + [("edge", "gcell over capacity")]
entries += [(f"cell_{key}", text) for key, text, _ in CELL_GROUPS] + [("pin_din", "A_DIN"), ("pin_dout", "A_DOUT"), ("pin_other", "other pins")]
for index, (name, text) in enumerate(entries):
    if index == 6:
        x = window.left
        y -= 2 * TEXT_SIZE
    shapes(name).insert(pya.DBox(x, y, x + TEXT_SIZE, y + TEXT_SIZE))
    label(text, x + 1.5 * TEXT_SIZE, y)
    x += (len(text) * 0.8 + 4) * TEXT_SIZE

colours = {"window": (0xffffff, 0x202020), "sram": (0xd5e3f2, 0x36577d), "text": (0x000000, 0x000000),
           "pin_din": (0x8a0000, 0x8a0000), "pin_dout": (0x005c12, 0x005c12), "pin_other": (0x000000, 0x000000),
           "edge": (0xfff06a, 0xb89a00)}
colours.update({f"cell_{key}": (colour, 0x707070) for key, _, colour in CELL_GROUPS})
colours.update({f"net_{key}": (colour, colour) for key, _, colour in NET_GROUPS})

picture.render(layout, layers, colours, top.dbbox().enlarged(2, 2), WIDTH, given["out"])
print(f"corner_map: {given['out']}: {len(nets_drawn)} nets, {sum(1 for edge in edges if edge["box"].overlaps(window))} edges in the window")
