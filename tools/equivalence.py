# Equivalence of a placed netlist with the RTL

import argparse
import os
import re
import shutil
import subprocess
import sys

# Scan outputs are tied low in the RTL and driven by the chains in the layout
SCAN_OUTPUTS = {"prs_engine": ["scan_out"],
                "pilica_prs": ["scan_out_top", "scan_out_e0", "scan_out_e1", "scan_out_e2",
                               "scan_out_e3"]}
CLOCKS = {"prs_engine": ["clk", "shift_clk"],
          "pilica_prs": ["clk", "cfg_clk", "shift_clk_p0", "shift_clk_p1", "shift_clk_p2",
                         "shift_clk_p3"]}


def run(command, log):
    print(" ".join(command[:3]) + " ...")
    with open(log, "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode


def drop_ports(source, target, top, ports):
    """Turn the listed output ports of the top module into plain wires."""
    with open(source) as stream:
        text = stream.read()
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"equivalence: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;",
                              lambda found: f"wire{found.group(1) or ''} {port};", text)
        if count != 1:
            sys.exit(f"equivalence: output {port} not declared once in {source}")
    with open(target, "w") as stream:
        stream.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--blackbox", nargs="*", default=[])
    parser.add_argument("--threads", default="8")
    parser.add_argument("--wall", default="1800")
    args = parser.parse_args()

    # Work in the real folder, with the inputs one folder below
    work = os.path.join(os.path.realpath(args.build), "equivalence")
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    ok = os.path.join(os.path.realpath(args.build), "4_equivalence.ok")
    if os.path.exists(ok):
        os.remove(ok)
    rtl = [os.path.realpath(path) for path in args.rtl]
    libs = [os.path.realpath(path) for path in args.libs]

    # Write the reference without the scan outputs
    scan_outputs = SCAN_OUTPUTS[args.level]
    command = ["gatesyn", "ref", "--top", args.level, "--threads", args.threads,
               "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "ref.findings")]
    for lib in libs:
        command += ["--lib", lib]
    for box in args.blackbox:
        command += ["--blackbox", box]
    for port in scan_outputs:
        command += ["--remove-port", port]
    if run(command + rtl, os.path.join(work, "ref.log")) != 0:
        sys.exit(f"equivalence: the reference failed, see {work}/ref.log")

    # Copy the netlist without the scan outputs and the synthesis stages as hints
    drop_ports(args.netlist, os.path.join(inputs, "net.v"), args.level, scan_outputs)
    stages = os.path.join(os.path.realpath(args.build), "1_synth.stages")
    hints = []
    if os.path.isdir(stages):
        shutil.copytree(stages, os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    # Compare with the scan enable held low
    clocks = ", ".join(f"'{clock}'" for clock in CLOCKS[args.level])
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.level}'",
        f"verilog_design2_top: '{args.level}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{clocks}]",
        "control_rule: off",
        "constants: {test_scan_en: 0}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if hints:
        job.append("hints: [" + ", ".join(f"'{hint}'" for hint in hints) + "]")
    with open(os.path.join(work, "job.yaml"), "w") as stream:
        stream.write("\n".join(job) + "\n")

    print("eqcheck --config job.yaml ...")
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(work, "run.log"), "w") as stream:
        stream.write(result.stdout)
    print("\n".join(result.stdout.rstrip().splitlines()[-5:]))
    if result.returncode != 0:
        sys.exit(f"equivalence: {args.level} is not proved equal (exit {result.returncode}), "
                 f"see {work}")
    with open(ok, "w") as stream:
        stream.write(result.stdout.rstrip().splitlines()[-1] + "\n")


if __name__ == "__main__":
    main()
