#!/usr/bin/env python3
"""Hand-off checks: sta sessions on the views, then check_views.py on their tables."""

import argparse
import concurrent.futures
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CORNERS = ("slow", "fast")
MODES = ("func", "shift")


def sta_session(script, log, environment):
    """Runs one sta session and tells whether it ended cleanly."""
    with open(log, "w") as output:
        result = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", os.path.join(HERE, script)],
                                stdout=output, stderr=subprocess.STDOUT, env={**os.environ, **environment})
    return result.returncode == 0


def sessions(views, work, sdcs, jobs):
    """Every sta session of the checks as {table: ok}."""
    planned = {}
    for corner in CORNERS:
        planned[f"{work}/flat_{corner}.txt"] = ("flat_timing.tcl", {
            "CHECK_CORNER": corner, "CHECK_NETLIST": f"{views}/jimenor_rce.v",
            "CHECK_SPEF": f"{views}/jimenor_rce_{corner}.spef", "CHECK_SDC": f"{views}/jimenor_rce_func.sdc"})
    for mode in MODES:
        for label, sdc in (("own", sdcs[mode]), ("handoff", f"{views}/jimenor_rce_{mode}.sdc")):
            planned[f"{work}/slacks_{mode}_{label}.txt"] = ("port_slacks.tcl", {"CHECK_VIEWS": views, "CHECK_SDC": sdc})
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {}
        for table, (script, environment) in planned.items():
            if os.path.exists(table):
                os.remove(table)
            futures[table] = pool.submit(sta_session, script, table[:-4] + ".log", {**environment, "CHECK_TABLE": table})
        return {table: future.result() for table, future in futures.items()}


def check(arguments):
    result = subprocess.run([sys.executable, os.path.join(HERE, "check_views.py"), *arguments])
    return result.returncode == 0


def run(views, def_file, work, sdcs, jobs):
    os.makedirs(work, exist_ok=True)
    ended = sessions(views, work, sdcs, jobs)
    passed = True
    for table, ok in ended.items():
        if not ok:
            print(f"FAIL handoff.session: sta stopped on {os.path.basename(table)}, see {table[:-4]}.log")
            passed = False
    for corner in CORNERS:
        flat = f"{work}/flat_{corner}.txt"
        passed &= check(["netlist", "--flat", flat, "--def", def_file, "--corner", corner])
        passed &= check(["arcs", "--view", f"{views}/jimenor_rce_{corner}.lib", "--flat", flat,
                         "--sdc", f"{views}/jimenor_rce_func.sdc", "--corner", corner])
    for mode in MODES:
        passed &= check(["slacks", "--sdc", f"{views}/jimenor_rce_{mode}.sdc", "--own", f"{work}/slacks_{mode}_own.txt",
                         "--handoff", f"{work}/slacks_{mode}_handoff.txt", "--mode", mode])
    passed &= check(["lef", "--lef", f"{views}/jimenor_rce.lef", "--def", def_file])
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the block")
    parser.add_argument("--work", required=True, help="folder for the sessions' tables and logs")
    parser.add_argument("--func-sdc", required=True, help="the block's own functional SDC")
    parser.add_argument("--shift-sdc", required=True, help="the block's own shift SDC")
    parser.add_argument("--jobs", type=int, default=4, help="sta sessions at a time, one thread each")
    args = parser.parse_args()
    passed = run(args.views, args.def_file, args.work, {"func": args.func_sdc, "shift": args.shift_sdc}, args.jobs)
    print("check-handoff: every check passed" if passed else "check-handoff: a check failed, see above")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
