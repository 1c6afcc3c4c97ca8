#!/usr/bin/env python3
# Flat timing across the hierarchy

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIBRARY_DIR = os.path.join(PLATFORM, "lib", "NLDM")
ENGINE = "prs_engine"
TOP = "pilica_prs"
ENGINES = [f"u_engine{index}" for index in range(4)]
MODES = ["func", "shift", "capture"]
CORNERS = {"slow": "SS", "fast": "FF"}
MEMORIES = ["fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64"]
CHECKS = ["setup", "hold"]

# Slow-corner cells of the flow, with flops and clock gates in LVT only
SLOW_LIBRARIES = ["asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
                  "asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
                  "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
                  "asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz", "asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
                  "asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz"]

# Paths across the engines' edges each way, and two ends that no window places
BOUNDARY_GROUPS = ["into_engines", "out_of_engines", "return_allowed", "lane_free_seen"]
FIGURE = re.compile(r"^FLAT (setup|hold) (\w+) (\w+) (\S+) (?:none|(-?\d+(?:\.\d+)?) (\S+))$")


def path_in_root(path):
    return path if os.path.isabs(path) else os.path.join(ROOT, path)


def relative(path):
    return os.path.relpath(path, ROOT)


def corner_libraries(slow, kit_corner):
    """Swap the slow corner's cell libraries for another corner's. The memories have a typical view only."""
    libraries = [path.replace("_SS_", f"_{kit_corner}_") for path in slow]
    return libraries + [os.path.join(LIBRARY_DIR, f"{memory}.lib") for memory in MEMORIES]


class Session:
    def __init__(self, mode, corner, args, inputs, out):
        self.mode = mode
        self.corner = corner
        self.name = f"{mode}/{corner}"
        self.log = os.path.join(out, f"{mode}_{corner}.log")
        self.report = os.path.join(out, f"{mode}_{corner}.rpt")
        self.figures = {}
        self.problems = []
        self.notes = []
        self.seconds = 0.0
        self.groups = ["all", "top"] + args.engines + BOUNDARY_GROUPS
        self.unannotated = {}
        self.parasitics = args.parasitics
        kit_corner = CORNERS[corner]
        self.environment = dict(
            os.environ,
            FLAT_MODE=mode,
            FLAT_CORNER=corner,
            FLAT_TOP=TOP,
            FLAT_ENGINES=" ".join(args.engines),
            FLAT_LIBS=" ".join(corner_libraries(args.libs, kit_corner)),
            FLAT_TOP_NETLIST=relative(inputs["top_netlist"]),
            FLAT_ENGINE_NETLIST=relative(inputs["engine_netlist"]),
            FLAT_SDC=args.sdc.format(mode=mode),
            FLAT_PARASITICS="spef" if args.parasitics == "spef" else "none",
            FLAT_CLOCKS=args.clocks,
            FLAT_REPORT=relative(self.report),
            FLAT_PATHS=str(args.paths),
        )
        if args.parasitics == "spef":
            self.environment["FLAT_TOP_SPEF"] = relative(inputs[f"top_spef_{corner}"])
            self.environment["FLAT_ENGINE_SPEF"] = relative(inputs[f"engine_spef_{corner}"])

    def run(self, timeout):
        started = time.time()
        command = ["sta", "-no_splash", "-exit", os.path.join(ROOT, "scripts", "flat_timing.tcl")]
        print(f"[{self.name}] started, log {relative(self.log)}", flush=True)
        done = False
        with open(self.log, "w") as log:
            process = subprocess.Popen(command, cwd=ROOT, env=self.environment, stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True)
            timer = threading.Timer(timeout, process.kill)
            timer.start()
            try:
                for line in process.stdout:
                    log.write(line)
                    line = line.rstrip("\n")
                    if line.startswith("flat_timing:") or line.startswith("Error"):
                        print(f"[{self.name}] {line}", flush=True)
                    if line.startswith("Error"):
                        self.problems.append(line)
                    elif "is not a valid endpoint" in line:
                        self.notes.append(line.split("'")[1])
                    elif line.startswith("FLAT DONE"):
                        done = True
                    elif line.startswith("FLAT annotation"):
                        self.annotation(line)
                    elif line.startswith("FLAT "):
                        self.parse(line)
                code = process.wait()
            finally:
                timer.cancel()
        self.seconds = time.time() - started
        if self.seconds >= timeout:
            self.problems.append(f"timed out after {timeout} s")
        if code != 0:
            self.problems.append(f"sta exited with {code}")
        if not done:
            self.problems.append("the session ended before its last step")
        for check in CHECKS:
            for group in self.groups:
                if (check, group) not in self.figures:
                    self.problems.append(f"no {check} figure for {group}")
        if self.parasitics == "spef":
            if len(self.unannotated) != 2:
                self.problems.append("no parasitic annotation figures")
            elif any(self.unannotated.values()):
                self.problems.append(f"{self.unannotated['unannotated']} nets without parasitics and "
                                     f"{self.unannotated['partially_unannotated']} only partly annotated")
        state = "failed: " + "; ".join(self.problems[:3]) if self.problems else "done"
        print(f"[{self.name}] {state} in {self.seconds:.0f} s", flush=True)
        return self

    def annotation(self, line):
        found = re.match(r"^FLAT annotation \w+ \w+ (unannotated|partially_unannotated) (\d+)$", line)
        if not found:
            self.problems.append(f"unparsed line: {line}")
            return
        self.unannotated[found.group(1)] = int(found.group(2))

    def parse(self, line):
        found = FIGURE.match(line)
        if not found or found.group(2) != self.mode or found.group(3) != self.corner:
            self.problems.append(f"unparsed line: {line}")
            return
        check, _, _, group, slack, pin = found.groups()
        if group not in self.groups:
            self.problems.append(f"unknown group in: {line}")
            return
        self.figures[(check, group)] = (float(slack), pin) if slack is not None else None


def engine_alone(path, layout, netlist):
    """Read the engine's own sign-off figures to set beside the flat ones, if they are of the same layout.

    The layout is the same when the flat run reads sign-off's own netlist of the engine, or the layout
    that sign-off read."""
    if not path or not os.path.exists(path):
        return None, f"no sign-off report {relative(path)}"
    with open(path) as stream:
        report = json.load(stream)
    if os.path.commonpath([os.path.dirname(path), netlist]) == os.path.dirname(path):
        return report.get("figures", {}), relative(path)
    if netlist != os.path.join(os.path.dirname(layout), "final.v"):
        return None, f"the engine's netlist {relative(netlist)} is not sign-off's"
    key = relative(layout)
    if not os.path.exists(layout) or key not in report.get("inputs", {}):
        return None, f"{relative(path)} is not of {key}"
    with open(layout, "rb") as stream:
        digest = hashlib.sha256(stream.read()).hexdigest()
    if report["inputs"][key] != digest:
        return None, f"{relative(path)} is of another {key}"
    return report.get("figures", {}), relative(path)


def main():
    parser = argparse.ArgumentParser(description="Time the top flat with its engines in every mode, one sta session "
                                                 "a mode and corner.")
    parser.add_argument("--stage", choices=("final", "signoff", "placed"), default="final",
                        help="final: final.v with final_ss/ff.spef and propagated clocks; signoff: the same from each "
                             "level's sign-off folder (layout/final.v, parasitics/SS.spef and FF.spef); placed: "
                             "3_place.v with no parasitics and ideal clocks")
    parser.add_argument("--signoff", default="build/signoff", help="the sign-off folders, for --stage signoff")
    parser.add_argument("--top-netlist")
    parser.add_argument("--engine-netlist")
    parser.add_argument("--top-spef", help="the top's SPEF, {kit} standing for ss or ff and {KIT} for SS or FF "
                                           "(default build/pilica_prs/final_{kit}.spef)")
    parser.add_argument("--engine-spef", help="the engine's SPEF, read into every copy (default "
                                              "build/prs_engine/final_{kit}.spef)")
    parser.add_argument("--parasitics", choices=("spef", "none"))
    parser.add_argument("--clocks", choices=("propagated", "ideal"))
    parser.add_argument("--sdc", default="constraints/pilica_prs/{mode}.sdc")
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--engines", nargs="+", default=ENGINES)
    parser.add_argument("--libs", nargs="+", default=[os.path.join(LIBRARY_DIR, name) for name in SLOW_LIBRARIES],
                        help="the cells' slow-corner Liberty; the fast corner swaps _SS_ for _FF_")
    parser.add_argument("--engine-report", default="build/signoff/prs_engine/report.json",
                        help="the engine's own sign-off report, for its hold alone")
    parser.add_argument("--out", default="build/flat_timing")
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session")
    args = parser.parse_args()

    netlists = {"final": "build/{level}/final.v", "signoff": f"{args.signoff}/{{level}}/layout/final.v",
                "placed": "build/{level}/3_place.v"}[args.stage]
    parasitics = {"final": "build/{level}/final_{kit}.spef", "signoff": f"{args.signoff}/{{level}}/parasitics/{{KIT}}.spef",
                  "placed": None}[args.stage]
    args.parasitics = args.parasitics or ("none" if args.stage == "placed" else "spef")
    args.clocks = args.clocks or ("ideal" if args.stage == "placed" else "propagated")
    inputs = {
        "top_netlist": path_in_root(args.top_netlist or netlists.format(level=TOP)),
        "engine_netlist": path_in_root(args.engine_netlist or netlists.format(level=ENGINE)),
    }
    if args.parasitics == "spef":
        for corner in args.corners:
            kit = CORNERS[corner]
            for key, level, given in (("top", TOP, args.top_spef), ("engine", ENGINE, args.engine_spef)):
                pattern = given or parasitics or f"build/{{level}}/final_{{kit}}.spef"
                inputs[f"{key}_spef_{corner}"] = path_in_root(pattern.format(level=level, kit=kit.lower(), KIT=kit))
    for mode in args.modes:
        inputs[f"sdc_{mode}"] = path_in_root(args.sdc.format(mode=mode))
    inputs.update({f"library {os.path.basename(path)}": path for path in corner_libraries(args.libs, "SS")})
    if "fast" in args.corners:
        inputs.update({f"library {os.path.basename(path)}": path for path in corner_libraries(args.libs, "FF")})

    # Stop at a missing input
    print(f"flat_timing: {len(args.modes)} modes at {len(args.corners)} corners, {args.stage} data, "
          f"parasitics {args.parasitics}, {args.clocks} clocks, {args.threads} sessions side by side", flush=True)
    for key in ("top_netlist", "engine_netlist"):
        print(f"flat_timing: {key.replace('_', ' ')} {relative(inputs[key])}", flush=True)
    missing = sorted({path for path in inputs.values() if not os.path.exists(path)})
    if missing:
        for path in missing:
            print(f"FAIL  input: {relative(path)} is missing")
        print("FLAT TIMING FAIL: inputs missing")
        return 1
    if args.parasitics == "none":
        print("flat_timing: note: no parasitics, so the slack is an estimate and sign-off's extracted figures rule")
    out = path_in_root(args.out)
    os.makedirs(out, exist_ok=True)

    # Run the sessions side by side
    sessions = [Session(mode, corner, args, inputs, out) for mode in args.modes for corner in args.corners]
    with ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        list(pool.map(lambda session: session.run(args.timeout), sessions))

    # Judge and print the figures
    failed = 0
    summary = {}
    for session in sessions:
        for problem in session.problems:
            print(f"FAIL  {session.name}: {problem}")
            failed += 1
        if session.parasitics == "spef" and not session.problems:
            print(f"      {session.name}: every driven net has parasitics")
        if session.notes:
            pins = sorted(set(session.notes))
            print(f"      {session.name}: note: the constraints name {len(pins)} block pins ({', '.join(pins[:4])}), "
                  f"which are no endpoints flat, so their exceptions do not hold here")
        for check in CHECKS:
            figure = session.figures.get((check, "all"))
            if (check, "all") not in session.figures:
                continue
            if figure is None:
                print(f"FAIL  {check}/{session.name}: no path was timed")
                failed += 1
                continue
            slack, pin = figure
            good = slack >= 0
            failed += not good
            print(f"{'PASS' if good else 'FAIL'}  {check}/{session.name}: worst slack {slack:+.1f} ps at {pin}", flush=True)
            summary[f"{check}_{session.mode}_{session.corner}_ps"] = slack
            parts = []
            for group in session.groups[1:]:
                entry = session.figures.get((check, group))
                parts.append(f"{group} {entry[0]:+.1f}" if entry else f"{group} none")
            print(f"      {check}/{session.name} by endpoint: {', '.join(parts)} ps")

    # Set the engines' hold flat beside their hold alone
    engine_layout = path_in_root(f"build/{ENGINE}/final.def")
    alone, source = engine_alone(path_in_root(args.engine_report), engine_layout, inputs["engine_netlist"])
    if args.stage == "placed":
        alone, source = None, "sign-off judges the final layout only"
    for session in sessions:
        engine_holds = [session.figures.get(("hold", group)) for group in args.engines]
        engine_holds = [entry for entry in engine_holds if entry]
        if not engine_holds:
            continue
        slack, pin = min(engine_holds)
        text = f"hold inside the engines, {session.name}: {slack:+.1f} ps flat at {pin}"
        key = f"hold_slack_{session.mode}_{CORNERS[session.corner]}_ns"
        if alone is not None and key in alone:
            text += f", alone {1000 * alone[key]:+.1f} ps ({key} in {source})"
        else:
            text += f", alone not known ({source})"
        print(f"      {text}")

    with open(os.path.join(out, "figures.json"), "w") as stream:
        json.dump({"inputs": {key: relative(path) for key, path in inputs.items()}, "stage": args.stage,
                   "parasitics": args.parasitics, "clocks": args.clocks, "slack": summary}, stream, indent=1)
    print(f"flat_timing: paths in {relative(out)}/MODE_CORNER.rpt, figures in {relative(out)}/figures.json")
    if failed:
        print(f"FLAT TIMING FAIL: {failed} misses or faults")
        return 1
    print(f"FLAT TIMING PASS: {len(sessions)} sessions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
