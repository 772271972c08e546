#!/usr/bin/env python3
"""Layer-by-layer XOR of two GDS files, to tell which masks a change touched."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


class AreaReceiver(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0
        self.polygons = 0
        self.box = db.Box()

    def put(self, ix, iy, tile, region, dbu, clip):
        self.area += region.area()
        self.polygons += region.count()
        self.box += region.bbox()


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"mask_diff: cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"mask_diff: {path} has {len(tops)} top cells, expected one")
    return layout, tops[0]


# layer names from a KLayout layer properties file, by "layer/datatype"
def layer_names(path):
    names = {}
    if not path:
        return names
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"mask_diff: cannot read layer names from {path}: {error}")
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source") or ""
        match = re.match(r"^(\d+/\d+)", source)
        if name and match:
            names.setdefault(match.group(1), name)
    return names


def compare_layer(before, before_top, after, after_top, key, threads, tile_size):
    processor = db.TilingProcessor()
    processor.dbu = before.dbu
    processor.threads = threads
    processor.tile_size(tile_size, tile_size)
    for name, layout, top in (("a", before, before_top), ("b", after, after_top)):
        index = layout.find_layer(db.LayerInfo(*key))
        if index is None:
            processor.input(name, db.Region())
        else:
            processor.input(name, layout, top.cell_index(), index)
    receiver = AreaReceiver()
    processor.output("o", receiver)
    # An empty layer gets no tiles, and then no _tile.
    processor.queue("_output(o, _tile ? (a ^ b) & _tile : a ^ b)")
    processor.execute(f"XOR {key[0]}/{key[1]}")
    return receiver


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="GDS before the change")
    parser.add_argument("after", help="GDS after the change")
    parser.add_argument("--layer-names", help="KLayout .lyp that names the layers")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile edge in um")
    arguments = parser.parse_args()

    names = layer_names(arguments.layer_names)
    before, before_top = read_layout(arguments.before)
    after, after_top = read_layout(arguments.after)
    if abs(before.dbu - after.dbu) > 1e-12:
        sys.exit(f"mask_diff: database units differ ({before.dbu} and {after.dbu} um)")
    if before_top.name != after_top.name:
        print(f"note: top cells differ ({before_top.name} and {after_top.name})")

    keys = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    if not keys:
        sys.exit("mask_diff: neither file holds a layer")

    dbu = before.dbu
    print(f"{'layer':>8}  {'name':<22} {'XOR area um2':>14} {'polygons':>9}  region of the difference (um)")
    differing = []
    for key in sorted(keys):
        result = compare_layer(before, before_top, after, after_top, key, arguments.threads, arguments.tile)
        label = f"{key[0]}/{key[1]}"
        area = result.area * dbu * dbu
        where = ""
        if result.polygons:
            box = result.box
            where = f"{box.left * dbu:.2f} {box.bottom * dbu:.2f} {box.right * dbu:.2f} {box.top * dbu:.2f}"
            differing.append(f"{label} {names.get(label, '')}".strip())
        print(f"{label:>8}  {names.get(label, ''):<22} {area:14.4f} {result.polygons:9d}  {where}")
    print(f"layers compared: {len(keys)}, differing: {len(differing)}")
    for entry in differing:
        print(f"differs: {entry}")


if __name__ == "__main__":
    main()
