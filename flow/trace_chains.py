# Scan chains traced from a netlist

import argparse
import json
import re
import sys
from collections import Counter

from design_data import load_settings

SCAN_FLOP = re.compile(r"^SDF[HL]x\d_")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_")
INVERTER = re.compile(r"^(INVx|CKINVDCx)\w+_ASAP7_")

MODULE = re.compile(r"\s*module\s+([\w$]+)")
PORT = re.compile(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*$")
ASSIGN = re.compile(r"\s*assign\s+(\\\S+\s|[\w$\[\]]+)\s*=\s*(\\\S+\s|[\w$\[\]']+)\s*$")
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
KEYWORDS = {"wire", "reg", "supply0", "supply1"}


def link_of(master):
    """Give the input pin, output pin and polarity of a cell the chains may pass through."""
    if master == "assign" or BUFFER.match(master):
        return "A", "Y", 0
    if SCAN_FLOP.match(master):
        return "SI", "QN", 1
    if INVERTER.match(master):
        return "A", "Y", 1
    return None


def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression.strip("{}").split(",") if part.strip()]
    return [expression] if expression else []


class Netlist:
    def __init__(self, path, module):
        self.masters = {}
        self.pins = {}
        self.others = {}
        self.drivers = {}
        self.ports = {"input": set(), "output": set(), "inout": set()}
        self.widths = {}
        with open(path) as stream:
            text = re.sub(r"//[^\n]*", "", stream.read())

        # Keep the statements of the one module
        modules = re.split(r"\bendmodule\b", text)
        bodies = {MODULE.search(body).group(1): body for body in modules if MODULE.search(body)}
        if module is None and len(bodies) == 1:
            module = next(iter(bodies))
        if module not in bodies:
            sys.exit(f"trace_chains: {path} has modules {', '.join(bodies)}, name one with --module")
        self.name = module

        # Read the ports, assigns and cells
        for statement in bodies[module].split(";")[1:]:
            found = PORT.match(statement)
            if found:
                direction, high, low, name = found.groups()
                if high is None:
                    self.ports[direction].add(name)
                else:
                    bits = range(min(int(high), int(low)), max(int(high), int(low)) + 1)
                    self.ports[direction].update(f"{name}[{bit}]" for bit in bits)
                    self.widths[name] = len(bits)
                continue

            # Take an assign as a buffer without a cell
            found = ASSIGN.match(statement)
            if found:
                target, source = (name.strip() for name in found.groups())
                self.connect(f"assign {target}", "assign", "A", source)
                self.connect(f"assign {target}", "assign", "Y", target)
                continue

            found = INSTANCE.match(statement)
            if found and found.group(1) not in KEYWORDS:
                master, instance, connections = found.groups()
                for pin, expression in PIN.findall(connections):
                    for net in net_names(expression):
                        self.connect(instance.lstrip("\\"), master, pin, net)

    def connect(self, instance, master, pin, net):
        self.masters[instance] = master
        self.pins.setdefault(instance, {})[pin] = net
        link = link_of(master)
        if link and pin == link[1]:
            self.drivers.setdefault(net, []).append(instance)
        elif not link:
            self.others.setdefault(net, []).append(f"{master} {instance}.{pin}")

    def scan_flops(self):
        return [name for name, master in self.masters.items() if SCAN_FLOP.match(master)]

    def trace_back(self, net, sink, problems):
        """Walk back from a scan input or output to the flop or port that feeds it."""
        inversions = 0
        cells = []
        while True:
            if net in self.ports["input"]:
                return net, inversions, cells
            if "'" in net:
                problems.append(f"{sink} is tied to {net}")
                return None
            drivers = self.drivers.get(net, [])
            if len(drivers) > 1:
                problems.append(f"net {net} before {sink} has {len(drivers)} drivers: {', '.join(drivers)}")
                return None
            if not drivers:
                others = self.others.get(net, [])
                if others:
                    problems.append(f"net {net} before {sink} comes from a cell the trace does not "
                                    f"understand, one of {', '.join(others[:3])}")
                else:
                    problems.append(f"net {net} before {sink} has no driver")
                return None
            driver = drivers[0]
            master = self.masters[driver]
            if SCAN_FLOP.match(master):
                return driver, inversions, cells
            if driver in cells:
                problems.append(f"buffers {', '.join(cells)} before {sink} form a loop")
                return None
            cells.append(driver)
            inversions += link_of(master)[2]
            net = self.pins[driver]["A"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--module")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    scan = load_settings(args.settings)["scan"]
    netlist = Netlist(args.netlist, args.module)
    flops = netlist.scan_flops()
    count = netlist.widths.get(scan["inputs"], 0)
    print(f"trace_chains: {netlist.name} has {len(flops)} scan flops and {count} scan inputs", flush=True)
    if count == 0 or netlist.widths.get(scan["outputs"]) != count:
        sys.exit(f"trace_chains: FAIL {netlist.name} needs as many {scan['outputs']} as {scan['inputs']} ports")

    # Find what feeds every scan input and every chain output
    problems = []
    following = {}
    sinks = [(flop, netlist.pins[flop].get("SI")) for flop in flops]
    sinks += [(f"{scan['outputs']}[{index}]",) * 2 for index in range(count)]
    for sink, net in sinks:
        if net is None:
            problems.append(f"{sink} has no scan input connected")
            continue
        traced = netlist.trace_back(net, sink, problems)
        if traced is None:
            continue
        source, inversions, cells = traced
        if source in following:
            problems.append(f"{source} feeds both {following[source][0]} and {sink}")
            continue
        following[source] = (sink, inversions, cells)

    # Walk each chain from its input port
    chains = []
    placed = set()
    for index in range(count):
        scan_in = f"{scan['inputs']}[{index}]"
        scan_out = f"{scan['outputs']}[{index}]"
        order = []
        inversions = 0
        cells = Counter()
        element = scan_in
        while element in following:
            element, steps, passed = following[element]
            inversions += steps
            cells.update(netlist.masters[name] for name in passed)
            if element in netlist.ports["output"]:
                break
            order.append(element)
            placed.add(element)
            inversions += 1
        if element != scan_out:
            problems.append(f"chain_{index} from {scan_in} stops at {element} after {len(order)} flops "
                            f"and does not reach {scan_out}")
            continue
        chains.append({
            "name": f"chain_{index}",
            "input": scan_in,
            "output": scan_out,
            "length": len(order),
            "phase": scan["clock"],
            "inverted": inversions % 2 == 1,
            "flops": order,
        })
        listed = ", ".join(f"{number} {master}" for master, number in sorted(cells.items())) or "no cells"
        print(f"trace_chains: chain_{index} {scan_in} to {scan_out}: {len(order)} flops, "
              f"{'inverting' if inversions % 2 else 'not inverting'}, through {listed}", flush=True)

    # Name the loops among the flops that no chain reached
    left = [flop for flop in flops if flop not in placed]
    reported = set()
    for flop in left:
        if flop in reported:
            continue
        ring = [flop]
        while ring[-1] in following and following[ring[-1]][0] in netlist.masters:
            ring.append(following[ring[-1]][0])
            if ring[-1] == flop:
                problems.append(f"loop of {len(ring) - 1} flops through {', '.join(ring[:-1][:4])}")
                reported.update(ring)
                break
    stray = [flop for flop in left if flop not in reported]
    if stray:
        problems.append(f"{len(stray)} scan flops are on no chain: {', '.join(stray[:5])}")

    # Stop on any fault
    if problems:
        for problem in problems:
            print(f"trace_chains: {problem}")
        print(f"trace_chains: FAIL {len(problems)} faults in the chains of {netlist.name}", flush=True)
        sys.exit(1)

    # Write the chains as scan stitching does
    with open(args.out, "w") as stream:
        json.dump({
            "design": netlist.name,
            "phase": scan["clock"],
            "enable": scan["enable"],
            "note": "Each scan flop passes its scan input on to QN inverted, and a chain's polarity "
                    "also counts every inverter on its path.",
            "chains": chains,
        }, stream, indent=1)
        stream.write("\n")
    lengths = [chain["length"] for chain in chains]
    print(f"trace_chains: {len(flops)} flops in {len(chains)} chains of {min(lengths)} to {max(lengths)} "
          f"on {scan['clock']}, written to {args.out}")


if __name__ == "__main__":
    main()
