#!/usr/bin/env python3
"""Engine partition test against the reference model"""

import argparse
import pathlib
import random
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import prs_model as pm  # noqa: E402

RTL = [
    "rtl/prs_pkg.sv",
    "rtl/prs_mult16.sv",
    "rtl/prs_clock_gate.sv",
    "rtl/prs_clock_mux.sv",
    "rtl/prs_reset_sync.sv",
    "rtl/prs_sram_256x128.sv",
    "models/fakeram_256x128.sv",
    "tb/cells/ICGx1_ASAP7_75t_L.sv",
    "rtl/prs_gold_jump.sv",
    "rtl/prs_cordic_angle.sv",
    "rtl/prs_cordic.sv",
    "rtl/prs_re_select.sv",
    "rtl/prs_gold.sv",
    "rtl/prs_derotate.sv",
    "rtl/prs_combine.sv",
    "rtl/prs_track.sv",
    "rtl/prs_lane.sv",
    "rtl/prs_twiddle_rom.sv",
    "rtl/prs_twiddle.sv",
    "rtl/prs_ifft_butterfly.sv",
    "rtl/prs_ifft.sv",
    "rtl/prs_bin_ram.sv",
    "rtl/prs_lane_queue.sv",
    "rtl/prs_path_search.sv",
    "rtl/prs_engine_ctrl.sv",
    "rtl/prs_engine.sv",
    "tests/unit/engine/engine_tb.sv",
]

COMMAND_DRIVE = 0
COMMAND_IDLE = 1
COMMAND_WAIT_FREE = 2
COMMAND_READY_MODE = 3
COMMAND_MARK = 4
COMMAND_END = 5
COMMAND_RESET = 6

READY_ALWAYS = 0
READY_RANDOM = 1
READY_STALLS = 2

SYMBOL_GAP = 40

# The lane computes the cosine and sine of its loaded phase before its
# first RE, so its tracking beat leads symbol 0 by at least this much.
TRACK_LEAD = 12
REPORT_LIMIT = 12000
FREE_DELAY = 8

# The lanes' assertions see random state until rst reaches them, two
# cycles after rst_n falls.
RESET_SETTLED_PS = 3000


class Stimulus:
    """Commands for the bench, one 244-bit word each."""

    def __init__(self):
        self.words = []

    def add(self, command, argument=0, beat=None, ctx=None):
        word = command << 240 | argument
        if beat is not None:
            data, last, user = beat
            word |= 1 << 239 | last << 238 | user << 214 | data << 86
        if ctx is not None:
            lane, data = ctx
            word |= 1 << 85 | lane << 83 | data << 19
        self.words.append(word)

    def context(self, lane, data):
        self.add(COMMAND_DRIVE, ctx=(lane, data))

    def idle(self, cycles):
        self.add(COMMAND_IDLE, cycles)

    def stream(self, symbols, rng, bubbles=0.0):
        for beats, user in symbols:
            for index, beat in enumerate(beats):
                self.add(COMMAND_DRIVE, beat=(beat, int(index == pm.BEATS_PER_SYMBOL - 1), user))
                if index < pm.BEATS_PER_SYMBOL - 1 and rng.random() < bubbles:
                    self.idle(rng.randrange(1, 4))
            self.idle(SYMBOL_GAP)

    def hex(self):
        return "".join(f"{word:061x}\n" for word in self.words)


class Load:
    """One peer loaded into one lane, with what the model expects back."""

    def __init__(self, lane, peer, signal, threshold, profile, integ, phase):
        self.lane = lane
        self.peer = peer
        self.signal = signal
        self.threshold = threshold
        self.profile = profile
        self.track = pm.pack_ctx_track(integ, phase, 0)
        self.occasion = None
        self.beats = []
        self.search = None
        self.cut_by_reset = False

    def load(self, stimulus, occasion):
        self.occasion = occasion
        stimulus.context(self.lane, pm.pack_cfg_beat(self.peer, occasion, self.signal.comb_offset,
                                                     self.signal.n_id, self.threshold, self.profile))
        stimulus.idle(2)
        stimulus.context(self.lane, pm.pack_track_beat(self.track))

    def expect_abort(self):
        self.beats = [(pm.RET_WRITEBACK, pm.pack_writeback(self.peer, self.track))]

    def expect(self, symbols):
        lane = pm.run_lane(self.signal.comb_offset, self.signal.n_id, self.track, symbols)
        self.search = pm.search(pm.ifft(lane.buffer), self.threshold)
        report = pm.report_of_search(self.peer, self.occasion, self.search)
        profile = self.search.profile_beats if self.profile else None
        self.beats = pm.lane_return_beats(report, self.peer, lane.track_word, profile)


def build_scenarios(rng):
    """Return the stimulus, the loads in their expected return order, and the timed scenario."""
    stimulus = Stimulus()
    order = []

    # two lanes on one occasion at the minimum symbol gap
    first = pm.SignalPeer(comb_offset=1, n_id=411, delay=37.3, amplitude=7000.0, frequency=0.003, phase=0.2)
    second = pm.SignalPeer(comb_offset=3, n_id=2900, delay=402.8, amplitude=5000.0, frequency=-0.006, phase=0.7)
    symbols = pm.synthesize([first, second], occasion=17, slot=3, first_symbol=2, noise=300.0, seed=1)
    loads = [Load(0, 5, first, 64, 1, 0, 0x0400), Load(1, 9, second, 48, 0, -1200, 0xF000)]
    stimulus.add(COMMAND_READY_MODE, READY_ALWAYS)
    for load in loads:
        load.load(stimulus, 17)
    stimulus.idle(TRACK_LEAD)
    stimulus.stream(symbols, rng)
    stimulus.add(COMMAND_MARK, 1)
    for load in loads:
        load.expect(symbols)
    order += loads
    stimulus.add(COMMAND_WAIT_FREE, 3)

    # one lane with its profile against a randomly ready return port
    third = pm.SignalPeer(comb_offset=0, n_id=77, delay=811.6, amplitude=9000.0, frequency=0.01, phase=0.4)
    symbols = pm.synthesize([third], occasion=18, slot=9, first_symbol=5, noise=900.0, seed=2)
    load = Load(1, 33, third, 40, 1, 5000, 0x2222)
    stimulus.add(COMMAND_READY_MODE, READY_RANDOM)
    load.load(stimulus, 18)
    stimulus.idle(TRACK_LEAD)
    stimulus.stream(symbols, rng, bubbles=0.05)
    load.expect(symbols)
    order.append(load)
    stimulus.add(COMMAND_WAIT_FREE, 3)

    # a release, a beat for a lane that does not exist, and lanes on successive occasions
    stimulus.add(COMMAND_READY_MODE, READY_STALLS)
    stimulus.context(1, pm.pack_cfg_beat(60, 30, 2, 5, 16, 0))
    stimulus.context(1, pm.pack_track_beat(pm.pack_ctx_track(0, 0, 0)))
    stimulus.idle(4)
    stimulus.context(1, pm.pack_release_beat())
    stimulus.context(3, pm.pack_track_beat(pm.pack_ctx_track(0, 0, 0)))
    stimulus.idle(4)
    fourth = pm.SignalPeer(comb_offset=2, n_id=1000, delay=0.4, amplitude=6000.0, frequency=-0.002, phase=0.9)
    fifth = pm.SignalPeer(comb_offset=1, n_id=3333, delay=1020.7, amplitude=8000.0, frequency=0.004, phase=0.1)
    symbols_a = pm.synthesize([fourth], occasion=40, slot=0, first_symbol=0, noise=200.0, seed=3)
    symbols_b = pm.synthesize([fifth], occasion=41, slot=1, first_symbol=6, noise=200.0, seed=4)
    load_a = Load(1, 12, fourth, 32, 0, -300, 0x8000)
    load_b = Load(0, 63, fifth, 24, 1, 700, 0x0001)
    load_a.load(stimulus, 40)
    load_b.load(stimulus, 41)
    stimulus.idle(TRACK_LEAD)
    stimulus.stream(symbols_a, rng)
    stimulus.stream(symbols_b, rng)
    load_a.expect(symbols_a)
    load_b.expect(symbols_b)
    order += [load_a, load_b]
    stimulus.add(COMMAND_WAIT_FREE, 3)

    # The stream restarts after symbol 3 with symbol 0 of the next occasion,
    # and then skips from symbol 3 of one occasion to symbol 4 of another.
    # Each running lane gives up its occasion and writes back its loaded word.
    stimulus.add(COMMAND_READY_MODE, READY_ALWAYS)
    seventh = pm.SignalPeer(comb_offset=0, n_id=500, delay=90.5, amplitude=7000.0, frequency=0.005)
    eighth = pm.SignalPeer(comb_offset=2, n_id=600, delay=300.2, amplitude=6000.0, frequency=-0.004)
    cut = pm.synthesize([seventh, eighth], occasion=60, slot=4, first_symbol=3, noise=200.0, seed=8)
    restart = pm.synthesize([seventh, eighth], occasion=61, slot=5, first_symbol=3, noise=200.0, seed=9)
    aborts = [Load(0, 44, seventh, 64, 1, 900, 0x1234), Load(1, 45, eighth, 64, 0, -900, 0x4321)]
    for number, load in enumerate(aborts):
        load.track = pm.pack_ctx_track(900 * (1 - 2 * number), 0x1234 + number, 59)
        load.load(stimulus, 60)
        load.expect_abort()
    stimulus.idle(TRACK_LEAD)
    stimulus.stream(cut[:4], rng)
    stimulus.stream(restart, rng)
    order += aborts
    stimulus.add(COMMAND_WAIT_FREE, 3)
    skipped = pm.synthesize([seventh], occasion=63, slot=6, first_symbol=3, noise=200.0, seed=10)
    load = Load(1, 46, seventh, 64, 1, 0, 0)
    load.track = pm.pack_ctx_track(77, 0x0777, 61)
    load.load(stimulus, 62)
    load.expect_abort()
    stimulus.idle(TRACK_LEAD)
    stimulus.stream(pm.synthesize([seventh], occasion=62, slot=6, first_symbol=3, noise=200.0, seed=11)[:4], rng)
    stimulus.stream(skipped[4:], rng)
    order.append(load)
    stimulus.add(COMMAND_WAIT_FREE, 3)

    # a reset in the IFFT and one in a profile readout; the lanes then run again
    stimulus.add(COMMAND_READY_MODE, READY_ALWAYS)
    sixth = pm.SignalPeer(comb_offset=3, n_id=123, delay=222.2, amplitude=7000.0)
    symbols = pm.synthesize([sixth], occasion=50, slot=2, first_symbol=1, noise=100.0, seed=5)
    load = Load(0, 20, sixth, 64, 1, 0, 0)
    load.load(stimulus, 50)
    stimulus.idle(TRACK_LEAD)
    stimulus.stream(symbols, rng)
    stimulus.idle(3000)
    stimulus.add(COMMAND_RESET, 5)
    stimulus.idle(10)
    stimulus.add(COMMAND_WAIT_FREE, 3)
    load = Load(1, 21, sixth, 64, 1, 0, 0)
    load.load(stimulus, 51)
    stimulus.idle(TRACK_LEAD)
    symbols = pm.synthesize([sixth], occasion=51, slot=2, first_symbol=1, noise=100.0, seed=6)
    stimulus.stream(symbols, rng)
    load.expect(symbols)
    load.cut_by_reset = True
    order.append(load)
    stimulus.idle(5132 + 554 + 100)
    stimulus.add(COMMAND_RESET, 3)
    stimulus.idle(10)
    stimulus.add(COMMAND_WAIT_FREE, 3)
    symbols = pm.synthesize([sixth], occasion=52, slot=2, first_symbol=1, noise=100.0, seed=7)
    load = Load(1, 22, sixth, 64, 0, 0, 0)
    load.load(stimulus, 52)
    stimulus.idle(TRACK_LEAD)
    stimulus.stream(symbols, rng)
    load.expect(symbols)
    order.append(load)
    stimulus.add(COMMAND_END)
    return stimulus, order


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        handle.write(result.stdout)
    return result.returncode, result.stdout


def check_run(output, order):
    """Return (failures, report cycles) of one run."""
    failures = []
    returned = []
    free_events = []
    marks = {}
    for line in output.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "RET":
            returned.append((int(fields[1]), int(fields[2]), int(fields[3], 16)))
        elif fields[0] == "FREE":
            free_events.append((int(fields[1]), int(fields[2], 2)))
        elif fields[0] == "MARK":
            marks[int(fields[1])] = int(fields[2])

    def free_at(cycle):
        value = 0
        for when, bits in free_events:
            if when <= cycle:
                value = bits
        return value

    # compare each lane's beats in the expected order
    position = 0
    report_cycles = None
    for number, load in enumerate(order):
        count = len(load.beats)
        if load.cut_by_reset:
            # a load cut by a reset returns a prefix of its beats, ended by the next report
            count = 1
            while position + count < len(returned) and returned[position + count][1] != pm.RET_REPORT:
                count += 1
            if count >= len(load.beats) or count < 3:
                failures.append(f"load {number}: {count} beats before the next report, expected a cut profile")
                continue
        got = returned[position:position + count]
        position += count
        got_beats = [(kind, data) for _, kind, data in got]
        if got_beats != load.beats[:count]:
            wrong = [(index, g, w) for index, (g, w) in enumerate(zip(got_beats, load.beats)) if g != w]
            failures.append(f"load {number} (lane {load.lane}, peer {load.peer}): {len(got_beats)} beats "
                            f"of {len(load.beats)}, first difference {wrong[:1]}")
            continue
        for cycle, _, _ in got:
            if free_at(cycle) >> load.lane & 1:
                failures.append(f"load {number}: lane {load.lane} free while returning at cycle {cycle}")
                break
        if load.cut_by_reset:
            continue
        last = got[-1][0]
        if not any(bits >> load.lane & 1 for when, bits in free_events if last < when <= last + FREE_DELAY):
            failures.append(f"load {number}: lane {load.lane} not free {FREE_DELAY} cycles after its last beat")
        if number == 1 and 1 in marks:
            report_cycles = got[0][0] - marks[1]
    if position != len(returned):
        failures.append(f"{len(returned) - position} beats more than expected")
    return failures, report_cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "engine" / "engine")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    build = args.build
    build.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)

    # synthesize the occasions and the expected return beats
    print(f"engine test: synthesizing occasions with seed {args.seed}", flush=True)
    stimulus, order = build_scenarios(rng)
    (build / "commands.hex").write_text(stimulus.hex())
    for number, load in enumerate(order):
        result = load.search
        if result is None:
            summary = "occasion given up"
        elif result.status == pm.STATUS_FOUND:
            summary = f"delay {result.delay} peak {result.peak} noise {result.noise_floor}"
        else:
            summary = f"no path, noise {result.noise_floor}"
        print(f"  load {number}: lane {load.lane}, peer {load.peer}, occasion {load.occasion}, "
              f"profile {load.profile}: {summary}, {len(load.beats)} beats", flush=True)

    # build the testbench
    print("engine test: building with Verilator", flush=True)
    obj = build / "obj"
    command = ["verilator", "--binary", "--timing", "-j", "2", "--build-jobs", "2",
               "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "engine_tb", "--Mdir", str(obj), "-o", "engine_tb"]
    command += [str(ROOT / name) for name in RTL]
    code, output = run(command, build / "build.log")
    if code != 0:
        print(output)
        print("ENGINE TEST FAIL: build")
        return 1

    # run from two random start states with different ready patterns
    passed = True
    failed_loads = 0
    sequences = []
    for start_seed in (31, 32):
        print(f"engine test: running from random start state {start_seed}", flush=True)
        command = [str(obj / "engine_tb"), f"+verilator+seed+{start_seed}", "+verilator+rand+reset+2",
                   "+verilator+error+limit+1000", f"+commands={build / 'commands.hex'}"]
        code, output = run(command, build / f"run_{start_seed}.log")
        lines = output.splitlines()

        # assertions may fire only before the reset synchronizer has acted
        for line in lines:
            match = re.match(r"^\[(\d+)\] %Error: .*Assertion failed", line)
            if match and int(match.group(1)) > RESET_SETTLED_PS:
                print(f"  ASSERTION {line}", flush=True)
                passed = False
        for line in lines:
            if line.startswith(("MARK", "RESET", "BEATS", "BENCH")):
                print(f"  {line}", flush=True)
        if code != 0 or "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
            print("  bench did not pass", flush=True)
            passed = False
        failures, report_cycles = check_run(output, order)
        for failure in failures:
            print(f"  MISMATCH {failure}", flush=True)
        failed_loads = max(failed_loads, len(failures))
        if report_cycles is None:
            print("  no report time measured", flush=True)
            passed = False
        else:
            print(f"  last symbol to the second lane's report: {report_cycles} cycles", flush=True)
            print(f"FIGURE engine_report_cycles {report_cycles}", flush=True)
            if report_cycles >= REPORT_LIMIT:
                print(f"  MISMATCH report time over {REPORT_LIMIT}", flush=True)
                passed = False
        sequences.append([line.split()[2:] for line in lines if line.startswith("RET")])

    if sequences[0] != sequences[1]:
        print("engine test: return beats differ between start states")
        passed = False
    passed = passed and failed_loads == 0
    print(f"{len(order) - failed_loads} passed, {failed_loads} failed")
    print("ENGINE TEST PASS" if passed else "ENGINE TEST FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
