#!/usr/bin/env python3
"""Write a faulty copy of a netlist, on which the netlist checks must fail."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan"))
import trace_chains  # noqa: E402


def instance_span(text, name):
    match = re.search(r"(?<=\s)\\?" + re.escape(name) + r"\s+\(", text)
    if match is None:
        sys.exit(f"instance {name} not found")
    end = text.index(");", match.end()) + 2
    return match.start(), end


def pin_text(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\((.*?)\)\s*[,)]", text[start:end], re.DOTALL)
    if match is None:
        sys.exit(f"{name} has no {pin} pin")
    return match.group(1).strip()


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    body, count = re.subn(r"\." + pin + r"\((.*?)\)(\s*[,)])", lambda match: f".{pin}({net} ){match.group(2)}",
                          text[start:end], count=1, flags=re.DOTALL)
    if count != 1:
        sys.exit(f"{name} has no {pin} pin")
    return text[:start] + body + text[end:]


def driving_flop(netlist, port):
    """The first cell behind PORT that is not a buffer."""
    net = port
    while True:
        instance, _ = netlist.drivers[net]
        cell = netlist.cells[instance]
        if not (trace_chains.BUFFER.match(cell) or cell == "assign"):
            return instance, cell
        net = netlist.pins[instance]["A"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--skip-flop", type=int, metavar="CHAIN",
                       help="feed the middle flop of CHAIN from two flops back")
    fault.add_argument("--tie-reset", metavar="PORT",
                       help="tie high the reset of the flop that drives PORT")
    fault.add_argument("--bypass-flop", metavar="PORT",
                       help="replace the flop that drives PORT by a buffer from its D input")
    args = parser.parse_args()

    netlist = trace_chains.Netlist(args.netlist)
    with open(args.netlist) as handle:
        text = handle.read()

    if args.skip_flop is not None:
        chains, errors = trace_chains.trace(netlist)
        order = chains[args.skip_flop][1]
        if errors or len(order) < 4:
            sys.exit("the netlist must have whole chains to break one")
        middle = len(order) // 2
        source = pin_text(text, order[middle - 2], "Q")
        text = set_pin(text, order[middle], "SCD", source)
        print(f"SCD of {order[middle]} now takes {source}, so {order[middle - 1]} leaves the chain")
    elif args.bypass_flop is not None:
        instance, cell = driving_flop(netlist, args.bypass_flop)
        source = pin_text(text, instance, "D")
        target = pin_text(text, instance, "Q")
        text = set_pin(text, instance, "Q", "fault_open")
        head, _, tail = text.rpartition("endmodule")
        text = head + f" sg13g2_buf_1 fault_bypass (.A({source} ), .X({target} ));\nendmodule" + tail
        print(f"{instance} ({cell}) replaced by a buffer from {source} to {target}")
    else:
        net = args.tie_reset
        while True:
            instance, _ = netlist.drivers[net]
            cell = netlist.cells[instance]
            if not trace_chains.BUFFER.match(cell):
                break
            net = netlist.pins[instance]["A"]
        if "RESET_B" not in netlist.pins[instance]:
            sys.exit(f"{args.tie_reset} is driven by {cell} {instance}, which has no reset")
        head, _, tail = text.rpartition("endmodule")
        text = head + " sg13g2_tiehi fault_tie (.L_HI(fault_tie_high));\nendmodule" + tail
        text = set_pin(text, instance, "RESET_B", "fault_tie_high")
        print(f"RESET_B of {instance} ({cell}) tied high")

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
