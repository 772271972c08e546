#!/usr/bin/env python3
"""Count the register stages from the line-store read to the output port."""

import argparse
import re
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scan"))
from trace_chains import Netlist, OUTPUT_PINS  # noqa: E402

SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
LINE_STORE = re.compile(r"u_line_bank\.g_store\[\d+\]\.u_sram\.u_macro$")
FLOP = re.compile(r"sg13g2_s?dfr\w+$")
# only the functional data input of a flop counts, not the scan input
FLOP_DATA_PINS = {"D"}
SRAM_INPUT_PINS = {"A_ADDR", "A_DIN", "A_REN", "A_WEN", "A_MEN", "A_BM"}


class BusNetlist(Netlist):
    """Keeps every bit of a bus connection, and the SRAM's read data as outputs."""

    buses = True

    def is_output(self, cell, pin):
        return pin in OUTPUT_PINS or (cell == SRAM and pin == "A_DOUT")

    def outputs(self, instance):
        cell = self.cells[instance]
        for pin, nets in self.pins[instance].items():
            if self.is_output(cell, pin):
                # an assign keeps plain nets
                yield from (net for net in (nets if isinstance(nets, list) else [nets]) if net)


def stages(netlist, target):
    """Fewest register edges from a line-store output to each port of target.

    Combinational cells cost nothing, and a flop (through D) or an SRAM
    (through its address, data or enables) costs one edge. The line store
    itself is E0.
    """
    distance = {}
    queue = deque()
    for instance, cell in netlist.cells.items():
        if cell == SRAM and LINE_STORE.search(instance):
            for net in netlist.pins[instance].get("A_DOUT", []):
                if net and distance.get(net, 1 << 30) > 0:
                    distance[net] = 0
                    queue.appendleft(net)
    while queue:
        net = queue.popleft()
        here = distance[net]
        for instance, pin in netlist.loads.get(netlist.root(net), []) + netlist.loads.get(net, []):
            cell = netlist.cells[instance]
            if FLOP.match(cell):
                if pin not in FLOP_DATA_PINS:
                    continue
                step = 1
            elif cell == SRAM:
                if pin not in SRAM_INPUT_PINS or LINE_STORE.search(instance):
                    continue
                step = 1
            else:
                step = 0
            for output in netlist.outputs(instance):
                if distance.get(output, 1 << 30) > here + step:
                    distance[output] = here + step
                    if step:
                        queue.append(output)
                    else:
                        queue.appendleft(output)
    return {port: distance.get(netlist.root(port)) for port in netlist.ports
            if netlist.ports[port] == "output" and re.match(target, port)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--ports", default=r"out_data\[", help="output ports that end the path")
    parser.add_argument("--expect", type=int, default=12, help="edges the stage table gives")
    parser.add_argument("--limit", type=int, default=15, help="latency bound in edges")
    args = parser.parse_args()

    netlist = BusNetlist(args.netlist)
    counts = stages(netlist, args.ports)
    if not counts:
        print(f"FAIL no output port matches {args.ports}")
        return 1
    unreached = sorted(port for port, count in counts.items() if count is None)
    if unreached:
        print(f"FAIL {len(unreached)} ports not reached from a line store, first {unreached[0]}")
        return 1
    low, high = min(counts.values()), max(counts.values())
    print(f"INFO {len(counts)} ports, {low} to {high} edges from the line-store read")
    print(f"FIGURE latency_edges {high}")
    if high > args.limit:
        print(f"FAIL latency {high} edges exceeds the bound of {args.limit}")
        return 1
    if low != args.expect or high != args.expect:
        print(f"FAIL latency {low} to {high} edges differs from the stage table's {args.expect}")
        return 1
    print(f"PASS latency {high} edges, bound {args.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
