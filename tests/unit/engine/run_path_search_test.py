#!/usr/bin/env python3
"""Path search unit test runner"""

import argparse
import math
import pathlib
import random
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import prs_model  # noqa: E402

RTL = [
    "rtl/prs_mult16.sv",
    "rtl/prs_clock_gate.sv",
    "rtl/prs_path_search.sv",
    "tb/cells/ICGx1_ASAP7_75t_L.sv",
    "tests/unit/engine/path_search_tb.sv",
]

# Two passes of 256 reads, eight window reads and the two delays beside the
# peak.
FOUND_READS = 2 * prs_model.WORDS + 8 + 2
NO_PATH_READS = 2 * prs_model.WORDS
MAX_SEARCH_CYCLES = 568

READY_ALWAYS = 0
READY_RANDOM = 1
READY_STALLS = 2


def buffer_by_delay(real, imag):
    """Place I and Q given by delay at their locations k = rev10(d)."""
    bins_real = [0] * prs_model.BINS
    bins_imag = [0] * prs_model.BINS
    for d in range(prs_model.BINS):
        k = prs_model.rev10(d)
        bins_real[k] = real[d]
        bins_imag[k] = imag[d]
    return prs_model.bins_to_buffer(bins_real, bins_imag)


def sparse(values):
    """A buffer that is zero but for {delay: (I, Q)}."""
    real = [0] * prs_model.BINS
    imag = [0] * prs_model.BINS
    for d, (i_value, q_value) in values.items():
        real[d % prs_model.BINS] = i_value
        imag[d % prs_model.BINS] = q_value
    return buffer_by_delay(real, imag)


def occasion_buffer(peers, noise, seed, comb_offset):
    """Ingest a synthesized occasion with the lane model and transform it."""
    symbols = prs_model.synthesize(peers, occasion=17, slot=3, first_symbol=2, noise=noise, seed=seed)
    track = prs_model.pack_ctx_track(0, 0, 0)
    lane = prs_model.run_lane(comb_offset, peers[0].n_id, track, symbols)
    return prs_model.ifft(lane.buffer)


# delays sent in single-path cases by case number, which the model's report must find
SENT_DELAYS = {}


def make_cases(rng):
    cases = []

    # One path at 10 dB SNR per combined RE: its 612-bin sidelobes cross a
    # threshold 6 dB or more over the mean power only within the window of
    # eight before the peak, so the report must be the path itself.
    amplitude = 3000.0
    for number, delay in enumerate((100.0, 100.25, 100.5, 100.75)):
        peer = prs_model.SignalPeer(comb_offset=1, n_id=411, delay=delay, amplitude=amplitude)
        buffer = occasion_buffer([peer], amplitude / math.sqrt(10.0), 11 + number, 1)
        for factor in (64, 160):
            SENT_DELAYS[len(cases)] = delay
            cases.append((f"single path at {delay}, 10 dB", buffer, factor, READY_ALWAYS))

    # transformed occasions from the signal synthesizer
    peer = prs_model.SignalPeer(comb_offset=1, n_id=411, delay=37.3, amplitude=6000.0)
    cases.append(("occasion, one path", occasion_buffer([peer], 300.0, 1, 1), 64, READY_ALWAYS))
    first = prs_model.SignalPeer(comb_offset=2, n_id=1234, delay=600.6, amplitude=5000.0)
    second = prs_model.SignalPeer(comb_offset=2, n_id=99, delay=610.2, amplitude=9000.0)
    cases.append(("occasion, near paths", occasion_buffer([first, second], 800.0, 2, 2), 48, READY_RANDOM))
    weak = prs_model.SignalPeer(comb_offset=0, n_id=7, delay=900.9, amplitude=150.0)
    cases.append(("occasion, weak path", occasion_buffer([weak], 2000.0, 3, 0), 255, READY_STALLS))

    # no path
    cases.append(("all zero", sparse({}), 16, READY_ALWAYS))
    flat = buffer_by_delay([100] * prs_model.BINS, [0] * prs_model.BINS)
    cases.append(("flat at the threshold", flat, 16, READY_RANDOM))

    # threshold factor zero takes the least nonzero delay
    cases.append(("factor zero", sparse({500: (3, 0), 700: (0, -90), 502: (40, 40)}), 0, READY_ALWAYS))

    # equal powers in the window, the first wins
    cases.append(("tie in the window",
                  sparse({100: (70, 0), 103: (300, 400), 106: (-400, -300), 104: (10, 0)}), 16, READY_STALLS))

    # the window wraps around delay 1023
    cases.append(("first at 1023",
                  sparse({1022: (5, 0), 1023: (900, 0), 0: (600, 100), 1: (200, 0), 6: (1000, 0)}), 16, READY_ALWAYS))
    cases.append(("peak at 0 from 1020",
                  sparse({1020: (300, 0), 1023: (700, 0), 0: (800, -50), 1: (500, 0)}), 16, READY_RANDOM))
    cases.append(("first at 0, stronger 1023",
                  sparse({0: (500, 0), 1023: (2000, 0), 1: (100, 0)}), 16, READY_ALWAYS))

    # interpolation edges: zero and negative denominators, saturation
    cases.append(("denominator zero",
                  sparse({200: (32, 0), 206: (60, 0), 207: (100, 0), 208: (128, 16)}), 16, READY_ALWAYS))
    cases.append(("denominator negative",
                  sparse({300: (40, 0), 306: (90, 0), 307: (100, 0), 308: (300, 0)}), 16, READY_ALWAYS))
    cases.append(("fraction saturates",
                  sparse({400: (40, 0), 406: (0, 0), 407: (100, 0), 408: (0, 122)}), 16, READY_ALWAYS))
    cases.append(("fraction saturates below zero",
                  sparse({0: (500, 0), 1023: (500, 0), 1: (100, 0)}), 16, READY_ALWAYS))

    # full scale everywhere, where the fields clamp
    full = buffer_by_delay([-32768] * prs_model.BINS, [-32768] * prs_model.BINS)
    cases.append(("full scale", full, 15, READY_RANDOM))

    # random words and random sparse paths
    for index in range(4):
        words = [rng.getrandbits(128) for _ in range(prs_model.WORDS)]
        cases.append((f"random words {index}", words, rng.randrange(256), rng.choice([0, 1, 2])))
    for index in range(6):
        values = {rng.randrange(1024): (rng.randrange(-3000, 3000), rng.randrange(-3000, 3000))
                  for _ in range(rng.randrange(1, 12))}
        base = rng.randrange(0, 200)
        real = [rng.randrange(-base, base + 1) for _ in range(prs_model.BINS)]
        imag = [rng.randrange(-base, base + 1) for _ in range(prs_model.BINS)]
        for d, (i_value, q_value) in values.items():
            real[d] = i_value
            imag[d] = q_value
        cases.append((f"random paths {index}", buffer_by_delay(real, imag), rng.randrange(16, 200),
                      rng.choice([0, 1, 2])))
    return cases


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        handle.write(result.stdout)
    return result.returncode, result.stdout


def check_output(output, cases, expected):
    """Compare the bench's results and profile beats with the model; return failures by case."""
    failures = {}
    results = {}
    beats = {}
    for line in output.splitlines():
        fields = line.split()
        if fields and fields[0] == "RESULT":
            results[int(fields[1])] = [int(value) for value in fields[2:]]
        elif fields and fields[0] == "BEAT":
            beats.setdefault(int(fields[1]), []).append((int(fields[2]), int(fields[3]), int(fields[4], 16)))

    for index, (name, _, factor, _) in enumerate(cases):
        model = expected[index]
        if index not in results:
            failures.setdefault(index, []).append(f"case {index} ({name}): no result")
            continue
        found, delay, peak, noise_floor, cycles, reads = results[index]
        status = prs_model.STATUS_FOUND if found else prs_model.STATUS_NO_PATH
        want = (model.status, model.delay, model.peak, model.noise_floor)
        got = (status, delay, peak, noise_floor)
        if got != want:
            failures.setdefault(index, []).append(f"case {index} ({name}): status, delay, peak, noise {got}, model {want}")
        want_reads = FOUND_READS if model.status == prs_model.STATUS_FOUND else NO_PATH_READS
        if reads != want_reads:
            failures.setdefault(index, []).append(f"case {index} ({name}): {reads} reads, expected {want_reads}")
        if cycles > MAX_SEARCH_CYCLES:
            failures.setdefault(index, []).append(f"case {index} ({name}): {cycles} cycles, more than {MAX_SEARCH_CYCLES}")
        got_beats = beats.get(index, [])
        want_beats = [(word, int(word == prs_model.WORDS - 1), data)
                      for word, data in enumerate(model.profile_beats)]
        if got_beats != want_beats:
            wrong = [b for b, w in zip(got_beats, want_beats) if b != w]
            failures.setdefault(index, []).append(f"case {index} ({name}): profile differs, {len(got_beats)} beats, "
                            f"first wrong {wrong[:1]}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "engine" / "path_search")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    build = args.build
    cases_dir = build / "cases"
    cases_dir.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)

    # make the buffers and the expected results with the reference model
    print(f"path search test: generating cases with seed {args.seed}", flush=True)
    cases = make_cases(rng)
    expected = []
    parameters = []
    for index, (name, words, factor, mode) in enumerate(cases):
        (cases_dir / f"buffer_{index}.hex").write_text("".join(f"{word:032x}\n" for word in words))
        parameters.append(f"{mode:x}{factor:02x}\n")
        result = prs_model.search(words, factor)
        expected.append(result)
        summary = (f"delay {result.delay} peak {result.peak} noise {result.noise_floor}"
                   if result.status == prs_model.STATUS_FOUND else f"no path, noise {result.noise_floor}")
        print(f"  case {index}: {name}, T {factor}: {summary}", flush=True)
    (cases_dir / "parameters.hex").write_text("".join(parameters))

    # the model must report a single path where it was sent
    truth_failures = 0
    for index, (name, _, _, _) in enumerate(cases):
        if index in SENT_DELAYS:
            error = expected[index].delay / 256 - SENT_DELAYS[index]
            if expected[index].status != prs_model.STATUS_FOUND or abs(error) > 0.5:
                print(f"  MISMATCH case {index} ({name}): reported {expected[index].delay / 256:.2f}", flush=True)
                truth_failures += 1
    print(f"path search test: {len(SENT_DELAYS)} single paths, {truth_failures} reported away from the path",
          flush=True)

    # build the testbench
    print("path search test: building with Verilator", flush=True)
    obj = build / "obj"
    command = ["verilator", "--binary", "--timing", "-j", "2", "--build-jobs", "2",
               "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "path_search_tb", "--Mdir", str(obj), "-o", "path_search_tb"]
    command += [str(ROOT / name) for name in RTL]
    code, output = run(command, build / "build.log")
    if code != 0:
        print(output)
        print("PATH SEARCH UNIT TEST FAIL: build")
        return 1

    # run from two random start states with different stall patterns
    passed = True
    failed_cases = set()
    results = []
    for start_seed in (21, 22):
        print(f"path search test: running from random start state {start_seed}", flush=True)
        command = [str(obj / "path_search_tb"), f"+verilator+seed+{start_seed}", "+verilator+rand+reset+2",
                   f"+dir={cases_dir}", f"+cases={len(cases)}"]
        code, output = run(command, build / f"run_{start_seed}.log")
        lines = output.splitlines()
        for line in lines:
            if line.startswith(("RESULT", "PROFILE", "BENCH")):
                print(f"  {line}", flush=True)
        if code != 0 or "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
            print("  bench did not pass", flush=True)
            passed = False
        failures = check_output(output, cases, expected)
        for index in sorted(failures):
            for failure in failures[index]:
                print(f"  MISMATCH {failure}", flush=True)
        failed_cases |= set(failures)
        results.append(sorted(line for line in lines if line.startswith(("RESULT", "BEAT"))))
        cycles = [int(m.group(1)) for m in re.finditer(r"^RESULT \d+ \d+ \d+ \d+ \d+ (\d+)", output, re.MULTILINE)]
        if cycles:
            print(f"  search cycles: longest {max(cycles)}, shortest {min(cycles)}", flush=True)

    if results[0] != results[1]:
        print("path search test: results differ between start states")
        passed = False

    passed = passed and not failed_cases and truth_failures == 0
    print(f"{len(cases) - len(failed_cases)} passed, {len(failed_cases)} failed")
    print("PATH SEARCH UNIT TEST PASS" if passed else "PATH SEARCH UNIT TEST FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
