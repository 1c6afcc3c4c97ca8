# Pilica-PRS reference model tests

import cmath
import math
import random

import numpy as np

import prs_model as pm


def plain_gold(cinit, count):
    x1 = [1] + [0] * 30
    x2 = [(cinit >> i) & 1 for i in range(31)]
    total = count + pm.GOLD_OFFSET
    for n in range(total):
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append((x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2)
    bits = [(x1[n + pm.GOLD_OFFSET] + x2[n + pm.GOLD_OFFSET]) % 2 for n in range(count)]
    x1_state = sum(x1[pm.GOLD_OFFSET + i] << i for i in range(31))
    x2_state = sum(x2[pm.GOLD_OFFSET + i] << i for i in range(31))
    return bits, x1_state, x2_state


def test_c_init():
    # work the formula by hand for n_ID 1500, slot 7, symbol 9
    expected = (4194304 * 1 + 1024 * (14 * 7 + 9 + 1) * (2 * 476 + 1) + 476) % 2147483648
    assert pm.c_init(1500, 7, 9) == expected
    assert pm.c_init(0, 0, 0) == 1024
    assert pm.c_init(4095, 31, 22) < 1 << 31
    print("c_init matches the formula")


def test_gold_against_shift_register():
    rng = random.Random(7)
    cases = [pm.c_init(417, 3, 5), 1, (1 << 31) - 1]
    cases += [rng.randrange(1 << 31) for _ in range(5)]
    for cinit in cases:
        bits, x1_state, x2_state = plain_gold(cinit, 2 * pm.BEATS_PER_SYMBOL)
        assert pm.gold_bits(cinit) == bits
        assert pm.gold_jump(cinit) == (x1_state, x2_state)
        print(f"c_init {cinit:#010x}: 306 bits and jump states match")


def test_gold_jump_matrix():
    x1_rows = pm.gold_jump_matrix(pm.x1_step)
    x2_rows = pm.gold_jump_matrix(pm.x2_step)
    rng = random.Random(11)
    for _ in range(20):
        cinit = rng.randrange(1 << 31)
        x1_state, x2_state = pm.gold_jump(cinit)
        assert pm.apply_matrix(x1_rows, 1) == x1_state
        assert pm.apply_matrix(x2_rows, cinit) == x2_state
    print("jump matrices reproduce 1,600 single steps")


def test_sincos_exhaustive():
    worst = 0.0
    for phi in range(65536):
        cos, sin = pm.sincos(phi)
        turn = 2 * math.pi * phi / 65536
        worst = max(worst, abs(cos - 32767 * math.cos(turn)), abs(sin - 32767 * math.sin(turn)))
        assert abs(cos) <= 32767 and abs(sin) <= 32767
    print(f"sine and cosine: worst error {worst:.2f} LSB over every phase (limit 12)")
    assert worst <= 12


def test_angle_random():
    rng = random.Random(3)
    worst = 0.0
    for _ in range(20000):
        magnitude = 1 << rng.randint(16, 31)
        r_i = rng.randint(-magnitude, magnitude - 1)
        r_q = rng.randint(-magnitude, magnitude - 1)
        if max(abs(r_i), abs(r_q)) < 1 << 16:
            continue
        reference = math.atan2(r_q, r_i) * 65536 / (2 * math.pi)
        error = (pm.angle(r_i, r_q) - reference + 32768) % 65536 - 32768
        worst = max(worst, abs(error))
    print(f"angle: worst error {worst:.2f} of 2^-16 turn for |R| >= 2^16 (limit 5)")
    assert worst <= 5


def test_angle_corners():
    assert pm.angle(0, 0) == 0
    assert pm.angle(1 << 20, 0) == 0
    assert pm.angle(-(1 << 31), 0) == -32768
    assert abs(pm.angle(0, 1 << 24) - 16384) <= 2
    assert abs(pm.angle(0, -(1 << 24)) + 16384) <= 2
    assert abs(pm.angle(-(1 << 31), -(1 << 31)) + 24576) <= 4
    assert pm.normalize_shift(-(1 << 31), (1 << 31) - 1) == 14
    assert pm.normalize_shift((1 << 17) - 1, -(1 << 17)) == 0
    print("angle corners and normalization shift hold")


def plain_symbol(amplitude, delay, phase, comb, cinit):
    bits, _, _ = plain_gold(cinit, 2 * pm.BEATS_PER_SYMBOL)
    beats = []
    for b in range(pm.BEATS_PER_SYMBOL):
        element = complex(1 - 2 * bits[2 * b], 1 - 2 * bits[2 * b + 1]) / math.sqrt(2)
        k = 4 * b + comb
        value = amplitude * element * cmath.exp(-2j * math.pi * k * delay / 1024 + 1j * phase)
        res = [(0, 0)] * 4
        res[comb] = (round(value.real), round(value.imag))
        beats.append(res)
    return beats


def plain_occasion(amplitude, delay, frequency, comb_offset, n_id, occasion, slot, first):
    symbols = []
    for index in range(8):
        comb = (comb_offset + pm.COMB_PATTERN[index]) % 4
        cinit = pm.c_init(n_id, slot, first + index)
        phase = 2 * math.pi * frequency * index
        beats = plain_symbol(amplitude, delay, phase, comb, cinit)
        symbols.append((beats, pm.pack_user(occasion, slot, first, index)))
    return symbols


def test_lane_bins_and_residual():
    amplitude = 12000.0
    delay = 21.5
    frequency = 0.01
    symbols = plain_occasion(amplitude, delay, frequency, 2, 801, 77, 11, 3)
    result = pm.run_lane(2, 801, pm.pack_ctx_track(0, 0, 0), symbols)

    # compare each bin with the float mean of its two derotated visits
    real, imag = pm.buffer_to_bins(result.buffer)
    worst = 0.0
    for k in range(612):
        first = [index for index in range(4) if (2 + pm.COMB_PATTERN[index]) % 4 == k % 4][0]
        visits = 0
        for index in (first, first + 4):
            rotation = 2 * math.pi * (frequency * index - result.phases[index][0] / 65536)
            visits += amplitude / math.sqrt(2) * cmath.exp(1j * rotation)
        expected = visits / 2 * cmath.exp(-2j * math.pi * k * delay / 1024)
        worst = max(worst, abs(complex(real[k], imag[k]) - expected))
    print(f"lane bins: worst distance {worst:.1f} LSB from the float spectrum (limit 8)")
    assert worst <= 8

    # first residual measures four symbols of drift, then the loop takes over
    assert result.phases[0][0] == 0
    expected_error = round(65536 * frequency * 4)
    print(f"first angle {result.angles[0]}, expected {expected_error}")
    assert abs(result.angles[0] - expected_error) <= 8
    integ = 0
    phi = 0
    for index in range(4):
        phi = (phi + pm.frequency_of(integ)) & 0xFFFF
    for error in result.angles:
        integ, phi = pm.loop_update(integ, phi, error)
    assert result.integ == integ and result.phase == phi
    track = pm.unpack_ctx_track(result.track_word)
    assert (track.integ, track.phase, track.last_occasion, track.reserved) == (integ, phi, 77, 0)
    assert 0 < pm.frequency_of(result.integ) < round(65536 * frequency)
    print(f"loop: frequency {pm.frequency_of(result.integ)} after one occasion, true {65536 * frequency:.0f}")
