# Floorplan plan from the settings and the synthesized netlist

import argparse
import json
import re
import sys

from design_data import load_settings, read_lef_sizes, read_netlist, snap, snap_down, snap_up

SCAN_TWIN = [
    (re.compile(r"^DFFHQNx(\d)_ASAP7_75t_\w+$"), "SDFHx{}_ASAP7_75t_L"),
    (re.compile(r"^DFFLQNx(\d)_ASAP7_75t_\w+$"), "SDFLx{}_ASAP7_75t_L"),
]


def scan_twin(master):
    for pattern, twin in SCAN_TWIN:
        found = pattern.match(master)
        if found:
            return twin.format(found.group(1))
    return None


def cell_areas(instances, sizes, blocks):
    """Sum the cell area as synthesized and with every flop as its scan twin."""
    plain = scan = macros = 0.0
    flops = cells = slvt = 0
    for name, master in instances:
        if master not in sizes:
            sys.exit(f"floorplan: no LEF size for {master} ({name})")
        if master in blocks:
            continue
        width, height = sizes[master]
        if height > 1.0:
            macros += width * height
            continue
        cells += 1
        slvt += master.endswith("_SL")
        plain += width * height
        twin = scan_twin(master)
        if twin:
            flops += 1
            width, height = sizes[twin]
        scan += width * height
    return {"cells": cells, "flops": flops, "slvt_share": round(slvt / max(cells, 1), 4),
            "cell_area": round(plain, 1),
            "cell_area_scan": round(scan, 1), "macro_area": round(macros, 1)}


def find_instance(instances, master, pattern):
    matches = [name for name, cell in instances if cell == master and re.search(pattern, name)]
    if len(matches) != 1:
        sys.exit(f"floorplan: {len(matches)} instances of {master} match {pattern}")
    return matches[0]


def engine_plan(settings, instances, sizes):
    grid_x = settings["grid"]["x"]
    row = settings["site"]["height"]
    margin = settings["margin"]
    area = cell_areas(instances, sizes, set())

    # Outline from the target utilization at the settled height
    height = settings["height"]
    core_height = height - 2 * margin
    needed = (area["cell_area_scan"] + area["macro_area"]) / settings["utilization"]
    if settings.get("width"):
        width = settings["width"]
    else:
        width = snap_up(needed / core_height + 2 * margin, grid_x)
    core = [margin, margin, round(width - margin, 4), round(height - margin, 4)]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Buffers at the west and east edges, centred in height
    halo = settings["macro_halo"]
    macros = []
    for macro in settings["macros"]:
        name = find_instance(instances, macro["master"], macro["instance"])
        macro_width, macro_height = sizes[macro["master"]]
        y = snap((core[1] + core[3] - macro_height) / 2, settings["grid"]["y"])
        if macro["side"] == "west":
            x = core[0]
        else:
            x = snap_down(core[2] - macro_width, settings["site"]["width"])
        macros.append({"name": macro["name"], "instance": name, "master": macro["master"],
                       "x": x, "y": y, "orientation": macro["orientation"],
                       "width": macro_width, "height": macro_height})

    # Unit guides beside their buffers, as wide as their share of the cell area
    free_west = max(m["x"] + m["width"] for m in macros if m["x"] == core[0]) + halo
    free_east = min(m["x"] for m in macros if m["x"] != core[0]) - halo
    guides = []
    for guide in settings["guides"]:
        members = [(name, master) for name, master in instances
                   if re.search(guide["instances"], name)]
        share = cell_areas(members, sizes, set())["cell_area_scan"] / area["cell_area_scan"]
        span = (share + guide["slack"]) * (free_east - free_west)
        if guide["side"] == "west":
            box = [core[0], core[1], snap(free_west + span, grid_x), core[3]]
        else:
            box = [snap(free_east - span, grid_x), core[1], core[2], core[3]]
        guides.append({"name": guide["name"], "instances": guide["instances"], "box": box,
                       "members": len(members), "share": round(share, 4)})

    return {
        "design": settings["design"],
        "die": [0.0, 0.0, width, height],
        "core": core,
        "area": area,
        "needed_core_area": round(needed, 1),
        "utilization": round((area["cell_area_scan"] + area["macro_area"]) / core_area, 4),
        "macros": macros,
        "blocks": [],
        "guides": guides,
        "halo": halo,
    }


def solve_outline(settings, area, block_width, block_height):
    """Find the engine height that makes the die exactly its aspect ratio."""
    margin = settings["margin"]
    block = settings["blocks"]
    strips = settings["strips"]["north"] + settings["strips"]["south"]
    inner = block["margin"]
    block_core = (block_width - 2 * inner) * (block_height - 2 * inner)
    needed = (area["cell_area_scan"] + area["macro_area"]) / settings["zone_utilization"]

    def excess(height):
        die_height = 2 * margin + strips + height
        engine_width = block_core / (height - 2 * inner) + 2 * inner
        zone = needed / (die_height - 2 * margin)
        used = 2 * margin + zone + block["count"] * engine_width + (block["count"] - 1) * block["channel"]
        return settings["aspect"] * die_height - used, engine_width, zone

    low, high = 40.0, 400.0
    for _ in range(60):
        middle = (low + high) / 2
        if excess(middle)[0] < 0:
            low = middle
        else:
            high = middle
    _, engine_width, zone = excess(high)
    die_height = 2 * margin + strips + high
    return {"engine_height": round(high, 2), "engine_width": round(engine_width, 2),
            "zone_width": round(zone, 2), "die_height": round(die_height, 2),
            "die_width": round(settings["aspect"] * die_height, 2)}


def top_plan(settings, instances, sizes):
    grid_x = settings["grid"]["x"]
    row = settings["site"]["height"]
    margin = settings["margin"]
    block = settings["blocks"]
    block_width, block_height = sizes[block["master"]]
    area = cell_areas(instances, sizes, {block["master"]})

    # Height from the engines and the two strips, width from the aspect ratio
    strips = settings["strips"]
    height = snap_up(2 * margin + strips["south"] + block_height + strips["north"], row)
    width = snap(settings["aspect"] * height, grid_x)
    core = [margin, margin, round(width - margin, 4), round(height - margin, 4)]

    # Engines in one row at the east end, the first one westmost
    names = sorted((name for name, master in instances if master == block["master"]),
                   key=lambda name: [int(part) for part in re.findall(r"\d+", name)])
    if len(names) != block["count"]:
        sys.exit(f"floorplan: {len(names)} instances of {block['master']}, not {block['count']}")
    pitch = snap_up(block_width + block["channel"], block["x_step"])
    channel = round(pitch - block_width, 4)
    y = snap(core[1] + strips["south"], row)
    east = snap_down(core[2] - block_width, block["x_step"])
    blocks = []
    for index, name in enumerate(names):
        x = round(east - (len(names) - 1 - index) * pitch, 4)
        blocks.append({"name": f"engine_{index}", "instance": name, "master": block["master"],
                       "x": x, "y": y, "orientation": "R0",
                       "width": block_width, "height": block_height})

    # Tap guides in the strip north or south of each engine, over the engine's
    # middle, so that the strip's other cells keep its ends
    guides = []
    for guide in settings.get("tap_guides", []):
        for index, placed in enumerate(blocks):
            pattern = guide["instances"].replace("{index}", str(index))
            members = sum(1 for name, master in instances if re.search(pattern, name))
            if guide["strip"] == "north":
                rows = [round(placed["y"] + placed["height"], 4), core[3]]
            else:
                rows = [core[1], placed["y"]]
            middle = placed["x"] + placed["width"] / 2
            half = guide["span"] * placed["width"] / 2
            box = [snap(middle - half, grid_x), rows[0], snap(middle + half, grid_x), rows[1]]
            guides.append({"name": f"{guide['name']}{index}", "instances": pattern, "box": box,
                           "members": members, "share": 0.0})

    # West zone between the core's west edge and the first channel
    zone = [core[0], core[1], round(blocks[0]["x"] - channel, 4), core[3]]
    solve = solve_outline(settings, area, block_width, block_height)
    if zone[2] - zone[0] < solve["zone_width"]:
        sys.exit(f"floorplan: the west zone is {zone[2] - zone[0]:.1f} um wide, the top needs "
                 f"{solve['zone_width']} um; at this engine area the {settings['aspect']}:1 die "
                 f"wants engines {solve['engine_height']} um tall: {solve}")

    # Memories in columns at the zone's east side, pins facing west into the logic
    halo = settings["macro_halo"]
    macros = []
    columns = {}
    for macro in settings["macros"]:
        name = find_instance(instances, macro["master"], macro["instance"])
        macro_width, macro_height = sizes[macro["master"]]
        column = columns.setdefault(macro["column"], {"width": 0.0, "items": []})
        column["width"] = max(column["width"], macro_width)
        column["items"].append((macro, name, macro_width, macro_height))
    right = zone[2]
    for index in sorted(columns):
        column = columns[index]
        left = snap_down(right - column["width"], settings["site"]["width"])
        stack = sum(item[3] for item in column["items"]) + halo * (len(column["items"]) - 1)
        bottom = snap((core[1] + core[3] - stack) / 2, settings["grid"]["y"])
        for macro, name, macro_width, macro_height in column["items"]:
            macros.append({"name": macro["name"], "instance": name, "master": macro["master"],
                           "x": left, "y": bottom, "orientation": macro["orientation"],
                           "width": macro_width, "height": macro_height})
            bottom = snap_up(bottom + macro_height + halo, settings["grid"]["y"])
        right = left - 2 * halo

    # Channels carry wires only: the halos that cut the rows around the engines cover them
    if channel > 2 * settings["macro_halo"]:
        sys.exit(f"floorplan: channels of {channel} um are wider than two halos")

    # Supply bumps, each net on its own square pitch, the nets a half pitch apart in x
    pitch = settings["supply"]["bump_pitch"]
    rows = max(1, int(height // pitch))
    ys = [round(height / 2 + pitch * (index - (rows - 1) / 2), 3) for index in range(rows)]
    bumps = []
    for net, first in (("VDD", pitch / 2), ("VSS", pitch)):
        x = first
        while x <= core[2] - 1.0:
            bumps.extend({"net": net, "x": round(x, 3), "y": y} for y in ys)
            x += pitch

    # Room left for the top's own cells: the zone and the strips
    zone_area = (zone[2] - zone[0]) * (zone[3] - zone[1])
    strip_area = (core[2] - zone[2]) * (settings["strips"]["north"] + settings["strips"]["south"])
    free_area = zone_area + strip_area

    return {
        "design": settings["design"],
        "die": [0.0, 0.0, width, height],
        "core": core,
        "area": area,
        "aspect": round(width / height, 3),
        "zone": zone,
        "zone_utilization": round((area["cell_area_scan"] + area["macro_area"]) / zone_area, 4),
        "utilization": round((area["cell_area_scan"] + area["macro_area"]) / free_area, 4),
        "channel": round(blocks[1]["x"] - blocks[0]["x"] - block_width, 4),
        "solve": solve,
        "macros": macros,
        "blocks": blocks,
        "guides": guides,
        "halo": halo,
        "bumps": bumps,
    }


def tcl_list(values):
    return "{" + " ".join(str(value) for value in values) + "}"


def write_tcl(plan, settings, path):
    lines = [f"# Floorplan plan of {plan['design']}, written by flow/floorplan.py", ""]
    lines.append(f"set plan_die {tcl_list(plan['die'])}")
    lines.append(f"set plan_core {tcl_list(plan['core'])}")
    lines.append(f"set plan_site {settings['site']['name']}")
    lines.append(f"set plan_halo {plan['halo']}")
    lines.append("set plan_macros {")
    for macro in plan["macros"] + plan["blocks"]:
        lines.append(f"  {{{{{macro['instance']}}} {macro['x']} {macro['y']} {macro['orientation']}}}")
    lines.append("}")
    lines.append("set plan_guides {")
    for guide in plan["guides"]:
        lines.append(f"  {{{guide['name']} {{{guide['instances']}}} {tcl_list(guide['box'])}}}")
    lines.append("}")
    lines.append(f"set plan_signal_layers {tcl_list(settings['routing']['signal'])}")
    lines.append(f"set plan_clock_layers {tcl_list(settings['routing']['clock'])}")
    lines.append(f"set plan_tap_master {settings['taps']['master']}")
    lines.append(f"set plan_tap_distance {settings['taps']['distance']}")
    lines.append(f"set plan_density {settings['placement']['density']}")
    if "bump_pitch" in settings["supply"]:
        lines.append(f"set plan_bump_pitch {settings['supply']['bump_pitch']}")
    lines.append("set plan_units {")
    for unit, prefix in settings.get("units", {}).items():
        lines.append(f"  {unit} {{{prefix}}}")
    lines.append("}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    settings = load_settings(args.settings)
    instances, _ = read_netlist(args.netlist, settings["design"])
    sizes = read_lef_sizes(args.lef)
    if "blocks" in settings:
        plan = top_plan(settings, instances, sizes)
    else:
        plan = engine_plan(settings, instances, sizes)

    write_tcl(plan, settings, args.tcl)
    with open(args.json, "w") as stream:
        json.dump(plan, stream, indent=2)
        stream.write("\n")

    # Report the outline
    die = plan["die"]
    area = plan["area"]
    print(f"floorplan: {plan['design']} die {die[2]:.3f} x {die[3]:.3f} um, "
          f"{area['cells']} cells ({area['flops']} flops), cell area {area['cell_area']} um2, "
          f"{area['cell_area_scan']} um2 with scan flops, macros {area['macro_area']} um2, "
          f"SLVT {100 * area['slvt_share']:.1f}% of cells, "
          f"utilization {100 * plan['utilization']:.1f}%")
    for guide in plan["guides"]:
        print(f"floorplan: guide {guide['name']} {guide['box']} holds {guide['members']} cells")
    if plan.get("zone"):
        print(f"floorplan: west zone {plan['zone']}, {100 * plan['zone_utilization']:.1f}% "
              f"if all top cells stood there, channel {plan['channel']} um, "
              f"aspect {plan['aspect']}")
        print(f"floorplan: for this engine area the aspect ratio is met exactly with {plan['solve']}")


if __name__ == "__main__":
    main()
