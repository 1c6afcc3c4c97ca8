#!/usr/bin/env python3
"""IFFT unit test runner"""

import argparse
import math
import os
import pathlib
import random
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import prs_model  # noqa: E402

RTL = [
    "rtl/prs_pkg.sv",
    "rtl/prs_clock_gate.sv",
    "rtl/prs_mult16.sv",
    "rtl/prs_twiddle_rom.sv",
    "rtl/prs_twiddle.sv",
    "rtl/prs_ifft_butterfly.sv",
    "rtl/prs_ifft.sv",
    "tb/cells/ICGx1_ASAP7_75t_L.sv",
    "tests/unit/ifft/prs_ifft_tb.sv",
]

# Ten stages of 512 port cycles, then 11 cycles from the last read to its
# write and one for the done register.
EXPECTED_CYCLES = 10 * 512 + 12


def random_word(rng):
    return rng.getrandbits(128)


def spectrum_buffer(rng, paths, amplitude, noise):
    """A comb spectrum of a few delayed paths, with filler where no bin lives."""
    real = [0] * prs_model.BINS
    imag = [0] * prs_model.BINS
    for k in range(prs_model.FIRST_ZERO_BIN):
        value = complex(rng.gauss(0, noise), rng.gauss(0, noise))
        for delay, gain in paths:
            value += amplitude * gain * complex(math.cos(2 * math.pi * k * delay / 1024),
                                                -math.sin(2 * math.pi * k * delay / 1024))
        real[k] = prs_model.sat16(round(value.real))
        imag[k] = prs_model.sat16(round(value.imag))
    buffer = prs_model.bins_to_buffer(real, imag)
    return with_filler(rng, buffer)


def with_filler(rng, buffer):
    """Put random values in every bin at or above 612, as a lane leaves them."""
    buffer = list(buffer)
    for word in range(prs_model.WORDS):
        values = prs_model.unpack_word(buffer[word])
        for position in range(4):
            if prs_model.location_bin(word, position) >= prs_model.FIRST_ZERO_BIN:
                values[position] = (rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
        buffer[word] = prs_model.pack_word(values)
    return buffer


def lane_buffer(rng):
    """A buffer as a lane leaves it after a synthesized occasion, with filler in unwritten words."""
    peers = [prs_model.SignalPeer(comb_offset=2, n_id=1234, delay=45.3, amplitude=9000.0, frequency=0.003),
             prs_model.SignalPeer(comb_offset=2, n_id=1234, delay=61.8, amplitude=3000.0, frequency=0.003)]
    symbols = prs_model.synthesize(peers, occasion=77, slot=6, first_symbol=3, noise=500.0, seed=rng.randrange(1 << 16))
    start = [random_word(rng) for _ in range(prs_model.WORDS)]
    track = prs_model.pack_ctx_track(0, 0, 0)
    return prs_model.run_lane(2, 1234, track, symbols, buffer=start).buffer


def make_cases(rng):
    cases = []

    # random words, filler included
    cases.append(("random full scale", [random_word(rng) for _ in range(prs_model.WORDS)]))

    # extreme values everywhere, so every stage saturates somewhere
    extremes = [-32768, 32767]
    words = []
    for _ in range(prs_model.WORDS):
        values = [(rng.choice(extremes), rng.choice(extremes)) for _ in range(4)]
        words.append(prs_model.pack_word(values))
    cases.append(("extremes", words))

    # path spectra like a lane's combined buffer
    cases.append(("three paths", spectrum_buffer(rng, [(37.0, 1.0), (52.5, 0.5), (300.25, 0.3)], 9000, 400)))
    cases.append(("weak path in noise", spectrum_buffer(rng, [(611.75, 0.2)], 4000, 2500)))
    cases.append(("lane after a synthesized occasion", lane_buffer(rng)))

    # a single bin and tiny values, where rounding decides every output
    real = [0] * prs_model.BINS
    imag = [0] * prs_model.BINS
    real[0] = 32767
    imag[0] = -32768
    cases.append(("one bin", with_filler(rng, prs_model.bins_to_buffer(real, imag))))
    words = []
    for _ in range(prs_model.WORDS):
        values = [(rng.randrange(-3, 4), rng.randrange(-3, 4)) for _ in range(4)]
        words.append(prs_model.pack_word(values))
    cases.append(("tiny values", with_filler(rng, words)))
    return cases


def write_hex(path, words):
    path.write_text("".join(f"{word:032x}\n" for word in words))


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        handle.write(result.stdout)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "ifft" / "unit")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    build = args.build
    cases_dir = build / "cases"
    cases_dir.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)

    # make the vectors with the reference model
    print(f"ifft test: generating cases with seed {args.seed}", flush=True)
    cases = make_cases(rng)
    for index, (name, words) in enumerate(cases):
        expected = prs_model.ifft(words)
        write_hex(cases_dir / f"input_{index}.hex", words)
        write_hex(cases_dir / f"expected_{index}.hex", expected)
        print(f"  case {index}: {name}", flush=True)

    # build the testbench
    print("ifft test: building with Verilator", flush=True)
    obj = build / "obj"
    command = ["verilator", "--binary", "--timing", "-j", "2", "--build-jobs", "2",
               "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "prs_ifft_tb", "--Mdir", str(obj), "-o", "prs_ifft_tb"]
    command += [str(ROOT / name) for name in RTL]
    code, output = run(command, build / "build.log")
    if code != 0:
        print(output)
        print("IFFT UNIT TEST FAIL: build")
        return 1

    # run from two random start states, whose outputs must not differ
    traces = []
    passed = True
    for start_seed in (11, 12):
        print(f"ifft test: running from random start state {start_seed}", flush=True)
        command = [str(obj / "prs_ifft_tb"), f"+verilator+seed+{start_seed}", "+verilator+rand+reset+2",
                   f"+dir={cases_dir}", f"+cases={len(cases)}", f"+cycles={EXPECTED_CYCLES}",
                   f"+junk={args.seed}"]
        code, output = run(command, build / f"run_{start_seed}.log")
        for line in output.splitlines():
            print(f"  {line}", flush=True)
        lines = output.splitlines()
        if code != 0 or "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
            passed = False
        match = re.search(r"^TRACE ([0-9a-f]+)$", output, re.MULTILINE)
        traces.append(match.group(1) if match else None)

    if traces[0] is None or traces[0] != traces[1]:
        print(f"ifft test: port traces differ between start states: {traces}")
        passed = False
    else:
        print("ifft test: port traces equal from both start states", flush=True)

    print("IFFT UNIT TEST PASS" if passed else "IFFT UNIT TEST FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
