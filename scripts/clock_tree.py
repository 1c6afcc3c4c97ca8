#!/usr/bin/env python3
# Clock skew and insertion delay

import argparse
import csv
import gzip
import os
import re
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

from flat_timing import ENGINE, ENGINES, LIBRARY_DIR, MODES, SLOW_LIBRARIES, TOP, corner_libraries, path_in_root, relative

CORNERS = ["SS", "FF", "TT"]
HEADER = ["clock", "kind", "pin", "early_ps", "late_ps", "port"]
TABLE = ["clock", "group", "count", "unreached", "least_ps", "mean_ps", "greatest_ps", "skew_ps", "mean_from_top_ps"]
CLOCK_LINE = re.compile(r"^TREE clock (\S+) registers (\d+) memories (\d+) unreached (\d+) falling (\d+) dividers (\d+)$")
PRINT_LOCK = threading.Lock()


def holds_when_enabled(condition):
    """Whether a Liberty condition holds with every input high."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*&+|()]|\S", condition)
    words = {"!": " not ", "*": " and ", "&": " and ", "+": " or ", "|": " or ", "(": "(", ")": ")"}
    text = ""
    for token in tokens:
        if token in words:
            text += words[token]
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            text += " True "
        else:
            raise ValueError(f"unknown token {token!r} in {condition!r}")
    return bool(eval(text, {"__builtins__": {}}))


def ungated_copy(path, folder):
    """Write the Liberty with the clock gates' enabled arcs unconditional, or return it as it is if it has no gate.

    OpenSTA takes a gate's unconditioned rising arc as the default of its conditioned falling arc and disables it
    whenever that condition is constant, as with test_scan_en held high in shift mode. The rising edge would then
    reach no register behind a gate, so the condition is dropped, which changes no delay."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        lines = stream.read().splitlines(keepends=True)
    if not any("clock_gating_integrated_cell" in line for line in lines):
        return path, 0
    kept = []
    stack = []
    gate = False
    cells = set()
    cell = None
    output = False
    for line in lines:
        header = re.match(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{", line)
        if header:
            stack.append(header.group(1))
            if stack == ["library", "cell"]:
                gate = False
                cell = header.group(2).strip().strip('"')
            if stack[2:] == ["pin"]:
                output = False
        else:
            stack += ["group"] * line.count("{")
        if "clock_gating_integrated_cell" in line and stack == ["library", "cell"]:
            gate = True
        if re.match(r"^\s*clock_gate_out_pin\s*:\s*true\s*;", line) and stack[2:] == ["pin"]:
            output = True
        found = re.match(r'^\s*when\s*:\s*"([^"]*)"\s*;', line)
        if gate and output and found and stack[2:] == ["pin", "timing"] and holds_when_enabled(found.group(1)):
            cells.add(cell)
            continue
        kept.append(line)
        if line.count("}"):
            stack = stack[:len(stack) - line.count("}")]
    if stack:
        raise ValueError(f"{path}: unbalanced groups")
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(path).removesuffix(".gz"))
    with open(copy, "w") as stream:
        stream.writelines(kept)
    return copy, len(cells)


def say(text):
    with PRINT_LOCK:
        print(text, flush=True)


class Session:
    def __init__(self, level, mode, corner, args, inputs, libraries, out):
        self.level = level
        self.mode = mode
        self.corner = corner
        self.name = f"{level}/{mode}/{corner}"
        folder = os.path.join(out, level)
        os.makedirs(folder, exist_ok=True)
        self.log = os.path.join(folder, f"{mode}_{corner}.log")
        self.arrivals = os.path.join(folder, f"{mode}_{corner}_arrivals.tsv")
        self.table = os.path.join(folder, f"{mode}_{corner}.csv")
        self.ports_table = os.path.join(folder, f"{mode}_{corner}_ports.csv")
        self.engines = args.engines if level == TOP else []
        self.problems = []
        self.clocks = {}
        self.unannotated = {}
        self.port_count = None
        self.rows = []
        self.ports = []
        self.seconds = 0.0
        self.environment = dict(
            os.environ,
            TREE_DESIGN=level,
            TREE_MODE=mode,
            TREE_CORNER=corner,
            TREE_ENGINES=" ".join(self.engines) or "none",
            TREE_LIBS=" ".join(libraries[corner]),
            TREE_NETLIST=relative(inputs[f"{level} netlist"]),
            TREE_SPEF=relative(inputs[f"{level} spef {corner}"]),
            TREE_SDC=relative(inputs[f"{level} sdc {mode}"]),
            TREE_ARRIVALS=relative(self.arrivals),
            TREE_PORTS="1" if level == TOP else "0",
        )
        if self.engines:
            self.environment["TREE_ENGINE_NETLIST"] = relative(inputs[f"{ENGINE} netlist"])
            self.environment["TREE_ENGINE_SPEF"] = relative(inputs[f"{ENGINE} spef {corner}"])

    def run(self, timeout):
        started = time.time()
        say(f"[{self.name}] started, log {relative(self.log)}")
        done = False
        if os.path.exists(self.arrivals):
            os.remove(self.arrivals)
        command = ["sta", "-no_splash", "-exit", os.path.join(os.path.dirname(__file__), "clock_tree.tcl")]
        with open(self.log, "w") as log:
            process = subprocess.Popen(command, cwd=path_in_root("."), env=self.environment, stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True)
            timer = threading.Timer(timeout, process.kill)
            timer.start()
            try:
                for line in process.stdout:
                    log.write(line)
                    line = line.rstrip("\n")
                    if line.startswith("clock_tree:") or line.startswith("Error"):
                        say(f"[{self.name}] {line}")
                    if line.startswith("Error"):
                        self.problems.append(line)
                    elif line.startswith("TREE DONE"):
                        done = line == f"TREE DONE {self.level} {self.mode} {self.corner}"
                        if not done:
                            self.problems.append(f"unparsed line: {line}")
                    elif line.startswith("TREE "):
                        self.parse(line)
                code = process.wait()
            finally:
                timer.cancel()
        self.seconds = time.time() - started
        if self.seconds >= timeout:
            self.problems.append(f"timed out after {timeout} s")
        if code != 0:
            self.problems.append(f"sta exited with {code}")
        if not done:
            self.problems.append("the session ended before its last step")
        if len(self.unannotated) != 2:
            self.problems.append("no parasitic annotation figures")
        elif any(self.unannotated.values()):
            self.problems.append(f"{self.unannotated['unannotated']} nets without parasitics and "
                                 f"{self.unannotated['partially_unannotated']} only partly annotated")
        if done and not self.problems:
            self.measure()
        state = "failed: " + "; ".join(self.problems[:3]) if self.problems else "done"
        say(f"[{self.name}] {state} in {self.seconds:.0f} s")
        if self.rows:
            say(self.text())
        return self

    def parse(self, line):
        found = CLOCK_LINE.match(line)
        if found:
            clock, *counts = found.groups()
            self.clocks[clock] = dict(zip(("registers", "memories", "unreached", "falling", "dividers"), map(int, counts)))
            return
        found = re.match(r"^TREE clock (\S+) virtual$", line)
        if found:
            return
        found = re.match(r"^TREE annotation (unannotated|partially_unannotated) (\d+)$", line)
        if found:
            self.unannotated[found.group(1)] = int(found.group(2))
            return
        found = re.match(r"^TREE ports (\d+)$", line)
        if found:
            self.port_count = int(found.group(1))
            return
        if line.startswith("TREE unclear"):
            self.problems.append(f"the rising edge reaches a pin both ways: {line}")
            return
        self.problems.append(f"unparsed line: {line}")

    def group(self, kind, pin):
        """Name the sink's group, which is the level's own registers or memories, or one engine's."""
        owner = "engine" if self.level == ENGINE else "top"
        for engine in self.engines:
            if pin.startswith(engine + "/"):
                owner = engine
        return f"{owner} memories" if kind == "memory" else owner

    def read_arrivals(self):
        sinks = {}
        ports = set()
        if not os.path.exists(self.arrivals):
            self.problems.append(f"no arrivals in {relative(self.arrivals)}")
            return sinks, ports
        with open(self.arrivals) as stream:
            lines = stream.read().splitlines()
        if not lines or lines[0].split("\t") != HEADER:
            self.problems.append(f"unparsed header in {relative(self.arrivals)}")
            return sinks, ports
        for line in lines[1:]:
            fields = line.split("\t")
            if len(fields) != len(HEADER) or fields[0] not in self.clocks:
                self.problems.append(f"unparsed line in {relative(self.arrivals)}: {line}")
                continue
            clock, kind, pin, early, late, _ = fields
            if kind == "port":
                ports.add((clock, pin))
                continue
            if kind == "unreached":
                sinks.setdefault(clock, []).append((self.group("register", pin), pin, None))
                continue
            try:
                arrival = (float(early) + float(late)) / 2
            except ValueError:
                arrival = None
            if kind not in ("register", "memory") or arrival is None:
                self.problems.append(f"unparsed line in {relative(self.arrivals)}: {line}")
                continue
            sinks.setdefault(clock, []).append((self.group(kind, pin), pin, arrival))
        return sinks, ports

    def measure(self):
        sinks, ports = self.read_arrivals()
        for clock, counts in self.clocks.items():
            found = sinks.get(clock, [])
            measured = [entry for entry in found if entry[2] is not None]
            expected = counts["registers"] + counts["memories"]
            if len(measured) != expected or len(found) - len(measured) != counts["unreached"]:
                self.problems.append(f"{clock}: {len(found)} sinks listed against {expected + counts['unreached']} counted")
            if not measured:
                self.problems.append(f"{clock} reaches no register or memory on its rising edge")
        if self.port_count is not None and len(ports) != self.port_count:
            self.problems.append(f"{len(ports)} port registers listed against {self.port_count} counted")
        if self.problems:
            return

        # Sum up each group, the level's own sinks first
        order = ["engine", "engine memories", "top", "top memories"]
        for engine in self.engines:
            order += [engine, f"{engine} memories"]
        for clock in self.clocks:
            groups = {}
            for group, pin, arrival in sinks[clock]:
                groups.setdefault(group, []).append(arrival)
            if self.engines:
                groups["all registers"] = [arrival for group, _, arrival in sinks[clock] if not group.endswith("memories")]
            top_mean = None
            for group in order + ["all registers"]:
                if group not in groups:
                    continue
                times = [time for time in groups[group] if time is not None]
                row = {"clock": clock, "group": group, "count": len(times),
                       "unreached": len(groups[group]) - len(times)}
                if times:
                    mean = sum(times) / len(times)
                    row.update(least_ps=min(times), mean_ps=mean, greatest_ps=max(times),
                               skew_ps=max(times) - min(times))
                    if group == "top":
                        top_mean = mean
                    if top_mean is not None and group != "top":
                        row["mean_from_top_ps"] = mean - top_mean
                self.rows.append(row)

            # Set the port registers against the top's own mean
            if top_mean is None:
                continue
            for group, pin, arrival in sinks[clock]:
                if (clock, pin) in ports and arrival is not None:
                    self.ports.append({"clock": clock, "group": group, "pin": pin, "arrival_ps": arrival,
                                       "from_top_mean_ps": arrival - top_mean})

        with open(self.table, "w", newline="") as stream:
            writer = csv.DictWriter(stream, TABLE)
            writer.writeheader()
            for row in self.rows:
                writer.writerow({key: f"{value:.1f}" if isinstance(value, float) else value for key, value in row.items()})
        if self.level == TOP:
            self.ports.sort(key=lambda entry: (entry["clock"], entry["group"] != "top", -abs(entry["from_top_mean_ps"])))
            with open(self.ports_table, "w", newline="") as stream:
                writer = csv.DictWriter(stream, ["clock", "group", "pin", "arrival_ps", "from_top_mean_ps"])
                writer.writeheader()
                for entry in self.ports:
                    writer.writerow({key: f"{value:.1f}" if isinstance(value, float) else value
                                     for key, value in entry.items()})

        # Stop where a register on a clock's rising edge gets no arrival of it
        for clock, counts in self.clocks.items():
            if counts["unreached"]:
                self.problems.append(f"{counts['unreached']} registers on {clock}'s rising edge get no arrival of it")

    def text(self):
        lines = [f"      {self.name}, {self.seconds:.0f} s, table {relative(self.table)}",
                 f"      {'clock':<14} {'group':<20} {'count':>6} {'unreached':>9} {'least':>7} {'mean':>7} "
                 f"{'greatest':>8} {'skew':>7} {'from top':>8}"]
        for row in self.rows:
            figures = [f"{row[key]:7.1f}" if key in row else f"{'-':>7}"
                       for key in ("least_ps", "mean_ps", "greatest_ps", "skew_ps", "mean_from_top_ps")]
            lines.append(f"      {row['clock']:<14} {row['group']:<20} {row['count']:>6} {row['unreached']:>9} "
                         f"{figures[0]} {figures[1]} {figures[2]:>8} {figures[3]} {figures[4]:>8}")
        for clock, counts in self.clocks.items():
            if counts["falling"] or counts["dividers"]:
                lines.append(f"      note: {counts['falling']} registers on {clock}'s falling edge and "
                             f"{counts['dividers']} dividers are left out")
        for clock in self.clocks:
            own = [entry for entry in self.ports if entry["clock"] == clock and entry["group"] == "top"]
            inner = [entry for entry in self.ports if entry["clock"] == clock and entry["group"] != "top"]
            if own:
                worst = max(own, key=lambda entry: abs(entry["from_top_mean_ps"]))
                text = (f"      ports, {clock}: {len(own)} top registers from {min(e['from_top_mean_ps'] for e in own):+.1f} "
                        f"to {max(e['from_top_mean_ps'] for e in own):+.1f} ps about the top's mean, worst "
                        f"{worst['from_top_mean_ps']:+.1f} ps at {worst['pin']}")
                if inner:
                    worst = max(inner, key=lambda entry: abs(entry["from_top_mean_ps"]))
                    text += (f"; {len(inner)} engine registers on top ports, worst {worst['from_top_mean_ps']:+.1f} ps "
                             f"at {worst['pin']}")
                lines.append(text)
        return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(
        description="Measure each clock's arrival at its sinks, per mode and corner, for the engine alone and the top "
                    "flat with its engines. The arrival is the clock's rising edge at the register's or memory's clock "
                    "pin, midway between its early and late arrival, less the edge's own time.")
    parser.add_argument("--levels", nargs="+", default=[ENGINE, TOP], choices=[ENGINE, TOP])
    parser.add_argument("--stage", choices=("final", "signoff"), default="final",
                        help="final: each level's final.v with final_ss/tt/ff.spef; signoff: the same from each "
                             "level's sign-off folder (layout/final.v, parasitics/SS.spef, FF.spef and TT.spef)")
    parser.add_argument("--signoff", default="build/signoff", help="the sign-off folders, for --stage signoff")
    parser.add_argument("--top-netlist")
    parser.add_argument("--engine-netlist")
    parser.add_argument("--top-spef", help="{kit} standing for ss, ff or tt and {KIT} for SS, FF or TT")
    parser.add_argument("--engine-spef", help="read alone and into every engine copy of the top")
    parser.add_argument("--sdc", default="constraints/{level}/{mode}.sdc")
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--engines", nargs="+", default=ENGINES)
    parser.add_argument("--libs", nargs="+", default=[os.path.join(LIBRARY_DIR, name) for name in SLOW_LIBRARIES],
                        help="the cells' slow-corner Liberty; the other corners swap _SS_ for their own")
    parser.add_argument("--out", default="build/clock_tree")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds a session")
    args = parser.parse_args()

    # Gather the inputs
    netlist = {"final": "build/{level}/final.v", "signoff": f"{args.signoff}/{{level}}/layout/final.v"}[args.stage]
    parasitics = {"final": "build/{level}/final_{kit}.spef",
                  "signoff": f"{args.signoff}/{{level}}/parasitics/{{KIT}}.spef"}[args.stage]
    given = {TOP: (args.top_netlist, args.top_spef), ENGINE: (args.engine_netlist, args.engine_spef)}
    needed = set(args.levels) | ({ENGINE} if TOP in args.levels else set())
    inputs = {}
    for level in sorted(needed):
        inputs[f"{level} netlist"] = path_in_root(given[level][0] or netlist.format(level=level))
        for corner in args.corners:
            pattern = given[level][1] or parasitics
            inputs[f"{level} spef {corner}"] = path_in_root(pattern.format(level=level, kit=corner.lower(), KIT=corner))
    for level in args.levels:
        for mode in args.modes:
            inputs[f"{level} sdc {mode}"] = path_in_root(args.sdc.format(level=level, mode=mode))
    for corner in args.corners:
        inputs.update({f"library {os.path.basename(path)}": path for path in corner_libraries(args.libs, corner)})

    # Stop at a missing input
    print(f"clock_tree: {', '.join(args.levels)}, {len(args.modes)} modes at {len(args.corners)} corners, "
          f"{args.stage} data, {args.threads} sessions side by side", flush=True)
    for level in sorted(needed):
        print(f"clock_tree: {level} netlist {relative(inputs[level + ' netlist'])}", flush=True)
    missing = sorted({path for path in inputs.values() if not os.path.exists(path)})
    if missing:
        for path in missing:
            print(f"FAIL  input: {relative(path)} is missing")
        print("CLOCK TREE FAIL: inputs missing")
        return 1
    out = path_in_root(args.out)
    os.makedirs(out, exist_ok=True)

    # Take the clock gates' enabled arcs without their condition
    libraries = {}
    for corner in args.corners:
        libraries[corner] = []
        for path in corner_libraries(args.libs, corner):
            copy, count = ungated_copy(path, os.path.join(out, "liberty"))
            if count:
                print(f"clock_tree: {count} clock gates of {os.path.basename(path)} take their enabled arcs without "
                      f"condition, in {relative(copy)}", flush=True)
            libraries[corner].append(copy)

    # Run the sessions, the top's first since they take longest
    levels = sorted(args.levels, key=lambda level: level != TOP)
    sessions = [Session(level, mode, corner, args, inputs, libraries, out)
                for corner in args.corners for level in levels for mode in args.modes]
    started = time.time()
    with ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        list(pool.map(lambda session: session.run(args.timeout), sessions))
    print(f"clock_tree: {len(sessions)} sessions in {time.time() - started:.0f} s")

    # Collect the tables and list the faults
    failed = 0
    with open(os.path.join(out, "summary.csv"), "w", newline="") as stream:
        writer = csv.DictWriter(stream, ["level", "mode", "corner", "seconds"] + TABLE)
        writer.writeheader()
        for session in sessions:
            for problem in session.problems:
                print(f"FAIL  {session.name}: {problem}")
                failed += 1
            for row in session.rows:
                entry = {key: f"{value:.1f}" if isinstance(value, float) else value for key, value in row.items()}
                writer.writerow(dict(entry, level=session.level, mode=session.mode, corner=session.corner,
                                     seconds=f"{session.seconds:.0f}"))

    # Print the mean and skew of each group
    print(f"clock_tree: mean arrival and skew in ps, each engine's mean from the top's; tables in {relative(out)}")
    for session in sessions:
        for clock in session.clocks:
            parts = []
            for row in session.rows:
                if row["clock"] != clock or "mean_ps" not in row:
                    continue
                text = f"{row['group']} {row['mean_ps']:.1f}/{row['skew_ps']:.1f}"
                if "mean_from_top_ps" in row and not row["group"].endswith("memories"):
                    text += f" ({row['mean_from_top_ps']:+.1f})"
                parts.append(text)
            if parts:
                print(f"      {session.name} {clock}: {', '.join(parts)}")
    if failed:
        print(f"CLOCK TREE FAIL: {failed} faults")
        return 1
    print(f"CLOCK TREE DONE: {len(sessions)} sessions measured")
    return 0


if __name__ == "__main__":
    sys.exit(main())
