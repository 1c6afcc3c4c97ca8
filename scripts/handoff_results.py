#!/usr/bin/env python3
# Hand-off results of one level

import argparse
import collections
import glob
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import tomllib

from check_floorplan import read_lef
from flat_timing import PLATFORM, path_in_root, relative
from ir_drop import MEMORIES, NETS
from scan_shift import ENGINE, TOP, read_masters
from hold_census import hold_count
from targets import HOLD_SHARE, Inventory

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
HOLD_CORNERS = ("SS", "FF")
HOLD_CHECKS = (("hold", "register"), ("output_hold", "output"))
IR_ITEM = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.+)$")
POWER_ITEM = re.compile(r"^([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)$")
SLACK_ITEM = re.compile(r"^(-?[\d.]+) ns \(at least (-?[\d.]+)\), (.+?) to (.+?)"
                        r"(?:; (\d+) of (\d+) endpoints miss, by ([\d.]+) ns in all)?$")
SUPPLY = re.compile(r"^Supply voltage\s*:\s*(\S+) V")


class Problems:
    def __init__(self, level):
        self.level = level
        self.count = 0

    def add(self, what, detail):
        print(f"FAIL  {self.level}/{what}: {detail}", flush=True)
        self.count += 1


def read_json(path, what, problems):
    if not os.path.exists(path):
        problems.add(what, f"{relative(path)} is missing")
        return None
    try:
        with open(path) as stream:
            return json.load(stream)
    except (json.JSONDecodeError, UnicodeDecodeError) as error:
        problems.add(what, f"{relative(path)} is not readable JSON ({error})")
        return None


def supply_voltage(log_path, what, problems):
    """Read the supply from the first IR report of an analysis log."""
    if not os.path.exists(log_path):
        problems.add(what, f"{relative(log_path)} is missing")
        return None
    with open(log_path) as stream:
        for line in stream:
            found = SUPPLY.match(line)
            if found:
                return float(found.group(1))
    problems.add(what, f"no supply voltage in {relative(log_path)}")
    return None


# Feed points

def pitch(values):
    """Give the most common spacing of distinct coordinates, or None for a single row."""
    distinct = sorted({round(value, 3) for value in values})
    steps = collections.Counter(round(b - a, 3) for a, b in zip(distinct, distinct[1:]))
    return steps.most_common(1)[0][0] if steps else None


def pitch_text(centres):
    across, along = pitch([x for x, _ in centres]), pitch([y for _, y in centres])
    if across and along and across == along:
        return f"pitch {across:g} um in x and y"
    parts = [f"{step:g} um in {axis}" for step, axis in ((across, "x"), (along, "y")) if step]
    return f"pitch {' and '.join(parts)}" if parts else "one site"


def group_points(points, spacing):
    """Join points closer than the spacing into one bump each, and return the bumps' centres."""
    groups = []
    for point in points:
        near = [group for group in groups if any(math.dist(point, other) <= spacing for other in group)]
        for group in near:
            groups.remove(group)
        groups.append([point] + [other for group in near for other in group])
    return [(sum(x for x, _ in group) / len(group), sum(y for _, y in group) / len(group)) for group in groups]


def supply_pins(lef_path, net):
    """Return the highest layer of a net's pin shapes in a block's abstract, and their centres there."""
    shapes = []
    pin = layer = None
    with open(lef_path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin == net and words[0] == "LAYER":
                layer = words[1]
            elif pin == net and words[0] == "RECT":
                x1, y1, x2, y2 = (float(value) for value in words[-4:])
                shapes.append((layer, ((x1 + x2) / 2, (y1 + y2) / 2)))
    if not shapes:
        return None, []
    top = max({layer for layer, _ in shapes}, key=lambda name: int(re.sub(r"\D", "", name) or 0))
    return top, [centre for layer, centre in shapes if layer == top]


def pin_feed(lef_path, net, what, problems):
    if not os.path.exists(lef_path):
        problems.add(what, f"{relative(lef_path)} is missing")
        return None
    layer, centres = supply_pins(lef_path, net)
    if not centres:
        problems.add(what, f"no {net} pin shapes in {relative(lef_path)}")
        return None
    return f"{len(centres)} block pin shapes on {layer}, {pitch_text(centres)}"


def source_feed(points, spacing):
    layers = sorted({layer for layer, _, _ in points})
    bumps = group_points([(x, y) for _, x, y in points], spacing)
    return f"{len(points)} points at {len(bumps)} bumps on {', '.join(layers)}, {pitch_text(bumps)}"


def bump_feed(vsrc_path, layer, spacing, what, problems):
    """Summarize the source areas that the shift-mode analysis wrote: x, y and width in um, then volts."""
    bumps = []
    widths = set()
    with open(vsrc_path) as stream:
        for line in stream:
            fields = line.strip().split(",")
            if not line.strip():
                continue
            try:
                x, y, width, _ = (float(field) for field in fields)
            except ValueError:
                problems.add(what, f"unparsed line in {relative(vsrc_path)}: {line.strip()}")
                return None
            bumps.append((x, y))
            widths.add(width)
    if not bumps:
        problems.add(what, f"{relative(vsrc_path)} holds no bump")
        return None
    centres = group_points(bumps, spacing)
    return (f"{len(bumps)} points at {len(centres)} bumps on {layer}, "
            f"{'/'.join(f'{width:g}' for width in sorted(widths))} um wide, {pitch_text(centres)}")


# Results

def layout_note(layout, changed, allow, what, problems, notes):
    if not changed:
        return
    detail = f"``{relative(layout)}`` has changed since the {what}"
    if allow:
        print(f"      note: {detail}", flush=True)
        notes.append(f"Note that {detail}, so its figures describe an earlier layout.")
    else:
        problems.add("layout", f"{detail.replace('``', '')}; run it again on this layout")


def functional_ir(report, report_path, run, configuration, lef_path, spacing, problems):
    check = report.get("checks", {}).get("ir")
    if check is None:
        problems.add("ir", f"{relative(report_path)} has no ir check")
        return None
    items = {item.get("name"): item for item in check.get("items", [])}
    rails = {}
    for net in NETS:
        item = items.get(f"drop/{net}")
        found = IR_ITEM.match(item.get("text", "")) if item else None
        if not found:
            problems.add(f"ir/{net}", "no drop item" if item is None else f"unparsed item '{item.get('text')}'")
            continue
        rails[net] = {"pct": float(found.group(1)), "limit": float(found.group(2)), "mv": float(found.group(3)),
                      "where": found.group(4)}

    # Take the power from the power check, at which sign-off analyzes the drop
    power = report.get("checks", {}).get("power")
    total = next((item for item in power.get("items", []) if item.get("name") == "total"), None) if power else None
    found = POWER_ITEM.match(total.get("text", "")) if total else None
    if not found:
        problems.add("power", "no power check" if power is None else "no parsed total in the power check")
        return None
    condition = f"{found.group(1)} mW ({found.group(2)}, {found.group(3)} mode, {found.group(4)})"

    # Describe the feed points by the configured sources, or else by the block pins
    sources = configuration.get("power", {}).get("sources", {})
    for net in NETS:
        if net not in rails:
            continue
        if net in sources:
            rails[net]["feed"] = source_feed(sources[net], spacing)
        else:
            rails[net]["feed"] = pin_feed(lef_path, net, f"ir/{net}", problems)
    supply = supply_voltage(os.path.join(run, "ir", "VDD.log"), "ir", problems)
    notes = check.get("notes", []) + (power.get("notes", []) if power else [])
    return {"rails": rails, "power": condition, "supply": supply, "notes": notes, "folder": os.path.join(run, "ir"),
            "layout": os.path.join(run, "layout", "final.def")}


def shift_ir(folder, settings, lef_path, spacing, problems):
    power = read_json(os.path.join(folder, "power.json"), "shift_ir", problems)
    if power is None:
        return None
    try:
        rails = {net: {"pct": float(power["rails"][net]["drop_pct"]), "mv": float(power["rails"][net]["drop_mv"]),
                       "limit": float(power["limit_pct"])} for net in NETS}
        scale = float(power["scale"])
        total = 1000 * float(power["total_w"])
        cells = 1000 * float(power["cells_w"])
        given = 1000 * float(power["given_w"])
        corner = power["corner"]
        layout = path_in_root(power["def"])
        layout_time = float(power["def_mtime"])
    except (KeyError, TypeError, ValueError) as error:
        problems.add("shift_ir", f"{relative(os.path.join(folder, 'power.json'))} lacks {error}")
        return None
    for net in NETS:
        vsrc = os.path.join(folder, f"{net}.vsrc")
        if os.path.exists(vsrc):
            rails[net]["feed"] = bump_feed(vsrc, settings["supply"]["top_layer"], spacing, f"shift_ir/{net}",
                                           problems)
        else:
            rails[net]["feed"] = pin_feed(lef_path, net, f"shift_ir/{net}", problems)
    condition = (f"{scale * total:.1f} mW ({scale:g} times {total:.1f} mW, of which cells draw {cells:.1f} mW "
                 f"and macros {given:.1f} mW; shift mode, {corner})")
    supply = supply_voltage(os.path.join(folder, "ir_drop.log"), "shift_ir", problems)
    return {"rails": rails, "power": condition, "supply": supply, "notes": [], "folder": folder, "layout": layout,
            "layout_time": layout_time}


def hold_slack(report, report_path, modes, problems):
    check = report.get("checks", {}).get("slack")
    if check is None:
        problems.add("hold", f"{relative(report_path)} has no slack check")
        return None
    items = {item.get("name"): item for item in check.get("items", [])}
    rows = []
    for mode in modes:
        for corner in HOLD_CORNERS:
            for key, kind in HOLD_CHECKS:
                name = f"{key}/{mode}/{corner}"
                item = items.get(name)
                found = SLACK_ITEM.match(item.get("text", "")) if item else None
                if not found:
                    problems.add(f"hold/{name}", "no item" if item is None else f"unparsed item '{item.get('text')}'")
                    continue
                missed = f"{int(found.group(5)):,} of {int(found.group(6)):,}" if found.group(5) else "none"
                rows.append((mode, corner, kind, 1000 * float(found.group(1)), found.group(4), missed))
    worst = report.get("figures", {}).get("hold_slack_ns")
    if worst is None:
        problems.add("hold", "no hold_slack_ns figure")
    return {"rows": rows, "worst": worst}


def hold_cells(level, build, problems):
    """Count the hold cells on the targets' one count, and their area share, with the targets' own inventory."""
    netlist = os.path.join(build, "final.v")
    lefs = sorted(glob.glob(os.path.join(PLATFORM, "lef", "*.lef")))
    folders = {level: build}
    if level == TOP:
        folders[ENGINE] = path_in_root(f"build/{ENGINE}")
        lefs.append(path_in_root(f"build/{ENGINE}/{ENGINE}.lef"))
    missing = [path for path in [os.path.join(folder, stem) for folder in folders.values()
                                 for stem in ("final.v",)] + lefs if not os.path.exists(path)]
    for path in missing:
        problems.add("hold_cells", f"{relative(path)} is missing")
    if missing:
        return None
    lef, _ = read_lef(lefs)
    inventories = {}
    for name, folder in folders.items():
        instances = read_masters(os.path.join(folder, "final.v")).get(name, {})
        if not instances:
            problems.add("hold_cells", f"{relative(os.path.join(folder, 'final.v'))} holds no module {name}")
            return None
        inventories[name] = Inventory(instances, lef, hold_count(instances, lef).__contains__)
        if inventories[name].unknown:
            problems.add("hold_cells", f"no LEF for {sorted(inventories[name].unknown)[:4]}")
    rows = [(f"{level} alone", inventories[level])]
    if level == TOP:
        whole = Inventory({}, lef, None)
        whole.add(inventories[TOP], 1)
        engines = inventories[TOP].blocks.get(ENGINE, 0)
        whole.add(inventories[ENGINE], engines)
        rows.append((f"top and its {engines} engines", whole))
    print(f"handoff_results: hold cells counted in {relative(netlist)}", flush=True)
    return rows


def drop_map(level, ir, out, name, full_scale, pixel, problems):
    lefs = [os.path.join(PLATFORM, "lef", f"{memory}.lef") for memory in MEMORIES[level]]
    if level == TOP:
        lefs.append(path_in_root(f"build/{ENGINE}/{ENGINE}.lef"))
    picture = os.path.join(out, name)
    command = [sys.executable, os.path.join(SCRIPTS, "drop_map.py"), ir["folder"], "--def", ir["layout"],
               "--lef", *lefs, "--supply", str(ir["supply"]), "--full-scale", f"{full_scale:g}",
               "--pixel", f"{pixel:g}", "--out", picture]
    result = subprocess.run(command, capture_output=True, text=True)
    for line in (result.stdout + result.stderr).splitlines():
        print(f"      {line}", flush=True)
    if result.returncode != 0 or not os.path.exists(picture):
        problems.add(f"drop_map/{name}", f"the drop map failed with exit code {result.returncode}")
        return None
    return name


# Summary

def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines += [f"   * - {row[0]}"] + [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def write_summary(path, level, layout, run, report, functional, shift, maps, full_scale, hold, cells, notes):
    title = f"{level}: IR drop and hold"
    lines = [title, "=" * len(title), ""]
    lines += [f"These results come from sign-off's run in ``{relative(run)}``, whose verdict is "
              f"{report.get('verdict', 'not stated')}, and from the project's shift-mode IR check in "
              f"``{relative(shift['folder'])}``. They describe the layout ``{relative(layout)}``.", ""]
    lines += [" ".join(notes), ""] if notes else []

    # IR drop
    lines += ["Static IR drop", "--------------", ""]
    rows = []
    for mode, ir in (("functional", functional), ("shift", shift)):
        for net in NETS:
            rail = ir["rails"][net]
            met = "met" if rail["pct"] <= rail["limit"] else "missed"
            rows.append([mode, net, f"{rail['mv']:.2f} mV, {rail['pct']:.3f}%", f"{rail['limit']:g}% ({met})",
                         ir["power"], rail["feed"]])
    lines += table(["mode", "rail", "worst drop", "limit", "power", "feed points"], rows)
    for net in NETS:
        lines += [f"In functional mode the worst {net} drop is at ``{functional['rails'][net]['where']}``."]
    lines += [""]
    if functional["notes"]:
        lines += ["Sign-off notes on the functional figures:", ""]
        lines += [f"- {note}" for note in functional["notes"]] + [""]
    lines += [f"The drop maps show each pin's drop, VDD above VSS, on the supply of {functional['supply']:g} V, "
              f"with red at {full_scale:g}% of the supply. A macro or engine is filled with its own worst pin.", ""]
    for mode, picture in maps:
        lines += [f".. figure:: {picture}", "", f"   {mode.capitalize()} mode", ""]

    # Hold
    lines += ["Hold", "----", ""]
    rows = [[mode, corner, kind, f"{slack:+.1f} ps", f"``{endpoint}``", missed]
            for mode, corner, kind, slack, endpoint, missed in hold["rows"]]
    lines += table(["mode", "corner", "check", "worst slack", "worst endpoint", "endpoints that miss"], rows)
    lines += [f"The worst hold slack over every mode and corner is {1000 * hold['worst']:+.1f} ps.", ""]
    rows = [[scope, f"{inventory.hold_cells:,}", f"{inventory.hold_area:.1f} um2",
             f"{inventory.area:.1f} um2", f"{100 * inventory.hold_area / inventory.area:.2f}%"]
            for scope, inventory in cells]
    lines += table(["cells", "hold cells", "their area", "all cell area", "share"], rows)
    lines += [f"The limit on the hold cells' share of cell area is {100 * HOLD_SHARE:g}%.", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Collect a level's IR drop in functional and shift mode and its "
                                                 "hold results for the hand-off.")
    parser.add_argument("level", choices=(ENGINE, TOP))
    parser.add_argument("--build", help="the level's build folder, whose name also names its sign-off configuration, "
                                        "its sign-off run and its shift-mode IR output (default build/LEVEL)")
    parser.add_argument("--signoff", default="build/signoff", help="sign-off's run folders (default build/signoff)")
    parser.add_argument("--report", help="sign-off's report (default SIGNOFF/NAME/report.json)")
    parser.add_argument("--shift-ir", default="build/checks/ir_drop",
                        help="the shift-mode IR check's output (default build/checks/ir_drop)")
    parser.add_argument("--bump-spacing", type=float, default=5.0,
                        help="greatest spacing of the feed points of one bump in um (default 5)")
    parser.add_argument("--allow-changed-layout", action="store_true",
                        help="note results taken on an earlier layout instead of failing")
    parser.add_argument("--out", default="build/handoff/results")
    args = parser.parse_args()

    level = args.level
    problems = Problems(level)
    build = os.path.normpath(path_in_root(args.build or f"build/{level}"))
    name = os.path.basename(build)
    run = path_in_root(os.path.join(args.signoff, name))
    report_path = path_in_root(args.report) if args.report else os.path.join(run, "report.json")
    shift_folder = path_in_root(os.path.join(args.shift_ir, name))
    out = path_in_root(args.out)
    layout = os.path.join(build, "final.def")
    lef_path = os.path.join(build, f"{level}.lef")
    print(f"handoff_results: {level}, sign-off report {relative(report_path)}, shift IR {relative(shift_folder)}",
          flush=True)

    # Read the configurations and sign-off's report
    configuration = {}
    try:
        with open(path_in_root(f"signoff/{name}.toml"), "rb") as stream:
            configuration = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        problems.add("configuration", f"signoff/{name}.toml is not readable ({error})")
    modes = [mode.get("name") for mode in configuration.get("mode", [])]
    if configuration and not modes:
        problems.add("configuration", f"signoff/{name}.toml names no mode")
    settings = read_json(path_in_root(f"flow/{level}.json"), "settings", problems) or {}
    report = read_json(report_path, "report", problems) or {}

    # Collect the IR drop of both modes
    functional = functional_ir(report, report_path, run, configuration, lef_path, args.bump_spacing, problems) \
        if report else None
    shift = shift_ir(shift_folder, settings, lef_path, args.bump_spacing, problems) if settings else None
    print(f"handoff_results: IR drop read, functional {'found' if functional else 'missing'}, "
          f"shift {'found' if shift else 'missing'}", flush=True)

    # Collect hold slack and hold cells
    hold = hold_slack(report, report_path, modes, problems) if report else None
    cells = hold_cells(level, build, problems)

    # Hold both sources to the current layout
    notes = []
    if not os.path.exists(layout):
        problems.add("layout", f"{relative(layout)} is missing")
    else:
        with open(layout, "rb") as stream:
            digest = hashlib.sha256(stream.read()).hexdigest()
        recorded = report.get("inputs", {}).get(relative(layout))
        if report and recorded is None:
            problems.add("report", "sign-off's inputs do not name the layout")
        elif report:
            layout_note(layout, recorded != digest, args.allow_changed_layout, "sign-off run was taken", problems, notes)
        if shift:
            changed = shift["layout"] != layout or abs(shift["layout_time"] - os.path.getmtime(layout)) > 1
            layout_note(layout, changed, args.allow_changed_layout, "shift-mode IR check was run", problems, notes)

    if problems.count or None in (functional, shift, hold, cells):
        print(f"HANDOFF RESULTS FAIL: {level}, {problems.count} faults in the inputs")
        return 1

    # Draw both modes on one scale, red at the limit or the worst drop, whichever is larger
    os.makedirs(out, exist_ok=True)
    worst = max(rail[key] for ir in (functional, shift) for rail in ir["rails"].values() for key in ("pct", "limit"))
    full_scale = math.ceil(2 * worst) / 2
    width = report.get("figures", {}).get("die_width_um")
    if width is None:
        problems.add("report", "no die_width_um figure")
        print(f"HANDOFF RESULTS FAIL: {level}, {problems.count} faults in the inputs")
        return 1
    # Keep pixels at 0.5 um or more, since finer ones fall between the pins and leave the map speckled
    pixel = max(0.5, round(width / 800, 1))
    maps = []
    for mode, ir in (("functional", functional), ("shift", shift)):
        picture = drop_map(level, ir, out, f"{level}_{mode}_drop.png", full_scale, pixel, problems)
        if picture:
            maps.append((mode, picture))
    if problems.count:
        print(f"HANDOFF RESULTS FAIL: {level}, {problems.count} faults in the inputs")
        return 1

    summary = os.path.join(out, f"{level}.rst")
    write_summary(summary, level, layout, run, report, functional, shift, maps, full_scale, hold, cells, notes)
    print(f"handoff_results: {relative(summary)} with {len(maps)} drop maps")
    print(f"HANDOFF RESULTS DONE: {level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
