# Pilica-PRS reference model

import math
import sys
from dataclasses import dataclass, field

import numpy as np

# geometry
BEATS_PER_SYMBOL = 153
SYMBOLS_PER_OCCASION = 8
COMB_PATTERN = (0, 2, 1, 3, 0, 2, 1, 3)
BINS = 1024
WORDS = 256
FIRST_ZERO_BIN = 612
PEERS = 64
LANES = 8

GOLD_OFFSET = 1600
GOLD_MASK = (1 << 31) - 1


# two's complement helpers
def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def sat16(value):
    return clamp(value, -32768, 32767)


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def field_of(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


# Gold sequence

def c_init(n_id, slot, l_slot):
    value = ((1 << 22) * (n_id // 1024)
             + (1 << 10) * (14 * slot + l_slot + 1) * (2 * (n_id % 1024) + 1)
             + n_id % 1024)
    return value % (1 << 31)


# Bit i of a register state is x(n + i), so bit 0 is the output bit x(n).
def x1_step(state):
    new = (state ^ (state >> 3)) & 1
    return (state >> 1) | (new << 30)


def x2_step(state):
    new = (state ^ (state >> 1) ^ (state >> 2) ^ (state >> 3)) & 1
    return (state >> 1) | (new << 30)


def gold_jump(cinit, steps=GOLD_OFFSET):
    """Return the x1 and x2 states after the jump: bit i is x(steps + i)."""
    x1 = 1
    x2 = cinit & GOLD_MASK
    for _ in range(steps):
        x1 = x1_step(x1)
        x2 = x2_step(x2)
    return x1, x2


def gold_jump_matrix(step, steps=GOLD_OFFSET):
    """Return 31 row masks: new bit i = parity(row[i] & old state)."""
    columns = []
    for bit in range(31):
        state = 1 << bit
        for _ in range(steps):
            state = step(state)
        columns.append(state)
    rows = []
    for i in range(31):
        row = 0
        for bit, column in enumerate(columns):
            row |= ((column >> i) & 1) << bit
        rows.append(row)
    return rows


def apply_matrix(rows, state):
    result = 0
    for i, row in enumerate(rows):
        result |= (bin(row & state).count("1") & 1) << i
    return result


def gold_bits(cinit, count=2 * BEATS_PER_SYMBOL):
    x1, x2 = gold_jump(cinit)
    bits = []
    for _ in range(count):
        bits.append((x1 ^ x2) & 1)
        x1 = x1_step(x1)
        x2 = x2_step(x2)
    return bits


def prs_symbol(cinit):
    """Return the 153 PRS elements of a symbol as (x, y) signs, r = (x + jy) / sqrt 2."""
    bits = gold_bits(cinit)
    return [(1 - 2 * bits[2 * m], 1 - 2 * bits[2 * m + 1]) for m in range(BEATS_PER_SYMBOL)]


# stream fields

@dataclass
class UserField:
    occasion: int
    slot: int
    first_symbol: int
    index: int


def pack_user(occasion, slot, first_symbol, index):
    return ((occasion & 0xFFF) | (slot & 0x1F) << 12
            | (first_symbol & 0xF) << 17 | (index & 0x7) << 21)


def unpack_user(user):
    return UserField(field_of(user, 0, 12), field_of(user, 12, 5),
                     field_of(user, 17, 4), field_of(user, 21, 3))


def pack_word(values):
    """Pack four (I, Q) pairs into 128 bits, position i in bits 32i + 31 to 32i."""
    word = 0
    for i, (real, imag) in enumerate(values):
        word |= ((real & 0xFFFF) | (imag & 0xFFFF) << 16) << (32 * i)
    return word


def unpack_word(word):
    return [(to_signed(word >> (32 * i), 16), to_signed(word >> (32 * i + 16), 16))
            for i in range(4)]


# bin buffer layout

def bin_location(k):
    """Return (word, position) of bin k = 16j + 4i + c."""
    return 64 * (k & 3) + (k >> 4), (k >> 2) & 3


def location_bin(word, position):
    return 16 * (word & 63) + 4 * position + (word >> 6)


def rev10(k):
    return int(f"{k:010b}"[::-1], 2)


def buffer_to_bins(buffer):
    """Return I and Q of the 1,024 bins as numpy int64 arrays in bin order."""
    real = np.zeros(BINS, dtype=np.int64)
    imag = np.zeros(BINS, dtype=np.int64)
    for word_index, word in enumerate(buffer):
        for position, (i_value, q_value) in enumerate(unpack_word(word)):
            k = location_bin(word_index, position)
            real[k] = i_value
            imag[k] = q_value
    return real, imag


def bins_to_buffer(real, imag):
    buffer = [0] * WORDS
    for word_index in range(WORDS):
        values = []
        for position in range(4):
            k = location_bin(word_index, position)
            values.append((int(real[k]), int(imag[k])))
        buffer[word_index] = pack_word(values)
    return buffer


# CORDIC angle table, a full turn is 65,536
CORDIC_ANGLES = [round_half_away(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(16)]
CORDIC_SCALE = 19898


def sincos(phi):
    """Rotation CORDIC: return (C, S) for a 16-bit phase."""
    z = to_signed(phi, 16)
    if z > 16384:
        z -= 32768
        x = -CORDIC_SCALE
    elif z < -16384:
        z += 32768
        x = -CORDIC_SCALE
    else:
        x = CORDIC_SCALE
    y = 0
    for i in range(16):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        x = to_signed(x, 18)
        y = to_signed(y, 18)
    return clamp(x, -32767, 32767), clamp(y, -32767, 32767)


def normalize_shift(r_i, r_q):
    shift = 0
    while not (-(1 << 17) <= (r_i >> shift) < (1 << 17)
               and -(1 << 17) <= (r_q >> shift) < (1 << 17)):
        shift += 1
    return shift


def angle(r_i, r_q):
    """Vectoring CORDIC: return the signed 16-bit angle of R_I + j R_Q."""
    shift = normalize_shift(r_i, r_q)
    x = r_i >> shift
    y = r_q >> shift
    if x == 0 and y == 0:
        return 0
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
        x = to_signed(x, 20)
        y = to_signed(y, 20)
    return to_signed(z, 16)


# lane arithmetic

def descramble(re_i, re_q, c_even, c_odd):
    x = 1 - 2 * c_even
    y = 1 - 2 * c_odd
    # wrap to 16 bits as the RTL does; only I = Q = -32768 can wrap
    return to_signed((re_i * x + re_q * y) >> 1, 16), to_signed((re_q * x - re_i * y) >> 1, 16)


def derotate(d_i, d_q, cos, sin):
    return (sat16((d_i * cos + d_q * sin + (1 << 14)) >> 15),
            sat16((d_q * cos - d_i * sin + (1 << 14)) >> 15))


def combine(v1, v2):
    return (v1[0] + v2[0]) >> 1, (v1[1] + v2[1]) >> 1


def residual_terms(v1, v2):
    return ((v1[0] * v2[0] + v1[1] * v2[1]) >> 10,
            (v1[0] * v2[1] - v1[1] * v2[0]) >> 10)


def frequency_of(integ):
    return to_signed(integ >> 8, 16)


def loop_update(integ, phi, error):
    """Return (integ, phi) after a second-visit symbol with angle error."""
    integ = clamp(integ + (error << 4), -(1 << 23), (1 << 23) - 1)
    phi = (phi + frequency_of(integ) + (error >> 3)) & 0xFFFF
    return integ, phi


# ctx_track word

@dataclass
class Track:
    integ: int
    phase: int
    last_occasion: int
    reserved: int = 0


def pack_ctx_track(integ, phase, last_occasion, reserved=0):
    return ((integ & 0xFFFFFF) | (phase & 0xFFFF) << 24
            | (last_occasion & 0xFFF) << 40 | (reserved & 0x1F) << 52)


def unpack_ctx_track(data):
    return Track(to_signed(data, 24), field_of(data, 24, 16),
                 field_of(data, 40, 12), field_of(data, 52, 5))


# lane

@dataclass
class LaneResult:
    buffer: list
    phases: list
    residuals: list
    angles: list
    track_word: int
    integ: int
    phase: int
    occasion: int
    symbol_buffers: list = field(default_factory=list)


def beat_elements(beat):
    if isinstance(beat, int):
        return unpack_word(beat)
    return list(beat)


def run_lane(comb_offset, n_id, track_word, symbols, buffer=None, keep_symbols=False, trace=None):
    """Ingest one occasion into one lane.

    symbols holds eight (beats, user) pairs; a beat is a 128-bit tdata int or
    four (I, Q) pairs. Returns the buffer, (phi, C, S) for each symbol, the
    residual and angle of symbols 4 to 7, and the write-back ctx_track word.
    A list given as trace receives (symbol, beat, descrambled, derotated,
    written) for every RE.
    """
    buffer = list(buffer) if buffer is not None else [0] * WORDS
    track = unpack_ctx_track(track_word)
    integ = track.integ
    phi = track.phase
    occasion = unpack_user(symbols[0][1]).occasion
    phases = []
    residuals = []
    angles = []
    symbol_buffers = []
    assembly = [(0, 0)] * 4

    for index, (beats, user) in enumerate(symbols):
        fields = unpack_user(user)
        comb = (comb_offset + COMB_PATTERN[index]) % 4
        bits = gold_bits(c_init(n_id, fields.slot, fields.first_symbol + fields.index))
        cos, sin = sincos(phi)
        phases.append((phi, cos, sin))
        second_visit = index >= 4
        r_i = 0
        r_q = 0

        # descramble, derotate and combine one RE a beat
        for b in range(BEATS_PER_SYMBOL):
            re_i, re_q = beat_elements(beats[b])[comb]
            d_i, d_q = descramble(re_i, re_q, bits[2 * b], bits[2 * b + 1])
            derotated = derotate(d_i, d_q, cos, sin)
            value = derotated
            word = 64 * comb + (b >> 2)
            position = b & 3
            if second_visit:
                first = unpack_word(buffer[word])[position]
                term_i, term_q = residual_terms(first, value)
                r_i = to_signed(r_i + term_i, 32)
                r_q = to_signed(r_q + term_q, 32)
                value = combine(first, value)
            if trace is not None:
                trace.append((index, b, (d_i, d_q), derotated, value))
            assembly[position] = value
            if position == 3 or b == BEATS_PER_SYMBOL - 1:
                buffer[word] = pack_word(assembly)

        # advance the phase for the next symbol
        if second_visit:
            error = angle(r_i, r_q)
            residuals.append((r_i, r_q))
            angles.append(error)
            integ, phi = loop_update(integ, phi, error)
        else:
            phi = (phi + frequency_of(integ)) & 0xFFFF
        if keep_symbols:
            symbol_buffers.append(list(buffer))

    track_out = pack_ctx_track(integ, phi, occasion)
    return LaneResult(buffer, phases, residuals, angles, track_out, integ, phi,
                      occasion, symbol_buffers)


# IFFT

TWIDDLE_REAL = [round_half_away(32767 * math.cos(2 * math.pi * n / BINS)) for n in range(BINS // 2)]
TWIDDLE_IMAG = [round_half_away(32767 * math.sin(2 * math.pi * n / BINS)) for n in range(BINS // 2)]


def ifft_stage(real, imag, stage):
    half = 512 >> stage
    k = np.array([k for k in range(BINS) if k % (2 * half) < half], dtype=np.int64)
    n = (k % half) << stage
    w_real = np.array(TWIDDLE_REAL, dtype=np.int64)[n]
    w_imag = np.array(TWIDDLE_IMAG, dtype=np.int64)[n]
    a_real, a_imag = real[k], imag[k]
    b_real, b_imag = real[k + half], imag[k + half]

    # read bins at or above 612 as zero in the first stage
    if stage == 0:
        a_live = k < FIRST_ZERO_BIN
        b_live = (k + half) < FIRST_ZERO_BIN
        a_real, a_imag = a_real * a_live, a_imag * a_live
        b_real, b_imag = b_real * b_live, b_imag * b_live

    t_real = (a_real - b_real) >> 1
    t_imag = (a_imag - b_imag) >> 1
    out_real = real.copy()
    out_imag = imag.copy()
    out_real[k] = (a_real + b_real) >> 1
    out_imag[k] = (a_imag + b_imag) >> 1
    out_real[k + half] = np.clip((t_real * w_real - t_imag * w_imag + (1 << 14)) >> 15, -32768, 32767)
    out_imag[k + half] = np.clip((t_real * w_imag + t_imag * w_real + (1 << 14)) >> 15, -32768, 32767)
    return out_real, out_imag


def ifft_bins(real, imag):
    """Transform I and Q arrays in bin order; location k then holds delay rev10(k)."""
    real = np.asarray(real, dtype=np.int64)
    imag = np.asarray(imag, dtype=np.int64)
    for stage in range(10):
        real, imag = ifft_stage(real, imag, stage)
    return real, imag


def ifft(buffer, stages=False):
    """Transform a 256-word buffer in place; with stages, also return the buffer after each stage."""
    real, imag = buffer_to_bins(buffer)
    after_stage = []
    for stage in range(10):
        real, imag = ifft_stage(real, imag, stage)
        if stages:
            after_stage.append(bins_to_buffer(real, imag))
    result = bins_to_buffer(real, imag)
    if stages:
        return result, after_stage
    return result


# path search

STATUS_FOUND = 0
STATUS_NO_PATH = 1
STATUS_DROPPED = 2
STATUS_CONTEXT_ERROR = 3

REVERSED = np.array([rev10(k) for k in range(BINS)], dtype=np.int64)


@dataclass
class SearchResult:
    status: int
    delay: int
    peak: int
    noise_floor: int
    noise: int
    threshold: int
    first: int
    peak_delay: int
    powers: tuple
    numerator: int
    denominator: int
    fraction: int
    power: list
    profile: list
    profile_beats: list


def powers_by_delay(buffer):
    real, imag = buffer_to_bins(buffer)
    power = real * real + imag * imag
    by_delay = np.zeros(BINS, dtype=np.int64)
    by_delay[REVERSED] = power
    return [int(p) for p in by_delay]


def profile_entry(power):
    return min(power >> 11, 65535)


def profile_beats_of(power):
    """Pack profile entries in buffer word order: entry i of word 64c + j is delay rev10(16j + 4i + c)."""
    beats = []
    for word in range(WORDS):
        beat = 0
        for position in range(4):
            d = rev10(location_bin(word, position))
            beat |= profile_entry(power[d]) << (16 * position)
        beats.append(beat)
    return beats


def search(buffer, threshold_factor):
    """Search a transformed buffer for the first path; threshold_factor is T in 1/16."""
    power = powers_by_delay(buffer)
    noise = sum(power) >> 10
    threshold = (noise * threshold_factor) >> 4
    noise_floor = min(noise >> 5, 1023)
    profile = [profile_entry(p) for p in power]
    beats = profile_beats_of(power)

    above = [d for d in range(BINS) if power[d] > threshold]
    if not above:
        return SearchResult(STATUS_NO_PATH, 0, 0, noise_floor, noise, threshold, -1, -1,
                            (0, 0, 0), 0, 0, 0, power, profile, beats)
    first = above[0]

    # take the first largest power in the window of eight
    peak_delay = first
    for offset in range(1, 8):
        d = (first + offset) % BINS
        if power[d] > power[peak_delay]:
            peak_delay = d

    # interpolate the peak by the integer rule
    p_minus = power[(peak_delay - 1) % BINS]
    p_zero = power[peak_delay]
    p_plus = power[(peak_delay + 1) % BINS]
    numerator = p_minus - p_plus
    denominator = 2 * p_zero - p_minus - p_plus
    q = min(127, (128 * abs(numerator)) // denominator) if denominator > 0 else 0
    fraction = -q if numerator > 0 else q
    delay = (256 * peak_delay + fraction) % (1 << 18)
    peak = min(p_zero >> 11, 65535)
    return SearchResult(STATUS_FOUND, delay, peak, noise_floor, noise, threshold, first, peak_delay,
                        (p_minus, p_zero, p_plus), numerator, denominator, fraction, power, profile, beats)


# SEC-DED (64,57)

DATA_POSITIONS = [p for p in range(1, 64) if p & (p - 1)]
CHECK_LSB = 57


@dataclass
class Decoded:
    data: int
    word: int
    single: bool
    double: bool
    syndrome: int
    parity_error: bool


def secded_encode(data):
    """Return the 64-bit stored word of 57 data bits."""
    data &= (1 << 57) - 1
    syndrome = 0
    for bit, position in enumerate(DATA_POSITIONS):
        if (data >> bit) & 1:
            syndrome ^= position
    word = data | syndrome << CHECK_LSB
    parity = bin(word).count("1") & 1
    return word | parity << 63


def stored_bit_of_position(position):
    """Map a codeword position (1 to 63) to its bit in the stored word."""
    if position & (position - 1) == 0:
        return CHECK_LSB + position.bit_length() - 1
    return DATA_POSITIONS.index(position)


def secded_decode(word):
    word &= (1 << 64) - 1
    syndrome = 0
    for bit, position in enumerate(DATA_POSITIONS):
        if (word >> bit) & 1:
            syndrome ^= position
    syndrome ^= field_of(word, CHECK_LSB, 6)
    parity_error = bool(bin(word).count("1") & 1)

    # a wrong parity is one flipped bit, which the syndrome locates or which is bit 63 itself
    single = parity_error
    double = syndrome != 0 and not parity_error
    corrected = word
    if single:
        flipped = 63 if syndrome == 0 else stored_bit_of_position(syndrome)
        corrected ^= 1 << flipped
    return Decoded(corrected & ((1 << 57) - 1), corrected, single, double, syndrome, parity_error)


# ctx_cfg word

@dataclass
class Config:
    enable: int
    period: int
    offset: int
    comb_offset: int
    n_id: int
    threshold: int
    profile_select: int
    reserved: int = 0


def pack_ctx_cfg(enable, period, offset, comb_offset, n_id, threshold, profile_select, reserved=0):
    return ((enable & 1) | (period & 0xF) << 1 | (offset & 0xFFF) << 5 | (comb_offset & 3) << 17
            | (n_id & 0xFFF) << 19 | (threshold & 0xFF) << 31 | (profile_select & 1) << 39
            | (reserved & 0x1FFFF) << 40)


def unpack_ctx_cfg(data):
    return Config(field_of(data, 0, 1), field_of(data, 1, 4), field_of(data, 5, 12),
                  field_of(data, 17, 2), field_of(data, 19, 12), field_of(data, 31, 8),
                  field_of(data, 39, 1), field_of(data, 40, 17))


def is_due(config, occasion):
    period = min(config.period, 12)
    return bool(config.enable) and occasion % (1 << period) == config.offset


# report word

@dataclass
class Report:
    peer: int
    occasion: int
    delay: int
    peak: int
    noise_floor: int
    status: int


def pack_report(peer, occasion, status, delay=0, peak=0, noise_floor=0):
    return ((peer & 0x3F) | (occasion & 0xFFF) << 6 | (delay & 0x3FFFF) << 18
            | (peak & 0xFFFF) << 36 | (noise_floor & 0x3FF) << 52 | (status & 3) << 62)


def unpack_report(word):
    return Report(field_of(word, 0, 6), field_of(word, 6, 12), field_of(word, 18, 18),
                  field_of(word, 36, 16), field_of(word, 52, 10), field_of(word, 62, 2))


def report_of_search(peer, occasion, result):
    if result.status == STATUS_FOUND:
        return pack_report(peer, occasion, STATUS_FOUND, result.delay, result.peak, result.noise_floor)
    return pack_report(peer, occasion, STATUS_NO_PATH, noise_floor=result.noise_floor)


# engine context and return beats

CTX_CFG = 0
CTX_TRACK = 1
CTX_RELEASE = 2

RET_REPORT = 0
RET_WRITEBACK = 1
RET_PROFILE = 2
RET_PROFILE_LAST = 3


def pack_cfg_beat(peer, occasion, comb_offset, n_id, threshold, profile_select):
    return ((peer & 0x3F) | (occasion & 0xFFF) << 6 | (comb_offset & 3) << 18
            | (n_id & 0xFFF) << 20 | (threshold & 0xFF) << 32 | (profile_select & 1) << 40
            | CTX_CFG << 62)


def pack_track_beat(track_data):
    return (track_data & ((1 << 57) - 1)) | CTX_TRACK << 62


def pack_release_beat():
    return CTX_RELEASE << 62


def unpack_ctx_beat(beat):
    """Return (kind, fields); fields is a dict for a configuration beat, the data word for a tracking beat."""
    kind = field_of(beat, 62, 2)
    if kind == CTX_CFG:
        return kind, {"peer": field_of(beat, 0, 6), "occasion": field_of(beat, 6, 12),
                      "comb_offset": field_of(beat, 18, 2), "n_id": field_of(beat, 20, 12),
                      "threshold": field_of(beat, 32, 8), "profile_select": field_of(beat, 40, 1)}
    if kind == CTX_TRACK:
        return kind, field_of(beat, 0, 57)
    return kind, None


def pack_writeback(peer, track_data):
    return (track_data & ((1 << 57) - 1)) | (peer & 0x3F) << 57


def unpack_writeback(data):
    return field_of(data, 57, 6), field_of(data, 0, 57)


def lane_return_beats(report_word, peer, track_data, profile_beats=None):
    """Return the (ret_kind, ret_data) beats of one lane in their order."""
    beats = [(RET_REPORT, report_word), (RET_WRITEBACK, pack_writeback(peer, track_data))]
    if profile_beats is not None:
        for word, data in enumerate(profile_beats):
            beats.append((RET_PROFILE_LAST if word == WORDS - 1 else RET_PROFILE, data))
    return beats


def profile_window_words(profile):
    """Return the 512 profile window words: word n holds delays 2n and 2n + 1."""
    return [profile[2 * n] | profile[2 * n + 1] << 16 for n in range(BINS // 2)]


# one peer through a lane, the IFFT and the search

def run_peer(cfg_data, track_data, symbols, peer=0):
    """Return (report word, write-back ctx_track data, profile by delay) of one processed peer."""
    config = unpack_ctx_cfg(cfg_data)
    lane_result = run_lane(config.comb_offset, config.n_id, track_data, symbols)
    found = search(ifft(lane_result.buffer), config.threshold)
    report = report_of_search(peer, lane_result.occasion, found)
    return report, lane_result.track_word, found.profile


# top level

def due_peers(cfg_words, occasion):
    """Return the peers due for an occasion, judged on the decoded ctx_cfg words."""
    return [peer for peer in range(PEERS)
            if is_due(unpack_ctx_cfg(secded_decode(cfg_words[peer]).data), occasion)]


def assign_lanes(peers, free_lanes=range(LANES)):
    """Give each peer in ascending order the lowest free lane; return (lane -> peer, unplaced peers)."""
    free = sorted(free_lanes)
    assignments = {}
    unplaced = []
    for peer in sorted(peers):
        if free:
            assignments[free.pop(0)] = peer
        else:
            unplaced.append(peer)
    return assignments, unplaced


def return_order(lanes):
    """Order lanes as the engines finish them: first lanes of every engine, then second lanes."""
    return sorted(lanes, key=lambda lane: (lane % 2, lane // 2))


@dataclass
class OccasionResult:
    occasion: int
    started: bool
    next_occasion: int
    due: list
    lanes: dict
    early_reports: list
    reports: list
    writebacks: dict
    cfg_words: list
    track_words: list
    profiles: dict
    context_beats: dict
    returns: dict
    lane_results: dict
    searches: dict
    single_errors: list
    double_errors: list


def run_occasion(cfg_words, track_words, symbols, armed=None, free_lanes=range(LANES), busy_peers=()):
    """Run one occasion through the top level.

    cfg_words and track_words are the 64 stored 64-bit words of each context
    file. symbols are the eight (beats, user) pairs of the stream. armed is
    the NEXT_OCCASION number (symbol 0's number when None); busy_peers are
    loaded or still have a write-back on its way.
    """
    cfg_words = list(cfg_words)
    track_words = list(track_words)
    occasion = unpack_user(symbols[0][1]).occasion
    if armed is None:
        armed = occasion
    empty = OccasionResult(occasion, False, (occasion + 1) & 0xFFF, [], {}, [], [], {},
                           cfg_words, track_words, {}, {}, {}, {}, {}, [], [])
    if occasion != armed:
        return empty

    # scan the peers in ascending order
    single_errors = []
    double_errors = []
    due = []
    loadable = []
    context_errors = []
    for peer in range(PEERS):
        cfg = secded_decode(cfg_words[peer])
        if cfg.single:
            single_errors.append((peer, 0))
            cfg_words[peer] = cfg.word
        if cfg.double:
            double_errors.append((peer, 0))
        if not is_due(unpack_ctx_cfg(cfg.data), occasion):
            continue
        due.append(peer)
        track = secded_decode(track_words[peer])
        if track.single:
            single_errors.append((peer, 1))
            track_words[peer] = track.word
        if track.double:
            double_errors.append((peer, 1))
        if cfg.double or track.double:
            context_errors.append(peer)
        elif peer not in busy_peers:
            loadable.append(peer)
    lanes, dropped = assign_lanes(loadable, free_lanes)
    dropped += [peer for peer in due if peer in busy_peers and peer not in context_errors]

    # report dropped and context-error peers at the start
    early_reports = []
    for peer in sorted(dropped + context_errors):
        status = STATUS_CONTEXT_ERROR if peer in context_errors else STATUS_DROPPED
        early_reports.append(pack_report(peer, occasion, status))

    # run every loaded lane
    reports = []
    writebacks = {}
    profiles = {}
    context_beats = {}
    returns = {}
    lane_results = {}
    searches = {}
    for lane in return_order(lanes):
        peer = lanes[lane]
        config = unpack_ctx_cfg(secded_decode(cfg_words[peer]).data)
        track_data = secded_decode(track_words[peer]).data
        context_beats[lane] = [
            pack_cfg_beat(peer, occasion, config.comb_offset, config.n_id,
                          config.threshold, config.profile_select),
            pack_track_beat(track_data)]
        lane_result = run_lane(config.comb_offset, config.n_id, track_data, symbols)
        found = search(ifft(lane_result.buffer), config.threshold)
        report = report_of_search(peer, occasion, found)
        profile_beats = found.profile_beats if config.profile_select else None
        if config.profile_select:
            profiles[peer] = found.profile
        returns[lane] = lane_return_beats(report, peer, lane_result.track_word, profile_beats)
        reports.append(report)
        writebacks[peer] = lane_result.track_word
        track_words[peer] = secded_encode(lane_result.track_word)
        lane_results[lane] = lane_result
        searches[lane] = found

    return OccasionResult(occasion, True, (occasion + 1) & 0xFFF, due, lanes, early_reports,
                          reports, writebacks, cfg_words, track_words, profiles, context_beats,
                          returns, lane_results, searches, single_errors, double_errors)


# COMPLETE interrupt, release 1.2

CAUSE_COMPLETE = 7
COMPLETE_VALID = 1 << 16


@dataclass
class CompleteEvent:
    cycle: int
    word: int
    raised: bool


class CompleteTracker:
    """Drain tracking of the core domain, one call of step() per core cycle.

    start is the number of an occasion that starts in the cycle, else None.
    idle says that no lane is busy, the assigner has no report of a started
    occasion left, the report buffer and m_rpt are empty and the profile
    writer is idle, all from the registered state of the cycle.
    """

    def __init__(self):
        self.waiting = False
        self.latest = 0
        self.register = 0
        self.cfg_in_reset = False
        self.now = 0
        self.events = []

    def core_reset(self):
        self.waiting = False
        self.register = 0

    def step(self, start=None, idle=False):
        drained = self.waiting and idle
        if drained:
            self.register = COMPLETE_VALID | self.latest
            self.events.append(CompleteEvent(self.now, self.register, not self.cfg_in_reset))

        # an occasion that starts in the drain cycle belongs to the next drain
        if start is not None:
            self.waiting = True
            self.latest = start & 0xFFF
        elif drained:
            self.waiting = False
        self.now += 1
        return drained


def complete_timeline(starts, busy, cycles, cfg_resets=(), core_resets=()):
    """Return the COMPLETE events of a timeline.

    starts maps a cycle to the number of the occasion that starts in it. busy,
    cfg_resets and core_resets are (first, last) cycle ranges: the block is not
    idle, IRQ_STATUS is in reset, the core is in reset.
    """
    tracker = CompleteTracker()
    for cycle in range(cycles):
        tracker.cfg_in_reset = any(first <= cycle <= last for first, last in cfg_resets)
        if any(first <= cycle <= last for first, last in core_resets):
            tracker.core_reset()
            tracker.now += 1
            continue
        idle = not any(first <= cycle <= last for first, last in busy)
        tracker.step(starts.get(cycle), idle)
    return tracker.events


def occasion_timeline(occasions, gap=4):
    """Lay out occasions for complete_timeline.

    Each occasion is (number, lead, length): it starts lead cycles after the
    previous one's last busy cycle (lead <= 0 overlaps it), and is busy for
    length cycles from the cycle after its start. Returns (starts, busy, cycles).
    """
    starts = {}
    busy = []
    last = gap
    for number, lead, length in occasions:
        start = last + lead
        starts[start] = number
        if length > 0:
            busy.append((start + 1, start + length))
        last = max(last, start + length)
    return starts, busy, last + gap


# signal synthesizer

@dataclass
class SignalPeer:
    comb_offset: int
    n_id: int
    delay: float = 0.0
    amplitude: complex = 8000.0
    frequency: float = 0.0
    phase: float = 0.0


def synthesize(peers, occasion, slot, first_symbol, noise=0.0, seed=0):
    """Return the eight (beats, user) pairs of an occasion.

    A peer's delay is in samples of the 1,024-point grid, so subcarrier k
    turns by -2 pi k delay / 1024; its frequency is in turns per symbol and
    its phase in turns at symbol 0. noise is the deviation of I and Q in LSB.
    """
    rng = np.random.default_rng(seed)
    beat_index = np.arange(BEATS_PER_SYMBOL)
    symbols = []
    for index in range(SYMBOLS_PER_OCCASION):
        res = np.zeros((BEATS_PER_SYMBOL, 4), dtype=complex)
        cinit_slot = first_symbol + index
        for peer in peers:
            comb = (peer.comb_offset + COMB_PATTERN[index]) % 4
            elements = np.array([complex(x, y) for x, y in prs_symbol(c_init(peer.n_id, slot, cinit_slot))])
            subcarrier = 4 * beat_index + comb
            turn = peer.frequency * index + peer.phase - subcarrier * peer.delay / BINS
            res[:, comb] += peer.amplitude * elements / math.sqrt(2) * np.exp(2j * math.pi * turn)

        # add noise, then round and saturate to 16 bits
        if noise > 0:
            res += rng.normal(0.0, noise, res.shape) + 1j * rng.normal(0.0, noise, res.shape)
        real = np.clip(np.round(res.real), -32768, 32767).astype(np.int64)
        imag = np.clip(np.round(res.imag), -32768, 32767).astype(np.int64)
        beats = [pack_word(list(zip(real[b].tolist(), imag[b].tolist()))) for b in range(BEATS_PER_SYMBOL)]
        symbols.append((beats, pack_user(occasion, slot, first_symbol, index)))
    return symbols


# command line

def selftest():
    import test_prs_model

    names = [name for name in dir(test_prs_model) if name.startswith("test_")]
    names.sort(key=lambda name: getattr(test_prs_model, name).__code__.co_firstlineno)
    passed = 0
    failed = 0
    for name in names:
        print(f"--- {name}", flush=True)
        try:
            getattr(test_prs_model, name)()
        except Exception as error:
            failed += 1
            print(f"FAIL {name} {type(error).__name__} {error}", flush=True)
            continue
        passed += 1
        print(f"PASS {name}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    if sys.argv[1:] != ["selftest"]:
        print("usage: prs_model.py selftest")
        sys.exit(2)
    sys.exit(selftest())
