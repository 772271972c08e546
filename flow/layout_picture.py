# Readers and drawing shared by the layout pictures

import os
import re
import sys

import pya

SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
script = "layout_picture"


def fail(message):
    print(f"{script}: {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")


def remove_old(path):
    # so that a failed run leaves no picture behind to be taken for this one
    try:
        if os.path.exists(path):
            os.remove(path)
    except OSError as error:
        fail(f"cannot remove the old {path}: {error}")


# congestion report: direction, tracks short and gcell of each edge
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


# Units, die area and placed components of a DEF. COMPONENTS ends long
# before the routes, so the rest of the file is never read.
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"^-\s+(\S+)\s+(\S+).*\+\s*(?:FIXED|PLACED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


# the SRAM's width and height in um, from its LEF
def read_sram_size(path):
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


def read_def(path):
    units = None
    die = None
    components = []
    statement = ""
    in_components = False
    for line in read_lines(path):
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
                    components.append((match[1].replace("\\", ""), match[2], int(match[3]), int(match[4]), match[5]))
                statement = ""
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    if not die or len(die) < 2:
        fail(f"{path}: no DIEAREA")
    return units, die, components


def label(shapes, layout, size, string, x, y):
    generator = pya.TextGenerator.default_generator()
    shapes.insert(generator.text(string, layout.dbu, size).moved(
        pya.Point(round(x / layout.dbu), round(y / layout.dbu))))


# Each layer is drawn flat in its (fill, frame) colour, in the order given.
def render(layout, layers, colours, frame, width, out):
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("drawing-workers", "1")
    cellview = view.show_layout(layout, False)
    view.max_hier()
    for name, layer in layers.items():
        info = layout.get_info(layer)
        properties = pya.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@{cellview + 1}"
        properties.fill_color, properties.frame_color = colours[name]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    height = round(width * frame.height() / frame.width())
    try:
        view.save_image_with_options(out, width, height, 1, 1, 0, frame, False)
    except RuntimeError as error:
        fail(f"cannot write {out}: {error}")
