#!/usr/bin/env python3
"""Copy a flat netlist for the equivalence check, less some output ports or with one gate swapped."""

import argparse
import re
import sys


def remove_port(text, port):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        raise ValueError("no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        raise ValueError(f"{port} is not a port of the first module")
    names.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]

    # The port's nets stay, so whatever drove it is still compared inside.
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    if len(declaration.findall(text)) != 1:
        raise ValueError(f"no single output declaration of {port}")
    wire = re.compile(r"^\s*wire\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;", re.M)
    if wire.search(text):
        return declaration.sub("", text, count=1)
    return declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)


def swap_cell(text, old, new, near):
    # first instance of the old cell with a pin on a net of the named module
    instance = re.compile(r"^(\s*)" + re.escape(old) + r"(\s+)(\S+)(\s*\()([^;]*?)\)\s*;", re.M)
    for match in instance.finditer(text):
        if "\\" + near + "." in match.group(5):
            start, end = match.span()
            swapped = f"{match.group(1)}{new}{match.group(2)}{match.group(3)}{match.group(4)}{match.group(5)});"
            return text[:start] + swapped + text[end:], match.group(3)
    raise ValueError(f"no {old} on a net of {near}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[], metavar="PORT")
    parser.add_argument("--swap-cell", nargs=3, metavar=("OLD", "NEW", "MODULE"),
                        help="make the first OLD cell on a net of MODULE a NEW cell, whose pins must be alike")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    try:
        for port in args.remove_port:
            text = remove_port(text, port)
        if args.swap_cell:
            text, name = swap_cell(text, *args.swap_cell)
            print(f"{name} is now {args.swap_cell[1]}")
    except ValueError as error:
        sys.exit(f"FAIL {args.netlist}: {error}")
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
