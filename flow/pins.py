# Pin placement from the settings' edge groups

import argparse
import fnmatch
import json
import sys

from design_data import load_settings, read_netlist, snap

EDGES = ("north", "south", "west", "east")


def port_bits(ports):
    """Expand the ports into bit names, buses from bit 0 up."""
    bits = {}
    for name, direction, width in ports:
        if width == 1:
            bits[name] = [name]
        else:
            bits[name] = [f"{name}[{index}]" for index in range(width)]
    return bits


def group_bits(group, bits, taken):
    names = []
    for pattern in group:
        matched = [port for port in bits if fnmatch.fnmatchcase(port, pattern)]
        if not matched:
            sys.exit(f"pins: {pattern} matches no port")
        for port in sorted(matched):
            if port in taken:
                continue
            taken.add(port)
            names.extend(bits[port])
    return names


def edge_span(edge, spec, plan, keep_out):
    die = plan["die"]
    if spec.get("span") == "zone":
        zone = plan["zone"]
        low, high = (zone[0], zone[2]) if edge in ("north", "south") else (zone[1], zone[3])
    elif edge in ("north", "south"):
        low, high = die[0], die[2]
    else:
        low, high = die[1], die[3]
    return low + keep_out, high - keep_out


def place_edge(edge, spec, plan, pins, bits, taken):
    layer = pins["vertical_layer"] if edge in ("north", "south") else pins["horizontal_layer"]
    offset, pitch = pins["tracks"][layer]
    low, high = edge_span(edge, spec, plan, pins["corner_keep_out"])
    groups = [group_bits(group, bits, taken) for group in spec.get("groups", [])]
    count = sum(len(group) for group in groups)
    if count == 0:
        return []
    tracks = int((high - low) / pitch)
    if tracks < count:
        sys.exit(f"pins: {count} pins do not fit the {edge} edge ({tracks} tracks)")

    # Share the span out in proportion to each group's pins, spread evenly inside
    die = plan["die"]
    step = (high - low) / count
    placed = []
    position = low + step / 2
    for group in groups:
        for name in group:
            along = snap(position - offset, pitch) + offset
            if edge == "north":
                location = (round(along, 4), die[3])
            elif edge == "south":
                location = (round(along, 4), die[1])
            elif edge == "west":
                location = (die[0], round(along, 4))
            else:
                location = (die[2], round(along, 4))
            placed.append((name, layer, location, edge))
            position += step
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    settings = load_settings(args.settings)
    with open(args.plan) as stream:
        plan = json.load(stream)
    _, ports = read_netlist(args.netlist, settings["design"])
    bits = port_bits(ports)
    pins = settings["pins"]

    # Place each edge's groups in order
    taken = set()
    placed = []
    for edge in EDGES:
        placed.extend(place_edge(edge, pins["edges"].get(edge, {}), plan, pins, bits, taken))
    missing = sorted(set(bits) - taken)
    if missing:
        sys.exit(f"pins: no edge for {' '.join(missing)}")

    lines = [f"# Pins of {settings['design']}, written by flow/pins.py", ""]
    for name, layer, (x, y), edge in placed:
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x} {y}}} "
                     f"-force_to_die_boundary")
    with open(args.tcl, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    counts = {edge: sum(1 for pin in placed if pin[3] == edge) for edge in EDGES}
    print("pins: " + ", ".join(f"{edge} {counts[edge]}" for edge in EDGES))


if __name__ == "__main__":
    main()
