#!/usr/bin/env python3
# Probe bench runner

import argparse
import glob
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.join(ROOT, "tests", "probe")
BUILD = os.path.join(ROOT, "build", "probe")
THREADS = 3


def benches():
    return sorted(os.path.basename(path)[:-len("_tb.sv")] for path in glob.glob(os.path.join(HERE, "*_tb.sv")))


def sources(bench):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    models = sorted(os.path.relpath(path, ROOT) for path in glob.glob(os.path.join(ROOT, "models", "*.sv")))
    return (list(design["files"]) + models + ["tb/cells/ICGx1_ASAP7_75t_L.sv",
            os.path.relpath(os.path.join(HERE, bench + "_tb.sv"), ROOT)])


def build(bench):
    top = bench + "_tb"
    folder = os.path.join(BUILD, bench)
    os.makedirs(folder, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/100fs", "--top-module", top, "-j", str(THREADS), "-I" + HERE,
               "--Mdir", os.path.join(folder, "obj"), "-o", top] + sources(bench)
    print(f"building {bench}", flush=True)
    start = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    with open(os.path.join(folder, "build.log"), "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        for line in (result.stdout + result.stderr).splitlines():
            if "%Error" in line:
                print("  " + line)
        return None
    print(f"built {bench} in {time.time() - start:.0f} s", flush=True)
    return os.path.join(folder, "obj", top)


def run(bench, binary):
    log_path = os.path.join(BUILD, bench, "run.log")
    print(f"--- {bench}", flush=True)
    start = time.time()
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen([binary], cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            print("    " + line.rstrip("\n"), flush=True)
        process.wait()
    passed = process.returncode == 0 and any(line.startswith("PROBE PASS") for line in lines) \
        and not any("FAIL" in line for line in lines)
    print(f"{'PASS' if passed else 'FAIL'} {bench} in {time.time() - start:.1f} s", flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser(description="Build and run the probe benches.")
    parser.add_argument("benches", nargs="*", help=f"benches (default: all of {', '.join(benches())})")
    parser.add_argument("--no-build", action="store_true", help="reuse the last build")
    args = parser.parse_args()
    names = args.benches or benches()
    results = []
    for bench in names:
        binary = os.path.join(BUILD, bench, "obj", bench + "_tb")
        if not args.no_build:
            binary = build(bench)
        results.append((bench, binary is not None and run(bench, binary)))
    print("")
    for bench, passed in results:
        print(f"{bench:12s} {'PASS' if passed else 'FAIL'}")
    count = sum(1 for _, passed in results if passed)
    print(f"{count} passed, {len(results) - count} failed")
    return 0 if count == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
