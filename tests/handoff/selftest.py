#!/usr/bin/env python3
"""Each hand-off check must fail on a view with one fault."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
from run_checks import HERE, sta_session  # noqa: E402


def check(arguments):
    """Exit code and output of check_views.py."""
    result = subprocess.run([sys.executable, os.path.join(HERE, "check_views.py"), *arguments],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def edit(source, target, change):
    text = open(source).read()
    changed = change(text)
    if changed == text:
        raise ValueError(f"the fault was not made in {target}")
    with open(target, "w") as file:
        file.write(changed)


def move_pin(text):
    # in_data[0] leaves the west edge for the south one
    return re.sub(r"(  PIN in_data\[0\]\n.*?RECT\s+)\S+ \S+ \S+ \S+( ;)", r"\g<1>100.00 0 100.20 0.72\2", text, count=1, flags=re.S)


def grow_die(text):
    return re.sub(r"^(  SIZE) (\S+) BY", lambda size: f"{size.group(1)} {float(size.group(2)) + 0.48:.2f} BY", text, count=1, flags=re.M)


def cover_top(text):
    return re.sub(r"^(  OBS\n)", r"\1    LAYER TopMetal2 ;\n     RECT  0 0 10 10 ;\n", text, count=1, flags=re.M)


def shift_setup(text):
    # every setup value of in_valid 50 ps later
    pin = re.search(r'pin\("in_valid"\) \{.*?timing_type : setup_rising;.*?values\((.*?)\);', text, re.S)
    shifted = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group()) + 0.05:.5f}", pin.group(1))
    return text[:pin.start(1)] + shifted + text[pin.end(1):]


def cross_domain(text):
    # ahb_hresp's arcs count from pix_clk
    pin = re.search(r'pin\("ahb_hresp"\) \{.*?\n    \}\n', text, re.S)
    return text[:pin.start()] + pin.group().replace('related_pin : "hclk"', 'related_pin : "pix_clk"') + text[pin.end():]


def remove_net(text):
    # the parasitics of the first net go
    return re.sub(r"\*D_NET .*?\*END\n", "", text, count=1, flags=re.S)


def unknown_cell(text):
    return re.sub(r"^ sg13g2_buf_2 ", " sg13g2_buf_99 ", text, count=1, flags=re.M)


def later_input(text):
    return re.sub(r"^(set_input_delay) 3\.200000 (.*\[get_ports \{in_valid\}\])$", r"\1 3.300000 \2", text, count=1, flags=re.M)


def source_helper(text):
    return "source /opt/signoff/sdc.tcl\n" + text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the block")
    parser.add_argument("--checked", required=True, help="work folder of a check-handoff run that passed")
    parser.add_argument("--work", required=True, help="folder for the faulty copies")
    parser.add_argument("--jobs", type=int, default=4, help="sta sessions at a time, one thread each")
    args = parser.parse_args()
    views, work, checked = args.views, args.work, args.checked
    os.makedirs(work, exist_ok=True)

    # faulty copies, each in a views folder of its own
    def views_with(case, name, change):
        folder = f"{work}/{case}"
        os.makedirs(folder, exist_ok=True)
        for view in os.listdir(views):
            link = f"{folder}/{view}"
            if view != name and os.path.isfile(f"{views}/{view}") and not os.path.lexists(link):
                os.symlink(os.path.abspath(f"{views}/{view}"), link)
        if os.path.lexists(f"{folder}/{name}"):
            os.remove(f"{folder}/{name}")
        edit(f"{views}/{name}", f"{folder}/{name}", change)
        return folder

    spef = views_with("spef", "jimenor_rce_slow.spef", remove_net)
    netlist = views_with("netlist", "jimenor_rce.v", unknown_cell)
    delay = views_with("delay", "jimenor_rce_func.sdc", later_input)
    helper = views_with("helper", "jimenor_rce_func.sdc", source_helper)
    lef = views_with("lef", "jimenor_rce.lef", move_pin)
    size = views_with("size", "jimenor_rce.lef", grow_die)
    top = views_with("top", "jimenor_rce.lef", cover_top)
    setup = views_with("setup", "jimenor_rce_slow.lib", shift_setup)
    domain = views_with("domain", "jimenor_rce_slow.lib", cross_domain)

    # sta sessions on the faulty netlist, SPEF and SDCs
    flat = {folder: ("flat_timing.tcl", {"CHECK_CORNER": "slow", "CHECK_NETLIST": f"{folder}/jimenor_rce.v",
                                         "CHECK_SPEF": f"{folder}/jimenor_rce_slow.spef",
                                         "CHECK_SDC": f"{folder}/jimenor_rce_func.sdc",
                                         "CHECK_TABLE": f"{folder}/flat_slow.txt"}) for folder in (spef, netlist)}
    slacks = {folder: ("port_slacks.tcl", {"CHECK_VIEWS": folder, "CHECK_SDC": f"{folder}/jimenor_rce_func.sdc",
                                           "CHECK_TABLE": f"{folder}/slacks_func_handoff.txt"}) for folder in (delay, helper)}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for script, environment in {**flat, **slacks}.values():
            if os.path.exists(environment["CHECK_TABLE"]):
                os.remove(environment["CHECK_TABLE"])
        list(pool.map(lambda job: sta_session(job[0], job[1]["CHECK_TABLE"][:-4] + ".log", job[1]),
                      list({**flat, **slacks}.values())))

    cases = [
        ("a LEF with in_data[0] moved to the south edge", "handoff.lef.edges",
         ["lef", "--lef", f"{lef}/jimenor_rce.lef", "--def", args.def_file]),
        ("a LEF 0.48 um wider than the die", "handoff.lef.size",
         ["lef", "--lef", f"{size}/jimenor_rce.lef", "--def", args.def_file]),
        ("a LEF with an obstruction on TopMetal2", "handoff.lef.topmetal2",
         ["lef", "--lef", f"{top}/jimenor_rce.lef", "--def", args.def_file]),
        ("a slow view with the setup of in_valid 50 ps later", "handoff.arcs.slow",
         ["arcs", "--view", f"{setup}/jimenor_rce_slow.lib", "--flat", f"{checked}/flat_slow.txt",
          "--sdc", f"{views}/jimenor_rce_func.sdc", "--corner", "slow"]),
        ("a slow view with the arcs of ahb_hresp on pix_clk", "handoff.domains.slow",
         ["arcs", "--view", f"{domain}/jimenor_rce_slow.lib", "--flat", f"{checked}/flat_slow.txt",
          "--sdc", f"{views}/jimenor_rce_func.sdc", "--corner", "slow"]),
        ("a slow SPEF without its first net", "handoff.spef.slow",
         ["netlist", "--flat", f"{spef}/flat_slow.txt", "--def", args.def_file, "--corner", "slow"]),
        ("a netlist with a cell that the kit lacks", "handoff.netlist.slow.link",
         ["netlist", "--flat", f"{netlist}/flat_slow.txt", "--def", args.def_file, "--corner", "slow"]),
        ("a func SDC with the input delay of in_valid 0.1 ns later", "handoff.sdc.func",
         ["slacks", "--sdc", f"{delay}/jimenor_rce_func.sdc", "--own", f"{checked}/slacks_func_own.txt",
          "--handoff", f"{delay}/slacks_func_handoff.txt", "--mode", "func"]),
        ("a func SDC that sources the sign-off helper", "handoff.sdc.func.alone",
         ["slacks", "--sdc", f"{helper}/jimenor_rce_func.sdc", "--own", f"{checked}/slacks_func_own.txt",
          "--handoff", f"{helper}/slacks_func_handoff.txt", "--mode", "func"]),
    ]
    passed = True
    for fault, name, arguments in cases:
        status, output = check(arguments)
        failures = [line for line in output.splitlines() if line.startswith(f"FAIL {name}")]
        if status != 0 and failures:
            print(f"PASS {name} fails on {fault}")
            print(f"  expected failure: {failures[0][5:]}"[:300])
        else:
            print(f"FAIL {name} did not fail on {fault} (exit {status})")
            print(output)
            passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
