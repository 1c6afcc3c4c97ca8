#!/usr/bin/env python3
# Cell models from Liberty

import argparse
import glob
import gzip
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIBRARY_DIR = os.path.join(PLATFORM, "lib", "NLDM")
THRESHOLDS = ("LVT", "SLVT", "RVT")

HEADER = re.compile(r"^\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "logic", "endmodule"}

PIN_KEYS = {"direction", "function", "state_function", "internal_node", "clock"}
STORAGE_KEYS = {"clocked_on", "next_state", "clear", "preset", "clear_preset_var1",
                "clear_preset_var2", "data_in", "enable"}


def default_libraries():
    """Take the kit's slow-corner Liberty of every threshold the flow can use."""
    paths = []
    for threshold in THRESHOLDS:
        paths += sorted(glob.glob(os.path.join(LIBRARY_DIR, f"asap7sc7p5t_*_{threshold}_SS_nldm_*.lib*")))
    return paths


class Cell:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.area = 0.0
        self.gate = None
        self.pins = {}
        self.storage = None

    def inputs(self):
        return [name for name, pin in self.pins.items() if pin.get("direction") == "input"]

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin.get("direction") == "output"]

    def is_sequential(self):
        return self.storage is not None or self.gate is not None


def read_liberty(paths, wanted=None):
    """Read cells from Liberty files, keeping only the wanted cells if a list is given."""
    cells = {}
    for path in paths:
        if wanted is not None and set(wanted) <= set(cells):
            break
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            depth = 0
            cell = None
            group = None
            group_depth = 0
            for line in stream:
                header = HEADER.match(line)
                if header:
                    kind, argument = header.groups()
                    name = argument.strip('"')
                    if depth == 1 and kind == "cell":
                        keep = (wanted is None or name in wanted) and name not in cells
                        cell = Cell(name, path) if keep else None
                        if cell is not None:
                            cells[name] = cell
                    elif cell is not None and depth == 2:
                        group = None
                        if kind == "pin":
                            group = cell.pins.setdefault(name, {})
                        elif kind in ("ff", "latch"):
                            names = [word.strip().strip('"') for word in argument.split(",")]
                            cell.storage = {"kind": kind, "names": names}
                            group = cell.storage
                        group_depth = depth + 1
                elif cell is not None:
                    attribute = ATTRIBUTE.match(line)
                    if attribute is not None:
                        key, value = attribute.groups()
                        value = value.strip()
                        if depth == 2 and key == "area":
                            cell.area = float(value)
                        elif depth == 2 and key == "clock_gating_integrated_cell":
                            cell.gate = value
                        elif group is not None and depth == group_depth:
                            if group is cell.storage and key in STORAGE_KEYS:
                                group[key] = value
                            elif group is not cell.storage and key in PIN_KEYS:
                                group[key] = value

                depth += line.count("{") - line.count("}")
                if depth <= 1:
                    cell = None
                if depth < group_depth:
                    group = None
    return cells


# Boolean functions

TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def tokenize(text):
    tokens = []
    for name, constant, symbol in TOKEN.findall(text):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol.strip():
            tokens.append(("op", symbol))
    return tokens


def parse_function(text):
    """Parse a Liberty function into a tree of tuples."""
    tokens = tokenize(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        token = peek()
        position += 1
        return token

    def starts_operand(token):
        return token[0] in ("name", "const") or token in (("op", "("), ("op", "!"))

    def parse_or():
        node = parse_xor()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_not()
        while True:
            if peek() in (("op", "*"), ("op", "&")):
                take()
            elif not starts_operand(peek()):
                return node
            node = ("and", node, parse_not())

    def parse_not():
        if peek() == ("op", "!"):
            take()
            return ("not", parse_not())
        node = parse_atom()
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def parse_atom():
        kind, value = take()
        if kind == "name":
            return ("var", value)
        if kind == "const":
            return ("const", value)
        if (kind, value) == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise ValueError(f"unbalanced parentheses in {text!r}")
            return node
        raise ValueError(f"unexpected {value!r} in {text!r}")

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"trailing text in {text!r}")
    return tree


def to_verilog(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{to_verilog(tree[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(tree[1])} {operator} {to_verilog(tree[2])})"


def evaluate(tree, values):
    """Evaluate with values 0, 1 or None for unknown."""
    kind = tree[0]
    if kind == "var":
        return values.get(tree[1])
    if kind == "const":
        return tree[1]
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return None if left is None or right is None else 1
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return None if left is None or right is None else 0
    return None if left is None or right is None else left ^ right


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(child) for child in tree[1:]))


def scan_inverts(cell, output):
    """Tell whether a scan flop's output carries the complement of what its scan input shifted in."""
    storage = cell.storage
    state, complement = storage["names"]
    next_state = parse_function(storage["next_state"])
    function = parse_function(cell.pins[output]["function"])
    results = []
    for bit in (0, 1):
        stored = evaluate(next_state, {"SE": 1, "SI": bit, "D": 1 - bit})
        value = evaluate(function, {state: stored, complement: 1 - stored})
        results.append(value)
    if results == [1, 0]:
        return True
    if results == [0, 1]:
        return False
    raise ValueError(f"{cell.name}: {output} does not follow SI with SE high")


# Verilog models

def port_list(cell):
    ports = [f"  input wire {name}" for name in cell.inputs()]
    ports += [f"  output wire {name}" for name in cell.outputs()]
    return ",\n".join(ports)


def clock_gate_model(cell):
    clock = [name for name in cell.inputs() if cell.pins[name].get("clock") == "true"]
    gated = [name for name in cell.outputs() if "state_function" in cell.pins[name]]
    if not cell.gate.startswith("latch_posedge") or len(clock) != 1 or len(gated) != 1:
        raise ValueError(f"{cell.name}: clock gate of kind {cell.gate} is not modelled")
    enables = " | ".join(name for name in cell.inputs() if name != clock[0])
    return [
        "  reg enable_latched;",
        "",
        "  // Written by hand, because Liberty gives this cell only as a state table",
        "  always_latch begin",
        f"    if (!{clock[0]}) enable_latched <= {enables};",
        "  end",
        "",
        f"  assign {gated[0]} = {clock[0]} & enable_latched;",
    ]


def storage_model(cell):
    storage = cell.storage
    state, complement = storage["names"]
    lines = [f"  reg {state};"]
    used = set()
    for text in [pin.get("function", "") for pin in cell.pins.values()] + [storage.get("next_state", "")]:
        used |= variables(parse_function(text)) if text else set()
    if complement in used:
        lines.append(f"  wire {complement} = ~{state};")
    if storage["kind"] == "latch":
        enable = to_verilog(parse_function(storage["enable"]))
        data = to_verilog(parse_function(storage["data_in"]))
        lines += ["", "  always_latch begin", f"    if ({enable}) {state} <= {data};", "  end"]
        return lines

    clock = parse_function(storage["clocked_on"])
    if clock[0] == "var":
        edges = [f"posedge {clock[1]}"]
    elif clock[0] == "not" and clock[1][0] == "var":
        edges = [f"negedge {clock[1][1]}"]
    else:
        raise ValueError(f"{cell.name}: clocked on {storage['clocked_on']}")
    next_state = to_verilog(parse_function(storage["next_state"]))
    branches = []
    for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
        if key in storage:
            lines.append(f"  wire {key} = {to_verilog(parse_function(storage[key]))};")
            edges.append(f"posedge {key}")
            branches.append((key, value))
    # A clear wins over a preset unless the cell says otherwise
    if storage.get("clear_preset_var1") == "H":
        branches.reverse()
    lines += ["", f"  always @({' or '.join(edges)}) begin"]
    for index, (key, value) in enumerate(branches):
        lines.append(f"    {'if' if index == 0 else 'else if'} ({key}) {state} <= {value};")
    lines.append(f"    {'else ' if branches else ''}{state} <= {next_state};")
    lines.append("  end")
    return lines


def cell_model(cell):
    lines = [f"module {cell.name} (", port_list(cell), ");", ""]
    if cell.gate:
        lines += clock_gate_model(cell)
    else:
        if cell.storage:
            lines += storage_model(cell) + [""]
        for name in cell.outputs():
            function = cell.pins[name].get("function")
            if function is None:
                raise ValueError(f"{cell.name}: output {name} has no function")
            lines.append(f"  assign {name} = {to_verilog(parse_function(function))};")
    lines += ["", "endmodule", ""]
    return "\n".join(lines)


# Netlists

def netlist_cells(paths):
    """Return the masters instantiated in netlists and the modules that they define."""
    used = set()
    defined = set()
    for path in paths:
        with open(path) as stream:
            for line in stream:
                if line.startswith("module "):
                    defined.add(line.split()[1].split("(")[0])
                    continue
                found = INSTANCE.match(line)
                if found and found.group(1) not in KEYWORDS:
                    used.add(found.group(1))
    return used, defined


def write_models(cells, names, path, libraries):
    with open(path, "w") as stream:
        stream.write("// Cell models generated by scripts/liberty_models.py from\n")
        for library in libraries:
            stream.write(f"//   {library}\n")
        stream.write("\n")
        for name in sorted(names):
            stream.write(cell_model(cells[name]))
            stream.write("\n")


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of the kit cells that netlists use.")
    parser.add_argument("--netlist", nargs="*", default=[], help="netlists whose cells are modelled")
    parser.add_argument("--cell", nargs="*", default=[], help="more cells to model")
    parser.add_argument("--skip", nargs="*", default=[], help="modules modelled elsewhere, such as macros")
    parser.add_argument("--lib", nargs="*", help="Liberty files (default: the kit's slow corner)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    used, defined = netlist_cells(args.netlist)
    wanted = (used - defined - set(args.skip)) | set(args.cell)
    libraries = args.lib or default_libraries()
    print(f"liberty_models: {len(wanted)} cells to model from {len(libraries)} Liberty files", flush=True)
    cells = read_liberty(libraries, wanted)
    missing = sorted(wanted - set(cells))
    if missing:
        sys.exit(f"liberty_models: no Liberty for {', '.join(missing[:8])}")
    write_models(cells, wanted, args.out, libraries)
    sequential = sum(1 for name in wanted if cells[name].is_sequential())
    print(f"liberty_models: wrote {len(wanted)} models ({sequential} sequential) to {args.out}")


if __name__ == "__main__":
    main()
