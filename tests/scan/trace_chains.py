#!/usr/bin/env python3
"""Trace the scan chains of a flat gate-level netlist of jimenor_rce.

A chain is followed from scan_in[k] through SCD and Q pins to scan_out[k],
across buffers and inverters, and its length and inversion are written as
plusargs for the shift testbench.
"""

import argparse
import re
import sys
from collections import defaultdict

# chains 0 to 14 hold the pixel domain and chain 15 the fabric
CHAINS = 16
CLOCK_OF_CHAIN = ["pix_clk"] * 15 + ["hclk"]

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
PLAIN_FLOP = re.compile(r"sg13g2_df\w+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\w+$")
CLOCK_GATE = re.compile(r"sg13g2_(s?lgcp)_\w+$")
SPARE_FLOP = re.compile(r"spare_(r\d+_c\d+)_dfrbp_\d+$")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>.)
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            yield "name", value[1:]
        else:
            yield kind, value


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.stream = list(tokens(handle.read()))
        self.position = 0
        self.cells = {}              # instance -> cell
        self.pins = {}               # instance -> {pin: net}
        self.drivers = {}            # net -> (instance, pin)
        self.loads = defaultdict(list)
        self.aliases = {}
        self.ports = {}              # port -> "input" or "output"
        self.parse()

    # token stream
    def peek(self, offset=0):
        index = self.position + offset
        return self.stream[index] if index < len(self.stream) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise SyntaxError(f"expected '{value}' near token {self.position}, found '{token[1]}'")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    # one net, a bit of a bus, a constant, or a concatenation of them
    def expression(self):
        kind, value = self.take()
        if value == "{":
            items = []
            while self.peek()[1] != "}":
                items.extend(self.expression())
                if self.peek()[1] == ",":
                    self.take()
            self.take("}")
            return items
        if kind == "number":
            return [None]
        if self.peek()[1] == "[":
            self.take()
            index = self.take()[1]
            if self.peek()[1] == ":":
                self.take()
                low = self.take()[1]
                self.take("]")
                high = int(index)
                step = -1 if high >= int(low) else 1
                return [f"{value}[{bit}]" for bit in range(high, int(low) + step, step)]
            self.take("]")
            return [f"{value}[{index}]"]
        return [value]

    def declaration(self, kind):
        width = None
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take()[1])
            self.take(":")
            low = int(self.take()[1])
            self.take("]")
            width = (high, low)
        while True:
            name = self.take()[1]
            if kind in ("input", "output"):
                if width is None:
                    self.ports[name] = kind
                else:
                    high, low = width
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = kind
            if self.take()[1] == ";":
                break

    def parse(self):
        while self.peek()[0] != "end":
            kind, value = self.take()
            if value == "module":
                self.skip_statement()
            elif value in ("input", "output", "inout", "wire"):
                self.declaration(value)
            elif value == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                for target, source in zip(left, right):
                    if source is not None:
                        self.aliases[target] = source
            elif value == "endmodule":
                break
            elif kind == "name":
                self.instance(value)
        for net, source in self.aliases.items():
            # an assign to a port acts as a buffer from its source
            self.drivers.setdefault(net, ("assign:" + net, "X"))
            self.loads[self.root(source)].append(("assign:" + net, "A"))
            self.cells["assign:" + net] = "assign"
            self.pins["assign:" + net] = {"A": self.root(source), "X": net}

    def root(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def instance(self, cell):
        if self.peek()[1] == "#":
            raise SyntaxError(f"parameters on a {cell} instance are not expected in a netlist")
        name = self.take()[1]
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            connections[pin] = self.expression() if self.peek()[1] != ")" else [None]
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.cells[name] = cell
        self.pins[name] = {}
        for pin, nets in connections.items():
            if not self.keeps(nets):
                continue
            self.pins[name][pin] = nets if self.buses else nets[0]
            for net in nets:
                if net is None:
                    continue
                if self.is_output(cell, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    # Scan tracing needs single-bit pins alone; a subclass may keep buses.
    buses = False

    def keeps(self, nets):
        return self.buses or len(nets) == 1

    def is_output(self, cell, pin):
        return pin in OUTPUT_PINS


def clock_of(netlist, net):
    """Follow a clock pin back to a port, through buffers, inverters and gates."""
    inverted = False
    for _ in range(200):
        if netlist.ports.get(net) == "input":
            return ("~" if inverted else "") + net
        driver = netlist.drivers.get(net)
        if driver is None:
            return "undriven"
        instance, pin = driver
        cell = netlist.cells[instance]
        pins = netlist.pins[instance]
        if CLOCK_GATE.match(cell):
            net = pins.get("CLK")
        elif BUFFER.match(cell) or cell == "assign":
            net = pins.get("A")
        elif INVERTER.match(cell):
            net = pins.get("A")
            inverted = not inverted
        else:
            return f"logic ({cell} {instance})"
    return "too deep"


def successors(netlist, net, inverted):
    """SCD pins and scan_out ports that a net reaches through buffers and inverters."""
    found = []
    pending = [(net, inverted)]
    visited = set()
    while pending:
        net, inverted = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if net.startswith("scan_out[") and netlist.ports.get(net) == "output":
            found.append(("port", net, inverted))
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cells[instance]
            pins = netlist.pins[instance]
            if pin == "SCD" and SCAN_FLOP.match(cell):
                found.append(("flop", instance, inverted))
            elif pin == "A" and (BUFFER.match(cell) or cell == "assign"):
                if pins.get("X"):
                    pending.append((pins["X"], inverted))
            elif pin == "A" and INVERTER.match(cell):
                if pins.get("Y"):
                    pending.append((pins["Y"], not inverted))
    return found


def trace(netlist):
    errors = []
    owner = {}
    chains = []
    for chain in range(CHAINS):
        source = f"scan_in[{chain}]"
        order = []
        clocks = set()
        inverted = False
        nets = [(netlist.root(source), False)]
        result = None
        while result is None:
            reached = []
            for net, parity in nets:
                if net is not None:
                    reached.extend(successors(netlist, net, parity))
            if not reached:
                where = order[-1] if order else source
                errors.append(f"chain {chain}: broken after {where} ({len(order)} flops)")
                result = "broken"
            elif len(reached) > 1:
                names = ", ".join(item[1] for item in reached)
                where = order[-1] if order else source
                errors.append(f"chain {chain}: branches after {where} to {names}")
                result = "branch"
            else:
                kind, name, parity = reached[0]
                if kind == "port":
                    if name != f"scan_out[{chain}]":
                        errors.append(f"chain {chain}: ends at {name}")
                    if not order:
                        errors.append(f"chain {chain}: holds no flop")
                    inverted = parity
                    result = "done"
                elif name in owner:
                    errors.append(f"chain {chain}: reaches {name}, already on chain {owner[name]}")
                    result = "loop"
                else:
                    owner[name] = chain
                    order.append(name)
                    pins = netlist.pins[name]
                    clocks.add(clock_of(netlist, pins.get("CLK")))
                    nets = [(pins.get("Q"), parity), (pins.get("Q_N"), not parity)]
        if len(clocks) > 1:
            errors.append(f"chain {chain}: mixes clocks {', '.join(sorted(clocks))}")
        clock = ",".join(sorted(clocks)) or "none"
        if order and len(clocks) == 1 and clock != CLOCK_OF_CHAIN[chain]:
            errors.append(f"chain {chain}: clocked by {clock}, not {CLOCK_OF_CHAIN[chain]}")
        chains.append((chain, order, int(inverted), clock, result))

    # Every flop on exactly one chain. A spare flop is left out of the chains
    # by design: unused, its clock pin hangs on its own group's tie, and a
    # metal change that uses it can't stitch it. Used ones are listed.
    missing = []
    spares = 0
    used = []
    for instance, cell in netlist.cells.items():
        if SCAN_FLOP.match(cell) and instance not in owner:
            missing.append(instance)
        elif PLAIN_FLOP.match(cell):
            group = SPARE_FLOP.match(instance)
            clock = netlist.root(netlist.pins[instance].get("CLK") or "")
            if group and clock.startswith(f"spare_{group.group(1)}_low_"):
                spares += 1
            elif group:
                used.append(instance)
            else:
                missing.append(instance)
    if spares:
        print(f"unused spare flops, on no chain: {spares}")
    if used:
        print(f"spare flops in use, on no chain: {len(used)} ({', '.join(sorted(used))})")
    if missing:
        errors.append(f"{len(missing)} flops on no chain, for example {', '.join(sorted(missing)[:3])}")
    return chains, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", required=True, help="file of plusargs for the testbench")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    chains, errors = trace(netlist)
    for chain, order, inverted, clock, _ in chains:
        note = ", inverted" if inverted else ""
        print(f"scan chain {chain}: {len(order)} flops, {clock}{note}")
    total = sum(len(entry[1]) for entry in chains)
    print(f"scan flops on chains: {total}")

    with open(args.plusargs, "w") as handle:
        for chain, order, inverted, _, _ in chains:
            handle.write(f"+chain_length_{chain}={len(order)}\n+chain_inverted_{chain}={inverted}\n")

    for error in errors:
        print(f"FAIL {error}")
    if errors:
        return 1
    print("PASS every flop is on exactly one chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
