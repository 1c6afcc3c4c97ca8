# Netlist, LEF and settings readers for the floorplan scripts

import json
import re

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;")
MODULE = re.compile(r"^\s*module\s+([\w$]+)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def load_settings(path):
    with open(path) as stream:
        return json.load(stream)


def read_netlist(path, top):
    """Return the instances (name, master) and the ports (name, direction, width) of the top."""
    instances = []
    ports = []
    module = None
    with open(path) as stream:
        for line in stream:
            found = MODULE.match(line)
            if found:
                module = found.group(1)
                continue
            if module != top:
                continue
            found = PORT.match(line)
            if found:
                width = 1
                if found.group(2):
                    width = abs(int(found.group(3)) - int(found.group(4))) + 1
                ports.append((found.group(5), found.group(1), width))
                continue
            found = INSTANCE.match(line)
            if found and found.group(1) not in KEYWORDS:
                name = found.group(2)
                if name.startswith("\\"):
                    name = name[1:]
                instances.append((name, found.group(1)))
    return instances, ports


def read_lef_sizes(paths):
    """Return the size in um of every macro of the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    return sizes


def snap_up(value, step):
    return round(-(-round(value / step, 6) // 1) * step, 4)


def snap_down(value, step):
    return round((round(value / step, 6) // 1) * step, 4)


def snap(value, step):
    return round(round(value / step) * step, 4)
