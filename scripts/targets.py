#!/usr/bin/env python3
# Targets outside sign-off

import argparse
import copy
import glob
import itertools
import json
import os
import re
import sys

from check_floorplan import (ASPECT_TOLERANCE, DIE_ASPECT, ENGINE_UTILIZATION, MAX_CHANNEL_UM, PLATFORM,
                             UTILIZATION_TOLERANCE, Netlist, core_um, die_um, placed_box, read_def, read_lef,
                             trace_chains)
from hold_census import (BY_MASTER, DATA_INPUTS, ENGINE_CLASSES, LINK_CLASSES, NAMED, SCAN_CLASSES, CensusError,
                         check_chains as check_record, compare_list, hold_classes, hold_count, read_hold_list)
from liberty_models import default_libraries, evaluate, parse_function, read_liberty
from scan_shift import ENGINE, TOP, load_description, newest, path_in_root, read_masters

SLVT_SHARE = 0.32
HOLD_SHARE = 0.08
MAX_CHAIN = 450
BALANCE = 0.05
ENGINE_HOLD = 200
ENGINE_DATA_INPUT_HOLD = 40
ENGINE_SCAN_LINK_HOLD = 60
TOP_HOLD = 800
DESIGN_HOLD = 1600
# Release 1.3's limits at the top, which still hold
TOP_SCAN_LINK_HOLD = 250
TOP_FUNCTIONAL_HOLD = 1223
SHIFT_CASE = {"test_mode": 1, "test_scan_en": 1}
PHYSICAL = ("WELLTAP", "SPACER", "ENDCAP", "ANTENNACELL")
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'}  {name}: {detail}", flush=True)
        if good:
            self.passed += 1
        else:
            self.failed += 1

    @staticmethod
    def figure(name, detail):
        print(f"      {name}: {detail}", flush=True)


# Cells

class Inventory:
    """Count a netlist's cells by threshold, and its hold buffers, with areas from LEF."""

    def __init__(self, instances, lef, hold):
        self.cells = 0
        self.area = 0.0
        self.thresholds = {}
        self.hold_cells = 0
        self.hold_area = 0.0
        self.blocks = {}
        self.unknown = set()
        for name, master in instances.items():
            view = lef.get(master)
            if view is None:
                self.unknown.add(master)
                continue
            if view["class"].startswith("BLOCK"):
                self.blocks[master] = self.blocks.get(master, 0) + 1
                continue
            if any(word in view["class"] for word in PHYSICAL):
                continue
            area = view["size"][0] * view["size"][1]
            self.cells += 1
            self.area += area
            found = THRESHOLD.search(master)
            threshold = found.group(1) if found else "other"
            self.thresholds[threshold] = self.thresholds.get(threshold, 0) + 1
            if hold(name):
                self.hold_cells += 1
                self.hold_area += area

    def add(self, other, copies):
        self.cells += copies * other.cells
        self.area += copies * other.area
        self.hold_cells += copies * other.hold_cells
        self.hold_area += copies * other.hold_area
        for threshold, count in other.thresholds.items():
            self.thresholds[threshold] = self.thresholds.get(threshold, 0) + copies * count


def check_hold_list(report, level, path, instances, counted):
    """Hold the flow's hold cell list, where there is one, to the one count, which never reads it."""
    if path is None:
        Report.figure(f"{level}/hold_list", f"no list beside this layout; {len(counted)} hold cells on the one count")
        return
    path = path_in_root(path)
    shown = os.path.relpath(path, path_in_root("."))
    if not os.path.exists(path):
        Report.figure(f"{level}/hold_list", f"{shown} is not there; {len(counted)} hold cells on the one count")
        return
    try:
        listed = read_hold_list(path)
    except CensusError as error:
        report.check(f"{level}/hold_list", False, str(error))
        return
    compared = compare_list(listed, counted)
    absent = [name for name in compared["listed_not_counted"] if name not in instances]
    uncounted = [name for name in compared["listed_not_counted"] if name in instances]
    missing = compared["counted_not_listed"]
    wrong = []
    if absent:
        wrong.append(f"{len(absent)} are not in the netlist, such as {absent[:2]}")
    if uncounted:
        wrong.append(f"{len(uncounted)} are off the count, such as {uncounted[:2]}")
    detail = (f"{shown} names {len(listed)} cells, {'; '.join(wrong) if wrong else 'all of them on the count'}; "
              f"the count takes {len(missing['names'])} more ({missing[NAMED]} named hold*, "
              f"{missing[BY_MASTER]} on hold cell masters alone)")
    report.check(f"{level}/hold_list", not absent and not uncounted, detail)


def check_cells(report, name, inventory):
    slvt = inventory.thresholds.get("SL", 0)
    share = slvt / inventory.cells if inventory.cells else 1.0
    mix = ", ".join(f"{threshold} {count}" for threshold, count in sorted(inventory.thresholds.items()))
    report.check(f"{name}/slvt", inventory.cells > 0 and share <= SLVT_SHARE,
                 f"{100 * share:.1f}% of {inventory.cells} cells are SLVT ({mix}), at most {100 * SLVT_SHARE:.0f}%")
    share = inventory.hold_area / inventory.area if inventory.area else 1.0
    report.check(f"{name}/hold_buffers", inventory.area > 0 and share < HOLD_SHARE,
                 f"hold buffers ({inventory.hold_cells}) take {inventory.hold_area:.1f} um2, {100 * share:.2f}% "
                 f"of {inventory.area:.1f} um2 of cells, under {100 * HOLD_SHARE:.0f}%")


def class_counts(classes):
    by_class = {}
    for kind in classes.values():
        by_class[kind] = by_class.get(kind, 0) + 1
    return by_class


def listing(by_class, names):
    return ", ".join(f"{by_class[name]} {name}" for name in names if by_class.get(name))


def check_engine_hold(report, netlist, counted, description):
    """Count the engine's hold cells by class on the one count, as the hold cell census classes them."""
    try:
        record = copy.deepcopy(description)
        if counted:
            check_record(record, "the chain description", netlist)
        classes = hold_classes(ENGINE, netlist, counted, record)
    except CensusError as error:
        for name in ("hold_cells", "hold_data_inputs", "hold_scan_links"):
            report.check(f"{ENGINE}/{name}", False, f"cannot class the hold cells: {error}")
        return
    by_class = class_counts(classes)
    report.check(f"{ENGINE}/hold_cells", len(classes) <= ENGINE_HOLD,
                 f"{len(classes)} hold cells in the engine ({listing(by_class, ENGINE_CLASSES) or 'none'}), "
                 f"at most {ENGINE_HOLD}")
    data = by_class.get(DATA_INPUTS, 0)
    report.check(f"{ENGINE}/hold_data_inputs", data <= ENGINE_DATA_INPUT_HOLD,
                 f"{data} hold cells on the re_* and ctx_* inputs, at most {ENGINE_DATA_INPUT_HOLD}")
    links = sum(by_class.get(name, 0) for name in LINK_CLASSES)
    report.check(f"{ENGINE}/hold_scan_links", links <= ENGINE_SCAN_LINK_HOLD,
                 f"{links} hold cells on scan links between flops ({listing(by_class, LINK_CLASSES) or 'none'}), "
                 f"at most {ENGINE_SCAN_LINK_HOLD}")


def check_top_hold(report, netlist, counted):
    """Count the top's hold cells on scan links and on functional ends, as the hold cell census classes them,
    over every pass and the one count."""
    try:
        classes = hold_classes(TOP, netlist, counted)
    except CensusError as error:
        for name in ("hold_scan_links", "hold_functional", "hold_cells"):
            report.check(f"{TOP}/{name}", False, f"cannot class the hold cells: {error}")
        return
    by_class = class_counts(classes)
    scan = sum(by_class.get(kind, 0) for kind in SCAN_CLASSES)
    functional = len(classes) - scan
    alone, mixed = (by_class.get(kind, 0) for kind in SCAN_CLASSES)
    report.check(f"{TOP}/hold_scan_links", scan <= TOP_SCAN_LINK_HOLD,
                 f"{scan} hold cells drive a scan input ({alone} alone, {mixed} with logic), "
                 f"at most {TOP_SCAN_LINK_HOLD}")
    ends = ", ".join(f"{count} {kind}" for kind, count in sorted(by_class.items(), key=lambda item: -item[1])
                     if kind not in SCAN_CLASSES)
    report.check(f"{TOP}/hold_functional", functional <= TOP_FUNCTIONAL_HOLD,
                 f"{functional} hold cells drive functional ends ({ends or 'none'}), at most {TOP_FUNCTIONAL_HOLD}")
    report.check(f"{TOP}/hold_cells", len(classes) <= TOP_HOLD,
                 f"{len(classes)} hold cells at the top, at most {TOP_HOLD}")


# Clocks in shift mode

class ClockTracer:
    """Follow clock pins back to their ports, with test mode and scan enable held high."""

    def __init__(self, netlist, liberty):
        self.netlist = netlist
        self.liberty = liberty
        self.functions = {}
        self.values = {}
        self.sources = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.liberty.get(master)
            text = cell.pins.get(pin, {}).get("function") if cell else None
            self.functions[key] = parse_function(text) if text else None
        return self.functions[key]

    def inputs(self, instance):
        netlist = self.netlist
        return {pin: netlist.pin_net.get((instance, pin)) for pin in netlist.signal_pins(instance, "INPUT")}

    def value(self, net, depth=0):
        """Give a net's constant value in shift mode, or None."""
        if net in self.values:
            return self.values[net]
        result = None
        driver = self.netlist.driver.get(net)
        if driver is None:
            ports = [pin for instance, pin in self.netlist.design["nets"].get(net, []) if instance == "PIN"]
            result = next((SHIFT_CASE[port] for port in ports if port in SHIFT_CASE), None)
        elif driver[0] == "PIN":
            result = SHIFT_CASE.get(driver[1])
        elif depth < 24:
            instance, pin = driver
            function = self.function(self.netlist.design["components"][instance]["master"], pin)
            if function is not None:
                values = {name: self.value(input_net, depth + 1) for name, input_net in self.inputs(instance).items()}
                result = evaluate(function, values)
        self.values[net] = result
        return result

    def live_inputs(self, instance, function):
        """Find the input pins whose nets the output still follows once the constants are applied."""
        pins = self.inputs(instance)
        values = {name: self.value(net) for name, net in pins.items()}
        unknown = sorted({net for name, net in pins.items() if values[name] is None})

        def output(assignment):
            return evaluate(function, dict(values, **{name: assignment[net] for name, net in pins.items()
                                                      if values[name] is None}))

        live = set()
        for net in unknown:
            others = [other for other in unknown if other != net]
            for combination in itertools.product((0, 1), repeat=len(others)):
                assignment = dict(zip(others, combination))
                if output(dict(assignment, **{net: 0})) != output(dict(assignment, **{net: 1})):
                    live.add(net)
                    break
        return [name for name, net in pins.items() if net in live]

    def source(self, instance, pin):
        """Name the clock ports, or the other sources, that reach a clock pin in shift mode."""
        net = self.netlist.pin_net.get((instance, pin))
        if net is None:
            return {"unconnected"}
        if net in self.sources:
            return self.sources[net]
        self.sources[net] = {"loop"}
        driver = self.netlist.driver.get(net)
        if driver is None:
            ports = [name for inst, name in self.netlist.design["nets"].get(net, []) if inst == "PIN"]
            found = set(ports) or {"undriven"}
        elif driver[0] == "PIN":
            found = {driver[1]}
        else:
            source_instance, source_pin = driver
            master = self.netlist.design["components"][source_instance]["master"]
            cell = self.liberty.get(master)
            if cell is None or cell.storage is not None:
                found = {f"{source_instance}/{source_pin}"}
            elif cell.gate is not None:
                clock = [name for name in cell.inputs() if cell.pins[name].get("clock") == "true"]
                found = self.source(source_instance, clock[0])
            else:
                function = self.function(master, source_pin)
                live = self.live_inputs(source_instance, function) if function else []
                if not live:
                    found = {f"constant at {source_instance}/{source_pin}"}
                else:
                    found = set()
                    for name in live:
                        found |= self.source(source_instance, name)
        self.sources[net] = found
        return found


# Chains

def chain_lengths(description):
    return {chain["input"]: len(chain["flops"]) for chain in description["chains"]}


def check_chains(report, level, netlist, tracer, description, engine_description, top_chains, liberty):
    design = netlist.design

    # Trace the layout's chains from their scan inputs
    traced = trace_chains(netlist)
    flops = [name for name, component in design["components"].items()
             if liberty.get(component["master"]) is not None and liberty[component["master"]].storage is not None
             and liberty[component["master"]].storage["kind"] == "ff"]

    # Count the reset synchronizers apart, since the scan swap leaves them out of the chains
    with open(path_in_root(f"flow/{level}.json")) as stream:
        unscanned = [re.compile(pattern) for pattern in json.load(stream)["scan"].get("unscanned", [])]
    synchronizers = [name for name in flops if any(pattern.search(name) for pattern in unscanned)]
    flops = [name for name in flops if name not in synchronizers]
    scan = [name for name in flops if "SI" in liberty[design["components"][name]["master"]].pins]
    on_chains = {flop for chain in traced.values() for flop in chain["flops"]}
    report.check("full_scan", bool(flops) and len(scan) == len(flops) and on_chains == set(scan),
                 f"{len(scan)} of {len(flops)} flops are scan flops, {len(on_chains)} of them on a chain, "
                 f"{len(synchronizers)} synchronizer flops outside scan")

    # Hold the description to the layout
    wrong = []
    described = {chain["input"]: chain for chain in description["chains"]}
    for port, chain in sorted(traced.items()):
        if chain["blocks"]:
            continue
        entry = described.get(port)
        if entry is None:
            wrong.append(f"{port} is not described")
        elif entry["output"] != chain["end"]:
            wrong.append(f"{port} ends at {chain['end']}, described {entry['output']}")
        elif entry["flops"] != chain["flops"]:
            position = next((index for index, (a, b) in enumerate(zip(entry["flops"], chain["flops"])) if a != b),
                            min(len(entry["flops"]), len(chain["flops"])))
            wrong.append(f"{port} differs from position {position} on ({len(entry['flops'])} described, "
                         f"{len(chain['flops'])} traced)")
    traced_ports = {port for port, chain in traced.items() if not chain["blocks"]}
    wrong += [f"{port} is described but not in the layout" for port in sorted(set(described) - traced_ports)]
    report.check("chain_description", not wrong,
                 "; ".join(wrong[:3]) or f"{len(described)} described chains run as the layout has them")

    # Measure lengths over both levels
    lengths = {f"{level}:{port}": length for port, length in chain_lengths(description).items()}
    other = engine_description if level == TOP else None
    if level == ENGINE and os.path.exists(path_in_root(top_chains)):
        other = load_description(top_chains)
    if other is not None:
        other_level = ENGINE if level == TOP else TOP
        lengths.update({f"{other_level}:{port}": length for port, length in chain_lengths(other).items()})
    longest = max(lengths.values())
    shortest = min(lengths.values())
    kinds = ", ".join(f"{sum(key.startswith(name) for key in lengths)} of {name}" for name in (ENGINE, TOP)
                      if any(key.startswith(name) for key in lengths))
    report.check("chain_length", longest <= MAX_CHAIN,
                 f"chains ({kinds}) of {shortest} to {longest} flops, at most {MAX_CHAIN}")
    levels = "both levels" if other is not None else f"{level} alone, the other level has no chains yet"
    report.check("chain_balance", longest - shortest <= BALANCE * longest,
                 f"{shortest} to {longest} flops over {levels}, within {100 * BALANCE:.0f}% of the longest "
                 f"({int(BALANCE * longest)} flops)")

    # Keep every chain on its own phase
    wrong = []
    for port, chain in sorted(traced.items()):
        sources = set()
        for flop in chain["flops"]:
            sources |= tracer.source(flop, "CLK")
        for block in chain["blocks"]:
            sources |= tracer.source(block, "shift_clk")
        if level == ENGINE:
            wanted = description.get("phase", "shift_clk")
        else:
            found = re.match(r"scan_in_e(\d)", port)
            wanted = f"shift_clk_p{found.group(1)}" if found else "shift_clk_p0"
            entry = described.get(port)
            if entry is not None and entry.get("phase", description.get("phase")) != wanted:
                wrong.append(f"{port} described on {entry.get('phase', description.get('phase'))}, wanted {wanted}")
        if sources != {wanted}:
            wrong.append(f"{port} on {', '.join(sorted(sources)[:3])}, wanted {wanted}")
    report.check("chain_phases", bool(traced) and not wrong,
                 "; ".join(wrong[:3]) or f"{len(traced)} chains, each on its own phase in shift mode")

    # Count the flops behind clock gates
    gated = 0
    for flop in flops:
        net = netlist.pin_net.get((flop, "CLK"))
        driver = netlist.driver.get(net)
        while driver and driver[0] != "PIN":
            cell = liberty.get(design["components"][driver[0]]["master"])
            if cell is None or cell.gate is not None or len(cell.inputs()) != 1:
                break
            net = netlist.pin_net.get((driver[0], cell.inputs()[0]))
            driver = netlist.driver.get(net)
        if driver and driver[0] != "PIN":
            cell = liberty.get(design["components"][driver[0]]["master"])
            gated += cell is not None and cell.gate is not None
    Report.figure("clock_gating", f"{gated} of {len(flops)} flops behind a clock gate")


# Floorplan

def check_floorplan_targets(report, level, design, lef, sites):
    if level == ENGINE:
        core = core_um(design, sites)
        # Leave out fill and decap cells, which a routed layout adds to fill the rows
        counted = [c for c in design["components"].values() if "SPACER" not in lef[c["master"]]["class"]]
        area = sum(lef[c["master"]]["size"][0] * lef[c["master"]]["size"][1] for c in counted)
        spacers = len(design["components"]) - len(counted)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        utilization = area / core_area
        report.check("utilization", abs(utilization - ENGINE_UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"{100 * utilization:.1f}% of the {core_area:.0f} um2 core in cells, taps and macros "
                     f"({spacers} fill and decap cells left out), "
                     f"target {100 * ENGINE_UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f} points")
        return
    die = die_um(design)
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    report.check("aspect", abs(aspect - DIE_ASPECT) <= ASPECT_TOLERANCE * DIE_ASPECT,
                 f"die {width:.1f} x {height:.1f} um, {aspect:.3f}:1, target {DIE_ASPECT:.0f}:1 within "
                 f"{100 * ASPECT_TOLERANCE:.0f}%")
    engines = sorted(placed_box(design, component, lef) for component in design["components"].values()
                     if component["master"] == ENGINE and component["placed"])
    gaps = [right[0] - left[2] for left, right in zip(engines, engines[1:])]
    report.check("channels", len(engines) == 4 and all(0 < gap <= MAX_CHANNEL_UM for gap in gaps),
                 f"{len(engines)} engines, channels {[round(gap, 2) for gap in gaps]} um, at most {MAX_CHANNEL_UM:.0f}")


def main():
    parser = argparse.ArgumentParser(description="Measure the targets that sign-off does not, on a placed or routed level.")
    parser.add_argument("level", choices=(ENGINE, TOP))
    parser.add_argument("--def", dest="def_path", help="layout (default the newer of build/LEVEL/final.def and 3_place.def)")
    parser.add_argument("--netlist", help="netlist (default the newer of build/LEVEL/final.v and 3_place.v)")
    parser.add_argument("--chains", help="chain description (default build/LEVEL/scan_chains.json)")
    parser.add_argument("--engine-netlist", help="the engine's netlist, for the top")
    parser.add_argument("--engine-chains", default=f"build/{ENGINE}/scan_chains.json")
    parser.add_argument("--top-chains", default=f"build/{TOP}/scan_chains.json",
                        help="the top's chain description, which the engine's chains are balanced with where it exists")
    parser.add_argument("--hold-buffers", help="the flow's hold cell list, to compare with the count (default "
                                               "build/LEVEL/hold_buffers.txt beside a final layout)")
    parser.add_argument("--engine-hold-buffers", help="the engine's list, for the top (default beside its final netlist)")
    args = parser.parse_args()

    report = Report()
    def_path = path_in_root(args.def_path) if args.def_path else newest(args.level, ["final.def", "3_place.def"])
    netlist_path = path_in_root(args.netlist) if args.netlist else newest(args.level, ["final.v", "3_place.v"])
    chains_path = args.chains or f"build/{args.level}/scan_chains.json"
    print(f"targets: {args.level}, layout {os.path.relpath(def_path, path_in_root('.'))}, "
          f"netlist {os.path.relpath(netlist_path, path_in_root('.'))}, chains {chains_path}", flush=True)

    # Read the layout, the views and the netlist
    design = read_def(def_path)
    lefs = sorted(glob.glob(os.path.join(PLATFORM, "lef", "*.lef")))
    if any(component["master"] == ENGINE for component in design["components"].values()):
        lefs.append(path_in_root(f"build/{ENGINE}/{ENGINE}.lef"))
    lef, sites = read_lef(lefs)
    instances = read_masters(netlist_path).get(args.level, {})
    kit_masters = {master for master in instances.values() if master in lef and not lef[master]["class"].startswith("BLOCK")}
    liberty = read_liberty(default_libraries(), kit_masters)
    print(f"targets: {len(design['components'])} components in the layout, {len(instances)} instances in the netlist",
          flush=True)

    # Hold the netlist and the layout to each other
    functional = {name: component["master"] for name, component in design["components"].items()
                  if component["master"] in lef and not any(word in lef[component["master"]]["class"] for word in PHYSICAL)}
    differ = [name for name in set(functional) | set(instances) if functional.get(name) != instances.get(name)]
    report.check("netlist_layout", not differ,
                 f"{len(differ)} instances differ, such as {sorted(differ)[:2]}" if differ
                 else f"the netlist and the layout hold the same {len(instances)} instances")

    # Count thresholds and hold cells, the list held to the count
    counted = hold_count(instances, lef)
    hold_list = args.hold_buffers or (os.path.join(os.path.dirname(def_path), "hold_buffers.txt")
                                      if os.path.basename(def_path) == "final.def" else None)
    check_hold_list(report, args.level, hold_list, instances, counted)
    inventory = Inventory(instances, lef, counted.__contains__)
    if inventory.unknown:
        report.check("views", False, f"no LEF for {sorted(inventory.unknown)[:4]}")
    check_cells(report, args.level, inventory)
    engine_description = None
    if args.level == TOP:
        engine_netlist = path_in_root(args.engine_netlist) if args.engine_netlist else newest(ENGINE, ["final.v", "3_place.v"])
        engine_instances = read_masters(engine_netlist).get(ENGINE, {})
        engine_list = args.engine_hold_buffers or (os.path.join(os.path.dirname(engine_netlist), "hold_buffers.txt")
                                                   if os.path.basename(engine_netlist) == "final.v" else None)
        engine_counted = hold_count(engine_instances, lef)
        check_hold_list(report, ENGINE, engine_list, engine_instances, engine_counted)
        engine = Inventory(engine_instances, lef, engine_counted.__contains__)
        whole = Inventory({}, lef, counted.__contains__)
        whole.add(inventory, 1)
        engines = inventory.blocks.get(ENGINE, 0)
        whole.add(engine, engines)
        print(f"targets: the whole design counts {engines} engines from "
              f"{os.path.relpath(engine_netlist, path_in_root('.'))}", flush=True)
        check_cells(report, "design", whole)
        report.check("design/hold_cells", whole.hold_cells <= DESIGN_HOLD,
                     f"{whole.hold_cells} hold cells in the design ({engines} engines of {engine.hold_cells} and "
                     f"{inventory.hold_cells} at the top), at most {DESIGN_HOLD}")
        engine_description = load_description(args.engine_chains)

    # Count the level's hold cells by class
    netlist = Netlist(design, lef)
    description = load_description(chains_path)
    if args.level == TOP:
        check_top_hold(report, netlist, counted)
    else:
        check_engine_hold(report, netlist, counted, description)

    # Check the scan chains
    tracer = ClockTracer(netlist, liberty)
    check_chains(report, args.level, netlist, tracer, description, engine_description, args.top_chains, liberty)

    # Check utilization or channels
    check_floorplan_targets(report, args.level, design, lef, sites)

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
