#!/usr/bin/env python3
# Testbench runner

import argparse
import glob
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build", "bench")
TOP = "pilica_prs_tb"
BENCH = "tb/pilica_prs_tb.sv"
TESTS = ["workload", "gap40", "resets", "ecc", "arming", "period1", "slots", "backpressure", "rearm", "capture"]
COMPLETE_TESTS = ["complete_drain", "complete_start_edge", "complete_backpressure", "complete_clear_read",
                  "complete_profile", "complete_overlap", "complete_rearm", "complete_resets"]
PORT_TESTS = ["window_kept_half", "format_one_beat", "late_context", "reset_pins", "restart_reports",
              "report_order", "queued_rearm", "restart_reads", "store_after_start", "held_zero_store", "start_race"]
SHARED_TESTS = COMPLETE_TESTS + PORT_TESTS

# The COMPLETE tests and the port tests share two runs, which keeps the bench at twelve runs.
# start_race, the longest port test, shares the second run with the last four COMPLETE tests.
RUNS = TESTS + [",".join(COMPLETE_TESTS[:4] + PORT_TESTS[:-1]), ",".join(COMPLETE_TESTS[4:] + PORT_TESTS[-1:])]
PERIOD_NS = 0.8888
THREADS = 4


def design_files(all_rtl=False):
    """Return the RTL list from design.json, else rtl/*.sv with the package first."""
    path = os.path.join(ROOT, "design.json")
    if os.path.exists(path) and not all_rtl:
        with open(path) as handle:
            design = json.load(handle)
        files = list(design["files"])
        bench = design.get("bench") or {}
        extra = [f for f in bench.get("files", []) if f != BENCH]
        return files, extra, "design.json"
    files = sorted(os.path.relpath(f, ROOT) for f in glob.glob(os.path.join(ROOT, "rtl", "*.sv")))
    files.remove("rtl/prs_pkg.sv")
    return ["rtl/prs_pkg.sv"] + files, [], "rtl/*.sv"


def build(all_rtl):
    files, extra, source = design_files(all_rtl)
    models = sorted(os.path.relpath(f, ROOT) for f in glob.glob(os.path.join(ROOT, "models", "*.sv")))
    cells = sorted(os.path.relpath(f, ROOT) for f in glob.glob(os.path.join(ROOT, "tb", "cells", "*.sv")))
    sources = []
    for name in files + models + cells + extra + [BENCH]:
        if name not in sources:
            sources.append(name)
    print(f"building {TOP} from {len(sources)} files ({source}, macro models, cells)", flush=True)
    os.makedirs(BUILD, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/100fs", "--top-module", TOP, "-j", str(THREADS),
               "--Mdir", os.path.join(BUILD, "obj"), "-o", TOP] + sources
    start = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    log = os.path.join(BUILD, "build.log")
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line]
        for line in errors[:20]:
            print("  " + line)
        print(f"build failed after {time.time() - start:.0f} s, see {os.path.relpath(log, ROOT)}")
        return None
    print(f"built in {time.time() - start:.0f} s", flush=True)
    return os.path.join(BUILD, "obj", TOP)


def verdict(lines):
    """A run passes when its last own line is BENCH PASS and nothing failed."""
    own = [line for line in lines if line.strip() and not line.startswith("- ")]
    failed = any("BENCH FAIL" in line or "%Error" in line for line in lines)
    return bool(own) and own[-1].strip() == "BENCH PASS" and not failed


def run_test(binary, test, error_limit, quiet):
    log_path = os.path.join(BUILD, f"{test}.log")
    command = [binary, f"+test={test}", f"+verilator+error+limit+{error_limit}", f"+period_ns={PERIOD_NS}"]
    print(f"--- {test}", flush=True)
    start = time.time()
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            lines.append(line.rstrip("\n"))
            log.write(line)
            if not quiet and not line.startswith("- "):
                print("    " + line.rstrip("\n"), flush=True)
        process.wait()
    seconds = time.time() - start
    passed = process.returncode == 0 and verdict(lines)
    figures = [line for line in lines if line.startswith("FIGURE")]
    print(f"{'PASS' if passed else 'FAIL'} {test} in {seconds:.1f} s", flush=True)
    return passed, seconds, figures


def main():
    parser = argparse.ArgumentParser(description="Build the top-level testbench and run its tests.")
    parser.add_argument("tests", nargs="*", help="tests to run, each a name or a comma-separated list of "
                        f"COMPLETE or port tests (default: {' '.join(RUNS)})")
    parser.add_argument("--no-build", action="store_true", help="reuse the last build")
    parser.add_argument("--error-limit", type=int, default=20, help="errors a run may print before it stops")
    parser.add_argument("--quiet", action="store_true", help="print only each run's result")
    parser.add_argument("--all-rtl", action="store_true", help="build from rtl/*.sv even where design.json exists")
    args = parser.parse_args()

    tests = args.tests or RUNS
    unknown = [t for t in tests if t not in TESTS and any(name not in SHARED_TESTS for name in t.split(","))]
    if unknown:
        parser.error(f"unknown test {', '.join(unknown)}")

    binary = os.path.join(BUILD, "obj", TOP)
    if not args.no_build:
        binary = build(args.all_rtl)
        if binary is None:
            return 1

    results = [(test,) + run_test(binary, test, args.error_limit, args.quiet) for test in tests]
    print("")
    total = 0.0
    for test, passed, seconds, figures in results:
        total += seconds
        print(f"{test:14s} {'PASS' if passed else 'FAIL'} {seconds:7.1f} s  {' '.join(f[7:] for f in figures)}")
    passed_count = sum(1 for r in results if r[1])
    print(f"{passed_count} passed, {len(results) - passed_count} failed ({total:.1f} s of runs)")
    return 0 if passed_count == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
