# Pilica-PRS reference model tests

import cmath
import math
import random

import numpy as np

import prs_model as pm


def plain_gold(cinit, count):
    x1 = [1] + [0] * 30
    x2 = [(cinit >> i) & 1 for i in range(31)]
    for n in range(count + 1600):
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append((x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2)
    bits = [(x1[n + 1600] + x2[n + 1600]) % 2 for n in range(count)]
    x1_state = sum(x1[1600 + i] << i for i in range(31))
    x2_state = sum(x2[1600 + i] << i for i in range(31))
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
        comb = (comb_offset + (0, 2, 1, 3)[index % 4]) % 4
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
    trace = []
    result = pm.run_lane(2, 801, pm.pack_ctx_track(0, 0, 0), symbols, trace=trace)
    assert len(trace) == 8 * 153
    for symbol, beat, _, _, written in trace[-153:]:
        word, position = pm.bin_location(4 * beat + (2 + 3) % 4)
        assert pm.unpack_word(result.buffer[word])[position] == written

    # compare each bin with the float mean of its two derotated visits
    real, imag = pm.buffer_to_bins(result.buffer)
    worst = 0.0
    for k in range(612):
        first = [index for index in range(4) if (2 + (0, 2, 1, 3)[index]) % 4 == k % 4][0]
        visits = 0
        for index in (first, first + 4):
            rotation = 2 * math.pi * (frequency * index - result.phases[index][0] / 65536)
            visits += amplitude / math.sqrt(2) * cmath.exp(1j * rotation)
        expected = visits / 2 * cmath.exp(-2j * math.pi * k * delay / 1024)
        worst = max(worst, abs(complex(real[k], imag[k]) - expected))
    print(f"lane bins: worst distance {worst:.1f} LSB from the float spectrum (limit 8)")
    assert worst <= 8

    # first residual measures four symbols of drift at the power of the bins
    expected_error = round(65536 * frequency * 4)
    magnitude = abs(complex(*result.residuals[0]))
    expected_magnitude = 153 * amplitude ** 2 / 2 / 1024
    print(f"first angle {result.angles[0]} (expected {expected_error}), "
          f"residual {magnitude:.0f} (expected {expected_magnitude:.0f})")
    assert abs(result.angles[0] - expected_error) <= 8
    assert abs(magnitude / expected_magnitude - 1) < 0.01

    # replay the loop from the four angles
    integ = 0
    phi = 0
    for index in range(8):
        assert result.phases[index] == (phi, *pm.sincos(phi))
        if index < 4:
            phi = (phi + pm.frequency_of(integ)) & 0xFFFF
        else:
            integ, phi = pm.loop_update(integ, phi, result.angles[index - 4])
    assert result.integ == integ and result.phase == phi
    track = pm.unpack_ctx_track(result.track_word)
    assert (track.integ, track.phase, track.last_occasion, track.reserved) == (integ, phi, 77, 0)
    assert 0 < pm.frequency_of(result.integ) < round(65536 * frequency)
    print(f"loop: frequency {pm.frequency_of(result.integ)} after one occasion, true {65536 * frequency:.0f}")


def test_ifft_against_numpy():
    rng = np.random.default_rng(5)
    worst = 0.0
    for trial in range(10):
        real = rng.integers(-16384, 16384, pm.BINS)
        imag = rng.integers(-16384, 16384, pm.BINS)
        spectrum = (real + 1j * imag).astype(complex)
        spectrum[612:] = 0
        reference = np.fft.ifft(spectrum)[pm.REVERSED]
        out_real, out_imag = pm.ifft_bins(real, imag)
        error = np.concatenate([out_real - reference.real, out_imag - reference.imag])
        worst = max(worst, float(np.max(np.abs(error))))
        rms = float(np.sqrt(np.mean(error ** 2)))
        print(f"IFFT trial {trial}: worst {worst:.2f} LSB, rms {rms:.2f} LSB (limits 4 and 1.5)")
        assert rms <= 1.5
    assert worst <= 4


def plain_stage(bins, stage):
    half = 512 >> stage
    out = list(bins)
    for k in range(pm.BINS):
        if k % (2 * half) >= half:
            continue
        a, b = bins[k], bins[k + half]
        n = (k % half) << stage
        w_real = round(32767 * math.cos(2 * math.pi * n / 1024))
        w_imag = round(32767 * math.sin(2 * math.pi * n / 1024))
        out[k] = ((a[0] + b[0]) >> 1, (a[1] + b[1]) >> 1)
        t = ((a[0] - b[0]) >> 1, (a[1] - b[1]) >> 1)
        out[k + half] = (max(-32768, min(32767, (t[0] * w_real - t[1] * w_imag + 16384) >> 15)),
                         max(-32768, min(32767, (t[0] * w_imag + t[1] * w_real + 16384) >> 15)))
    return out


def test_ifft_ignores_leftovers_and_gives_stages():
    rng = np.random.default_rng(9)
    real = rng.integers(-8000, 8000, pm.BINS)
    imag = rng.integers(-8000, 8000, pm.BINS)
    clean_real = real.copy()
    clean_imag = imag.copy()
    clean_real[612:] = 0
    clean_imag[612:] = 0
    result, stages = pm.ifft(pm.bins_to_buffer(real, imag), stages=True)
    clean = pm.ifft(pm.bins_to_buffer(clean_real, clean_imag))
    assert result == clean
    assert len(stages) == 10 and stages[-1] == result

    # redo every butterfly with plain integers, also at full scale where the products saturate
    bins = [(int(clean_real[k]), int(clean_imag[k])) for k in range(pm.BINS)]
    for stage, words in enumerate(stages):
        bins = plain_stage(bins, stage)
        assert pm.bins_to_buffer([v[0] for v in bins], [v[1] for v in bins]) == words
    full = [(32767, -32768) if k % 3 else (-32768, 32767) for k in range(612)]
    full += [(0, 0)] * 412
    _, stages = pm.ifft(pm.bins_to_buffer([v[0] for v in full], [v[1] for v in full]), stages=True)
    saturated = 0
    for stage, words in enumerate(stages):
        full = plain_stage(full, stage)
        saturated += sum(1 for v in full if 32767 in v or -32768 in v)
        assert pm.bins_to_buffer([v[0] for v in full], [v[1] for v in full]) == words
    assert saturated > 0
    print("IFFT reads bins >= 612 as zero and each stage matches plain butterflies")


def test_twiddle_table():
    assert pm.TWIDDLE_REAL[0] == 32767 and pm.TWIDDLE_IMAG[0] == 0
    assert pm.TWIDDLE_REAL[256] == 0 and pm.TWIDDLE_IMAG[256] == 32767
    assert pm.TWIDDLE_REAL[128] == pm.TWIDDLE_IMAG[128] == 23170
    for n in range(512):
        assert abs(pm.TWIDDLE_REAL[n] - 32767 * math.cos(2 * math.pi * n / 1024)) <= 0.5
        assert abs(pm.TWIDDLE_IMAG[n] - 32767 * math.sin(2 * math.pi * n / 1024)) <= 0.5
    print("twiddle table rounds to nearest")


def transformed_buffer(values):
    real = np.zeros(pm.BINS, dtype=np.int64)
    imag = np.zeros(pm.BINS, dtype=np.int64)
    for delay, (i_value, q_value) in values.items():
        k = pm.rev10(delay)
        real[k] = i_value
        imag[k] = q_value
    return pm.bins_to_buffer(real, imag)


def test_search_integer_rule():
    buffer = transformed_buffer({98: (300, 0), 99: (1000, 0), 100: (3000, 0), 101: (0, 2000), 102: (500, 0)})

    # worked by hand: noise 14,340,000 >> 10, q = floor(128 * 3e6 / 13e6)
    result = pm.search(buffer, 16)
    assert result.noise == 14003 and result.threshold == 14003
    assert result.first == 98 and result.peak_delay == 100
    assert result.numerator == -3000000 and result.denominator == 13000000
    assert result.fraction == 29 and result.delay == 25629
    assert result.peak == 4394 and result.noise_floor == 437

    result = pm.search(buffer, 255)
    assert result.threshold == (14003 * 255) >> 4 and result.first == 99 and result.delay == 25629

    # a flat profile has nothing above a threshold of one
    flat = transformed_buffer({d: (100, 100) for d in range(1024)})
    result = pm.search(flat, 16)
    assert result.status == pm.STATUS_NO_PATH and result.noise == 20000

    # a tie keeps the first
    buffer = transformed_buffer({500: (4000, 0), 501: (2000, 0), 502: (0, 4000)})
    result = pm.search(buffer, 16)
    assert result.peak_delay == 500 and result.fraction == 18 and result.delay == 128018

    # neighbours wrap around the ends of the profile
    buffer = transformed_buffer({1022: (2000, 0), 1023: (4000, 0), 0: (100, 0)})
    result = pm.search(buffer, 16)
    assert result.noise == 19541 and result.first == 1022 and result.peak_delay == 1023
    assert result.powers == (4000000, 16000000, 10000)
    assert result.fraction == -18 and result.delay == 261870
    buffer = transformed_buffer({0: (6000, 0), 1023: (3000, 0), 1: (1000, 0)})
    result = pm.search(buffer, 16)
    assert result.first == 0 and result.peak_delay == 0
    assert result.fraction == -16 and result.delay == (1 << 18) - 16
    print("search follows the integer rule, keeps the first of a tie and wraps")


def test_profile_order():
    rng = np.random.default_rng(2)
    real = rng.integers(-30000, 30000, pm.BINS)
    imag = rng.integers(-30000, 30000, pm.BINS)
    buffer = pm.bins_to_buffer(real, imag)
    result = pm.search(buffer, 16)
    for word in range(pm.WORDS):
        for position in range(4):
            k = pm.location_bin(word, position)
            power = int(real[k]) ** 2 + int(imag[k]) ** 2
            entry = (result.profile_beats[word] >> (16 * position)) & 0xFFFF
            assert entry == min(power >> 11, 65535)
            assert result.profile[pm.rev10(k)] == entry
    print("profile entries sit in buffer word order and in delay order")


def test_secded_layout():
    # data bit 0 sits at position 3, covered by the checks of positions 1 and 2
    assert pm.secded_encode(1) == 1 | 1 << 57 | 1 << 58 | 1 << 63
    assert pm.secded_encode(0) == 0
    assert pm.DATA_POSITIONS[:5] == [3, 5, 6, 7, 9] and len(pm.DATA_POSITIONS) == 57
    decoded = pm.secded_decode(0)
    assert decoded.data == 0 and not decoded.single and not decoded.double
    print("SEC-DED layout and zero word hold")


def test_secded_every_single_error():
    rng = random.Random(21)
    words = [0, (1 << 57) - 1] + [rng.randrange(1 << 57) for _ in range(30)]
    checked = 0
    for data in words:
        stored = pm.secded_encode(data)
        assert not pm.secded_decode(stored).single
        for bit in range(64):
            decoded = pm.secded_decode(stored ^ 1 << bit)
            assert decoded.single and not decoded.double
            assert decoded.data == data and decoded.word == stored
            checked += 1
    print(f"SEC-DED corrected {checked} single errors")


def test_secded_double_errors():
    rng = random.Random(22)
    checked = 0
    for data in [0, (1 << 57) - 1] + [rng.randrange(1 << 57) for _ in range(4)]:
        stored = pm.secded_encode(data)
        for first in range(64):
            for second in range(first + 1, 64):
                decoded = pm.secded_decode(stored ^ 1 << first ^ 1 << second)
                assert decoded.double and not decoded.single
                checked += 1
    print(f"SEC-DED flagged {checked} double errors")


def test_context_words():
    rng = random.Random(23)
    for _ in range(200):
        fields = [rng.randrange(2), rng.randrange(16), rng.randrange(4096), rng.randrange(4),
                  rng.randrange(4096), rng.randrange(256), rng.randrange(2), rng.randrange(1 << 17)]
        data = pm.pack_ctx_cfg(*fields)
        assert data < 1 << 57
        config = pm.unpack_ctx_cfg(data)
        assert [config.enable, config.period, config.offset, config.comb_offset, config.n_id,
                config.threshold, config.profile_select, config.reserved] == fields
        track = [rng.randrange(-(1 << 23), 1 << 23), rng.randrange(65536), rng.randrange(4096)]
        unpacked = pm.unpack_ctx_track(pm.pack_ctx_track(*track))
        assert [unpacked.integ, unpacked.phase, unpacked.last_occasion, unpacked.reserved] == track + [0]
        report = [rng.randrange(64), rng.randrange(4096), rng.randrange(4), rng.randrange(1 << 18),
                  rng.randrange(65536), rng.randrange(1024)]
        unpacked = pm.unpack_report(pm.pack_report(*report))
        assert [unpacked.peer, unpacked.occasion, unpacked.status, unpacked.delay,
                unpacked.peak, unpacked.noise_floor] == report
    assert pm.pack_ctx_cfg(1, 0, 0, 0, 0, 0, 0) == 1
    assert pm.pack_ctx_cfg(0, 0, 0, 0, 0, 0, 1) == 1 << 39
    assert pm.pack_report(0, 0, 3) == 3 << 62
    beat = pm.pack_cfg_beat(63, 4095, 3, 4095, 255, 1)
    assert beat == (1 << 41) - 1
    assert pm.unpack_ctx_beat(beat)[1]["n_id"] == 4095
    assert pm.unpack_ctx_beat(pm.pack_track_beat(12345)) == (pm.CTX_TRACK, 12345)
    assert pm.unpack_ctx_beat(pm.pack_release_beat())[0] == pm.CTX_RELEASE
    assert pm.unpack_writeback(pm.pack_writeback(42, (1 << 57) - 1)) == (42, (1 << 57) - 1)
    print("context, report and beat packers round-trip")


def test_due_and_lanes():
    def config(period, offset, enable=1):
        return pm.unpack_ctx_cfg(pm.pack_ctx_cfg(enable, period, offset, 0, 0, 0, 0))

    assert pm.is_due(config(0, 0), 123)
    assert pm.is_due(config(3, 5), 13) and not pm.is_due(config(3, 5), 14)
    assert not pm.is_due(config(3, 5, enable=0), 13)
    assert pm.is_due(config(15, 77), 77) and not pm.is_due(config(15, 77), 77 + 4096 - 1)
    assert not pm.is_due(config(2, 4), 4)
    lanes, unplaced = pm.assign_lanes([9, 3, 40, 12, 5, 6, 7, 8, 60, 61])
    assert lanes == {0: 3, 1: 5, 2: 6, 3: 7, 4: 8, 5: 9, 6: 12, 7: 40} and unplaced == [60, 61]
    lanes, unplaced = pm.assign_lanes([20, 10, 30], free_lanes=[6, 1, 4])
    assert lanes == {1: 10, 4: 20, 6: 30} and unplaced == []
    print("due test and lowest-free-lane assignment hold")


def quiet_occasion(occasion):
    return [([0] * pm.BEATS_PER_SYMBOL, pm.pack_user(occasion, 0, 0, index)) for index in range(8)]


def test_top_drops_and_context_errors():
    cfg_words = [0] * 64
    track_words = [0] * 64
    for peer in [2, 4, 6, 8, 10, 12, 14, 16, 18, 20]:
        cfg_words[peer] = pm.secded_encode(pm.pack_ctx_cfg(1, 1, 1, 0, peer, 16, 0))
    cfg_words[30] = pm.secded_encode(pm.pack_ctx_cfg(1, 1, 0, 0, 30, 16, 0))
    track_words[4] ^= 1 << 5 | 1 << 40
    track_words[6] ^= 1 << 9
    result = pm.run_occasion(cfg_words, track_words, quiet_occasion(101))

    # peer 4 is skipped, peer 6 corrected, peers 20 and 18 find no lane
    assert result.started and result.due == [2, 4, 6, 8, 10, 12, 14, 16, 18, 20]
    assert result.lanes == {0: 2, 1: 6, 2: 8, 3: 10, 4: 12, 5: 14, 6: 16, 7: 18}
    statuses = [(pm.unpack_report(w).peer, pm.unpack_report(w).status) for w in result.early_reports]
    assert statuses == [(4, pm.STATUS_CONTEXT_ERROR), (20, pm.STATUS_DROPPED)]
    assert result.single_errors == [(6, 1)] and result.double_errors == [(4, 1)]
    assert all(pm.unpack_report(w).status == pm.STATUS_NO_PATH for w in result.reports)
    assert sorted(result.writebacks) == [2, 6, 8, 10, 12, 14, 16, 18]
    assert pm.unpack_ctx_track(result.writebacks[6]).last_occasion == 101
    assert result.track_words[6] == pm.secded_encode(result.writebacks[6])
    assert result.track_words[4] == track_words[4]
    print("top level: ascending lanes, one drop, one context error, one correction")

    # a symbol 0 with another number starts nothing
    result = pm.run_occasion(cfg_words, track_words, quiet_occasion(101), armed=100)
    assert not result.started and result.next_occasion == 102 and result.lanes == {}
    print("top level: a symbol 0 with another number is not processed")


def configure(peers, threshold=128, profile_peer=None):
    cfg_words = [0] * 64
    for number, signal in peers.items():
        data = pm.pack_ctx_cfg(1, 0, 0, signal.comb_offset, signal.n_id, threshold, number == profile_peer)
        cfg_words[number] = pm.secded_encode(data)
    return cfg_words


def test_synthesizer_format():
    peer = pm.SignalPeer(3, 1234, delay=0.0, amplitude=50000.0)
    symbols = pm.synthesize([peer], 4095, 31, 15, noise=0.0, seed=1)
    assert len(symbols) == 8 and all(len(beats) == 153 for beats, _ in symbols)
    for index, (beats, user) in enumerate(symbols):
        fields = pm.unpack_user(user)
        assert (fields.occasion, fields.slot, fields.first_symbol, fields.index) == (4095, 31, 15, index)
        comb = (3 + (0, 2, 1, 3)[index % 4]) % 4
        bits, _, _ = plain_gold(pm.c_init(1234, 31, 15 + index), 306)
        for b, beat in enumerate(beats):
            res = pm.unpack_word(beat)
            assert all(res[m] == (0, 0) for m in range(4) if m != comb)

            # zero delay leaves the sign pattern, saturated at full scale
            expected = [32767 if bits[2 * b + n] == 0 else -32768 for n in range(2)]
            assert list(res[comb]) == expected
    print("synthesizer places each peer on its comb with its sequence, saturated")


def test_end_to_end_delay_and_frequency():
    peers = {5: pm.SignalPeer(1, 417, delay=37.3, amplitude=9000.0, frequency=0.01),
             33: pm.SignalPeer(2, 55, delay=150.8, amplitude=6000.0, frequency=-0.004)}
    cfg_words = configure(peers, profile_peer=5)
    track_words = [0] * 64
    rng = random.Random(31)
    errors = {5: [], 33: []}
    for occasion in range(200, 206):
        for signal in peers.values():
            signal.phase = rng.random()
        symbols = pm.synthesize(list(peers.values()), occasion, occasion % 20, 2, noise=300.0, seed=occasion)
        result = pm.run_occasion(cfg_words, track_words, symbols)
        track_words = result.track_words
        assert sorted(result.writebacks) == [5, 33] and 5 in result.profiles
        for word in result.reports:
            report = pm.unpack_report(word)
            signal = peers[report.peer]
            frequency = pm.frequency_of(pm.unpack_ctx_track(result.writebacks[report.peer]).integ)
            error = frequency - 65536 * signal.frequency
            errors[report.peer].append(abs(error))
            print(f"occasion {occasion} peer {report.peer}: status {report.status}, delay "
                  f"{report.delay / 256:.2f} (sent {signal.delay}), frequency {frequency} "
                  f"(sent {65536 * signal.frequency:.0f})")
            assert report.status == pm.STATUS_FOUND and report.occasion == occasion
            assert abs(report.delay / 256 - signal.delay) <= 1.0

    # the loop starts from zero and ends near each offset
    for number, signal in peers.items():
        assert errors[number][0] > 0.1 * abs(65536 * signal.frequency)
        assert errors[number][-1] <= 0.05 * abs(65536 * signal.frequency)


def test_same_comb_peers_add():
    peers = {9: pm.SignalPeer(0, 100, delay=12.6, amplitude=8000.0),
             10: pm.SignalPeer(0, 3001, delay=95.2, amplitude=8000.0, phase=0.3)}
    symbols = pm.synthesize(list(peers.values()), 7, 4, 0, noise=200.0, seed=3)
    result = pm.run_occasion(configure(peers), [0] * 64, symbols)
    for word in result.reports:
        report = pm.unpack_report(word)
        print(f"peer {report.peer}: delay {report.delay / 256:.2f} (sent {peers[report.peer].delay})")
        assert report.status == pm.STATUS_FOUND
        assert abs(report.delay / 256 - peers[report.peer].delay) <= 1.0
    assert len(result.reports) == 2

    # one peer alone gives the same report and write-back
    cfg_data = pm.secded_decode(configure(peers)[10]).data
    report, track_data, profile = pm.run_peer(cfg_data, 0, symbols, peer=10)
    assert report in result.reports and track_data == result.writebacks[10]
    assert len(profile) == 1024 and max(profile) == pm.unpack_report(report).peak


def test_complete_drain_edges():
    # A start one cycle before the drain cycle joins that drain; one in it, or after it, gets its own.
    words = {}
    for lead in (0, 1, 2):
        starts, busy, cycles = pm.occasion_timeline([(100, 0, 50), (101, lead, 50)])
        events = pm.complete_timeline(starts, busy, cycles)
        words[lead] = [event.word for event in events]
        print(f"second start {lead} cycles after the first's last busy cycle: COMPLETE {words[lead]}")
    assert words[0] == [pm.COMPLETE_VALID | 101]
    assert words[1] == words[2] == [pm.COMPLETE_VALID | 100, pm.COMPLETE_VALID | 101]

    # the drain is the cycle after the last busy one, and no second drain follows without a start
    starts, busy, cycles = pm.occasion_timeline([(7, 3, 20)])
    events = pm.complete_timeline(starts, busy, cycles + 100)
    assert len(events) == 1 and events[0].cycle == busy[0][1] + 1

    # an occasion with nothing to do drains in the cycle after its start
    events = pm.complete_timeline({10: 4095}, [], 40)
    assert [(e.cycle, e.word) for e in events] == [(11, pm.COMPLETE_VALID | 4095)]


def test_complete_resets():
    # a drain while IRQ_STATUS is in reset is lost, and the register still updates
    events = pm.complete_timeline({10: 300}, [(11, 60)], 100, cfg_resets=[(55, 70)])
    assert [(e.cycle, e.word, e.raised) for e in events] == [(61, pm.COMPLETE_VALID | 300, False)]

    # a core reset clears the waiting flag: the cut occasion never drains
    tracker = pm.CompleteTracker()
    tracker.step(start=5)
    tracker.core_reset()
    for _ in range(50):
        tracker.step(idle=True)
    assert tracker.events == [] and tracker.register == 0
    tracker.step(start=6)
    tracker.step(idle=True)
    assert tracker.register == pm.COMPLETE_VALID | 6 and len(tracker.events) == 1
    print("a drain in a configuration reset is lost, a core reset ends the waiting")
