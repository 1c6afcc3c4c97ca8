#!/usr/bin/env python3
# Causes of the functional hold cells by group

import argparse
import glob
import json
import os
import re
import statistics
import subprocess
import sys
import time

from check_floorplan import PLATFORM, Netlist, read_def, read_lef
from hold_census import BIT_INDEX, FLOP, FLOP_SUFFIX, ClockTrace, CensusError, Kinds, print_table
from scan_shift import ENGINE, ROOT, TOP

TREES = {"clk": "core", "cfg_clk": "configuration"}
PHASES = {"shift_clk": "shift", **{f"shift_clk_p{index}": f"p{index} wire" for index in range(4)}}
MEMORY = re.compile(r"^fake(ram|regfile)")


class CauseError(Exception):
    pass


def say(text):
    print(f"hold_causes: {text}", flush=True)


def path_in_root(path):
    return path if os.path.isabs(path) else os.path.join(ROOT, path)


def stripped(name):
    """Name a pin's bus: bit indices and the flop suffix of synthesis taken out."""
    instance, _, pin = name.rpartition("/")
    if not instance:
        return BIT_INDEX.sub("[*]", name)
    return f"{FLOP_SUFFIX.sub('', BIT_INDEX.sub('[*]', instance))}/{BIT_INDEX.sub('[*]', pin)}"


def span(values, digits=1):
    if not values:
        return None
    return [round(min(values), digits), round(max(values), digits)]


# Sessions of the layout tool

def run_session(args, label, layout, wires, mode, pins, folder):
    """Time the pins at a layout with a mode's constraints and return the tool's lines by pin."""
    safe = label.replace("/", "_").replace(" ", "_")
    pin_file = os.path.join(folder, f"{safe}.pins")
    path_file = os.path.join(folder, f"{safe}.paths")
    log_file = os.path.join(folder, f"{safe}.log")
    with open(pin_file, "w") as stream:
        for how, name in pins:
            stream.write(f"{how}\t{name}\n")
    constraints = os.path.join(args.constraints, f"{mode}.sdc")
    for path, what in ((layout, "layout"), (wires, "extracted wires"), (path_in_root(constraints), "constraints")):
        if not os.path.isfile(path):
            raise CauseError(f"{what} {path} is missing")
    environment = dict(os.environ, CAUSE_DEF=layout, CAUSE_SPEF=wires, CAUSE_SDC=constraints, CAUSE_PINS=pin_file,
                       CAUSE_OUT=path_file)
    if os.path.exists(path_file):
        os.remove(path_file)
    command = f"{args.layout} {os.path.join(ROOT, 'scripts', 'hold_causes.tcl')}"
    say(f"{label}: timing {len(pins)} pins on {os.path.basename(layout)} in {mode} mode, log {log_file}")
    started = time.time()
    with open(log_file, "w") as log:
        process = subprocess.Popen(command, shell=True, cwd=ROOT, env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("hold_causes:") or line.startswith("Error"):
                print(f"  [{label}] {line.rstrip()}", flush=True)
        code = process.wait()
    if code != 0 or not os.path.isfile(path_file):
        raise CauseError(f"{label}: the timing session failed with status {code}; see {log_file}")
    say(f"{label}: session took {time.time() - started:.0f} s")
    reports = {}
    decoder = json.JSONDecoder()
    with open(path_file) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t", 2)
            if len(fields) != 3:
                raise CauseError(f"{path_file}:{number}: cannot read the line")
            how, name, text = fields
            if text in ("absent", "unconstrained"):
                reports[(how, name)] = text
                continue
            try:
                record, _ = decoder.raw_decode(text)
                reports[(how, name)] = record["checks"][0]
            except (ValueError, KeyError, IndexError) as error:
                raise CauseError(f"{path_file}:{number}: cannot read the report for {name} ({error})")
    missing = [pin for pin in pins if pin not in reports]
    if missing:
        raise CauseError(f"{label}: the session left out {len(missing)} pins, such as {missing[0][1]}")
    return reports


# Paths

class Trees:
    """Name the tree that a clock pin hangs on: core, configuration, or a shift phase's own wire."""

    def __init__(self, layout, lef):
        say(f"reading {layout} for its clock trees")
        self.kinds = Kinds(Netlist(read_def(layout), lef))
        self.trace = ClockTrace(self.kinds, list(TREES) + list(PHASES))
        self.found = {}

    def tree(self, pin):
        if pin in self.found:
            return self.found[pin]
        netlist = self.kinds.netlist
        instance, _, name = pin.rpartition("/")
        start = netlist.pin_net.get((instance, name))
        ports = set()
        stack = [start] if start else []
        seen = set(stack)
        while stack:
            net = stack.pop()
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "PIN":
                ports.update(port for owner, port in netlist.design["nets"].get(net, [])
                             if owner == "PIN" and (port in TREES or port in PHASES))
                continue
            for input_pin in self.trace.clock_inputs(driver[0]):
                source = self.trace.input_net(driver[0], input_pin)
                if source and source not in seen and self.trace.reaches(source):
                    seen.add(source)
                    stack.append(source)
        # A top register reaches its functional port and, in the test modes, a shift port too
        functional = [TREES[port] for port in ports if port in TREES]
        phases = [PHASES[port] for port in ports if port in PHASES]
        result = functional[0] if len(functional) == 1 else phases[0] if len(phases) == 1 and not functional \
            else "unknown"
        self.found[pin] = result
        return result


def read_path(check, trees, top, hold_cells, uncertainty):
    """Reduce a hold check of the tool's report to the figures of its cause, in ps."""
    source = check.get("source_path") or []
    launch_clock = check.get("source_clock_path") or []
    capture_clock = check.get("target_clock_path") or []
    if not source:
        raise CauseError(f"the report to {check.get('endpoint')} has no data path")
    first = source[0]
    start = check["startpoint"]
    cell = first.get("cell", "")
    if cell == top:
        kind = "input port"
    elif cell == ENGINE:
        kind = "engine output"
    elif MEMORY.match(cell):
        kind = "memory output"
    else:
        kind = "register"
    launch = launch_clock[-1] if launch_clock else None
    capture = capture_clock[-1] if capture_clock else None
    end_instance = check["endpoint"].replace("\\", "").rpartition("/")[0]
    end_master = trees.kinds.components.get(end_instance, {}).get("master", "") if end_instance else ""
    if not end_instance:
        end_kind = "output port"
    elif MEMORY.match(end_master):
        end_kind = "memory input"
    elif end_master == ENGINE:
        end_kind = "engine input"
    elif FLOP.match(end_master):
        end_kind = "register"
    else:
        end_kind = "logic"
    launch_tree = trees.tree(launch["pin"]) if launch and launch.get("instance") else None
    capture_tree = trees.tree(capture["pin"]) if capture and capture.get("instance") else None
    if kind == "register":
        kind = "register, same tree" if launch_tree == capture_tree else "register, other tree"
    held = 0.0
    for before, after in zip(source, source[1:]):
        if after.get("instance") and after["instance"] == before.get("instance") and after["instance"] in hold_cells:
            held += after["arrival"] - before["arrival"]
    figures = {
        "start": start,
        "start_cell": cell,
        "kind": kind,
        "end": check["endpoint"],
        "end_kind": end_kind,
        "type": check.get("type"),
        "launch_clock": check.get("source_clock"),
        "capture_clock": check.get("target_clock"),
        "slack_ps": check["slack"] * 1e12,
        "launch_pin": launch["pin"] if launch else None,
        "launch_ps": launch["arrival"] * 1e12 if launch else None,
        "launch_tree": launch_tree,
        "capture_pin": capture["pin"] if capture else None,
        "capture_ps": capture["arrival"] * 1e12 if capture else None,
        "capture_tree": capture_tree,
        "start_ps": first["arrival"] * 1e12,
        "data_arrival_ps": check["data_arrival_time"] * 1e12,
        "required_ps": check["required_time"] * 1e12,
        "crpr_ps": check.get("crpr", 0.0) * 1e12,
        "requirement_ps": -check.get("margin", 0.0) * 1e12,
        "hold_cell_delay_ps": held * 1e12,
    }
    # An output port's check ends at its reference register, which the report leaves out
    if capture is None and check.get("type") == "output_delay":
        figures["capture_pin"] = "reference register"
        figures["capture_tree"] = "port reference"
        figures["capture_ps"] = figures["required_ps"] - uncertainty - figures["crpr_ps"]
    if figures["launch_ps"] is not None and figures["capture_ps"] is not None:
        figures["skew_ps"] = figures["capture_ps"] - figures["launch_ps"] + figures["crpr_ps"]
    return figures


# Groups

def traced_passes(census, modes):
    """Give each pass with a large group the layout before it, its wires and its mode."""
    stages = list(census["inputs"]["stages"].items())
    minimum = census["functional_groups"]["minimum"]
    plans = {}
    for label, table in census["functional_groups"]["by_pass"].items():
        large = {name: entry for name, entry in table.items() if entry["cells"] >= minimum}
        if not large:
            continue
        index = next((number for number, (stage, _) in enumerate(stages) if stage == label), None)
        if index is None:
            raise CauseError(f"pass {label} is not among the census's stages")
        if label not in modes:
            raise CauseError(f"no mode is given for pass {label}; name it with --modes {label}=MODE")
        plan = {"groups": large, "mode": modes[label], "before": None, "after": None}
        if index > 0:
            before, layout = stages[index - 1]
            wires = os.path.splitext(layout)[0] + ".spef"
            if os.path.isfile(path_in_root(wires)):
                plan["before"] = (before, path_in_root(layout), path_in_root(wires))
        if plan["before"] is None:
            later = [(stage, path_in_root(layout), path_in_root(os.path.splitext(layout)[0] + ".spef"))
                     for stage, layout in stages[index:]]
            plan["after"] = next((entry for entry in later if os.path.isfile(entry[2])), None)
        plans[label] = plan
    return plans


def group_pins(groups, estimate):
    """List the pins to time for each member of the groups: its ends before the pass, or, for an estimate on
    a later layout, the member's own input."""
    pins = []
    for entry in groups.values():
        for member in entry["members"]:
            if estimate:
                pins.append(("through", f"{member['cell']}/A"))
                continue
            for end in member["ends"]:
                pins.append(("port" if end["port"] else "through" if end["through"] else "to", end["pin"]))
    return sorted(set(pins))


def worst_paths(entry, reports, trees, top, estimate, hold_cells, uncertainty):
    """Give each member of a group its worst hold path among its ends."""
    cells = []
    for member in entry["members"]:
        if estimate:
            keys = [("through", f"{member['cell']}/A")]
        else:
            keys = [("port" if end["port"] else "through" if end["through"] else "to", end["pin"])
                    for end in member["ends"]]
        paths = [read_path(reports[key], trees, top, hold_cells, uncertainty) for key in keys
                 if isinstance(reports[key], dict)]
        if not paths:
            continue
        worst = min(paths, key=lambda path: path["slack_ps"])
        if estimate:
            worst["slack_ps"] -= worst["hold_cell_delay_ps"]
            worst["data_arrival_ps"] -= worst["hold_cell_delay_ps"]
        cells.append(dict(worst, cell=member["cell"]))
    return cells


def summarize(label, name, entry, reports, trees, top, estimate, hold_cells, margin, uncertainty):
    cells = worst_paths(entry, reports, trees, top, estimate, hold_cells, uncertainty)
    summary = {"pass": label, "group": name, "cells": entry["cells"], "traced": len(cells),
               "named": entry["named"], "by_master": entry["by_master"], "through_logic": entry["through_logic"]}
    if not cells:
        return summary, cells
    kinds = {}
    for cell in cells:
        kinds[cell["kind"]] = kinds.get(cell["kind"], 0) + 1
    starts = {}
    for cell in cells:
        starts[stripped(cell["start"])] = starts.get(stripped(cell["start"]), 0) + 1
    slacks = [cell["slack_ps"] for cell in cells]
    worst = min(cells, key=lambda cell: cell["slack_ps"])
    summary.update({
        "kinds": dict(sorted(kinds.items(), key=lambda item: -item[1])),
        "starts": dict(sorted(starts.items(), key=lambda item: -item[1])[:4]),
        "slack_ps": span(slacks),
        "median_slack_ps": round(statistics.median(slacks), 1),
        "below_zero": sum(1 for slack in slacks if slack < 0),
        "at_or_above_margin": sum(1 for slack in slacks if slack >= margin),
        "launch_trees": sorted({cell["launch_tree"] for cell in cells if cell["launch_tree"]}),
        "capture_trees": sorted({cell["capture_tree"] for cell in cells if cell["capture_tree"]}),
        "launch_clocks": sorted({cell["launch_clock"] for cell in cells if cell["launch_clock"]}),
        "capture_clocks": sorted({cell["capture_clock"] for cell in cells if cell["capture_clock"]}),
        "launch_ps": span([cell["launch_ps"] for cell in cells if cell["launch_ps"] is not None]),
        "capture_ps": span([cell["capture_ps"] for cell in cells if cell["capture_ps"] is not None]),
        "skew_ps": span([cell["skew_ps"] for cell in cells if "skew_ps" in cell]),
        "data_delay_ps": span([cell["data_arrival_ps"] - cell["launch_ps"] for cell in cells
                               if cell["launch_ps"] is not None]),
        "requirement_ps": span([cell["requirement_ps"] for cell in cells]),
        "crpr_ps": span([cell["crpr_ps"] for cell in cells]),
        "worst": {key: worst[key] for key in ("cell", "start", "end", "slack_ps", "launch_ps", "capture_ps")},
    })
    references = sorted({cell["launch_pin"] for cell in cells if cell["kind"] == "input port" and cell["launch_pin"]})
    if references:
        summary["port_reference"] = references
    summary.update(cause_of(summary, cells, uncertainty))
    return summary, cells


def cause_of(summary, cells, uncertainty):
    """Name what sets a group's hold need, from the medians of its paths: the capture clock's lateness
    against the launch, or the end's own hold requirement."""
    def median(values):
        values = [value for value in values if value is not None]
        return statistics.median(values) if values else None

    skew = median([cell.get("skew_ps") for cell in cells])
    requirement = median([cell["requirement_ps"] for cell in cells])
    data = median([cell["data_arrival_ps"] - cell["launch_ps"] for cell in cells if cell["launch_ps"] is not None])
    ends = {}
    for cell in cells:
        ends[cell["end_kind"]] = ends.get(cell["end_kind"], 0) + 1
    start = next(iter(summary["kinds"]))
    end = max(ends, key=ends.get)
    trees = f"{'/'.join(summary['launch_trees']) or '-'} to {'/'.join(summary['capture_trees']) or '-'}"
    if skew is None or data is None:
        return {"cause": f"{start} to {end} ({trees}): no clock arrival on one side to judge by"}
    if skew >= requirement:
        dominant = f"the capture clock {skew:.0f} ps after the launch clock"
    else:
        dominant = f"a hold requirement of {requirement:.0f} ps at the {end}, with the capture clock {skew:+.0f} ps from launch"
    need = skew + requirement + uncertainty
    return {"cause": f"{start} to {end} ({trees}): {dominant}; the median path needs {need:.0f} ps "
                     f"(with {uncertainty:.0f} ps uncertainty) and has {data:.0f} ps",
            "median_skew_ps": round(skew, 1), "median_requirement_ps": round(requirement, 1),
            "median_data_delay_ps": round(data, 1)}


# Tables

def text_span(values):
    if values is None:
        return ""
    return f"{values[0]:.1f}" if values[0] == values[1] else f"{values[0]:.1f} to {values[1]:.1f}"


def print_summaries(summaries):
    rows = []
    for summary in summaries:
        kinds = ", ".join(f"{kind} {count}" for kind, count in summary.get("kinds", {}).items())
        trees = ""
        if summary.get("launch_trees") or summary.get("capture_trees"):
            launch = "/".join(summary.get("launch_trees", [])) or "-"
            trees = f"{launch} to {'/'.join(summary.get('capture_trees', []))}"
        rows.append([summary["pass"], summary["group"], summary["cells"], summary["traced"], summary.get("basis", ""),
                     kinds or summary.get("reason", "not traced"), text_span(summary.get("slack_ps")),
                     text_span(summary.get("launch_ps")), text_span(summary.get("capture_ps")),
                     text_span(summary.get("skew_ps")), trees])
    print_table("Functional hold cells by group, with the paths before the pass that added them (ps, hold at fast)",
                ["pass", "group", "cells", "traced", "layout", "startpoints", "slack before", "launch clock",
                 "capture clock", "skew less credit", "trees"], rows, left=2)
    print("  Launch is the early clock arrival at the launching pin, or at an input port's reference register; "
          "capture is the late arrival at the capturing pin, or at an output port's reference register. The skew "
          "is capture less launch less the common path credit.")
    for summary in summaries:
        if "starts" in summary:
            starts = ", ".join(f"{start} ({count})" for start, count in summary["starts"].items())
            print(f"  {summary['pass']} {summary['group']}: from {starts}; hold requirement "
                  f"{text_span(summary['requirement_ps'])}, data delay from the launch clock "
                  f"{text_span(summary['data_delay_ps'])}, common path credit {text_span(summary['crpr_ps'])}; "
                  f"{summary['below_zero']} cells below 0 and {summary['at_or_above_margin']} at or above the margin "
                  f"before the pass", flush=True)
            print(f"    cause: {summary['cause']}", flush=True)
            for mode, figures in summary.get("other_modes", {}).items():
                print(f"    in {mode} mode on the same layout: slack {text_span(figures['slack_ps'])}, "
                      f"{figures['below_margin']} of {figures['traced']} cells below the margin", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Trace each large group of functional hold cells to the paths "
                                                 "that the repair pass which added them saw.")
    parser.add_argument("--census", required=True, help="JSON figures of the hold census")
    parser.add_argument("--layout", required=True,
                        help="command that runs a Tcl script in the layout tool with the level's environment")
    parser.add_argument("--modes", nargs="+", required=True, metavar="PASS=MODE",
                        help="constraint mode of each pass, such as 6_shift=shift")
    parser.add_argument("--compare", nargs="*", default=["func", "shift", "capture"],
                        help="modes in which the same pins are timed as well")
    parser.add_argument("--constraints", help="folder of the modes' constraints (default constraints/LEVEL)")
    parser.add_argument("--lef", nargs="*", default=None,
                        help="LEF files beyond the kit's (default for the top build/prs_engine/prs_engine.lef)")
    parser.add_argument("--margin", type=float, default=8.0, help="hold margin of the repair passes in ps")
    parser.add_argument("--uncertainty", type=float, default=8.0, help="hold uncertainty of the constraints in ps")
    parser.add_argument("--out", required=True, help="folder for the sessions' files and hold_causes.json")
    args = parser.parse_args()
    try:
        return trace(args)
    except (CauseError, CensusError, OSError) as error:
        print(f"hold_causes: FAIL  {error}", flush=True)
        return 1


def trace(args):
    modes = {}
    for item in args.modes:
        label, _, mode = item.partition("=")
        if not label or not mode:
            raise CauseError(f"cannot read the mode '{item}'; write PASS=MODE")
        modes[label] = mode
    with open(args.census) as stream:
        census = json.load(stream)
    for key in ("level", "functional_groups", "hold_cells"):
        if key not in census:
            raise CauseError(f"{args.census} has no {key}; run the hold census again")
    level = census["level"]
    if level not in (ENGINE, TOP):
        raise CauseError(f"{args.census} is the census of {level}, which is no level of the design")
    args.top = level
    args.constraints = args.constraints or os.path.join("constraints", level)
    say(f"{level}: groups of {census['functional_groups']['minimum']} or more from {args.census}, "
        f"constraints in {args.constraints}")
    os.makedirs(args.out, exist_ok=True)
    lefs = sorted(glob.glob(os.path.join(PLATFORM, "lef", "*.lef")))
    if args.lef is not None:
        lefs += args.lef
    elif level == TOP:
        lefs.append(os.path.join(ROOT, "build", ENGINE, f"{ENGINE}.lef"))
    lef, _ = read_lef(lefs)
    stage_labels = list(census["inputs"]["stages"])

    plans = traced_passes(census, modes)
    summaries = []
    files = {}
    failed = []
    for label, plan in plans.items():
        if plan["before"]:
            stage, layout, wires = plan["before"]
            basis = f"{stage}, before the pass"
            estimate = False
            hold_cells = set()
        elif plan["after"]:
            stage, layout, wires = plan["after"]
            basis = f"{stage} less the cells"
            estimate = True

            # Take out the delay of the cells that this pass and the later ones added
            hold_cells = {name for name, cell in census["hold_cells"]["cells"].items()
                          if stage_labels.index(cell["stage"]) >= stage_labels.index(label)}
            say(f"{label}: the layout before this pass has no extracted wires, so its groups are timed on {stage} "
                f"through each cell, less the delay of the hold cells on the path")
        else:
            for name, entry in plan["groups"].items():
                summaries.append({"pass": label, "group": name, "cells": entry["cells"], "traced": 0,
                                  "reason": "no extracted layout before or after the pass"})
                failed.append(f"{label} {name}")
            continue
        files[label] = {"layout": layout, "wires": wires, "mode": plan["mode"],
                        "layout_date": time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(os.path.getmtime(layout))),
                        "wires_date": time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(os.path.getmtime(wires)))}
        pins = group_pins(plan["groups"], estimate)
        reports = run_session(args, label, layout, wires, plan["mode"], pins, args.out)
        absent = sum(1 for report in reports.values() if report == "absent")
        if absent:
            say(f"{label}: {absent} of {len(pins)} pins are not in {os.path.basename(layout)}")
        trees = Trees(layout, lef)

        # Time the same pins in the other modes, to tell the ends that every mode finds short
        others = {}
        for mode in args.compare:
            if mode != plan["mode"]:
                others[mode] = run_session(args, f"{label} {mode}", layout, wires, mode, pins, args.out)
        cells = {}
        for name, entry in plan["groups"].items():
            summary, traced = summarize(label, name, entry, reports, trees, args.top, estimate, hold_cells,
                                        args.margin, args.uncertainty)
            summary["basis"] = basis
            summary["mode"] = plan["mode"]
            summary["other_modes"] = {}
            for mode, mode_reports in others.items():
                slacks = [cell["slack_ps"] for cell in worst_paths(entry, mode_reports, trees, args.top, estimate,
                                                                   hold_cells, args.uncertainty)]
                summary["other_modes"][mode] = {"traced": len(slacks), "slack_ps": span(slacks),
                                                "below_margin": sum(1 for slack in slacks if slack < args.margin)}
            summaries.append(summary)
            cells[name] = traced
            if not traced:
                failed.append(f"{label} {name}")
        with open(os.path.join(args.out, f"{label.replace('/', '_')}.cells.json"), "w") as stream:
            json.dump(cells, stream, indent=1)

    print_summaries(summaries)
    record = {"census": args.census, "census_inputs": census["inputs"], "margin_ps": args.margin,
              "sessions": files, "groups": summaries}
    out = os.path.join(args.out, "hold_causes.json")
    with open(out, "w") as stream:
        json.dump(record, stream, indent=1)
    say(f"wrote {out}")
    if failed:
        say(f"FAIL  {len(failed)} groups could not be traced: {', '.join(failed)}")
        return 1
    say(f"PASS  {len(summaries)} groups of {census['functional_groups']['minimum']} or more cells traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
