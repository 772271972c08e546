#!/usr/bin/env python3
"""Checks of the hand-off views against the routed block."""

import argparse
import bisect
import re
import sys

# A view arc may differ from flat timing by 20 ps. The view comes from the
# layout tool's timer and flat timing from sta, which reduce the same SPEF
# each in its own way. 20 ps is under half the hold uncertainty of 0.05 ns,
# so an arc at the limit still leaves the top most of its hold margin.
ARC_TOLERANCE_NS = 0.020

# The two SDCs may pick different registers nearest the mean clock arrival
# where several lie within a fraction of a picosecond of it, because the
# layout tool and sta see arrivals that far apart.
SLACK_TOLERANCE_NS = 0.001

# edge of each signal pin, by port name
PIN_EDGES = [
    (r"in_", "west"),
    (r"out_", "east"),
    (r"(ahb_|scan_|test_mode$|pix_clk$|hclk$|pix_rst_n$|hresetn$|irq$)", "south"),
]

PIXEL_PORT = re.compile(r"(in|out)_")
FABRIC_PORT = re.compile(r"(ahb_|irq$)")


def report(passed, name, text):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    return passed


def first_few(items, count=5):
    items = list(items)
    shown = ", ".join(str(item) for item in items[:count])
    return shown + (f" and {len(items) - count} more" if len(items) > count else "")


# Liberty

def liberty_groups(text):
    """The file as nested groups, each {'type', 'name', 'attrs', 'groups'}."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(
        r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{'        # group head
        r'|(\w+)\s*:\s*("[^"]*"|[^;]*);'          # simple attribute
        r'|(\w+)\s*\(([^)]*)\)\s*;'               # complex attribute
        r'|(\}))', re.S)
    root = {"type": "", "name": "", "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while True:
        match = token.match(text, position)
        if not match:
            rest = text[position:].strip()
            if rest:
                raise ValueError(f"unparsed Liberty at {rest[:60]!r}")
            break
        position = match.end()
        if match.group(1):
            group = {"type": match.group(1), "name": match.group(2).strip().strip('"'), "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1]["attrs"][match.group(3)] = match.group(4).strip().strip('"')
        elif match.group(5):
            stack[-1]["attrs"].setdefault(match.group(5), []).append(match.group(6))
        else:
            if len(stack) == 1:
                raise ValueError("unbalanced braces in Liberty")
            stack.pop()
    if len(stack) != 1:
        raise ValueError("Liberty ends inside a group")
    return root


def children(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def number_list(text):
    return [float(value) for value in text.strip().strip('"').split(",")]


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(points, x) - 1, 0), len(points) - 2)
    return values[at] + (values[at + 1] - values[at]) * (x - points[at]) / (points[at + 1] - points[at])


def table_value(table, templates, point):
    """A table's value at {variable: value}, linear between its points."""
    rows = [number_list(row) for row in re.findall(r'"([^"]*)"', table["attrs"]["values"][0])]
    if table["name"] == "scalar":
        return rows[0][0]
    template = templates[table["name"]]
    variables = [template["attrs"][key] for key in ("variable_1", "variable_2") if key in template["attrs"]]
    indexes = []
    for number, variable in enumerate(variables, 1):
        key = f"index_{number}"
        indexes.append(number_list((table["attrs"].get(key) or template["attrs"][key])[0]))
        if variable not in point:
            raise ValueError(f"no value for table variable {variable}")
    if len(variables) == 1:
        return interpolate(indexes[0], rows[0], point[variables[0]])
    column = [interpolate(indexes[1], row, point[variables[1]]) for row in rows]
    return interpolate(indexes[0], column, point[variables[0]])


def view_arcs(path, loads):
    """Port arcs of a timing view at zero slew, outputs at the given loads.

    Keys are (port, clock, kind, edge) with kind setup, hold, early or late,
    and ('latency', clock, early or late, edge).
    """
    library = children(liberty_groups(open(path).read()), "library")[0]
    templates = {group["name"]: group for group in children(library, "lu_table_template")}
    cell = children(library, "cell")[0]
    pins = children(cell, "pin") + [pin for bus in children(cell, "bus") for pin in children(bus, "pin")]
    arcs = {}
    others = []
    for pin in pins:
        port = pin["name"]
        for timing in children(pin, "timing"):
            kind = timing["attrs"].get("timing_type", "combinational")
            clock = timing["attrs"].get("related_pin")
            tables = {table["type"]: table for table in timing["groups"]}
            if kind in ("setup_rising", "hold_rising"):
                for edge in ("rise", "fall"):
                    if f"{edge}_constraint" in tables:
                        arcs[(port, clock, kind.split("_")[0], edge)] = table_value(
                            tables[f"{edge}_constraint"], templates,
                            {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0})
            elif kind == "rising_edge":
                # early times stand in the group with an sdf_cond
                side = "early" if "sdf_cond" in timing["attrs"] else "late"
                for edge in ("rise", "fall"):
                    load = float(pin["attrs"].get(f"{edge}_capacitance", pin["attrs"]["capacitance"])) + loads.get(port, 0.0)
                    arcs[(port, clock, side, edge)] = table_value(
                        tables[f"cell_{edge}"], templates,
                        {"input_net_transition": 0.0, "total_output_net_capacitance": load})
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                side = "early" if kind.startswith("min") else "late"
                for edge in ("rise", "fall"):
                    arcs[("latency", port, side, edge)] = table_value(
                        tables[f"cell_{edge}"], templates, {"input_net_transition": 0.0})
            else:
                others.append((port, clock, kind))
    return arcs, others


# tables written by the sta scripts

def read_table(path):
    lines = [line.split() for line in open(path) if line.strip()]
    if not lines or lines[-1] != ["end"]:
        raise ValueError(f"{path} is cut short (no end line)")
    return lines[:-1]


def sdc_loads(path):
    loads = {}
    text = open(path).read().replace("\\\n", " ")
    for value, port in re.findall(r"^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", text, re.M):
        loads[port] = float(value)
    return loads


def check_arcs(args):
    loads = sdc_loads(args.sdc)
    arcs, others = view_arcs(args.view, loads)
    flat = {}
    for fields in read_table(args.flat):
        if fields[0] == "arc":
            flat[tuple(fields[1:5])] = float(fields[5])
        elif fields[0] == "latency" and fields[2] != "none":
            flat[("latency", fields[1], fields[2], fields[3])] = float(fields[4])
    name = f"handoff.arcs.{args.corner}"
    for port, clock, kind in sorted(set(others)):
        print(f"INFO {name}: {kind} of {port} (related {clock}) is not compared")

    missing = sorted(key for key in flat if key not in arcs)
    unmatched = sorted(key for key in arcs if key not in flat)
    largest = {}
    beyond = []
    for key, value in arcs.items():
        if key not in flat:
            continue
        difference = value - flat[key]
        kind = key[2] if key[0] != "latency" else f"latency {key[2]}"
        if kind not in largest or abs(difference) > abs(largest[kind][0]):
            largest[kind] = (difference, key)
        if abs(difference) > ARC_TOLERANCE_NS:
            beyond.append(f"{'/'.join(key)} {value:.4f} against {flat[key]:.4f}")
    for kind in sorted(largest):
        difference, key = largest[kind]
        print(f"INFO {name}: largest {kind} difference {difference * 1000:+.1f} ps at {'/'.join(key)}")
    passed = True
    if not arcs or not flat:
        passed = report(False, name, f"{len(arcs)} arcs in the view and {len(flat)} in flat timing")
    passed &= report(not missing, f"{name}.complete",
                     f"every flat arc is in the view ({len(missing)} missing{': ' + first_few('/'.join(k) for k in missing) if missing else ''})")
    passed &= report(not unmatched, f"{name}.timed",
                     f"every view arc has flat timing ({len(unmatched)} without{': ' + first_few('/'.join(k) for k in unmatched) if unmatched else ''})")
    worst = max((abs(d) for d, _ in largest.values()), default=0.0)
    passed &= report(not beyond, name,
                     f"{len(arcs)} arcs within {ARC_TOLERANCE_NS * 1000:.0f} ps of flat timing, largest difference {worst * 1000:.1f} ps"
                     + (f"; beyond: {first_few(beyond)}" if beyond else ""))

    # Clock domains: the AHB-Lite ports and irq count from hclk alone, the
    # pixel ports from pix_clk alone.
    crossed = sorted({f"{port} from {clock}" for port, clock, kind, edge in arcs
                      if port != "latency" and ((FABRIC_PORT.match(port) and clock == "pix_clk")
                                                or (PIXEL_PORT.match(port) and clock == "hclk"))})
    passed &= report(not crossed, f"handoff.domains.{args.corner}",
                     f"no AHB-Lite or irq arc from pix_clk and no pixel arc from hclk ({len(crossed)}{': ' + first_few(crossed) if crossed else ''})")
    return passed


# netlist and parasitics

def def_components(path):
    components = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) (\S+)", line)
            if match:
                components[re.sub(r"\\(.)", r"\1", match.group(1))] = match.group(2)
    if not components:
        raise ValueError(f"no COMPONENTS in {path}")
    return components


def check_netlist(args):
    lines = read_table(args.flat)
    name = f"handoff.netlist.{args.corner}"
    instances = {fields[1]: fields[2] for fields in lines if fields[0] == "instance"}
    unlinked = sorted(f"{fields[1]} ({fields[2]})" for fields in lines if fields[0] == "instance" and fields[3] != "linked")
    counted = [int(fields[1]) for fields in lines if fields[0] == "instances"]
    components = def_components(args.def_file)
    fillers = {inst for inst, master in components.items() if re.fullmatch(r"sg13g2_fill_\d+", master)}
    expected = {inst: master for inst, master in components.items() if inst not in fillers}
    absent = sorted(set(expected) - set(instances))
    extra = sorted(set(instances) - set(expected))
    changed = sorted(inst for inst in set(expected) & set(instances) if expected[inst] != instances[inst])
    passed = report(counted == [len(instances)] and not unlinked, f"{name}.link",
                    f"{len(instances)} instances, {len(unlinked)} of them on no cell of the kit or the SRAM view"
                    + (f" ({first_few(unlinked)})" if unlinked else ""))
    passed &= report(not absent and not extra and not changed, name,
                     f"every component of the DEF but its {len(fillers)} filler cells "
                     f"({len(absent)} absent, {len(extra)} extra, {len(changed)} of another cell"
                     + (f": {first_few(absent + extra + changed)}" if absent or extra or changed else "") + ")")

    # Every driver has parasitics, unless its net loads nothing and so
    # carries no wire and no path.
    name = f"handoff.spef.{args.corner}"
    unread = [" ".join(fields[1:]) for fields in lines if fields[0] == "unread"]
    totals = {fields[0]: int(fields[1]) for fields in lines if fields[0] in ("unannotated", "partial")}
    drivers = [fields[1:] for fields in lines if fields[0] == "driver"]
    loaded = [f"{driver} on {net}" for driver, net, loads in drivers if int(loads) > 0]
    open_outputs = [driver for driver, net, loads in drivers if net == "none"]
    for driver, net, loads in drivers:
        if int(loads) == 0 and net != "none":
            print(f"INFO {name}: net {net} of {driver} loads no pin, so it has no wire and no parasitics")
    if open_outputs:
        print(f"INFO {name}: {len(open_outputs)} outputs drive no net, so they have no parasitics: {first_few(open_outputs)}")
    complete = (set(totals) == {"unannotated", "partial"} and totals["unannotated"] == len(drivers) and not unread)
    if not complete:
        passed &= report(False, name, f"the annotation report was not read whole ({totals}, {len(drivers)} drivers listed"
                         + (f", unread lines: {first_few(unread)}" if unread else "") + ")")
    else:
        passed &= report(not loaded and totals["partial"] == 0, name,
                         f"{totals['unannotated']} unannotated drivers, {len(drivers) - len(loaded)} of them on nets without a load, "
                         f"{totals['partial']} partly annotated" + (f"; on loaded nets: {first_few(loaded)}" if loaded else ""))
    return passed


# abstract

def def_pins(path):
    """Signal and supply pins of the DEF as {name: (use, [(layer, x0, y0, x1, y1)])} in um, with the die."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ValueError(f"no PINS in {path}")
    pins = {}
    for entry in section.group(1).split(";\n"):
        if not entry.strip():
            continue
        head = re.match(r"\s*- (\S+)", entry)
        use = re.search(r"\+ USE (\w+)", entry).group(1)
        shapes = []
        for port in entry.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise ValueError(f"pin {head.group(1)} has an unplaced port")
            x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            if orientation not in ("N", "S", "FN", "FS"):
                raise ValueError(f"pin {head.group(1)} has orientation {orientation}, which this check does not read")
            flip_x = orientation in ("S", "FN")
            flip_y = orientation in ("S", "FS")
            for layer, *corners in re.findall(r"\+ LAYER (\S+)(?: \S+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x0, y0, x1, y1 = (int(value) for value in corners)
                if flip_x:
                    x0, x1 = -x1, -x0
                if flip_y:
                    y0, y1 = -y1, -y0
                shapes.append((layer, (x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units))
        pins[re.sub(r"\\(.)", r"\1", head.group(1))] = (use, shapes)
    return die, pins


def lef_macro(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        raise ValueError(f"no MACRO in {path}")
    body = macro.group(2)
    size = [float(value) for value in re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M).groups()]
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        use = re.search(r"USE (\w+) ;", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                shapes.append((layer, *(float(value) for value in found.groups())))
            elif re.match(r"\s*(POLYGON|VIA)\b", line):
                raise ValueError(f"pin {name} has a {line.split()[0]}, which this check does not read")
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    layers = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
    return size, origin, pins, layers


def rounded(shapes):
    return sorted((layer, *(round(value, 3) for value in corners)) for layer, *corners in shapes)


def check_lef(args):
    die, def_pin_table = def_pins(args.def_file)
    size, origin, pins, obstruction_layers = lef_macro(args.lef)
    width, height = die[2] - die[0], die[3] - die[1]
    passed = report(abs(size[0] - width) < 1e-3 and abs(size[1] - height) < 1e-3 and die[:2] == [0, 0]
                    and (origin is None or [float(v) for v in origin.groups()] == [0.0, 0.0]),
                    "handoff.lef.size", f"LEF {size[0]:.2f} x {size[1]:.2f} um, DEF die {width:.2f} x {height:.2f} um")

    signal = {name for name, (use, _) in def_pin_table.items() if use not in ("POWER", "GROUND")}
    lef_signal = {name for name, (use, _) in pins.items() if use not in ("POWER", "GROUND")}
    passed &= report(signal == lef_signal, "handoff.lef.pins",
                     f"{len(lef_signal)} signal pins, the DEF's {len(signal)}"
                     + (f" (only in the DEF: {first_few(sorted(signal - lef_signal))}; only in the LEF: {first_few(sorted(lef_signal - signal))})"
                        if signal != lef_signal else ""))

    moved = [name for name in sorted(set(pins) & set(def_pin_table)) if rounded(pins[name][1]) != rounded(def_pin_table[name][1])]
    misplaced = []
    edges = {"west": lambda s: s[1] <= 1e-3, "east": lambda s: abs(s[3] - width) <= 1e-3,
             "south": lambda s: s[2] <= 1e-3, "north": lambda s: abs(s[4] - height) <= 1e-3}
    counts = {}
    for name in sorted(lef_signal):
        shapes = pins[name][1]
        edge = next((edge for pattern, edge in PIN_EDGES if re.match(pattern, name)), None)
        if edge is None or not shapes or not all(edges[edge](shape) for shape in shapes):
            misplaced.append(f"{name} (wants {edge or 'no edge'})")
        else:
            counts[edge] = counts.get(edge, 0) + 1
    passed &= report(not moved, "handoff.lef.shapes",
                     f"every pin shape as in the DEF ({len(moved)} pins differ{': ' + first_few(moved) if moved else ''})")
    passed &= report(not misplaced, "handoff.lef.edges",
                     ", ".join(f"{counts.get(edge, 0)} on the {edge} edge" for edge in ("west", "east", "south"))
                     + (f"; off their edge: {first_few(misplaced)}" if misplaced else ""))

    supplies = {name: shapes for name, (use, shapes) in pins.items() if use in ("POWER", "GROUND")}
    supply_layers = sorted({shape[0] for shapes in supplies.values() for shape in shapes})
    passed &= report(set(supplies) == {"VDD", "VSS"} and supply_layers == ["TopMetal1"]
                     and all(supplies[name] for name in supplies), "handoff.lef.supply",
                     f"supply pins {', '.join(f'{name} ({len(shapes)} shapes)' for name, shapes in sorted(supplies.items()))} on {', '.join(supply_layers) or 'no layer'}")

    top = {layer for layer in obstruction_layers if layer in ("TopMetal2", "TopVia2")}
    top |= {shape[0] for _, shapes in pins.values() for shape in shapes if shape[0] in ("TopMetal2", "TopVia2")}
    passed &= report(not top, "handoff.lef.topmetal2",
                     f"no pin or obstruction on TopMetal2 (obstructions on {', '.join(sorted(obstruction_layers))})")
    return passed


# constraints

def reference_pins(text):
    text = text.replace("\\\n", " ")
    return set(re.findall(r"-clock \[get_clocks \{(\S+)\}\].*?-reference_pin \[get_pins \{([^}]+)\}\]", text))


def check_slacks(args):
    name = f"handoff.sdc.{args.mode}"
    text = open(args.sdc).read()
    helper = [line.strip() for line in text.splitlines()
              if re.search(r"/opt/signoff|\bsource\b|at_mean_arrival|mean_clock_arrival", line) and not line.startswith("#")]
    tables = {}
    for label, path in (("own", args.own), ("handoff", args.handoff)):
        lines = read_table(path)
        tables[label] = {tuple(fields[1:4]): fields[4] for fields in lines if fields[0] == "slack"}
        tables[label + " helper"] = [fields[1] for fields in lines if fields[0] == "helper"]
    passed = report(not helper and tables["handoff helper"] == ["absent"], f"{name}.alone",
                    "the hand-off SDC sources nothing and leaves the helper unloaded"
                    + (f" (it names: {first_few(helper)})" if helper else "")
                    + ("" if tables["handoff helper"] == ["absent"] else f" (helper {tables['handoff helper']})"))
    for label, path in (("own", args.own), ("handoff", args.handoff)):
        written = re.sub(r"\.txt$", ".sdc", path)
        try:
            pins = reference_pins(open(written).read())
        except OSError:
            continue
        for clock, pin in sorted(pins):
            print(f"INFO {name}: {clock} port delays against {pin} under the {label} SDC in sta")
    own, handoff = tables["own"], tables["handoff"]
    differ = []
    largest = 0.0
    timed = 0
    for key in sorted(set(own) | set(handoff)):
        first, second = own.get(key), handoff.get(key)
        if first == "none" and second == "none":
            continue
        if None in (first, second) or "none" in (first, second):
            differ.append(f"{'/'.join(key)} {first} against {second}")
            continue
        timed += 1
        difference = float(second) - float(first)
        largest = max(largest, abs(difference))
        if abs(difference) > SLACK_TOLERANCE_NS + 1e-9:
            differ.append(f"{'/'.join(key)} {first} against {second}")
    passed &= report(timed > 0 and not differ, name,
                     f"{timed} port slacks at both corners as under the block's own SDC, largest difference {largest * 1000:.1f} ps"
                     + (f"; differ: {first_few(differ)}" if differ else ""))
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    arcs = commands.add_parser("arcs", help="timing view against flat timing")
    arcs.add_argument("--view", required=True)
    arcs.add_argument("--flat", required=True)
    arcs.add_argument("--sdc", required=True)
    arcs.add_argument("--corner", required=True)
    netlist = commands.add_parser("netlist", help="netlist and SPEF")
    netlist.add_argument("--flat", required=True)
    netlist.add_argument("--def", dest="def_file", required=True)
    netlist.add_argument("--corner", required=True)
    lef = commands.add_parser("lef", help="abstract against the final DEF")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--def", dest="def_file", required=True)
    slacks = commands.add_parser("slacks", help="hand-off SDC against the block's own")
    slacks.add_argument("--sdc", required=True)
    slacks.add_argument("--own", required=True)
    slacks.add_argument("--handoff", required=True)
    slacks.add_argument("--mode", required=True)
    args = parser.parse_args()
    check = {"arcs": check_arcs, "netlist": check_netlist, "lef": check_lef, "slacks": check_slacks}[args.command]
    try:
        passed = check(args)
    except Exception as error:
        passed = report(False, f"handoff.{args.command}", f"stopped: {error!r}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
