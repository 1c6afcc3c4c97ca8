#!/usr/bin/env python3
# Scan shift simulation

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time

from liberty_models import default_libraries, netlist_cells, read_liberty, scan_inverts, write_models

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ENGINE = "prs_engine"
TOP = "pilica_prs"
ENGINES = 4
PERIOD_PS = 5000
PHASE_STEP_PS = 1250
OBSERVE_PS = 2000
REPORTED_MISMATCHES = 3
SKIP_EVERY = 20
SKIP_FIRST = 7
SKIP_STEP = 3
NETLISTS = ["final.v", "3_place.v"]

PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
BIT = re.compile(r"^(\w+)\[(\d+)\]$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def path_in_root(path):
    return path if os.path.isabs(path) else os.path.join(ROOT, path)


def newest(level, stems):
    """Take the newest of a level's files, such as the final netlist over the placed one."""
    paths = [path_in_root(f"build/{level}/{stem}") for stem in stems]
    present = [path for path in paths if os.path.exists(path)]
    if not present:
        sys.exit(f"{os.path.basename(sys.argv[0])}: none of {', '.join(paths)}")
    return max(present, key=os.path.getmtime)


# Chain descriptions

def load_description(path):
    """Read a chain description, or a case file that names a base description and the edits to it."""
    with open(path_in_root(path)) as stream:
        data = json.load(stream)
    if "base" not in data:
        return data
    base = load_description(data["base"])
    chains = {chain["name"]: chain for chain in base["chains"]}
    for edit in data.get("swap", []):
        flops = chains[edit["chain"]]["flops"]
        first, second = edit["positions"]
        flops[first], flops[second] = flops[second], flops[first]
    for edit in data.get("move", []):
        source, target = chains[edit["from"]], chains[edit["to"]]
        moved = source["flops"][-edit["count"]:]
        del source["flops"][-edit["count"]:]
        target["flops"] += moved
    for chain in chains.values():
        chain["length"] = len(chain["flops"])
    for key, value in data.items():
        if key not in ("note", "base", "swap", "move"):
            base[key] = value
    print(f"{os.path.splitext(os.path.basename(sys.argv[0]))[0]}: {path} edits {data['base']}: {data.get('note', '')}", flush=True)
    return base


def chain_phase(description, chain):
    return chain.get("phase", description.get("phase"))


def chain_inverted(description, chain):
    """Take the chain's own polarity, else the description's rule that every flop inverts."""
    if "inverted" in chain:
        return bool(chain["inverted"])
    return len(chain["flops"]) % 2 == 1


def engine_chains_at_top(description, engine_description):
    """List the engines' chains as the top's ports see them."""
    blocks = description.get("blocks") or [
        {"instance": f"u_engine{index}", "inputs": f"scan_in_e{index}", "outputs": f"scan_out_e{index}",
         "phase": f"shift_clk_p{index}"} for index in range(ENGINES)]
    chains = []
    for block in blocks:
        for chain in engine_description["chains"]:
            input_bit = BIT.match(chain["input"])
            output_bit = BIT.match(chain["output"])
            chains.append({
                "name": f"{block['instance']}.{chain['name']}",
                "input": f"{block['inputs']}[{input_bit.group(2)}]",
                "output": f"{block['outputs']}[{output_bit.group(2)}]",
                "phase": block["phase"],
                "prefix": block["instance"],
                "flops": chain["flops"],
                "inverted": chain_inverted(engine_description, chain),
            })
    return chains


def collect_chains(level, description, engine_description):
    chains = []
    for chain in description["chains"]:
        chains.append({
            "name": chain["name"],
            "input": chain["input"],
            "output": chain["output"],
            "phase": chain_phase(description, chain),
            "prefix": None,
            "flops": chain["flops"],
            "inverted": chain_inverted(description, chain),
        })
    if level == TOP:
        chains += engine_chains_at_top(description, engine_description)
    return chains


def phase_index(level, phase):
    if level == ENGINE:
        if phase != "shift_clk":
            sys.exit(f"scan_shift: the engine shifts on shift_clk, not {phase}")
        return 0
    found = re.fullmatch(r"shift_clk_p(\d)", phase or "")
    if not found:
        sys.exit(f"scan_shift: no shift phase {phase}")
    return int(found.group(1))


# Netlists

def read_ports(path, module):
    """Read the port declarations of a netlist's module."""
    ports = []
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == module
                continue
            if not inside:
                continue
            found = PORT.match(line)
            if found:
                direction, high, low, name = found.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 0
                ports.append((direction, name, width))
            elif line.strip().startswith(("wire", "assign")) or line.startswith("endmodule"):
                break
    return ports


def read_masters(path):
    """Map each instance of each module to its master."""
    masters = {}
    module = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("module "):
                module = line.split()[1].split("(")[0]
                masters[module] = {}
                continue
            found = INSTANCE.match(line)
            if found and module is not None and found.group(1) not in ("input", "output", "wire", "module"):
                masters[module][found.group(2).lstrip("\\")] = found.group(1)
    return masters


def escaped(name):
    return f"\\{name} "


# Testbench

def hex_literal(bits):
    value = sum(bit << index for index, bit in enumerate(bits))
    return f"{len(bits)}'h{value:x}"


def write_testbench(path, top_module, ports, chains, shifts):
    phases = sorted({chain["phase_index"] for chain in chains})
    clock_of = {chain["phase_index"]: chain["phase"] for chain in chains}
    lines = [
        "// Scan shift testbench written by scripts/scan_shift.py",
        "`timescale 1ps/1ps",
        "module scan_shift_tb;",
        "",
        f"  localparam int SHIFTS = {shifts};",
        f"  localparam int CHAINS = {len(chains)};",
        "",
    ]

    # Declare the ports
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width else ""
        lines.append(f"  logic {vector}{name};")
    lines += ["", f"  {top_module} dut (.*);", ""]

    # Hold each chain's stream, its flops' polarity and its flop outputs in chain order
    lines.append("  // Streams, bit t shifted in by edge t + 1, and the same reversed")
    for index, chain in enumerate(chains):
        lines.append(f"  localparam bit [{shifts - 1}:0] STREAM_{index} = {hex_literal(chain['stream'])};")
        lines.append(f"  localparam bit [{shifts - 1}:0] REVERSED_{index} = {hex_literal(chain['stream'][::-1])};")
    lines += ["", "  // Inversions from the scan input up to each flop's output, first flop in bit 0"]
    for index, chain in enumerate(chains):
        lines.append(f"  localparam bit [{len(chain['flops']) - 1}:0] PARITY_{index} = {hex_literal(chain['parity'])};")
    lines += ["", "  // Flop outputs, first flop in bit 0"]
    for index, chain in enumerate(chains):
        prefix = f"dut.{chain['prefix']}." if chain["prefix"] else "dut."
        terms = [f"{prefix}{escaped(flop)}.{pin}" for flop, pin in reversed(list(zip(chain["flops"], chain["pins"])))]
        lines.append(f"  wire [{len(terms) - 1}:0] held_{index} = {{{', '.join(terms)}}};")
        lines.append(f"  bit [{len(terms) - 1}:0] misplaced_{index};")

    lines += [
        "",
        "  int compared [CHAINS];",
        "  int errors [CHAINS];",
        "  int snapshots [CHAINS];",
        "  int edges [4];",
        "",
        "  function automatic void compare(int chain, string name, logic got, bit want, int edge_count);",
        "    compared[chain]++;",
        "    if (got !== want) begin",
        "      errors[chain]++;",
        f"      if (errors[chain] <= {REPORTED_MISMATCHES})",
        "        $display(\"  mismatch on %s after edge %0d: got %b, expected %b\", name, edge_count, got, want);",
        "    end",
        "  endfunction",
        "",
    ]

    # Between the edges of a phase, compare its chains' outputs and flops, then drive the next bit
    for phase in phases:
        lines += [
            f"  always @(posedge {clock_of[phase]}) begin",
            f"    #{OBSERVE_PS};",
            f"    edges[{phase}]++;",
        ]
        for index, chain in enumerate(chains):
            if chain["phase_index"] != phase:
                continue
            length = len(chain["flops"])
            polarity = 1 if chain["inverted"] else 0
            lines += [
                f"    if (edges[{phase}] >= {length}) begin",
                f"      compare({index}, \"{chain['output']}\", {chain['output']}, "
                f"STREAM_{index}[edges[{phase}] - {length}] ^ 1'b{polarity}, edges[{phase}]);",
                f"      misplaced_{index} |= held_{index} ^ ({length}'(REVERSED_{index} >> (SHIFTS - edges[{phase}])) ^ PARITY_{index});",
                f"      snapshots[{index}]++;",
                "    end",
                f"    if (edges[{phase}] < SHIFTS) {chain['input']} = STREAM_{index}[edges[{phase}]];",
            ]
        lines += ["  end", ""]

    # Pulse every phase once in a tester cycle, each for two steps. Each phase also misses
    # a pulse of its own now and then, so that a chain on another phase falls out of step.
    lines += [
        "  task automatic tester_cycle(int cycle);",
        "    for (int step = 0; step < 4; step++) begin",
    ]
    for phase in phases:
        clock = clock_of[phase]
        lines += [
            f"      if (step == {(phase + 2) % 4}) {clock} = 1'b0;",
            f"      if (step == {phase} && cycle > 0 && cycle % {SKIP_EVERY} != {SKIP_FIRST + SKIP_STEP * phase}) {clock} = 1'b1;",
        ]
    lines += [
        f"      #{PHASE_STEP_PS};",
        "    end",
        "  endtask",
        "",
        "  initial begin",
    ]

    # Set every input, test mode on, scan enable off
    for direction, name, width in ports:
        if direction == "input":
            lines.append(f"    {name} = '0;")
    lines.append("    test_mode = 1'b1;")
    for name in ("rst_n", "cfg_rst_n"):
        if any(port == name for _, port, _ in ports):
            lines.append(f"    {name} = 1'b1;")
    for index, chain in enumerate(chains):
        lines.append(f"    {chain['input']} = STREAM_{index}[0];")
    lines += [
        "",
        "    // Raise scan enable in a tester cycle that pulses no phase",
        f"    #{PERIOD_PS // 2} test_scan_en = 1'b1;",
        f"    #{PERIOD_PS // 2};",
        "",
        "    // Shift the streams through",
        "    for (int cycle = 1; cycle <= SHIFTS; cycle++) begin",
        "      tester_cycle(cycle);",
        "      if (cycle % 200 == 0) $display(\"scan_shift: shift cycle %0d of %0d\", cycle, SHIFTS);",
        "    end",
        "",
        "    // Drop scan enable in a tester cycle that pulses no phase, once every pulse has ended",
        "    tester_cycle(0);",
        "    test_scan_en = 1'b0;",
        "    tester_cycle(0);",
        "",
        "    // Report each chain",
        "    begin",
        "      int failed;",
        "      int first;",
        "      failed = 0;",
    ]
    for index, chain in enumerate(chains):
        length = len(chain["flops"])
        lines += [
            "      first = -1;",
            f"      for (int position = {length - 1}; position >= 0; position--) if (misplaced_{index}[position]) first = position;",
            f"      if (first >= 0) $display(\"  {chain['name']}: %0d flops not as described, the first at position %0d\", "
            f"$countones(misplaced_{index}), first);",
            f"      $display(\"chain {chain['name']} ({chain['input']} to {chain['output']}, {chain['phase']}, "
            f"{length} flops): %0d of {length} flops as described in %0d snapshots, %0d of %0d bits out matched: %s\",",
            f"               {length} - $countones(misplaced_{index}), snapshots[{index}], compared[{index}] - errors[{index}], "
            f"compared[{index}],",
            f"               (misplaced_{index} == 0 && errors[{index}] == 0 && compared[{index}] > 0) ? \"pass\" : \"FAIL\");",
            f"      if (misplaced_{index} != 0 || errors[{index}] != 0 || compared[{index}] == 0) failed++;",
        ]
    lines += [
        "      if (failed == 0) $display(\"SCAN SHIFT PASS: %0d chains\", CHAINS);",
        "      else $display(\"SCAN SHIFT FAIL: %0d of %0d chains\", failed, CHAINS);",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


# Stream and expected states

def make_stream(generator, length):
    return [0, 0, 1, 1] + [generator.getrandbits(1) for _ in range(length - 4)]


def prefix_parity(inversions):
    """Count the inversions from the scan input to each flop's output."""
    parity = []
    value = 0
    for inverts in inversions:
        value ^= int(inverts)
        parity.append(value)
    return parity


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist in Verilator.")
    parser.add_argument("level", choices=(ENGINE, TOP))
    parser.add_argument("--chains", help="chain description (default build/LEVEL/scan_chains.json)")
    parser.add_argument("--netlist", help="netlist (default the newer of build/LEVEL/final.v and 3_place.v)")
    parser.add_argument("--engine-chains", default=f"build/{ENGINE}/scan_chains.json",
                        help="the engine's chain description, for the top")
    parser.add_argument("--engine-netlist", help="the engine's netlist, for the top (default as for the engine)")
    parser.add_argument("--work", help="build folder (default build/LEVEL/scan_shift)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()

    chains_path = args.chains or f"build/{args.level}/scan_chains.json"
    netlist = path_in_root(args.netlist) if args.netlist else newest(args.level, NETLISTS)
    work = path_in_root(args.work or f"build/{args.level}/scan_shift")
    os.makedirs(work, exist_ok=True)
    started = time.time()

    # Read the descriptions and netlists
    print(f"scan_shift: {args.level}, chains {chains_path}, netlist {os.path.relpath(netlist, ROOT)}", flush=True)
    description = load_description(chains_path)
    netlists = [netlist]
    engine_description = None
    if args.level == TOP:
        engine_description = load_description(args.engine_chains)
        netlists.append(path_in_root(args.engine_netlist) if args.engine_netlist else newest(ENGINE, NETLISTS))
    for path in netlists:
        if not os.path.exists(path):
            sys.exit(f"scan_shift: {path} is missing")

    # Keep copies, so that a flow run meanwhile changes nothing under the simulation
    copies = []
    for path in netlists:
        copy = os.path.join(work, os.path.basename(os.path.dirname(path)) + "_" + os.path.basename(path))
        shutil.copyfile(path, copy)
        copies.append(copy)
    netlist, netlists = copies[0], copies
    chains = collect_chains(args.level, description, engine_description)
    top_module = description.get("design", args.level)
    ports = read_ports(netlist, top_module)
    if not ports:
        sys.exit(f"scan_shift: no module {top_module} in {netlist}")
    port_widths = {name: width for _, name, width in ports}

    # Find each flop's master and its output's polarity
    masters = {}
    for path in netlists:
        masters.update(read_masters(path))
    used, defined = netlist_cells(netlists)
    macro_models = {os.path.splitext(name)[0]: os.path.join(ROOT, "models", name)
                    for name in os.listdir(os.path.join(ROOT, "models")) if name.endswith(".sv")}
    kit_cells = used - defined - set(macro_models)
    libraries = default_libraries()
    cells = read_liberty(libraries, kit_cells)
    missing = sorted(kit_cells - set(cells))
    if missing:
        sys.exit(f"scan_shift: no Liberty for {', '.join(missing[:5])}")

    generator = random.Random(args.seed)
    longest = max(len(chain["flops"]) for chain in chains)
    shifts = 2 * longest + longest // 8 + 4
    problems = []
    for chain in chains:
        module = ENGINE if chain["prefix"] else top_module
        chain["phase_index"] = phase_index(args.level, chain["phase"])
        chain["pins"] = []
        inversions = []
        for port in (chain["input"], chain["output"]):
            found = BIT.match(port)
            if not found or found.group(1) not in port_widths or int(found.group(2)) >= max(port_widths[found.group(1)], 1):
                problems.append(f"{chain['name']}: no port {port}")
        for flop in chain["flops"]:
            master = masters.get(module, {}).get(flop)
            cell = cells.get(master)
            if cell is None or cell.storage is None or "SI" not in cell.pins:
                problems.append(f"{chain['name']}: {flop} is no scan flop of {module} ({master})")
                chain["pins"].append("QN")
                inversions.append(True)
                continue
            output = cell.outputs()[0]
            chain["pins"].append(output)
            inversions.append(scan_inverts(cell, output))
        chain["stream"] = make_stream(generator, shifts)
        chain["parity"] = prefix_parity(inversions)
        print(f"scan_shift: {chain['name']} {chain['input']} to {chain['output']} on {chain['phase']}, "
              f"{len(chain['flops'])} flops, {'inverting' if chain['inverted'] else 'not inverting'}", flush=True)
    if problems:
        for problem in problems[:10]:
            print(f"scan_shift: {problem}")
        print(f"SCAN SHIFT FAIL: {len(problems)} faults in the description")
        return 1

    # Write the cell models and the testbench
    models = os.path.join(work, "cells.sv")
    write_models(cells, kit_cells, models, libraries)
    bench = os.path.join(work, "scan_shift_tb.sv")
    write_testbench(bench, top_module, ports, chains, shifts)
    used_macros = [macro_models[name] for name in sorted(used & set(macro_models))]
    print(f"scan_shift: {len(kit_cells)} cell models, macros {[os.path.basename(m) for m in used_macros]}, "
          f"{shifts} shift cycles", flush=True)

    # Build in Verilator
    objects = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "scan_shift_tb",
               "--timescale", "1ps/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--x-assign", "unique", "--x-initial", "unique", "--Mdir", objects, "-o", "scan_shift_tb",
               models, *used_macros, *netlists, bench]
    print(f"scan_shift: building in {os.path.relpath(objects, ROOT)}", flush=True)
    with open(os.path.join(work, "build.log"), "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        with open(os.path.join(work, "build.log")) as log:
            print("".join(log.readlines()[-30:]))
        print("SCAN SHIFT FAIL: the testbench did not build")
        return 1
    print(f"scan_shift: built in {time.time() - started:.0f} s", flush=True)

    # Run from a random state
    result = subprocess.run([os.path.join(objects, "scan_shift_tb"), "+verilator+rand+reset+2",
                             f"+verilator+seed+{args.seed}"], capture_output=True, text=True)
    with open(os.path.join(work, "run.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    verdict = None
    for line in result.stdout.splitlines():
        print(line, flush=True)
        if line.startswith("SCAN SHIFT"):
            verdict = line
    if result.returncode != 0 or verdict is None:
        print(result.stderr[-2000:])
        print("SCAN SHIFT FAIL: the simulation ended without a verdict")
        return 1
    print(f"scan_shift: done in {time.time() - started:.0f} s", flush=True)
    return 0 if verdict.startswith("SCAN SHIFT PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
