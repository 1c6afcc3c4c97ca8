#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import fnmatch
import glob
import json
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# targets
ENGINE_UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.03
DIE_ASPECT = 6.0
ASPECT_TOLERANCE = 0.02
MAX_CHANNEL_UM = 12.0
MAX_CHAIN = 450
ROW_TOLERANCE_UM = 1.0
EDGE_TOLERANCE_UM = 0.5

# Buffers and the top's memories may be mirrored but never rotated.
UNROTATED = {"N", "FN", "FS", "S"}
MIRRORED_Y = {"FN": "N", "N": "FN", "S": "FS", "FS": "S"}
SETTINGS_ORIENTATION = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S", "N": "N", "FN": "FN", "FS": "FS", "S": "S"}
LAYERS = [f"M{index}" for index in range(1, 10)]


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


def unescape(name):
    return name.replace("\\", "")


def layer_index(layer):
    return LAYERS.index(layer) + 1 if layer in LAYERS else 0


# LEF

def read_lef(paths):
    """Return {master: {size, class, pins: {name: direction}, pin_edges}} and {site: size}."""
    masters = {}
    sites = {}
    for path in paths:
        master = None
        name = None
        site = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and master is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "SIZE" and master is None and site:
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                if words[0] == "MACRO":
                    master = {"size": (0.0, 0.0), "class": "", "pins": {}, "pin_rects": []}
                    masters[words[1]] = master
                    name = words[1]
                elif master is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    master = None
                    pin = None
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin:
                    master["pins"][pin] = words[1]
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    master["pins"][pin] = "SUPPLY"
                elif words[0] == "RECT" and pin and master["pins"].get(pin) != "SUPPLY":
                    numbers = [float(value) for value in words if re.fullmatch(r"-?\d+(\.\d+)?", value)]
                    master["pin_rects"].append(numbers[-4:])
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    for master in masters.values():
        master["pin_edges"] = pin_edges(master)
    return masters, sites


def pin_edges(master):
    """Name the edges of a macro that its signal pins touch, in its own frame."""
    width, height = master["size"]
    edges = set()
    for x1, y1, x2, y2 in master["pin_rects"]:
        gaps = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
        edges.add(min(gaps, key=gaps.get))
    return edges


def facing(edges, orientation):
    """Turn the pin edges of a macro by a mirror of its placement."""
    swap_x = {"west": "east", "east": "west"}
    swap_y = {"south": "north", "north": "south"}
    turned = set()
    for edge in edges:
        if orientation in ("FN", "S"):
            edge = swap_x.get(edge, edge)
        if orientation in ("FS", "S"):
            edge = swap_y.get(edge, edge)
        turned.add(edge)
    return turned


# DEF

SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "SCANCHAINS", "GROUPS",
            "REGIONS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS", "STYLES", "PINPROPERTIES")


def def_tokens(path):
    with open(path) as stream:
        for line in stream:
            if line.lstrip().startswith("#"):
                continue
            yield from line.split()


def def_statements(path):
    """Yield (section, words) for each statement of a DEF file."""
    section = None
    words = []
    tokens = def_tokens(path)
    for token in tokens:
        if not words and token == "END":
            name = next(tokens, None)
            if name == section:
                section = None
            continue
        if token == ";":
            if words:
                yield section, words
            words = []
            continue
        if token.endswith(";") and not token.startswith('"'):
            words.append(token[:-1])
            yield section, words
            words = []
            continue
        if not words and token in SECTIONS:
            section = token
        words.append(token)
    if words:
        yield section, words


def read_def(path):
    design = {"units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {}, "supply_pins": {}, "nets": {},
              "special_layers": {}, "wire_layers": set()}
    for section, words in def_statements(path):
        head = words[0]
        if section is None:
            if head == "UNITS" and len(words) >= 4:
                design["units"] = float(words[3])
            elif head == "DIEAREA":
                points = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                xs, ys = points[0::2], points[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                design["rows"].append(words)
            continue
        if head != "-":
            continue
        if section == "COMPONENTS":
            component = {"master": words[2], "placed": None, "orient": "N", "halo": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    component["placed"] = (float(words[index + 2]), float(words[index + 3]))
                    component["orient"] = words[index + 5]
                elif word == "HALO":
                    values = [value for value in words[index + 1:index + 6] if value != "SOFT"]
                    component["halo"] = [float(value) for value in values[:4]]
            design["components"][unescape(words[1])] = component
        elif section == "PINS":
            pin = {"net": None, "direction": "INPUT", "use": "SIGNAL", "layer": None, "rect": None, "placed": None}
            for index, word in enumerate(words):
                if word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "NET":
                    pin["net"] = unescape(words[index + 1])
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "LAYER":
                    pin["layer"] = words[index + 1]
                    numbers = [float(value) for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+(\.\d+)?", value)]
                    pin["rect"] = numbers[:4]
                elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    pin["placed"] = (float(words[index + 2]), float(words[index + 3]))
            if pin["use"] in ("POWER", "GROUND") or "SPECIAL" in words:
                design["supply_pins"][unescape(words[1])] = pin
            else:
                design["pins"][unescape(words[1])] = pin
        elif section == "NETS":
            name = unescape(words[1])
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                close = words.index(")", index)
                connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
                index = close + 1
            design["nets"][name] = connections
            for position, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and position + 1 < len(words):
                    design["wire_layers"].add(words[position + 1])
        elif section == "SPECIALNETS":
            layers = set()
            for position, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD", "RECT", "POLYGON") and position + 1 < len(words):
                    if words[position + 1] in LAYERS:
                        layers.add(words[position + 1])
            design["special_layers"][unescape(words[1])] = layers
    if design["die"] is None:
        sys.exit(f"check_floorplan: {path} has no DIEAREA")
    return design


def um(design, value):
    return value / design["units"]


def die_um(design):
    return tuple(um(design, value) for value in design["die"])


def core_um(design, sites):
    """Take the core as the box of the rows."""
    boxes = []
    for words in design["rows"]:
        x, y = float(words[3]), float(words[4])
        site_width, site_height = (design["units"] * value for value in sites.get(words[2], (0.0, 0.0)))
        count_x = int(words[7]) if len(words) > 7 and words[6] == "DO" else 1
        count_y = int(words[9]) if len(words) > 9 and words[8] == "BY" else 1
        step_x = float(words[11]) if len(words) > 11 and words[10] == "STEP" else 0.0
        step_y = float(words[12]) if len(words) > 12 and words[10] == "STEP" else 0.0
        width = (count_x - 1) * step_x + site_width
        height = (count_y - 1) * step_y + site_height
        boxes.append((x, y, x + width, y + height))
    if not boxes:
        return die_um(design)
    return tuple(um(design, value) for value in (min(box[0] for box in boxes), min(box[1] for box in boxes),
                                                  max(box[2] for box in boxes), max(box[3] for box in boxes)))


def placed_box(design, component, masters):
    """Return the box of a placed component in um."""
    width, height = masters[component["master"]]["size"]
    x, y = (um(design, value) for value in component["placed"])
    return (x, y, x + width, y + height)


def pin_side(design, pin):
    """Name the die edge a pin stands on, or 'inside'."""
    x1, y1, x2, y2 = die_um(design)
    x, y = (um(design, value) for value in pin["placed"])
    if pin["rect"]:
        dx = [um(design, value) for value in pin["rect"][0::2]]
        dy = [um(design, value) for value in pin["rect"][1::2]]
        x_lo, x_hi, y_lo, y_hi = x + min(dx), x + max(dx), y + min(dy), y + max(dy)
    else:
        x_lo = x_hi = x
        y_lo = y_hi = y
    if abs(x_lo - x1) <= EDGE_TOLERANCE_UM:
        return "west", x, y
    if abs(x_hi - x2) <= EDGE_TOLERANCE_UM:
        return "east", x, y
    if abs(y_lo - y1) <= EDGE_TOLERANCE_UM:
        return "south", x, y
    if abs(y_hi - y2) <= EDGE_TOLERANCE_UM:
        return "north", x, y
    return "inside", x, y


# pin sides by level

def engine_side(name):
    return "north" if name.startswith(("re_", "scan_in", "scan_out")) else "south"


TOP_WEST = ("clk", "rst_n", "cfg_clk", "cfg_rst_n", "shift_clk_p", "test_", "scan_")


def top_side(name):
    if name.startswith("s_re_"):
        return "north"
    if name.startswith(("m_rpt_", "s_axil_", "irq")):
        return "south"
    if name.startswith(TOP_WEST):
        return "west"
    return "unknown"


# netlist graph

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.driver = {}
        self.sinks = {}
        self.pin_net = {}
        self.clock_cache = {}
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = net
                if self.direction(instance, pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.sinks.setdefault(net, []).append((instance, pin))

    def direction(self, instance, pin):
        if instance == "PIN":
            port = self.design["pins"].get(pin)
            return "INPUT" if port is None or port["direction"] == "OUTPUT" else "OUTPUT"
        master = self.masters.get(self.design["components"][instance]["master"], {"pins": {}})
        return master["pins"].get(pin, "INPUT")

    def master(self, instance):
        return self.masters.get(self.design["components"][instance]["master"])

    def signal_pins(self, instance, direction):
        master = self.master(instance)
        if master is None:
            return []
        return [pin for pin, kind in master["pins"].items() if kind == direction]

    def is_scan_flop(self, instance):
        master = self.master(instance)
        return master is not None and "SI" in master["pins"] and "SE" in master["pins"]

    def is_block(self, instance):
        master = self.master(instance)
        return master is not None and master["class"].startswith("BLOCK")

    def is_repeater(self, instance):
        master = self.master(instance)
        if master is None or master["class"].startswith("BLOCK"):
            return False
        return len(self.signal_pins(instance, "INPUT")) == 1 and len(self.signal_pins(instance, "OUTPUT")) == 1

    def next_links(self, net, seen):
        """Find the scan inputs, block scan pins and ports that a net reaches through repeaters."""
        found = []
        for instance, pin in self.sinks.get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("port", pin))
            elif self.is_scan_flop(instance) and pin == "SI":
                found.append(("flop", instance))
            elif self.is_block(instance) and pin.startswith("scan_in"):
                found.append(("block", instance, pin))
            elif self.is_repeater(instance) and instance not in seen:
                seen.add(instance)
                output = self.pin_net.get((instance, self.signal_pins(instance, "OUTPUT")[0]))
                if output:
                    found.extend(self.next_links(output, seen))
        return found

    def flop_output(self, instance):
        for pin in ("QN", "Q"):
            net = self.pin_net.get((instance, pin))
            if net:
                return net
        return None

    def clock_ports(self, instance, pin, limit=400):
        """Collect the shift clock ports in the fan-in of a clock pin."""
        start = self.pin_net.get((instance, pin))
        if start in self.clock_cache:
            return self.clock_cache[start]
        found = set()
        stack = [(instance, pin)]
        visited = set()
        while stack and len(visited) < limit:
            current, current_pin = stack.pop()
            net = self.pin_net.get((current, current_pin))
            if net is None or net in visited:
                continue
            visited.add(net)
            source = self.driver.get(net)
            if source is None:
                ports = [pin_name for inst, pin_name in self.design["nets"][net] if inst == "PIN"]
                found.update(port for port in ports if port.startswith("shift_clk"))
                continue
            source_instance = source[0]
            if source_instance == "PIN":
                if source[1].startswith("shift_clk"):
                    found.add(source[1])
                continue
            master = self.master(source_instance)
            if master is None or master["class"].startswith("BLOCK"):
                continue
            inputs = self.signal_pins(source_instance, "INPUT")
            if "CLK" in inputs:
                inputs = ["CLK"]
            for input_pin in inputs:
                stack.append((source_instance, input_pin))
        self.clock_cache[start] = found
        return found


def trace_chains(netlist):
    """Follow every scan input port to a scan output port."""
    chains = {}
    for port, pin in sorted(netlist.design["pins"].items()):
        if not port.startswith("scan_in") or pin["direction"] != "INPUT":
            continue
        chain = {"flops": [], "blocks": [], "end": None, "error": None}
        net = pin["net"]
        visited = set()
        while net is not None:
            links = netlist.next_links(net, set())
            if len(links) != 1:
                chain["error"] = f"{len(links)} scan links leave net {net}"
                break
            link = links[0]
            if link[0] == "port":
                chain["end"] = link[1]
                break
            if link[0] == "flop":
                if link[1] in visited:
                    chain["error"] = f"loop at {link[1]}"
                    break
                visited.add(link[1])
                chain["flops"].append(link[1])
                net = netlist.flop_output(link[1])
            else:
                instance, scan_in = link[1], link[2]
                chain["blocks"].append(instance)
                net = netlist.pin_net.get((instance, scan_in.replace("scan_in", "scan_out", 1)))
        chains[port] = chain
    return chains


# checks

def check_settings(report, level, settings, limits):
    routing = settings.get("routing", {})
    signal = routing.get("signal", [])
    top_layer = limits.get("routing", {}).get("top_layer")
    report.check("settings/signal_layers", bool(signal) and signal[-1] == top_layer,
                 f"signal routing {signal}, top layer {top_layer} by the limits")
    supply = settings.get("supply", {})
    supply_top = supply.get("top_layer")
    if level == "prs_engine":
        report.check("settings/supply_layers", supply_top is not None and layer_index(supply_top) <= layer_index(top_layer),
                     f"supply up to {supply_top}, at most {top_layer}")
    else:
        wanted = limits.get("routing", {}).get("top_supply_layer", "M9")
        report.check("settings/supply_layers", supply_top == wanted,
                     f"supply up to {supply_top}, mesh on M8 and {wanted}")

    halo = settings.get("macro_halo")
    report.check("settings/halo", isinstance(halo, (int, float)) and halo > 0, f"macro halo {halo} um")

    scan = settings.get("scan", {})
    length = scan.get("max_length")
    if level == "prs_engine" or scan:
        report.check("settings/chain_length", isinstance(length, int) and length <= MAX_CHAIN,
                     f"chains of at most {length} flops, target {MAX_CHAIN}")

    side_of = engine_side if level == "prs_engine" else top_side
    wrong = []
    for edge, entry in settings.get("pins", {}).get("edges", {}).items():
        for group in entry.get("groups", []):
            for pattern in group:
                wanted = side_of(pattern.rstrip("*[]0123456789"))
                if wanted != edge:
                    wrong.append(f"{pattern} on {edge}, wanted {wanted}")
    if level == "prs_engine":
        for edge in ("east", "west"):
            groups = settings.get("pins", {}).get("edges", {}).get(edge, {}).get("groups", [])
            if any(groups):
                wrong.append(f"pins on the {edge} edge")
    report.check("settings/pin_sides", not wrong, "; ".join(wrong) or "every pin group on its edge")

    if level == "prs_engine":
        utilization = settings.get("utilization")
        report.check("settings/utilization", utilization == ENGINE_UTILIZATION,
                     f"outline sized for {utilization}, target {ENGINE_UTILIZATION}")
        wrong = []
        for macro in settings.get("macros", []):
            orientation = SETTINGS_ORIENTATION.get(macro.get("orientation"), "?")
            wanted = {"west": "FN", "east": "N"}.get(macro.get("side"))
            if orientation != wanted:
                wrong.append(f"{macro.get('name')} on the {macro.get('side')} edge is {macro.get('orientation')}")
        report.check("settings/orientation", bool(settings.get("macros")) and not wrong,
                     "; ".join(wrong) or "west buffer MY, east buffer R0, so both face inward")
    else:
        aspect = settings.get("aspect")
        report.check("settings/aspect", aspect is not None and abs(aspect - DIE_ASPECT) <= ASPECT_TOLERANCE * DIE_ASPECT,
                     f"aspect {aspect}, target {DIE_ASPECT:.0f}:1")
        channel = settings.get("blocks", {}).get("channel")
        report.check("settings/channel", channel is not None and 0 < channel <= MAX_CHANNEL_UM,
                     f"channel {channel} um, at most {MAX_CHANNEL_UM:.0f}")


def check_layout(report, level, design, masters, sites, settings, limits):
    die = die_um(design)
    core = core_um(design, sites)
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"check_floorplan: die {width:.3f} x {height:.3f} um, {len(design['components'])} components, "
          f"{len(design['pins'])} pins", flush=True)

    # Reject masters without a view
    unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
    report.check("views", not unknown, f"{len(unknown)} masters without LEF: {', '.join(unknown[:5])}")
    if unknown:
        return
    unplaced = [name for name, component in design["components"].items() if component["placed"] is None]
    report.check("placed", not unplaced, f"{len(unplaced)} components unplaced {unplaced[:3]}")
    if unplaced:
        return

    blocks = {name: component for name, component in design["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK")}
    engines = {name: component for name, component in blocks.items() if component["master"] == "prs_engine"}
    memories = {name: component for name, component in blocks.items() if name not in engines}

    # Measure utilization
    cell_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                    for c in design["components"].values())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = cell_area / core_area
    if level == "prs_engine":
        report.check("utilization", abs(utilization - ENGINE_UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"{100 * utilization:.1f}% of the core ({cell_area:.0f} of {core_area:.0f} um2 in cells and macros), "
                     f"target {100 * ENGINE_UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f} points")
    else:
        print(f"check_floorplan: cells, engines and memories fill {100 * utilization:.1f}% of the core", flush=True)

    # Measure the outline and the engine row
    if level == "pilica_prs":
        aspect = width / height
        report.check("aspect", abs(aspect - DIE_ASPECT) <= ASPECT_TOLERANCE * DIE_ASPECT,
                     f"die {width:.1f} x {height:.1f} um, {aspect:.2f}:1, target {DIE_ASPECT:.0f}:1 within {100 * ASPECT_TOLERANCE:.0f}%")
        boxes = sorted((placed_box(design, component, masters), name) for name, component in engines.items())
        rows = {round(box[1], 1) for box, _ in boxes}
        report.check("engine_row", len(boxes) == 4 and max(rows) - min(rows) <= ROW_TOLERANCE_UM,
                     f"{len(boxes)} engines at y {sorted(rows)}")
        gaps = [right[0] - left[2] for (left, _), (right, _) in zip(boxes, boxes[1:])]
        report.check("channels", bool(gaps) and all(0 < gap <= MAX_CHANNEL_UM for gap in gaps),
                     f"channels {[round(gap, 2) for gap in gaps]} um, at most {MAX_CHANNEL_UM:.0f}")
        wrong = [f"{name} {component['orient']}" for name, component in engines.items() if component["orient"] not in ("N", "FN")]
        report.check("engine_orientation", not wrong, "; ".join(wrong) or "no engine rotated or flipped north to south")
        zone_east = boxes[0][0][0] if boxes else die[2]
    else:
        zone_east = die[2]

    # Hold the macros to their orientation
    wrong = []
    centre = (die[0] + die[2]) / 2
    for name, component in sorted(memories.items()):
        master = masters[component["master"]]
        orient = component["orient"]
        if orient not in UNROTATED:
            wrong.append(f"{name} is rotated ({orient})")
            continue
        if level == "prs_engine":
            box = placed_box(design, component, masters)
            inward = "east" if (box[0] + box[2]) / 2 < centre else "west"
            edges = facing(master["pin_edges"], orient)
            if edges != {inward} or orient not in ("N", "FN"):
                wrong.append(f"{name} ({orient}) has its pins on its {'/'.join(sorted(edges))} edge, not {inward}")
    if level == "prs_engine" and len(memories) != 2:
        wrong.append(f"{len(memories)} buffers, not 2")
    report.check("macro_orientation", not wrong, "; ".join(wrong) or f"{len(memories)} macros, mirrored at most, pins inward")

    # Keep cells out of the halos
    halo = settings.get("macro_halo", 0.0) if settings else 0.0
    intruders = []
    boxes = [(name, placed_box(design, component, masters)) for name, component in blocks.items()]
    for name, component in design["components"].items():
        if name in blocks:
            continue
        x1, y1, x2, y2 = placed_box(design, component, masters)
        for block, (bx1, by1, bx2, by2) in boxes:
            if x1 < bx2 + halo - 0.01 and x2 > bx1 - halo + 0.01 and y1 < by2 + halo - 0.01 and y2 > by1 - halo + 0.01:
                intruders.append(f"{name} by {block}")
                break
    report.check("halos", halo > 0 and not intruders,
                 f"{len(intruders)} cells within {halo} um of a macro {intruders[:3]}")

    # Hold the pins to their edges
    side_of = engine_side if level == "prs_engine" else top_side
    wrong = []
    for name, pin in sorted(design["pins"].items()):
        if pin["placed"] is None:
            wrong.append(f"{name} unplaced")
            continue
        side, x, y = pin_side(design, pin)
        wanted = side_of(name)
        if side != wanted:
            wrong.append(f"{name} on {side}, wanted {wanted}")
        elif level == "pilica_prs" and side in ("north", "south") and x >= zone_east:
            wrong.append(f"{name} at x {x:.1f}, east of the west zone ({zone_east:.1f})")
    report.check("pin_sides", not wrong, f"{len(wrong)} pins off their edge {wrong[:4]}")

    # Keep signals and supplies to their layers
    top_layer = limits.get("routing", {}).get("top_layer")
    pin_layers = {pin["layer"] for pin in design["pins"].values() if pin["layer"]}
    above = sorted(layer for layer in pin_layers | design["wire_layers"] if layer_index(layer) > layer_index(top_layer))
    report.check("signal_layers", not above, f"pins and wires on {sorted(pin_layers | design['wire_layers'])}, at most {top_layer}")
    supply_layers = {pin["layer"] for pin in design["supply_pins"].values() if pin["layer"]}
    for net in ("VDD", "VSS"):
        supply_layers |= design["special_layers"].get(net, set())
    if level == "prs_engine":
        above = sorted(layer for layer in supply_layers if layer_index(layer) > layer_index(top_layer))
        report.check("supply_layers", bool(supply_layers) and not above,
                     f"supply on {sorted(supply_layers)}, at most {top_layer}")
    else:
        wanted = limits.get("routing", {}).get("top_supply_layer", "M9")
        report.check("supply_layers", {"M8", wanted} <= supply_layers and all(layer_index(layer) <= layer_index(wanted) for layer in supply_layers),
                     f"supply on {sorted(supply_layers)}, mesh wanted on M8 and {wanted}")

    # Trace the scan chains
    netlist = Netlist(design, masters)
    chains = trace_chains(netlist)
    scan_flops = {name for name in design["components"] if netlist.is_scan_flop(name)}
    on_chains = [flop for chain in chains.values() for flop in chain["flops"]]
    broken = [f"{port}: {chain['error'] or 'no end'}" for port, chain in chains.items() if chain["error"] or not chain["end"]]
    mismatched = [f"{port} ends at {chain['end']}" for port, chain in chains.items()
                  if chain["end"] and chain["end"] != port.replace("scan_in", "scan_out", 1)]
    planned = settings.get("scan", {}).get("chains") if level == "prs_engine" else None
    if planned is not None and planned != len(chains):
        mismatched.append(f"{len(chains)} chains, the settings plan {planned}")
    report.check("chains", bool(chains) and not broken and not mismatched,
                 f"{len(chains)} chains from the scan inputs; {'; '.join((broken + mismatched)[:3]) or 'each ends at its own scan output'}")
    missing = len(scan_flops - set(on_chains))
    report.check("chain_cover", missing == 0 and len(on_chains) == len(set(on_chains)),
                 f"{len(set(on_chains))} of {len(scan_flops)} scan flops on a chain, {len(on_chains) - len(set(on_chains))} twice")
    lengths = {port: len(chain["flops"]) for port, chain in chains.items() if not chain["blocks"]}
    if lengths:
        longest, shortest = max(lengths.values()), min(lengths.values())
        report.check("chain_length", longest <= MAX_CHAIN and longest - shortest <= 1,
                     f"{shortest} to {longest} flops a chain, at most {MAX_CHAIN} and balanced within one")

    # Keep each chain on one shift phase
    wrong = []
    for port, chain in chains.items():
        phases = set()
        for flop in chain["flops"]:
            phases |= netlist.clock_ports(flop, "CLK")
        for block in chain["blocks"]:
            phases |= netlist.clock_ports(block, "shift_clk")
        if chain["flops"] and chain["blocks"]:
            wrong.append(f"{port} mixes flops and engines")
        if len(phases) != 1:
            wrong.append(f"{port} on {sorted(phases) or 'no shift clock'}")
        elif level == "pilica_prs":
            found = re.match(r"scan_in_e(\d)", port)
            wanted = f"shift_clk_p{found.group(1)}" if found else "shift_clk_p0"
            if phases != {wanted}:
                wrong.append(f"{port} on {sorted(phases)[0]}, wanted {wanted}")
    report.check("chain_phases", bool(chains) and not wrong, "; ".join(wrong[:4]) or "every chain on one shift phase")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("level", choices=("prs_engine", "pilica_prs"))
    parser.add_argument("--def", dest="def_path", help="placed DEF (default build/LEVEL/3_place.def)")
    parser.add_argument("--settings", help="flow settings (default flow/LEVEL.json)")
    parser.add_argument("--limits", help="locked limits (default signoff/LEVEL.limits.toml)")
    parser.add_argument("--lef", nargs="*", default=[], help="more LEF files, such as a hardened block's")
    parser.add_argument("--settings-only", action="store_true", help="check the settings alone, with no DEF")
    args = parser.parse_args()

    report = Report()
    settings_path = args.settings or os.path.join(ROOT, "flow", f"{args.level}.json")
    limits_path = args.limits or os.path.join(ROOT, "signoff", f"{args.level}.limits.toml")
    with open(limits_path, "rb") as stream:
        limits = tomllib.load(stream)

    # Read the settings
    print(f"check_floorplan: {args.level}, settings {os.path.relpath(settings_path, ROOT)}", flush=True)
    settings = None
    if os.path.exists(settings_path):
        with open(settings_path) as stream:
            settings = json.load(stream)
        check_settings(report, args.level, settings, limits)
    else:
        report.check("settings", False, f"{settings_path} is missing")

    # Read the layout
    if not args.settings_only:
        def_path = args.def_path or os.path.join(ROOT, "build", args.level, "3_place.def")
        print(f"check_floorplan: reading {def_path}", flush=True)
        if not os.path.exists(def_path):
            report.check("def", False, f"{def_path} is missing")
        else:
            lefs = sorted(glob.glob(os.path.join(PLATFORM, "lef", "*.lef"))) + args.lef
            if args.level == "pilica_prs":
                lefs += [path for path in [os.path.join(ROOT, "build", "prs_engine", "prs_engine.lef")] if os.path.exists(path)]
            masters, sites = read_lef(lefs)
            design = read_def(def_path)
            check_layout(report, args.level, design, masters, sites, settings or {}, limits)
    else:
        print("check_floorplan: no DEF read, so the placement and chain checks were not run", flush=True)

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
