#!/usr/bin/env python3
# Offset allowed between clk and cfg_clk

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIBRARY_DIR = os.path.join(PLATFORM, "lib", "NLDM")
TOP = "pilica_prs"
ENGINE = "prs_engine"
CORNERS = ["SS", "FF"]
MEMORIES = ["fakeram_256x64", "fakeregfile_64x64"]
DIRECTIONS = [("cfg_clk", "core_clk"), ("core_clk", "cfg_clk")]
CHECKS = ["setup", "hold"]

HEADER = re.compile(r"^clock_offset corner (SS|FF)$")
CROSSING = re.compile(r"^crossing (cfg_clk|core_clk) (cfg_clk|core_clk) (setup|hold) "
                      r"(?:none|(-?\d+\.\d) (\d+) (\S+) (\S+))$")
DONE = "clock_offset done"


class Problem(Exception):
    pass


def run_corner(corner, args):
    """Time one corner in a session of its own and return its report's path."""
    report = os.path.join(args.out, f"{corner}.rpt")
    log = os.path.join(args.out, f"{corner}.log")
    libraries = [path.replace("_SS_", f"_{corner}_") for path in args.libs]
    libraries += [os.path.join(LIBRARY_DIR, f"{memory}.lib") for memory in MEMORIES]
    libraries.append(args.engine_lib.format(corner=corner.lower()))
    inputs = libraries + [args.netlist, args.spef.format(corner=corner.lower()), args.sdc]
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        raise Problem(f"{corner}: missing input {missing[0]}")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, OFFSET_CORNER=corner, OFFSET_LIBS=" ".join(libraries), OFFSET_TOP=TOP,
                       OFFSET_NETLIST=args.netlist, OFFSET_SPEF=args.spef.format(corner=corner.lower()),
                       OFFSET_SDC=args.sdc, OFFSET_REPORT=report)
    print(f"clock_offset: {corner} timing, log {log}", flush=True)
    with open(log, "w") as stream:
        code = subprocess.call(["sta", "-no_splash", "-exit", os.path.join(ROOT, "scripts", "clock_offset.tcl")],
                               cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT)
    if code != 0:
        raise Problem(f"{corner}: sta exited with {code}, see {log}")
    return report


def parse(path, corner):
    """Return {(from, to, check): (slack, count, start, end)} from one corner's report."""
    if not os.path.exists(path):
        raise Problem(f"missing report {path}")
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or not HEADER.match(lines[0]) or HEADER.match(lines[0]).group(1) != corner:
        raise Problem(f"{path}: no header for corner {corner}")
    if lines[-1] != DONE:
        raise Problem(f"{path}: the report ends before its last line")
    found = {}
    for line in lines[1:-1]:
        match = CROSSING.match(line)
        if not match:
            raise Problem(f"{path}: unparsed line: {line}")
        source, target, check, slack, count, start, end = match.groups()
        if source == target:
            raise Problem(f"{path}: unparsed line: {line}")
        if slack is None:
            raise Problem(f"{path}: no {check} path from {source} to {target}")
        found[(source, target, check)] = (float(slack), int(count), start, end)
    for source, target in DIRECTIONS:
        for check in CHECKS:
            if (source, target, check) not in found:
                raise Problem(f"{path}: no {check} line from {source} to {target}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Least setup and hold slack between clk and cfg_clk at SS and FF, "
                                                 "and the offset between the two clocks at the pins that it allows.")
    parser.add_argument("--netlist", help="the top's final netlist")
    parser.add_argument("--spef", help="the top's SPEF, {corner} standing for ss or ff")
    parser.add_argument("--engine-lib", help="the engine's timing view, {corner} standing for ss or ff")
    parser.add_argument("--sdc", default="constraints/pilica_prs/func.sdc")
    parser.add_argument("--libs", nargs="+", help="the cells' slow-corner Liberty; FF swaps _SS_ for _FF_")
    parser.add_argument("--require", type=float, required=True,
                        help="offset in ps that the constraints promise each way")
    parser.add_argument("--reports", help="judge the reports in this folder without timing again")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    try:
        if args.reports:
            reports = {corner: os.path.join(args.reports, f"{corner}.rpt") for corner in CORNERS}
        else:
            if not (args.netlist and args.spef and args.engine_lib and args.libs):
                raise Problem("--netlist, --spef, --engine-lib and --libs are needed to time")
            reports = {corner: run_corner(corner, args) for corner in CORNERS}
        slacks = {corner: parse(reports[corner], corner) for corner in CORNERS}
    except Problem as problem:
        print(f"FAIL  clock_offset: {problem}")
        return 1

    # Least slack of each check each way over both corners
    least = {}
    print(f"{'from':9} {'to':9} {'check':6} " + " ".join(f"{corner + ' ps':>9}" for corner in CORNERS) + "  worst end")
    for source, target in DIRECTIONS:
        for check in CHECKS:
            values = {corner: slacks[corner][(source, target, check)] for corner in CORNERS}
            corner = min(CORNERS, key=lambda name: values[name][0])
            least[(source, target, check)] = values[corner][0]
            print(f"{source:9} {target:9} {check:6} " + " ".join(f"{values[name][0]:9.1f}" for name in CORNERS)
                  + f"  {values[corner][3]} ({corner}, {values[corner][1]} ends)")

    # cfg_clk late delays the launch into the core and the capture from it, and early the reverse
    late = min(least[("cfg_clk", "core_clk", "setup")], least[("core_clk", "cfg_clk", "hold")])
    early = min(least[("cfg_clk", "core_clk", "hold")], least[("core_clk", "cfg_clk", "setup")])
    print(f"clock_offset: cfg_clk may arrive up to {late:.1f} ps after clk and {early:.1f} ps before it")
    summary = {"late_ps": late, "early_ps": early, "require_ps": args.require,
               "least_ps": {f"{source}_to_{target}_{check}": value for (source, target, check), value in least.items()}}
    with open(os.path.join(args.out, "summary.json"), "w") as stream:
        json.dump(summary, stream, indent=2)

    short = [f"{name} {value:.1f} ps" for name, value in (("late", late), ("early", early)) if value < args.require]
    if short:
        print(f"FAIL  clock_offset: under the {args.require:g} ps promised: {', '.join(short)}")
        return 1
    print(f"PASS  clock_offset: at least {args.require:g} ps each way")
    return 0


if __name__ == "__main__":
    sys.exit(main())
