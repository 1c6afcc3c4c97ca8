#!/usr/bin/env python3
# Hold cell census of a routed level

import argparse
import glob
import json
import os
import re
import sys

from check_floorplan import PLATFORM, Netlist, def_statements, read_def, read_lef, unescape
from scan_shift import ENGINE, ROOT, TOP, read_masters

CLOCK_PORTS = ("clk", "cfg_clk", "shift_clk", "shift_clk_p0", "shift_clk_p1", "shift_clk_p2", "shift_clk_p3")
PHYSICAL = ("WELLTAP", "SPACER", "ENDCAP", "ANTENNACELL")

SCAN_FLOP = re.compile(r"^SDF[HL]")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
MEMORY = re.compile(r"^fake(ram|regfile)")
NAME = re.compile(r"^\S+$")

# The one count: every cell that hold repair named, whatever its master became
# later, and every other cell of a hold cell master
HOLD_NAME = re.compile(r"^hold")
HOLD_MASTER = re.compile(r"^HB\d")
NAMED = "named hold*"
BY_MASTER = "hold master only"

# Classes at the top: the ends that a hold cell drives, in the order of the tables
SCAN_ONLY = "scan input only"
SCAN_AND_LOGIC = "scan input and logic"
END_CLASSES = (SCAN_ONLY, SCAN_AND_LOGIC, "D pin", "logic input", "memory input", "port", "engine input")
SCAN_CLASSES = (SCAN_ONLY, SCAN_AND_LOGIC)

# Classes in the engine: where a hold cell's path starts, or the scan link it sits on
LINK_KINDS = ("within one leaf", "between sibling leaves", "higher")
DATA_INPUTS = "data inputs (re_*, ctx_*)"
SCAN_IN = "scan_in"
LINK_CLASSES = tuple(f"scan link {kind}" for kind in LINK_KINDS)
SCAN_OUT = "scan_out"
RET_READY = "ret_ready"
OTHER_ENDS = "other functional ends"
ENGINE_CLASSES = (DATA_INPUTS, SCAN_IN) + LINK_CLASSES + (SCAN_OUT, RET_READY, OTHER_ENDS)
ENGINE_SCAN_CLASSES = (SCAN_IN,) + LINK_CLASSES + (SCAN_OUT,)
DATA_PORT = re.compile(r"^(re|ctx)_")

# Names that the layout tool and the flow give to the cells they add
NAME_PATTERNS = (
    ("rebuffer", re.compile(r"^rebuffer\d+$"),
     "buffers and inverters that timing-driven global placement adds for slew, load and fanout, "
     "among them the repeater chains of the long buses"),
    ("load_slew", re.compile(r"^load_slew\d+$"), "buffers of the slew, capacitance and fanout repair"),
    ("input", re.compile(r"^input\d+$"), "buffers behind the input ports"),
    ("output", re.compile(r"^output\d+$"), "buffers ahead of the output ports"),
    ("port_buffer", re.compile(r"^port_buffer\d+$"), "the flow's buffers on ports that the constraints hold still"),
    ("remap", re.compile(r"^remap\d+$"), "gates that the setup repair rebuilt"),
    ("eco_patch", re.compile(r"^eco_patch_\d+$"), "logic that the ECO placed from its patch"),
)

# Groups of functional hold cells: one bus or single end, by pass
GROUP_MINIMUM = 30
BIT_INDEX = re.compile(r"\[\d+\]")
FLOP_SUFFIX = re.compile(r"\$_[A-Z]+_[A-Z0-9]+_(_\d+)?$")
CONE_LIMIT = 2000


class CensusError(Exception):
    pass


def say(text):
    print(f"hold_census: {text}", flush=True)


def require(path, what):
    if not os.path.isfile(path):
        raise CensusError(f"{what} {path} is missing")
    return path


def area_of(lef, master):
    view = lef.get(master)
    if view is None:
        raise CensusError(f"no LEF for {master}")
    return view["size"][0] * view["size"][1]


def is_physical(lef, master):
    view = lef.get(master)
    return view is not None and any(word in view["class"] for word in PHYSICAL)


def hold_count(masters, lef):
    """Give each cell of the one count how it is counted: by its hold* name, or by its hold cell master alone."""
    counted = {}
    for name, master in masters.items():
        if is_physical(lef, master):
            continue
        if HOLD_NAME.match(name):
            counted[name] = NAMED
        elif HOLD_MASTER.match(master):
            counted[name] = BY_MASTER
    return counted


def level_classes(level):
    return ENGINE_CLASSES if level == ENGINE else END_CLASSES


def scan_classes(level):
    return ENGINE_SCAN_CLASSES if level == ENGINE else SCAN_CLASSES


# Inputs

def read_components(path):
    """Read the instance names and masters of a DEF, stopping after its components."""
    components = {}
    seen = False
    for section, words in def_statements(path):
        if section == "COMPONENTS":
            seen = True
            if words[0] == "-":
                if len(words) < 3:
                    raise CensusError(f"{path}: cannot read component {' '.join(words)}")
                components[unescape(words[1])] = words[2]
        elif seen:
            break
    if not seen:
        raise CensusError(f"{path} has no COMPONENTS section")
    return components


def read_hold_list(path):
    """Read a hold cell list; an empty list is read as naming no cell."""
    names = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if not NAME.match(text):
                raise CensusError(f"{path}:{number}: cannot read '{text}' as an instance name")
            names.append(unescape(text))
    if len(set(names)) != len(names):
        raise CensusError(f"{path} names {len(names) - len(set(names))} cells twice")
    return names


def compare_list(listed, counted):
    """Hold a hold cell list to the one count."""
    listed_set = set(listed)
    missing = sorted(set(counted) - listed_set)
    return {
        "listed": len(listed),
        "counted": len(counted),
        "listed_and_counted": len(listed_set & set(counted)),
        "counted_not_listed": {NAMED: sum(1 for name in missing if counted[name] == NAMED),
                               BY_MASTER: sum(1 for name in missing if counted[name] == BY_MASTER),
                               "names": missing},
        "listed_not_counted": sorted(listed_set - set(counted)),
    }


def read_chains(path, netlist):
    try:
        with open(path) as stream:
            record = json.load(stream)
    except json.JSONDecodeError as error:
        raise CensusError(f"{path}: cannot read the chain record ({error})")
    return check_chains(record, path, netlist)


def check_chains(record, path, netlist):
    """Hold a chain record to the layout: its flops and ports must be there."""
    chains = record.get("chains")
    if not isinstance(chains, list) or not chains:
        raise CensusError(f"{path} has no chains")
    for chain in chains:
        missing = [key for key in ("name", "input", "output", "flops") if key not in chain]
        if missing:
            raise CensusError(f"{path}: chain {chain.get('name', '?')} has no {', '.join(missing)}")
        chain["flops"] = [unescape(flop) for flop in chain["flops"]]
        if not chain["flops"]:
            raise CensusError(f"{path}: chain {chain['name']} has no flops")
        absent = [flop for flop in chain["flops"] if flop not in netlist.design["components"]]
        if absent:
            raise CensusError(f"chain {chain['name']}: {len(absent)} flops are not in the layout, such as {absent[0]}")
        for port in (chain["input"], chain["output"]):
            if port not in netlist.design["pins"]:
                raise CensusError(f"chain {chain['name']}: port {port} is not in the layout")
    if not record.get("phase"):
        raise CensusError(f"{path} names no shift clock (phase)")
    return record


def label_stages(paths):
    stems = [os.path.splitext(os.path.basename(path))[0] for path in paths]
    labels = []
    for path, stem in zip(paths, stems):
        if stems.count(stem) > 1:
            stem = f"{os.path.basename(os.path.dirname(os.path.abspath(path)))}/{stem}"
        labels.append(stem)
    if len(set(labels)) != len(labels):
        raise CensusError(f"two stage DEFs share a name: {labels}")
    return labels


def first_stages(names, stages):
    """Give each cell the stage that begins its unbroken run up to the last stage, and count the cells that had
    been in an earlier stage too, left the layout and came back."""
    found = {}
    returned = 0
    for name in names:
        start = len(stages) - 1
        while start > 0 and name in stages[start - 1][1]:
            start -= 1
        returned += any(name in members for _, members in stages[:start])
        found[name] = stages[start][0]
    return found, returned


# Cells by kind

class Kinds:
    def __init__(self, netlist):
        self.netlist = netlist
        self.components = netlist.design["components"]

    def master(self, instance):
        return self.components[instance]["master"]

    def is_block(self, instance):
        return self.netlist.is_block(instance)

    def inputs(self, instance):
        return self.netlist.signal_pins(instance, "INPUT")

    def outputs(self, instance):
        return self.netlist.signal_pins(instance, "OUTPUT")

    def output_net(self, instance):
        pins = self.outputs(instance)
        return self.netlist.pin_net.get((instance, pins[0])) if len(pins) == 1 else None

    def is_single_input(self, instance):
        return (not self.is_block(instance) and not FLOP.match(self.master(instance))
                and len(self.inputs(instance)) == 1 and len(self.outputs(instance)) == 1)

    def end_class(self, instance, pin):
        """Name what a sink pin is: scan input, D pin, logic input, memory, engine, port or another kind."""
        if instance == "PIN":
            return "port"
        master = self.master(instance)
        if self.is_block(instance):
            if MEMORY.match(master):
                return "memory input"
            if master == ENGINE:
                return "engine input"
            return f"pin of block {master}"
        if SCAN_FLOP.match(master) and pin == "SI":
            return "scan input"
        if FLOP.match(master):
            if pin == "D":
                return "D pin"
            if pin == "SE":
                return "scan enable of a flop"
            return f"{pin} pin of a flop"
        if CLOCK_GATE.match(master):
            return "clock gate enable" if pin in ("ENA", "SE") else f"{pin} pin of a clock gate"
        return "logic input"


# Hold cells by what they drive

def hold_ends(kinds, cell, hold_cells, seen=None):
    """Follow a hold cell through the hold cells it drives to the pins at the end."""
    seen = seen if seen is not None else {cell}
    ends = []
    net = kinds.output_net(cell)
    for instance, pin in kinds.netlist.sinks.get(net, []) if net else []:
        if instance != "PIN" and instance in hold_cells and kinds.is_single_input(instance):
            if instance not in seen:
                seen.add(instance)
                ends.extend(hold_ends(kinds, instance, hold_cells, seen))
            continue
        ends.append((instance, pin))
    return ends


def hold_class(kinds, ends):
    kinds_found = [kinds.end_class(instance, pin) for instance, pin in ends]
    if not kinds_found:
        return "no sink"
    others = sorted(set(kind for kind in kinds_found if kind != "scan input"))
    if "scan input" in kinds_found:
        return SCAN_ONLY if not others else SCAN_AND_LOGIC
    if len(others) == 1:
        return others[0]
    return " and ".join(others)


def source_port(kinds, cell):
    """Follow a hold cell's input back through single-input cells to an input port, or return None."""
    netlist = kinds.netlist
    instance = cell
    for _ in range(200):
        inputs = kinds.inputs(instance)
        net = netlist.pin_net.get((instance, inputs[0])) if len(inputs) == 1 else None
        if net is None:
            return None
        driver = netlist.driver.get(net)
        if driver is None:
            return next((pin for owner, pin in netlist.design["nets"].get(net, []) if owner == "PIN"), None)
        if driver[0] == "PIN":
            return driver[1]
        if not kinds.is_single_input(driver[0]):
            return None
        instance = driver[0]
    raise CensusError(f"the input of {cell} runs back through more than 200 single-input cells")


def classify(level, kinds, counted, link_of):
    """Give each counted cell its class, its ends and, in the engine, the input port bus it serves."""
    classes = {}
    details = {}
    ports = {}
    for cell in sorted(counted):
        if cell not in kinds.components:
            raise CensusError(f"hold cell {cell} is not in the layout")
        ends = hold_ends(kinds, cell, counted)
        details[cell] = ends
        if level != ENGINE:
            classes[cell] = hold_class(kinds, ends)
            continue
        place = link_of.get(cell)
        if place == "first":
            classes[cell] = SCAN_IN
        elif place == "last":
            classes[cell] = SCAN_OUT
        elif place:
            classes[cell] = f"scan link {place}"
        else:
            port = source_port(kinds, cell)
            if port and DATA_PORT.match(port):
                classes[cell] = DATA_INPUTS
                ports[cell] = BIT_INDEX.sub("", port)
            elif port and port.startswith("scan_in"):
                classes[cell] = SCAN_IN
            elif port == "ret_ready":
                classes[cell] = RET_READY
            else:
                classes[cell] = OTHER_ENDS
    return classes, details, ports


def hold_classes(level, netlist, counted, record=None):
    """Class the counted hold cells of a layout as the census does; the engine's classes need its chain record."""
    kinds = Kinds(netlist)
    link_of = {}
    if level == ENGINE and counted:
        if record is None:
            raise CensusError("the engine's classes need its chain record")
        link_of = measure_links(kinds, record, record["phase"], set(counted))[3]
    return classify(level, kinds, counted, link_of)[0]


def ordered(level, classes):
    found = set(classes)
    names = level_classes(level)
    return list(names) + sorted(found - set(names))


def tally(cells, classes, lef, masters):
    table = {}
    for cell in cells:
        entry = table.setdefault(classes[cell], {"cells": 0, "area_um2": 0.0})
        entry["cells"] += 1
        entry["area_um2"] += area_of(lef, masters[cell])
    return table


# Functional hold cells by group

class Groups:
    """Name the bus or single end that each functional hold cell serves. A cell before a logic input serves
    the ends that the logic reaches, as far as the next register, memory, engine or port."""

    def __init__(self, kinds):
        self.kinds = kinds
        self.cones = {}

    def is_end(self, instance):
        if instance == "PIN" or self.kinds.is_block(instance):
            return True
        master = self.kinds.master(instance)
        return bool(FLOP.match(master) or CLOCK_GATE.match(master))

    def key(self, instance, pin):
        if instance == "PIN":
            return BIT_INDEX.sub("[*]", pin)
        if self.kinds.is_block(instance):
            return f"{instance}/{BIT_INDEX.sub('[*]', pin)}"
        return f"{FLOP_SUFFIX.sub('', BIT_INDEX.sub('[*]', instance))}/{pin}"

    def cone(self, instance):
        """Collect the ends that a logic cell reaches, or None where the cone is too wide to name."""
        if instance in self.cones:
            return self.cones[instance]
        netlist = self.kinds.netlist
        found = set()
        seen = {instance}
        stack = [instance]
        while stack:
            current = stack.pop()
            for pin in self.kinds.outputs(current):
                for sink, sink_pin in netlist.sinks.get(netlist.pin_net.get((current, pin)), []):
                    if self.is_end(sink):
                        found.add((sink, sink_pin))
                    elif sink not in seen:
                        seen.add(sink)
                        stack.append(sink)
            if len(seen) > CONE_LIMIT:
                found = None
                break
        self.cones[instance] = found
        return found

    def group(self, ends):
        """Return a cell's group, whether it reaches its ends through logic, and the pins to time."""
        keys = set()
        pins = []
        through = False
        for instance, pin in ends:
            name = pin if instance == "PIN" else f"{instance}/{pin}"
            if self.is_end(instance):
                keys.add(self.key(instance, pin))
                pins.append({"pin": name, "port": instance == "PIN", "through": False})
                continue
            through = True
            pins.append({"pin": name, "port": False, "through": True})
            reached = self.cone(instance)
            if reached is None:
                keys.add(f"logic beyond {CONE_LIMIT} cells from {name}")
            else:
                keys.update(self.key(*end) for end in reached)
        if not keys:
            return "no end", through, pins
        return " + ".join(sorted(keys)), through, pins


def functional_groups(groups, cells, stage_of, stage_labels, lef, masters):
    """Count the functional hold cells by pass and group, with each cell's pins for the timing trace."""
    by_pass = {}
    for cell, (how, ends) in sorted(cells.items()):
        label, through, pins = groups.group(ends)
        entry = by_pass.setdefault(stage_of[cell], {}).setdefault(
            label, {"cells": 0, "named": 0, "by_master": 0, "through_logic": 0, "area_um2": 0.0, "members": []})
        entry["cells"] += 1
        entry["named" if how == NAMED else "by_master"] += 1
        entry["through_logic"] += through
        entry["area_um2"] += area_of(lef, masters[cell])
        entry["members"].append({"cell": cell, "counted": how, "ends": pins})
    ordered_passes = {}
    for label in stage_labels:
        if label in by_pass:
            ordered_passes[label] = dict(sorted(by_pass[label].items(), key=lambda item: (-item[1]["cells"], item[0])))
    return {"minimum": GROUP_MINIMUM, "by_pass": ordered_passes}


# Clock trees

class ClockTrace:
    """Follow a clock pin back to its ports through buffers, inverters, clock gates and muxes."""

    def __init__(self, kinds, ports):
        self.kinds = kinds
        self.ports = set(ports)
        self.reach = {}
        self.paths = {}

    def driver(self, net):
        return self.kinds.netlist.driver.get(net)

    def clock_inputs(self, instance):
        master = self.kinds.master(instance)
        if self.kinds.is_block(instance) or FLOP.match(master):
            return []
        if CLOCK_GATE.match(master):
            return ["CLK"]
        return self.kinds.inputs(instance)

    def input_net(self, instance, pin):
        return self.kinds.netlist.pin_net.get((instance, pin))

    def reaches(self, net):
        """Tell whether a net reaches one of the ports through cells that can carry a clock."""
        if net in self.reach:
            return self.reach[net]
        self.reach[net] = False
        driver = self.driver(net)
        result = False
        if driver is None:
            result = any(instance == "PIN" and pin in self.ports
                         for instance, pin in self.kinds.netlist.design["nets"].get(net, []))
        elif driver[0] == "PIN":
            result = driver[1] in self.ports
        else:
            result = any(self.reaches(self.input_net(driver[0], pin)) for pin in self.clock_inputs(driver[0])
                         if self.input_net(driver[0], pin))
        self.reach[net] = result
        return result

    def path(self, net):
        """List the nets from a clock net back to its port, leaf first."""
        if net in self.paths:
            return self.paths[net]
        walk = []
        current = net
        while True:
            if current in self.paths:
                walk.extend(self.paths[current])
                break
            walk.append(current)
            driver = self.driver(current)
            if driver is None or driver[0] == "PIN":
                if not self.reaches(current):
                    raise CensusError(f"clock net {net} ends at {driver[1] if driver else 'no driver'}, "
                                      f"not at {' or '.join(sorted(self.ports))}")
                break
            instance = driver[0]
            nets = sorted({self.input_net(instance, pin) for pin in self.clock_inputs(instance)
                           if self.input_net(instance, pin) and self.reaches(self.input_net(instance, pin))})
            if len(nets) != 1:
                raise CensusError(f"clock net {net}: {instance} ({self.kinds.master(instance)}) has "
                                  f"{len(nets)} inputs from {' or '.join(sorted(self.ports))}")
            if len(walk) > 200:
                raise CensusError(f"clock net {net} runs through more than 200 cells")
            current = nets[0]
        self.paths[net] = tuple(walk)
        return self.paths[net]


def clock_nets(kinds, ports):
    """Collect every net on the way from a clock pin back to a clock port."""
    trace = ClockTrace(kinds, ports)
    netlist = kinds.netlist
    starts = []
    for instance in netlist.design["components"]:
        if kinds.is_block(instance):
            starts += [(instance, pin) for pin in kinds.inputs(instance) if pin.endswith("clk")]
        elif "CLK" in kinds.inputs(instance):
            starts.append((instance, "CLK"))
    nets = set()
    stack = [netlist.pin_net.get(pin) for pin in starts]
    while stack:
        net = stack.pop()
        if net is None or net in nets or not trace.reaches(net):
            continue
        nets.add(net)
        driver = netlist.driver.get(net)
        if driver and driver[0] != "PIN":
            stack += [trace.input_net(driver[0], pin) for pin in trace.clock_inputs(driver[0])]
    return nets


# Scan links

def link_path(kinds, start, target):
    """Find the single-input cells between a net and a sink pin, or None."""
    netlist = kinds.netlist
    came = {start: None}
    queue = [start]
    while queue:
        net = queue.pop(0)
        for instance, pin in netlist.sinks.get(net, []):
            if (instance, pin) == target:
                cells = []
                while came[net] is not None:
                    cell, net = came[net]
                    cells.append(cell)
                return cells[::-1]
            if instance != "PIN" and kinds.is_single_input(instance):
                output = kinds.output_net(instance)
                if output and output not in came:
                    came[output] = (instance, net)
                    queue.append(output)
    return None


def link_kind(first, second):
    if first[0] == second[0]:
        return LINK_KINDS[0]
    if len(first) > 1 and len(second) > 1 and first[1] == second[1]:
        return LINK_KINDS[1]
    return LINK_KINDS[2]


def parting_level(first, second):
    """Count the levels above the leaf at which two clock paths meet."""
    common = set(second)
    return next((index for index, net in enumerate(first) if net in common), None)


def measure_links(kinds, record, shift_clock, counted):
    """Count the chains' links by kind and the counted cells on them, and give each such cell its link: first,
    last, or the kind of a link between flops."""
    netlist = kinds.netlist
    trace = ClockTrace(kinds, [shift_clock])
    links = {kind: {"links": 0, "hold_cells": 0, "links_with_hold_cells": 0, "other_cells": 0}
             for kind in LINK_KINDS}
    levels = {}
    ends = {"first": {"links": 0, "hold_cells": 0, "other_cells": 0},
            "last": {"links": 0, "hold_cells": 0, "other_cells": 0}}
    link_of = {}
    for chain in record["chains"]:
        flops = chain["flops"]
        for flop in flops:
            if (flop, "SI") not in netlist.pin_net:
                raise CensusError(f"chain {chain['name']}: {flop} has no scan input in the layout")
        paths = [trace.path(netlist.pin_net[(flop, "CLK")]) for flop in flops]
        steps = [("first", netlist.design["pins"][chain["input"]]["net"], (flops[0], "SI"), None)]
        for index in range(len(flops) - 1):
            steps.append(("inner", netlist.flop_output(flops[index]), (flops[index + 1], "SI"), index))
        steps.append(("last", netlist.flop_output(flops[-1]), ("PIN", chain["output"]), None))
        for place, start, target, index in steps:
            cells = link_path(kinds, start, target) if start else None
            if cells is None:
                raise CensusError(f"chain {chain['name']}: no path from net {start} to {'/'.join(target)}")
            held = [cell for cell in cells if cell in counted]
            if place == "inner":
                kind = link_kind(paths[index], paths[index + 1])
                entry = links[kind]
                level = parting_level(paths[index], paths[index + 1])
                level_entry = levels.setdefault(level, {"links": 0, "hold_cells": 0})
                level_entry["links"] += 1
                level_entry["hold_cells"] += len(held)
            else:
                kind = place
                entry = ends[place]
            for cell in held:
                link_of.setdefault(cell, kind)
            entry["links"] += 1
            entry["hold_cells"] += len(held)
            entry["other_cells"] += len(cells) - len(held)
            if place == "inner" and held:
                entry["links_with_hold_cells"] += 1
    return links, ends, levels, link_of


# Cells that layout added

def scan_enable_cells(kinds, port):
    """Find the single-input cells whose input goes back to the scan enable port through such cells."""
    netlist = kinds.netlist
    found = set()
    roots = {}

    def root(net, depth=0):
        if net in roots:
            return roots[net]
        roots[net] = None
        driver = netlist.driver.get(net)
        result = None
        if driver is None:
            result = next((pin for instance, pin in netlist.design["nets"].get(net, []) if instance == "PIN"), None)
        elif driver[0] == "PIN":
            result = driver[1]
        elif kinds.is_single_input(driver[0]) and depth < 200:
            result = root(netlist.pin_net.get((driver[0], kinds.inputs(driver[0])[0])), depth + 1)
        roots[net] = result
        return result

    for instance in netlist.design["components"]:
        if kinds.is_single_input(instance):
            net = netlist.pin_net.get((instance, kinds.inputs(instance)[0]))
            if net and root(net) == port:
                found.add(instance)
    return found


def added_class(name, master, counted, clock_cells, enable_cells, eco):
    if name in counted:
        return "hold cells"
    if name in clock_cells:
        return "clock tree"
    if name in enable_cells:
        return "scan enable tree"
    if TIE.match(master):
        return "tie cells"
    for label, pattern, _ in NAME_PATTERNS:
        if pattern.match(name):
            return f"{label} cells"
    if eco:
        return "the ECO's registers and other cells"
    return "others"


def measure_added(kinds, netlist_cells, synthesized, lef, counted, clock_ports, enable_port, eco_start):
    ports = [port for port in clock_ports if port in kinds.netlist.design["pins"]]
    clock = clock_nets(kinds, ports)
    clock_cells = {kinds.netlist.driver[net][0] for net in clock if kinds.netlist.driver.get(net)
                   and kinds.netlist.driver[net][0] != "PIN"}
    enable_cells = scan_enable_cells(kinds, enable_port)
    table = {}
    examples = {}
    for name, master in sorted(netlist_cells.items()):
        if name in synthesized:
            continue
        view = lef.get(master)
        if view is None:
            raise CensusError(f"no LEF for {master} ({name})")
        if any(word in view["class"] for word in PHYSICAL):
            continue
        origin = "ECO" if eco_start is not None and name not in eco_start else "layout"
        kind = added_class(name, master, counted, clock_cells, enable_cells, origin == "ECO")
        entry = table.setdefault(kind, {}).setdefault(origin, {"cells": 0, "area_um2": 0.0})
        entry["cells"] += 1
        entry["area_um2"] += area_of(lef, master)
        examples.setdefault(kind, name)
    return table, examples


# Tables

def print_table(title, header, rows, left=1):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    print(f"\n{title}")
    for row in [header] + rows:
        cells = [str(value).ljust(widths[index]) if index < left else str(value).rjust(widths[index])
                 for index, value in enumerate(row)]
        print("  " + "  ".join(cells))
    print(flush=True)


def class_rows(table, names):
    return [[name, table.get(name, {}).get("cells", 0), f"{table.get(name, {}).get('area_um2', 0.0):.1f}"]
            for name in names]


def total(table, key="cells"):
    return sum(entry[key] for entry in table.values())


def counts_text(table):
    return ", ".join(f"{name} {count}" for name, count in table.items())


def print_figures(figures, stage_labels):
    level = figures["level"]
    hold = figures["hold_cells"]
    names = hold["classes"]
    rows = class_rows(hold["by_class"], names)
    rows.append(["all counted hold cells", hold["counted"], f"{hold['area_um2']:.1f}"])
    print_table(f"Hold cells of {level} on the one count, by class", ["class", "cells", "area um2"], rows)
    print(f"  {hold['named']} cells are named hold*, {hold['named_resized']} of them now on other masters "
          f"({counts_text(hold['named_masters']) or 'none'}); {hold['by_master']} other cells are on hold cell "
          f"masters ({counts_text(hold['by_master_names']) or 'none'}).")
    print(f"  {hold['scan']} cells serve the scan path and {hold['functional']} functional ends.")
    if level == ENGINE:
        rows = class_rows(hold["by_port"], list(hold["by_port"]))
        print_table("Data input cells by port", ["port", "cells", "area um2"], rows)
        rows = [[name, count] for name, count in hold["other_by_group"].items()]
        if rows:
            print_table(f"Cells of {RET_READY} and the other functional ends by bus", ["bus", "cells"], rows)

    header = ["stage", "cells", "area um2"] + [name.replace("scan input", "SI").replace("scan link ", "link ")
                                               for name in names]
    rows = []
    for label in stage_labels:
        table = hold["by_stage"].get(label, {})
        rows.append([label, total(table), f"{total(table, 'area_um2'):.1f}"]
                    + [table.get(name, {}).get("cells", 0) for name in names])
    print_table("Counted hold cells by the stage that added them", header, rows)
    if hold["returned_to_layout"]:
        print(f"  {hold['returned_to_layout']} counted cells left the layout for a stage and came back; "
              f"each counts from its return.")

    compared = figures["hold_list"]
    if compared is not None:
        missing = compared["counted_not_listed"]
        print(f"  The hold cell list names {compared['listed']} cells and the count takes {compared['counted']}: "
              f"{compared['listed_and_counted']} of the list and {len(missing['names'])} more "
              f"({missing[NAMED]} named hold*, {missing[BY_MASTER]} on hold cell masters alone); "
              f"{len(compared['listed_not_counted'])} listed names are not counted"
              + (f", such as {compared['listed_not_counted'][0]}." if compared["listed_not_counted"] else "."))

    links = figures["scan_links"]
    rows = [[kind, entry["links"], entry["links_with_hold_cells"], entry["hold_cells"], entry["other_cells"]]
            for kind, entry in links["by_kind"].items()]
    rows.append(["all links between flops"] + [total(links["by_kind"], key) for key in
                                               ("links", "links_with_hold_cells", "hold_cells", "other_cells")])
    rows.append(["first links (scan input port to flop)", links["first"]["links"], "", links["first"]["hold_cells"],
                 links["first"]["other_cells"]])
    rows.append(["last links (flop to scan output port)", links["last"]["links"], "", links["last"]["hold_cells"],
                 links["last"]["other_cells"]])
    print_table(f"Scan links by where the two flops' clocks part on the {links['shift_clock']} tree",
                ["link", "links", "with hold cells", "hold cells", "other cells"], rows)
    rows = [[depth, entry["links"], entry["hold_cells"]] for depth, entry in links["by_level"].items()]
    print_table("Links between flops by the level above the leaf at which their clocks meet",
                ["level", "links", "hold cells"], rows)
    print(f"  {links['on_links']} counted cells sit on scan links.")

    rows = []
    groups = figures["functional_groups"]
    for label, table in groups["by_pass"].items():
        small = [entry for entry in table.values() if entry["cells"] < groups["minimum"]]
        for name, entry in table.items():
            if entry["cells"] >= groups["minimum"]:
                rows.append([label, name, entry["cells"], entry["named"], entry["by_master"], entry["through_logic"],
                             f"{entry['area_um2']:.1f}"])
        if small:
            rows.append([label, f"{len(small)} smaller groups", sum(entry["cells"] for entry in small),
                         sum(entry["named"] for entry in small), sum(entry["by_master"] for entry in small),
                         sum(entry["through_logic"] for entry in small),
                         f"{sum(entry['area_um2'] for entry in small):.1f}"])
    every = [entry for table in groups["by_pass"].values() for entry in table.values()]
    rows.append(["all passes", "all groups", sum(entry["cells"] for entry in every),
                 sum(entry["named"] for entry in every), sum(entry["by_master"] for entry in every),
                 sum(entry["through_logic"] for entry in every), f"{sum(entry['area_um2'] for entry in every):.1f}"])
    print_table(f"Functional hold cells by pass and group, groups of {groups['minimum']} or more by name",
                ["pass", "group", "cells", "named", "master only", "through logic", "area um2"], rows, left=2)

    added = figures["added_cells"]
    origins = added["origins"]
    header = ["class"] + [f"{origin} {column}" for origin in origins for column in ("cells", "area um2")] + ["example"]
    rows = []
    for kind, by_origin in added["by_class"].items():
        row = [kind]
        for origin in origins:
            entry = by_origin.get(origin, {"cells": 0, "area_um2": 0.0})
            row += [entry["cells"], f"{entry['area_um2']:.1f}"]
        rows.append(row + [added["examples"][kind]])
    totals = ["all added cells"]
    for origin in origins:
        totals += [sum(by_origin.get(origin, {}).get("cells", 0) for by_origin in added["by_class"].values()),
                   f"{sum(by_origin.get(origin, {}).get('area_um2', 0.0) for by_origin in added['by_class'].values()):.1f}"]
    rows.append(totals + [""])
    print_table("Cells that the synthesized netlist lacks, taps and fillers left out", header, rows)
    for label, meaning in added["patterns"].items():
        if f"{label} cells" in added["by_class"]:
            print(f"  {label}N: {meaning}")
    print(flush=True)


def main():
    parser = argparse.ArgumentParser(description="Count a routed level's hold cells by class and by pass, its scan "
                                                 "links by clock tree, and the cells that layout added.")
    parser.add_argument("level", choices=(ENGINE, TOP))
    parser.add_argument("--def", dest="def_path", required=True, help="final layout (final.def)")
    parser.add_argument("--netlist", required=True, help="final netlist without taps and fillers (final.v)")
    parser.add_argument("--hold-buffers", help="hold cell list (hold_buffers.txt) to compare with the count")
    parser.add_argument("--chains", required=True, help="scan chain record (scan_chains.json)")
    parser.add_argument("--stages", nargs="+", required=True,
                        help="DEFs of the successive stages in order, from one before any repair (such as "
                             "3_place.def) to the final one")
    parser.add_argument("--synth", required=True, help="synthesized netlist (1_synth.v)")
    parser.add_argument("--eco-start", help="layout that an ECO began from; cells it lacks count as the ECO's")
    parser.add_argument("--lef", nargs="*", default=None,
                        help="LEF files beyond the kit's (default for the top build/prs_engine/prs_engine.lef)")
    parser.add_argument("--clock-ports", nargs="+", default=list(CLOCK_PORTS))
    parser.add_argument("--out", help="JSON file of the figures (default build/checks/hold_census/LEVEL.json)")
    args = parser.parse_args()
    try:
        return census(args)
    except (CensusError, OSError) as error:
        print(f"hold_census: FAIL  {error}", flush=True)
        return 1


def census(args):
    sys.setrecursionlimit(20000)
    level = args.level
    inputs = {"def": args.def_path, "netlist": args.netlist, "hold list": args.hold_buffers,
              "chain record": args.chains, "synthesized netlist": args.synth}
    for what, path in inputs.items():
        if path is not None:
            require(path, what)
    for path in args.stages:
        require(path, "stage DEF")
    if args.eco_start:
        require(args.eco_start, "ECO start DEF")
    lefs = sorted(glob.glob(os.path.join(PLATFORM, "lef", "*.lef")))
    if not lefs:
        raise CensusError(f"no LEF files in {PLATFORM}/lef")
    if args.lef is not None:
        extra_lefs = args.lef
    else:
        extra_lefs = [os.path.join(ROOT, "build", ENGINE, f"{ENGINE}.lef")] if level == TOP else []
    lefs += [require(path, "LEF") for path in extra_lefs]

    # Read the views and the layout
    say(f"{level}: reading {len(lefs)} LEF files")
    lef, _ = read_lef(lefs)
    say(f"reading {args.def_path}")
    design = read_def(args.def_path)
    unknown = sorted({component["master"] for component in design["components"].values()} - set(lef))
    if unknown:
        raise CensusError(f"no LEF for {', '.join(unknown[:4])}")
    netlist = Netlist(design, lef)
    kinds = Kinds(netlist)
    masters = {name: component["master"] for name, component in design["components"].items()}

    # Hold the netlist to the layout
    say(f"reading {args.netlist}")
    netlist_cells = read_masters(args.netlist).get(level)
    if not netlist_cells:
        raise CensusError(f"{args.netlist} holds no module {level} with instances")
    placed = {name: master for name, master in masters.items() if not is_physical(lef, master)}
    differ = sorted(name for name in set(placed) | set(netlist_cells) if placed.get(name) != netlist_cells.get(name))
    if differ:
        raise CensusError(f"the netlist and the layout differ in {len(differ)} instances, such as {differ[0]}")
    say(f"{len(netlist_cells)} cells in the netlist, the same in the layout beside "
        f"{len(masters) - len(placed)} taps and fillers")
    say(f"reading {args.synth}")
    synthesized = read_masters(args.synth).get(level)
    if not synthesized:
        raise CensusError(f"{args.synth} holds no module {level} with instances")

    # Count the hold cells, and hold the list to the count where one is given
    counted = hold_count(placed, lef)
    named = [name for name, how in counted.items() if how == NAMED]
    say(f"{len(counted)} hold cells on the one count: {len(named)} named hold*, "
        f"{len(counted) - len(named)} others on hold cell masters")
    compared = None
    if args.hold_buffers:
        compared = compare_list(read_hold_list(args.hold_buffers), counted)
        say(f"{args.hold_buffers} names {compared['listed']} cells, {len(compared['counted_not_listed']['names'])} "
            f"counted cells are not in it and {len(compared['listed_not_counted'])} of its names are not counted")

    # Read the chains
    record = read_chains(args.chains, netlist)
    shift_clock = record["phase"]
    enable = record.get("enable", "test_scan_en")
    if enable not in design["pins"]:
        raise CensusError(f"the scan enable {enable} is no port of the layout")
    say(f"{len(record['chains'])} chains of {sum(len(chain['flops']) for chain in record['chains'])} flops on "
        f"{shift_clock}, scan enable {enable}")

    # Read the stages, each with its own count
    stage_labels = label_stages(args.stages)
    stages = []
    for label, path in zip(stage_labels, args.stages):
        stage_counted = hold_count(read_components(path), lef)
        say(f"stage {label}: {len(stage_counted)} hold cells on the count")
        stages.append((label, set(stage_counted)))
    eco_start = None
    if args.eco_start:
        say(f"reading the components of the ECO's start {args.eco_start}")
        eco_start = set(read_components(args.eco_start))

    # Class the scan links by the clock tree
    say(f"tracing the scan links and the {shift_clock} tree")
    links, link_ends, levels, link_of = measure_links(kinds, record, shift_clock, set(counted))

    # Class the hold cells
    say("following each hold cell to the pins it drives" + (" and back to its start" if level == ENGINE else ""))
    classes, details, ports = classify(level, kinds, counted, link_of)
    by_class = tally(counted, classes, lef, masters)
    names = ordered(level, by_class)
    scan = [cell for cell in counted if classes[cell] in scan_classes(level)]

    # Class them by pass
    say("finding the stage that added each hold cell")
    missing = [name for name in counted if name not in stages[-1][1]]
    if missing:
        raise CensusError(f"the last stage DEF lacks {len(missing)} hold cells of the layout, such as {missing[0]}; "
                          f"give the stages in order, the final one last")
    stage_of, returned = first_stages(sorted(counted), stages)

    # A cell already in the first stage may come from an earlier one, which the label says
    first = stage_labels[0]
    if any(label == first for label in stage_of.values()):
        stage_labels[0] = f"{first} or earlier"
        stage_of = {name: stage_labels[0] if label == first else label for name, label in stage_of.items()}
    by_stage = {}
    for label in stage_labels:
        cells = [name for name in counted if stage_of[name] == label]
        if cells:
            by_stage[label] = tally(cells, classes, lef, masters)

    # Group the functional hold cells by bus and pass
    say("grouping the functional hold cells by the bus or end they serve")
    groups = Groups(kinds)
    functional = {cell: (counted[cell], details[cell]) for cell in counted if classes[cell] not in scan_classes(level)}
    grouped = functional_groups(groups, functional, stage_of, stage_labels, lef, masters)
    other_by_group = {}
    if level == ENGINE:
        for cell in functional:
            if classes[cell] != DATA_INPUTS:
                label = f"{RET_READY}: {groups.group(details[cell])[0]}" if classes[cell] == RET_READY \
                    else groups.group(details[cell])[0]
                other_by_group[label] = other_by_group.get(label, 0) + 1
    by_port = tally(ports, ports, lef, masters)

    # Class the cells that layout added
    say("classing the cells that layout added")
    added, examples = measure_added(kinds, netlist_cells, synthesized, lef, set(counted), args.clock_ports, enable,
                                    eco_start)

    named_masters = {}
    by_master_names = {}
    for name, how in counted.items():
        if how == NAMED and not HOLD_MASTER.match(masters[name]):
            named_masters[masters[name]] = named_masters.get(masters[name], 0) + 1
        elif how == BY_MASTER:
            stem = next((label for label, pattern, _ in NAME_PATTERNS if pattern.match(name)), "other names")
            by_master_names[stem] = by_master_names.get(stem, 0) + 1
    figures = {
        "level": level,
        "inputs": dict(inputs, stages=dict(zip(stage_labels, args.stages)), eco_start=args.eco_start),
        "rule": "every cell named hold*, whatever its master, and every other cell of a master matching ^HB\\d",
        "hold_cells": {
            "counted": len(counted),
            "area_um2": sum(area_of(lef, masters[name]) for name in counted),
            "named": len(named),
            "named_resized": sum(named_masters.values()),
            "named_masters": dict(sorted(named_masters.items(), key=lambda item: -item[1])),
            "by_master": len(counted) - len(named),
            "by_master_names": dict(sorted(by_master_names.items(), key=lambda item: -item[1])),
            "classes": names,
            "by_class": {name: by_class[name] for name in names if name in by_class},
            "by_port": dict(sorted(by_port.items(), key=lambda item: -item[1]["cells"])),
            "other_by_group": dict(sorted(other_by_group.items(), key=lambda item: (-item[1], item[0]))),
            "by_stage": by_stage,
            "scan": len(scan),
            "scan_area_um2": sum(area_of(lef, masters[name]) for name in scan),
            "functional": len(counted) - len(scan),
            "returned_to_layout": returned,
            "cells": {name: {"class": classes[name], "counted": counted[name], "master": masters[name],
                             "stage": stage_of[name]} for name in sorted(counted)},
        },
        "hold_list": compared,
        "scan_links": {
            "shift_clock": shift_clock,
            "by_kind": links,
            "first": link_ends["first"],
            "last": link_ends["last"],
            "by_level": {str(depth): levels[depth] for depth in sorted(levels, key=lambda value: (value is None, value))},
            "on_links": len(link_of),
        },
        "functional_groups": grouped,
        "added_cells": {
            "origins": ["layout"] + (["ECO"] if eco_start is not None else []),
            "by_class": dict(sorted(added.items(), key=lambda item: -total(item[1]))),
            "examples": examples,
            "patterns": {label: meaning for label, _, meaning in NAME_PATTERNS},
        },
    }
    print_figures(figures, stage_labels)

    # Write the figures
    out = args.out or os.path.join(ROOT, "build", "checks", "hold_census", f"{level}.json")
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    with open(out, "w") as stream:
        json.dump(figures, stream, indent=1)
    say(f"wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
