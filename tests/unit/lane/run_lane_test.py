#!/usr/bin/env python3
"""Lane unit test against the reference model"""

import argparse
import pathlib
import random
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import prs_model as pm  # noqa: E402

RTL = [
    "rtl/prs_pkg.sv",
    "rtl/prs_mult16.sv",
    "rtl/prs_clock_gate.sv",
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
]

BENCHES = {
    "tb_prs_lane": "tests/unit/lane/tb_prs_lane.sv",
    "tb_prs_cordic": "tests/unit/lane/tb_prs_cordic.sv",
}

COMMAND_DRIVE = 0
COMMAND_FINISH = 1
COMMAND_END = 2
MIN_GAP = 40
TRACK_LEAD = 11


# Each occasion is one peer on this lane, seen in a stream with the other combs occupied. The last
# one is silent, so its residual is zero.
OCCASIONS = [
    dict(peer=5, comb=0, n_id=417, occasion=100, slot=3, first_symbol=2, frequency=0.004, phase=0.10,
         delay=12.5, integ=0, phi=0x1234, threshold=40, profile=1, noise=200.0),
    dict(peer=17, comb=1, n_id=1500, occasion=101, slot=7, first_symbol=4, frequency=-0.011, phase=0.62,
         delay=3.25, integ=-2900, phi=0xC000, threshold=16, profile=0, noise=400.0, release=True),
    dict(peer=40, comb=2, n_id=4095, occasion=4095, slot=19, first_symbol=0, frequency=0.020, phase=0.33,
         delay=40.0, integ=0x051EB8 >> 4, phi=0x7FFF, threshold=255, profile=1, noise=50.0, bubbles=0.08,
         foreign=True),
    dict(peer=63, comb=3, n_id=0, occasion=0, slot=0, first_symbol=6, frequency=-0.002, phase=0.90,
         delay=0.0, integ=(1 << 23) - 1, phi=0x4001, threshold=1, profile=0, noise=0.0, lead=TRACK_LEAD,
         amplitude=30000.0),
    dict(peer=9, comb=1, n_id=2048, occasion=77, slot=31, first_symbol=15, frequency=0.25, phase=0.5,
         delay=100.0, integ=-(1 << 23), phi=0xBFFF, threshold=100, profile=1, noise=3000.0, bubbles=0.3),
    dict(peer=33, comb=2, n_id=1023, occasion=2047, slot=12, first_symbol=9, frequency=0.0, phase=0.0,
         delay=0.0, integ=0x12345, phi=0x0000, threshold=8, profile=0, noise=0.0, amplitude=0.0),
]


def stimulus_word(command=COMMAND_DRIVE, ctx=None, beat=None):
    word = command << 220
    if ctx is not None:
        word |= 1 << 218 | (ctx & ((1 << 64) - 1)) << 154
    if beat is not None:
        data, user, last = beat
        word |= 1 << 153 | int(last) << 152 | user << 128 | data
    return word


def idle(count):
    return [stimulus_word() for _ in range(count)]


def symbol_cycles(beats, user, rng, bubbles):
    cycles = []
    for b, data in enumerate(beats):
        while bubbles and rng.random() < bubbles:
            cycles.append(stimulus_word())
        cycles.append(stimulus_word(beat=(data, user, b == len(beats) - 1)))
    return cycles


def build_occasion(number, spec, buffer, rng, gap, lead):
    """Return the occasion's stimulus words and the model's lane result."""
    peers = []
    for comb in range(4):
        if comb == spec["comb"]:
            peers.append(pm.SignalPeer(comb, spec["n_id"], spec["delay"], spec.get("amplitude", 8000.0),
                                       spec["frequency"], spec["phase"]))
        else:
            peers.append(pm.SignalPeer(comb, rng.randrange(4096), rng.uniform(0, 200), 6000.0,
                                       rng.uniform(-0.05, 0.05), rng.random()))
    symbols = pm.synthesize(peers, spec["occasion"], spec["slot"], spec["first_symbol"],
                            noise=spec["noise"], seed=number)
    track_data = pm.pack_ctx_track(spec["integ"], spec["phi"], rng.randrange(4096))
    result = pm.run_lane(spec["comb"], spec["n_id"], track_data, symbols, buffer=buffer)

    cfg_beat = pm.pack_cfg_beat(spec["peer"], spec["occasion"], spec["comb"], spec["n_id"],
                                spec["threshold"], spec["profile"])
    cycles = idle(rng.randrange(3, 12))

    # load, release and load again
    if spec.get("release"):
        other = pm.pack_cfg_beat(spec["peer"] ^ 1, spec["occasion"] ^ 1, spec["comb"] ^ 2, 99, 7, 1)
        cycles += [stimulus_word(ctx=other)] + idle(2)
        cycles += [stimulus_word(ctx=pm.pack_track_beat(pm.pack_ctx_track(1234, 0x4321, 5)))] + idle(30)
        cycles += [stimulus_word(ctx=pm.pack_release_beat())] + idle(4)

    cycles += [stimulus_word(ctx=cfg_beat)] + idle(1)
    cycles += [stimulus_word(ctx=pm.pack_track_beat(track_data))]

    # a symbol 0 of another occasion must not start the lane
    if spec.get("foreign"):
        beats, user = symbols[0]
        foreign_user = (user & ~0xFFF) | ((spec["occasion"] + 1) & 0xFFF)
        cycles += idle(20) + symbol_cycles(beats, foreign_user, rng, 0.0)
        cycles += idle(MIN_GAP)
    cycles += idle(min(lead, spec.get("lead", 30)) - 1)

    bubbles = spec.get("bubbles", 0.0)
    for index, (beats, user) in enumerate(symbols):
        cycles += symbol_cycles(beats, user, rng, bubbles)
        cycles += idle(gap)
    cycles.append(stimulus_word(COMMAND_FINISH))

    config = spec["peer"] << 21 | spec["occasion"] << 9 | spec["threshold"] << 1 | spec["profile"]
    return cycles, result, track_data, config


def write_hex(path, values, width):
    digits = (width + 3) // 4
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def make_case(directory, rng, gap, lead):
    directory.mkdir(parents=True, exist_ok=True)
    buffer = [rng.getrandbits(128) for _ in range(pm.WORDS)]
    write_hex(directory / "buffer_start.hex", buffer, 128)

    stimulus = []
    expected_buffers = []
    expected_tracks = []
    expected_configs = []
    expected_phases = []
    for number, spec in enumerate(OCCASIONS):
        cycles, result, track_data, config = build_occasion(number, spec, buffer, rng, gap, lead)
        buffer = result.buffer
        stimulus += cycles
        expected_buffers += buffer
        expected_tracks.append(result.track_word)
        expected_configs.append(config)
        for phi, cos, sin in result.phases:
            expected_phases.append((phi & 0xFFFF) << 32 | (cos & 0xFFFF) << 16 | (sin & 0xFFFF))
        angles = ", ".join(str(a) for a in result.angles)
        print(f"occasion {number}: peer {spec['peer']} comb {spec['comb']} n_ID {spec['n_id']} slot {spec['slot']}"
              f" first symbol {spec['first_symbol']}, angles {angles}, track word {result.track_word:#016x}", flush=True)
    stimulus.append(stimulus_word(COMMAND_END))

    write_hex(directory / "stimulus.hex", stimulus, 256)
    write_hex(directory / "buffer_expected.hex", expected_buffers, 128)
    write_hex(directory / "track_expected.hex", expected_tracks, 64)
    write_hex(directory / "config_expected.hex", expected_configs, 32)
    write_hex(directory / "phase_expected.hex", expected_phases, 48)
    print(f"{len(stimulus)} stimulus cycles written to {directory}", flush=True)


def build(output, top, random_start=False):
    print(f"building {top} with Verilator", flush=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "--threads", "1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "--timescale", "1ns/1ps", "--top-module", top,
               "--Mdir", str(output / top), "-o", top] + [str(ROOT / f) for f in RTL + [BENCHES[top]]]
    if random_start:
        command += ["--x-assign", "unique", "--x-initial", "unique"]
    subprocess.run(command, check=True, cwd=ROOT, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    return output / top / top


def make_cordic_case(directory, rng):
    """Write cos and sin of every phase and the angles of edge and random residuals."""
    directory.mkdir(parents=True, exist_ok=True)
    sincos = []
    for phi in range(65536):
        cos, sin = pm.sincos(phi)
        sincos.append((cos & 0xFFFF) << 16 | (sin & 0xFFFF))
    write_hex(directory / "sincos_expected.hex", sincos, 32)

    edges = [0, 1, -1, 2, -2, (1 << 17) - 1, -(1 << 17), 1 << 17, (1 << 31) - 1, -(1 << 31), 1 << 20, -(1 << 24)]
    residuals = [(a, b) for a in edges for b in edges]
    while len(residuals) < 4096:
        scale = 1 << rng.randrange(32)
        residuals.append((rng.randrange(-scale, scale), rng.randrange(-scale, scale)))
    words = [(r_i & 0xFFFFFFFF) << 48 | (r_q & 0xFFFFFFFF) << 16 | (pm.angle(r_i, r_q) & 0xFFFF) for r_i, r_q in residuals]
    write_hex(directory / "residual_cases.hex", words, 80)
    print(f"cordic: 65,536 phases and {len(residuals)} residuals written to {directory}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default=str(ROOT / "build" / "lane" / "unit"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--gap", type=int, default=MIN_GAP, help="idle cycles between symbols")
    parser.add_argument("--lead", type=int, default=TRACK_LEAD, help="least cycles from tracking beat to symbol 0")
    parser.add_argument("--no-cordic", dest="cordic", action="store_false", help="skip the CORDIC sweep")
    parser.add_argument("--start", choices=["zero", "ones", "random"], default="zero",
                        help="register state before reset")
    args = parser.parse_args()

    output = pathlib.Path(args.output)
    case = output / f"seed{args.seed}"
    if case.exists():
        shutil.rmtree(case)
    make_case(case, random.Random(args.seed), args.gap, args.lead)

    binary = output / "tb_prs_lane" / "tb_prs_lane"
    if not args.no_build:
        binary = build(output, "tb_prs_lane", args.start != "zero")
    plusargs = [f"+case={case}"]
    if args.start == "ones":
        plusargs.append("+verilator+rand+reset+1")
    if args.start == "random":
        plusargs += ["+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    print(f"running the lane from a {args.start} start", flush=True)
    run = subprocess.run([str(binary)] + plusargs, cwd=ROOT, capture_output=True, text=True)
    print(run.stdout, end="", flush=True)
    lines = run.stdout.splitlines()
    passed = run.returncode == 0 and any(line.startswith("LANE PASS") for line in lines)
    passed = passed and not any(line.startswith(("ERROR", "LANE FAIL")) for line in lines)
    if run.stderr:
        print(run.stderr, end="")

    # sweep the CORDIC on its own
    if args.cordic:
        make_cordic_case(output / "cordic", random.Random(args.seed))
        cordic = output / "tb_prs_cordic" / "tb_prs_cordic"
        if not args.no_build:
            cordic = build(output, "tb_prs_cordic")
        print("running the CORDIC sweep", flush=True)
        sweep = subprocess.run([str(cordic), f"+case={output / 'cordic'}"], cwd=ROOT, capture_output=True, text=True)
        print(sweep.stdout, end="", flush=True)
        swept = sweep.returncode == 0 and any(line.startswith("CORDIC PASS") for line in sweep.stdout.splitlines())
        passed = passed and swept
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
