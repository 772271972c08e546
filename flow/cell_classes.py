#!/usr/bin/env python3
"""Placed instances of a DEF by what put them there."""

import re
import sys
from collections import Counter

# instance name patterns of the flow's own cells, in the order they are tried
CLASSES = [
    ("spare cells", re.compile(r"spare_r\d+_c\d+_")),
    ("clock tree buffers", re.compile(r"clkbuf_")),
    ("timing and electrical repair", re.compile(r"(rebuffer|hold|fanout|remap|load_slew|max_cap|split)\d")),
    ("port buffers", re.compile(r"(input|output)\d")),
    ("antenna diodes", re.compile(r"(antenna_|ANTENNA_)")),
]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_classes.py FINAL.def")
    counts = Counter()
    inside = False
    with open(sys.argv[1]) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = inside and re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if not match:
                continue
            name, master = match.group(1).replace("\\", ""), match.group(2)
            if master.startswith("RM_IHPSG13"):
                kind = "SRAM macros"
            elif master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
                kind = "fill"
            elif master in ("sg13g2_tiehi", "sg13g2_tielo") and re.search(r"\$_\w+_\d+$", name):
                kind = "reset ties of registers without reset"
            else:
                kind = next((label for label, pattern in CLASSES if pattern.match(name)), "synthesized logic and registers")
            counts[kind] += 1
    if not counts:
        sys.exit(f"FAIL no component in {sys.argv[1]}")
    order = ["synthesized logic and registers", "reset ties of registers without reset", "clock tree buffers",
             "timing and electrical repair", "port buffers", "antenna diodes", "spare cells", "SRAM macros", "fill"]
    for kind in order:
        print(f"cells {kind}: {counts[kind]}")
    placed = sum(counts[kind] for kind in order if kind not in ("fill", "SRAM macros"))
    print(f"cells standard cells without fill: {placed}")
    print(f"cells in all: {sum(counts.values())}")


if __name__ == "__main__":
    main()
