#!/usr/bin/env python3
# Static IR drop in shift mode

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import threading
import time
import tomllib

from flat_timing import LIBRARY_DIR, PLATFORM, SLOW_LIBRARIES, path_in_root, relative

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ENGINE = "prs_engine"
TOP = "pilica_prs"
MEMORIES = {ENGINE: ["fakeram_256x128"], TOP: ["fakeram_256x64", "fakeregfile_64x64"]}
NETS = ("VDD", "VSS")
REPORT = re.compile(r"^(Net|Supply voltage|Worstcase voltage|Average IR drop|Worstcase IR drop)\s*:\s*(\S+)")
POWER = re.compile(r"^IR power (cells|given|total) ([\d.eE+-]+) mW")


def supply_voltage(kit_corner):
    """Read the corner's supply from the flops' Liberty."""
    path = os.path.join(LIBRARY_DIR, f"asap7sc7p5t_SEQ_LVT_{kit_corner}_nldm_220123.lib")
    with open(path) as stream:
        for line in stream:
            found = re.match(r"\s*voltage_map\s*\(\s*VDD\s*,\s*([\d.]+)\s*\)", line)
            if found:
                return float(found.group(1))
    sys.exit(f"ir_drop: no VDD voltage in {path}")


def worst_node(path, net, drawing):
    """Find the pin of a cell that draws current with the worst voltage (the lowest on VDD, the highest on VSS)."""
    worst = None
    with open(path) as stream:
        for row in csv.DictReader(stream):
            if row["Instance"] not in drawing:
                continue
            voltage = float(row["Voltage"])
            if worst is None or (voltage < worst[0] if net == "VDD" else voltage > worst[0]):
                worst = (voltage, row["Instance"], row["X location"], row["Y location"])
    return worst


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of one level in shift mode with random-fill "
                                                 "activity, at a multiple of its power.")
    parser.add_argument("level", choices=(ENGINE, TOP))
    parser.add_argument("--build", help="the level's build folder, whose name also names its limits and its output "
                                        "folder (default build/LEVEL)")
    parser.add_argument("--stage", choices=("final", "placed"), default="final",
                        help="final: final.def with final_ss.spef; placed: 3_place.def with wires estimated")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--spef", help="parasitics for the switching power (default BUILD/final_ss.spef, the "
                                       "largest; with --def, wires estimated from placement)")
    parser.add_argument("--sdc", help="shift-mode constraints (default constraints/LEVEL/shift.sdc)")
    parser.add_argument("--corner", choices=("TT", "SS", "FF"), default="TT",
                        help="cell power and supply voltage (default typical, as sign-off's power)")
    parser.add_argument("--scale", type=float, default=1.0,
                        help="multiple of the computed power (default 1); the limit is scaled by the same factor")
    parser.add_argument("--bump-size", type=float,
                        help="width of each source area in um (default the width of the strap under it)")
    parser.add_argument("--pad", type=float, default=12.0,
                        help="length of each bump's pad in um; every top strap of the bump's net that lies "
                             "wholly under the pad is fed (default 12)")
    parser.add_argument("--pad-points", type=int, default=5,
                        help="sources along each fed strap, spread evenly over the pad's length (default 5, "
                             "as sign-off feeds each bump)")
    parser.add_argument("--plan", help="the floorplan plan that lists the bumps (default 2_floorplan.plan.json beside "
                                       "the layout)")
    parser.add_argument("--engine-power", help="the engine's own run, for the top (default OUT/prs_engine/power.json)")
    parser.add_argument("--engine-lef", default=f"build/{ENGINE}/{ENGINE}.lef")
    parser.add_argument("--limit", type=float, help="the level's share of the drop at the computed power, in "
                                                    "percent of the supply (default ir_drop_pct in "
                                                    "signoff/NAME.limits.toml, NAME being the build folder's)")
    parser.add_argument("--out", default="build/ir_drop")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    if args.pad_points < 1:
        parser.error("--pad-points must be at least 1")
    level = args.level
    build = args.build or f"build/{level}"
    name = os.path.basename(os.path.normpath(build))
    out = path_in_root(os.path.join(args.out, name))
    os.makedirs(out, exist_ok=True)
    with open(path_in_root(f"signoff/{name}.limits.toml"), "rb") as stream:
        limits = tomllib.load(stream)
    with open(path_in_root(f"flow/{level}.json")) as stream:
        settings = json.load(stream)
    # Scale the share with the power, because the shares hold at the computed power
    share = args.limit if args.limit is not None else limits["limits"]["ir_drop_pct"]
    limit = share * args.scale
    def_path = path_in_root(args.def_path or f"{build}/{'final' if args.stage == 'final' else '3_place'}.def")
    spef = args.spef
    if spef is None and args.stage == "final" and not args.def_path:
        spef = relative(path_in_root(f"{build}/final_ss.spef"))
    spef = spef or ""
    sdc = args.sdc or f"constraints/{level}/shift.sdc"
    voltage = supply_voltage(args.corner)

    # Take the memories' power from the locked limits, and the engines' from their own run
    given = {}
    for memory in MEMORIES[level]:
        given[memory] = limits["power"]["macro_mw"][memory] / 1000
    inputs = [def_path, path_in_root(sdc)] + ([path_in_root(spef)] if spef else [])
    lefs = [os.path.join(PLATFORM, "lef", name) for name in
            ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]
    lefs += [os.path.join(PLATFORM, "lef", f"{memory}.lef") for memory in MEMORIES[level]]
    libs = [os.path.join(LIBRARY_DIR, name.replace("_SS_", f"_{args.corner}_")) for name in SLOW_LIBRARIES]
    libs += [os.path.join(LIBRARY_DIR, f"{memory}.lib") for memory in MEMORIES[level]]
    engine_power = None
    if level == TOP:
        lefs.append(path_in_root(args.engine_lef))
        engine_power = path_in_root(args.engine_power or os.path.join(args.out, ENGINE, "power.json"))
        inputs.append(engine_power)
    missing = [path for path in inputs + lefs + libs if not os.path.exists(path)]
    print(f"ir_drop: {level}, layout {relative(def_path)}, parasitics {relative(path_in_root(spef)) if spef else 'estimated'}, "
          f"{args.corner} at {voltage} V, power times {args.scale:g}, limit {limit:.3f}% a rail", flush=True)
    print(f"ir_drop: the limit is the level's share, {share:g}% at the computed power "
          f"({'--limit' if args.limit is not None else f'ir_drop_pct in signoff/{name}.limits.toml'}), times "
          f"{args.scale:g} as the power is; the specification's 3% at 1.25 times peak power is 2.4% at the computed "
          f"power, shared between the levels", flush=True)
    if missing:
        for path in missing:
            print(f"FAIL  input: {relative(path)} is missing")
        print("IR DROP FAIL: inputs missing")
        return 1
    if engine_power:
        with open(engine_power) as stream:
            engine = json.load(stream)
        engine_def = path_in_root(engine["def"])
        stale = [f"{key} {engine.get(key)} instead of {wanted}" for key, wanted in
                 (("corner", args.corner), ("stage", args.stage)) if engine.get(key) != wanted]
        if not os.path.exists(engine_def) or abs(os.path.getmtime(engine_def) - engine["def_mtime"]) > 1:
            stale.append(f"{engine['def']} has changed since")
        if stale:
            print(f"FAIL  engine_power: the engine's power in {relative(engine_power)} does not fit: {'; '.join(stale)}; "
                  f"run the engine first")
            print("IR DROP FAIL: engine power out of date")
            return 1
        given[ENGINE] = engine["total_w"]
        print(f"ir_drop: each engine draws {1000 * engine['total_w']:.3f} mW from {relative(engine_power)}", flush=True)
    for master, power in sorted(given.items()):
        print(f"ir_drop: {master} draws {1000 * power:.3f} mW before scaling", flush=True)
    print(f"ir_drop: the memories ({', '.join(MEMORIES[level])}) are disabled while test_scan_en is high, but keep "
          f"their stated analysis power here as a conservative bound", flush=True)
    print("ir_drop: activity: every scan flop output and scan input toggles with probability 0.5 in each 5 ns shift "
          "cycle (density 1e8/s), clocks toggle every cycle, the case analysis of the shift constraints holds, and "
          "every other input holds still", flush=True)

    # Run the analysis
    environment = dict(
        os.environ,
        IR_LEVEL=level,
        IR_OUT=relative(out),
        IR_SCALE=str(args.scale),
        IR_SUPPLY_V=str(voltage),
        IR_PLATFORM=PLATFORM,
        IR_DEF=relative(def_path),
        IR_SPEF=spef,
        IR_SDC=sdc,
        IR_SCAN_INPUTS="scan_in*",
        IR_GIVEN_POWER=" ".join(f"{master} {power}" for master, power in given.items()),
        IR_LEFS=" ".join(lefs),
        IR_LIBS=" ".join(libs),
    )
    if "bump_pitch" in settings["supply"]:
        plan_path = path_in_root(args.plan) if args.plan else os.path.join(os.path.dirname(def_path),
                                                                           "2_floorplan.plan.json")
        if not os.path.exists(plan_path):
            print(f"FAIL  input: {relative(plan_path)}, which lists the bumps, is missing")
            print("IR DROP FAIL: inputs missing")
            return 1
        with open(plan_path) as stream:
            bumps = json.load(stream).get("bumps", [])
        if not bumps:
            print(f"FAIL  input: {relative(plan_path)} lists no bumps")
            print("IR DROP FAIL: no bumps")
            return 1
        print(f"ir_drop: {len(bumps)} bumps from {relative(plan_path)}, each pad {args.pad:g} um, "
              f"{args.pad_points} sources along every strap under it", flush=True)
        environment.update(IR_BUMPS=" ".join(f"{bump['net']} {bump['x']} {bump['y']}" for bump in bumps),
                           IR_BUMP_PAD=str(args.pad), IR_BUMP_POINTS=str(args.pad_points),
                           IR_BUMP_LAYER=settings["supply"]["top_layer"],
                           IR_BUMP_SIZE="" if args.bump_size is None else str(args.bump_size))
    log_path = os.path.join(out, "ir_drop.log")
    started = time.time()
    reports = {}
    powers = {}
    current = None
    done = False
    problems = []
    notes = 0
    mismatches = 0
    with open(log_path, "w") as log:
        process = subprocess.Popen(["openroad", "-no_splash", "-exit", os.path.join(SCRIPTS, "ir_drop.tcl")],
                                   cwd=path_in_root("."), env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(args.timeout, process.kill)
        timer.start()
        try:
            for line in process.stdout:
                log.write(line)
                line = line.rstrip("\n")
                if line.startswith(("ir_drop:", "IR power", "Error", "[ERROR")):
                    print(line, flush=True)
                if line.startswith(("Error", "[ERROR")):
                    problems.append(line)
                if "Unconnected instance" in line:
                    notes += 1
                if "STA-1650" in line or "STA-1648" in line:
                    mismatches += 1
                found = REPORT.match(line)
                if found:
                    if found.group(1) == "Net":
                        current = reports.setdefault(found.group(2), {})
                    elif current is not None:
                        current[found.group(1)] = float(found.group(2))
                found = POWER.match(line)
                if found:
                    powers[found.group(1)] = float(found.group(2)) / 1000
                if line.startswith("IR DONE"):
                    done = True
            code = process.wait()
        finally:
            timer.cancel()
    seconds = time.time() - started
    if seconds >= args.timeout:
        problems.append(f"timed out after {args.timeout} s")
    if code != 0:
        problems.append(f"openroad exited with {code}")
    if not done:
        problems.append(f"the analysis ended before its last step, log {relative(log_path)}")
    if mismatches:
        problems.append(f"{mismatches} nets or pins of {spef} are not in the layout, so it belongs to another run")
    if set(powers) != {"cells", "given", "total"}:
        problems.append("no power figures")

    # Judge each rail
    failed = 0
    for problem in problems:
        print(f"FAIL  ir_drop: {problem}")
        failed += 1
    if notes:
        print(f"      note: {notes} instances reach no {'/'.join(NETS)} wire, see {relative(log_path)}")
    drawing = set()
    power_table = os.path.join(out, "power.tsv")
    if os.path.exists(power_table):
        with open(power_table) as stream:
            drawing = {row["instance"] for row in csv.DictReader(stream, delimiter="\t") if float(row["power_w"]) > 0}
    results = {}
    for net in NETS:
        report = reports.get(net, {})
        if "Worstcase IR drop" not in report:
            print(f"FAIL  {level}/{net}: no IR report")
            failed += 1
            continue
        drop = report["Worstcase IR drop"]
        percent = 100 * drop / voltage
        good = percent <= limit
        failed += not good
        where = ""
        voltages = os.path.join(out, f"{net}.voltage.csv")
        if os.path.exists(voltages):
            node = worst_node(voltages, net, drawing)
            if node:
                where = f", worst cell {node[1]} at ({node[2]}, {node[3]} um)"
        print(f"{'PASS' if good else 'FAIL'}  {level}/{net}: worst drop {1000 * drop:.2f} mV, {percent:.3f}% of "
              f"{voltage} V, limit {limit:.3f}%; average {1000 * report.get('Average IR drop', 0):.2f} mV{where}",
              flush=True)
        results[net] = {"drop_mv": 1000 * drop, "drop_pct": percent}

    # Keep the power for the top's run
    if "total" in powers:
        print(f"      power: cells {1000 * powers['cells']:.3f} mW, given {1000 * powers['given']:.3f} mW, total "
              f"{1000 * powers['total']:.3f} mW, analyzed at {1000 * args.scale * powers['total']:.3f} mW")
        with open(os.path.join(out, "power.json"), "w") as stream:
            json.dump({"level": level, "stage": args.stage, "corner": args.corner, "def": relative(def_path),
                       "def_mtime": os.path.getmtime(def_path), "total_w": powers["total"],
                       "cells_w": powers["cells"], "given_w": powers["given"], "scale": args.scale,
                       "rails": results, "limit_pct": limit, "share_pct": share}, stream, indent=1)
    print(f"ir_drop: done in {seconds:.0f} s, reports in {relative(out)}")
    if failed:
        print(f"IR DROP FAIL: {level}, {failed} misses or faults")
        return 1
    print(f"IR DROP PASS: {level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
