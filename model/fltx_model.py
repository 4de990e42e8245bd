#!/usr/bin/env python3
import argparse
import cmath
import math
import multiprocessing
import os
import random
import sys
from collections import namedtuple

# numerology
FFT_SIZE = 64
PREFIX = 11
WINDOW = 8
SYMBOL_SAMPLES = FFT_SIZE + PREFIX
FRAME_SYMBOLS = 54
SYNC_SYMBOLS = 2
DATA_SYMBOLS = FRAME_SYMBOLS - SYNC_SYMBOLS
CHANNELS = 256
FRAME_SAMPLES = FRAME_SYMBOLS * SYMBOL_SAMPLES

PILOTS = (-21, -7, 7, 21)
PILOT_LEVEL = 2048
CANCELLATION = (-25, -24, 24, 25)
CARRIERS = tuple(n for n in range(-23, 24) if n != 0)
DATA_CARRIERS = tuple(n for n in CARRIERS if n not in PILOTS)
FRAME_DATA_CARRIERS = DATA_SYMBOLS * len(DATA_CARRIERS)

Scheme = namedtuple("Scheme", "modulation bits rate codewords k payload coded")

SCHEMES = (
    Scheme("QPSK", 2, "1/2", 3, 80, 240, 4332),
    Scheme("QPSK", 2, "3/4", 4, 92, 368, 4360),
    Scheme("16-QAM", 4, "1/2", 5, 99, 495, 8732),
    Scheme("16-QAM", 4, "3/4", 8, 92, 736, 8712),
    Scheme("64-QAM", 6, "2/3", 10, 99, 990, 13089),
    Scheme("64-QAM", 6, "3/4", 8, 128, 1024, 11784),
)

PUNCTURING = {
    "1/2": ((1,), (1,)),
    "2/3": ((1, 1), (1, 0)),
    "3/4": ((1, 1, 0), (1, 0, 1)),
}

# level of each axis value, most significant bit first
LEVELS = {
    1: {0b0: -1, 0b1: 1},
    2: {0b00: -3, 0b01: -1, 0b11: 1, 0b10: 3},
    3: {0b000: -7, 0b001: -5, 0b011: -3, 0b010: -1,
        0b110: 1, 0b111: 3, 0b101: 5, 0b100: 7},
}
SCALES = {1: 1448, 2: 648, 3: 316}
SYNC_LEVEL = 1448

RS_PARITY = 10
RS_FIELD = 0x11D
CONV_TAIL = 6

ITERATIONS = 6
POINTS = tuple(-68 + m if m < 18 else 51 + (m - 18) for m in range(36))
KERNEL_ENTRIES = 256
KERNEL_PEAK = 2047

WINDOW_RISE = tuple(math.floor(1024 * (1 - math.cos(math.pi * (t + 0.5) / 8)) / 2 + 0.5)
                    for t in range(WINDOW))
WINDOW_FALL = tuple(1024 - value for value in WINDOW_RISE)

Frame = namedtuple("Frame", "channel scheme payload reserved", defaults=(0,))


# fixed-point helpers
def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def sat12(value):
    return saturate(value, 12)


def sat14(value):
    return saturate(value, 14)


def pack(sample, bits):
    mask = (1 << bits) - 1
    return ((sample[1] & mask) << bits) | (sample[0] & mask)


def unpack(word, bits):
    return (signed(word, bits), signed(word >> bits, bits))


def bitrev6(value):
    return int(format(value, "06b")[::-1], 2)


def rev2(value):
    return ((value & 1) << 1) | (value >> 1)


def capacity(scheme):
    return FRAME_DATA_CARRIERS * SCHEMES[scheme].bits


def symbol_cycles(lanes):
    points = -(-len(POINTS) // lanes)
    return 46 * points + ITERATIONS * (8 * points + 5) + 5 * 8


# frames at the payload input
def frame_header(frame):
    return frame.channel | (frame.scheme << 8) | (frame.reserved << 11)


def frame_dropped(frame):
    if frame.scheme >= len(SCHEMES) or frame.reserved:
        return True
    return len(frame.payload) != SCHEMES[frame.scheme].payload


def payload_beats(frame):
    beats = []
    payload = bytes(frame.payload)
    for start in range(0, max(len(payload), 1), 8):
        chunk = payload[start:start + 8]
        tdata = int.from_bytes(chunk.ljust(8, b"\0"), "little")
        tkeep = (1 << max(len(chunk), 1)) - 1
        tuser = frame_header(frame) if start == 0 else 0
        tlast = int(start + 8 >= len(payload))
        beats.append((tdata, tkeep, tuser, tlast))
    return beats


# reed-solomon code
def gf_tables():
    exponent = [0] * 510
    logarithm = [0] * 256
    value = 1
    for power in range(255):
        exponent[power] = value
        logarithm[value] = power
        value <<= 1
        if value & 0x100:
            value ^= RS_FIELD
    for power in range(255, 510):
        exponent[power] = exponent[power - 255]
    return exponent, logarithm


GF_EXP, GF_LOG = gf_tables()


def gf_multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def rs_generator():
    generator = [1]
    for power in range(RS_PARITY):
        root = GF_EXP[power]
        product = generator + [0]
        for j in range(1, len(product)):
            product[j] ^= gf_multiply(generator[j - 1], root)
        generator = product
    return generator


RS_GENERATOR = rs_generator()


def rs_parity(data):
    parity = [0] * RS_PARITY
    for byte in data:
        feedback = byte ^ parity[0]
        parity = parity[1:] + [0]
        if feedback:
            for j in range(RS_PARITY):
                parity[j] ^= gf_multiply(feedback, RS_GENERATOR[j + 1])
    return parity


def rs_encode(payload, scheme):
    k = SCHEMES[scheme].k
    output = []
    for start in range(0, SCHEMES[scheme].codewords * k, k):
        data = list(payload[start:start + k])
        output += data + rs_parity(data)
    return output


def rs_syndromes(codeword):
    syndromes = []
    for power in range(RS_PARITY):
        root = GF_EXP[power]
        value = 0
        for byte in codeword:
            value = gf_multiply(value, root) ^ byte
        syndromes.append(value)
    return syndromes


# convolutional code and puncturing
def serialize(data):
    return [(byte >> (7 - i)) & 1 for byte in data for i in range(8)]


def conv_encode(bits, rate):
    keep_x, keep_y = PUNCTURING[rate]
    period = len(keep_x)
    history = [0] * CONV_TAIL
    coded = []
    for i, u in enumerate(list(bits) + [0] * CONV_TAIL):
        x = u ^ history[0] ^ history[1] ^ history[2] ^ history[5]
        y = u ^ history[1] ^ history[2] ^ history[4] ^ history[5]
        if keep_x[i % period]:
            coded.append(x)
        if keep_y[i % period]:
            coded.append(y)
        history = [u] + history[:-1]
    return coded


def coded_bits(payload, scheme):
    coded = conv_encode(serialize(rs_encode(payload, scheme)), SCHEMES[scheme].rate)
    return coded + [0] * (capacity(scheme) - len(coded))


# helical interleaver
def interleaver_words(coded):
    words = [0] * -(-len(coded) // 64)
    for i, bit in enumerate(coded):
        words[i // 64] |= bit << (i % 64)
    return words


def helical_index(s, r):
    return 52 * r + ((s + r) % 52)


def helical_read(coded, s, bits):
    return [coded[helical_index(s, r)] for r in range(len(DATA_CARRIERS) * bits)]


# mapping
def prbs9(count):
    sequence = [1] * 9
    while len(sequence) < count:
        k = len(sequence)
        sequence.append(sequence[k - 9] ^ sequence[k - 5])
    return sequence[:count]


def empty_bins():
    return [(0, 0)] * FFT_SIZE


def sync_bins(index):
    sequence = prbs9(184)
    bins = empty_bins()
    for j, n in enumerate(CARRIERS):
        bit_i = sequence[92 * index + 2 * j]
        bit_q = sequence[92 * index + 2 * j + 1]
        bins[n % FFT_SIZE] = (SYNC_LEVEL if bit_i else -SYNC_LEVEL,
                              SYNC_LEVEL if bit_q else -SYNC_LEVEL)
    return bins


def map_carrier(bits):
    axis = len(bits) // 2
    value_i = int("".join(map(str, bits[:axis])), 2)
    value_q = int("".join(map(str, bits[axis:])), 2)
    return (LEVELS[axis][value_i] * SCALES[axis], LEVELS[axis][value_q] * SCALES[axis])


def data_bins(bits, frame_symbol, per_carrier):
    bins = empty_bins()
    pilot = PILOT_LEVEL if frame_symbol % 2 == 0 else -PILOT_LEVEL
    for n in PILOTS:
        bins[n % FFT_SIZE] = (pilot, 0)
    for j, n in enumerate(DATA_CARRIERS):
        bins[n % FFT_SIZE] = map_carrier(bits[j * per_carrier:(j + 1) * per_carrier])
    return bins


def subcarrier_memory(bins):
    return [bins[bitrev6(address)] for address in range(FFT_SIZE)]


def memory_bins(memory):
    return [memory[bitrev6(bin_)] for bin_ in range(FFT_SIZE)]


def frame_bins(frame):
    scheme = SCHEMES[frame.scheme]
    coded = coded_bits(frame.payload, frame.scheme)
    symbols = [sync_bins(0), sync_bins(1)]
    for s in range(DATA_SYMBOLS):
        bits = helical_read(coded, s, scheme.bits)
        symbols.append(data_bins(bits, s + SYNC_SYMBOLS, scheme.bits))
    return symbols


# cancellation-carrier solver
def kernel_address(point, carrier):
    return point - 2 * carrier + 128


def complex_multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


# step shift of each weight: s_outer for the carriers at -25 and 25 (k = 0
# and 3), s_inner for -24 and 24 (k = 1 and 2); 0 means 11 + mu_shift
STEP_SHIFTS = (0, *range(6, 27))


def pair_shifts(mu_shift, steps=(0, 0)):
    outer, inner = (value if value else 11 + mu_shift for value in steps)
    return (outer, inner, inner, outer)


def solve(bins, kernel, mu_shift, limit, trace=None, steps=(0, 0), iterations=ITERATIONS):
    table = [unpack(entry, 12) for entry in kernel]
    shifts = pair_shifts(mu_shift, steps)

    # a(m) over data and pilot carriers
    a = []
    for point in POINTS:
        total_i = total_q = 0
        for n in CARRIERS:
            product = complex_multiply(table[kernel_address(point, n)], bins[n % FFT_SIZE])
            total_i += product[0]
            total_q += product[1]
        assert abs(total_i) < 1 << 33 and abs(total_q) < 1 << 33
        a.append((total_i, total_q))
    if trace is not None:
        trace["a"] = a
        trace["iterations"] = []

    weights = [(0, 0)] * len(CANCELLATION)
    for _ in range(iterations):
        # residual
        r = []
        for m, point in enumerate(POINTS):
            total_i, total_q = a[m]
            for k, carrier in enumerate(CANCELLATION):
                product = complex_multiply(table[kernel_address(point, carrier)], weights[k])
                total_i += product[0]
                total_q += product[1]
            assert abs(total_i) < 1 << 33 and abs(total_q) < 1 << 33
            r.append((total_i, total_q))
        rounded = [(sat14((value[0] + (1 << 10)) >> 11), sat14((value[1] + (1 << 10)) >> 11))
                   for value in r]

        # gradient
        g = []
        for carrier in CANCELLATION:
            total_i = total_q = 0
            for m, point in enumerate(POINTS):
                entry_i, entry_q = table[kernel_address(point, carrier)]
                product = complex_multiply((entry_i, -entry_q), rounded[m])
                total_i += product[0]
                total_q += product[1]
            assert abs(total_i) < 1 << 37 and abs(total_q) < 1 << 37
            g.append((total_i, total_q))
        step = [((value[0] + (1 << (shift - 1))) >> shift,
                 (value[1] + (1 << (shift - 1))) >> shift) for value, shift in zip(g, shifts)]

        # update and clip
        weights = [(max(-limit, min(limit, weight[0] - delta[0])),
                    max(-limit, min(limit, weight[1] - delta[1])))
                   for weight, delta in zip(weights, step)]
        if trace is not None:
            trace["iterations"].append({"r": r, "R": rounded, "G": g, "S": step, "w": weights})
    return weights


# least-squares weights of the sidelobe at the points, rounded and clipped,
# for comparison with the iteration; not a function of the block
def exact_weights(bins, kernel, limit):
    table = [complex(*unpack(entry, 12)) for entry in kernel]
    columns = [[table[kernel_address(point, carrier)] for point in POINTS] for carrier in CANCELLATION]
    a = [sum(table[kernel_address(point, n)] * complex(*bins[n % FFT_SIZE]) for n in CARRIERS) for point in POINTS]
    size = len(CANCELLATION)
    rows = [[sum(x.conjugate() * y for x, y in zip(columns[j], columns[k])) for k in range(size)]
            + [-sum(x.conjugate() * y for x, y in zip(columns[j], a))] for j in range(size)]
    for j in range(size):
        pivot = max(range(j, size), key=lambda row: abs(rows[row][j]))
        rows[j], rows[pivot] = rows[pivot], rows[j]
        for row in range(size):
            if row != j:
                factor = rows[row][j] / rows[j][j]
                rows[row] = [x - factor * y for x, y in zip(rows[row], rows[j])]
    weights = [rows[j][size] / rows[j][j] for j in range(size)]
    return [(max(-limit, min(limit, math.floor(w.real + 0.5))), max(-limit, min(limit, math.floor(w.imag + 0.5))))
            for w in weights]


# ifft
def twiddle_coefficient(exponent, size):
    angle = 2 * math.pi * exponent / size
    return (math.floor(1024 * math.cos(angle) + 0.5), math.floor(1024 * math.sin(angle) + 0.5))


def check16(value):
    assert -(1 << 15) <= value[0] < 1 << 15 and -(1 << 15) <= value[1] < 1 << 15, value
    return value


def twiddle(value, size, exponent):
    c, s = twiddle_coefficient(exponent, size)
    return check16(((value[0] * c - value[1] * s + 512) >> 10,
                    (value[0] * s + value[1] * c + 512) >> 10))


def butterfly(x, i, j):
    a, b = x[i], x[j]
    x[i] = check16(((a[0] + b[0] + 1) >> 1, (a[1] + b[1] + 1) >> 1))
    x[j] = check16(((a[0] - b[0] + 1) >> 1, (a[1] - b[1] + 1) >> 1))


def ifft_input(bins, weights):
    bins = list(bins)
    for carrier, weight in zip(CANCELLATION, weights):
        bins[carrier % FFT_SIZE] = weight
    return [bins[bitrev6(address)] for address in range(FFT_SIZE)]


def ifft64(x):
    x = [check16(value) for value in x]
    for p in range(3):
        span = 4 ** p
        block = 4 * span
        for base in range(0, FFT_SIZE, block):
            if p > 0:
                for q in range(4):
                    for k in range(span):
                        i = base + q * span + k
                        x[i] = twiddle(x[i], block, rev2(q) * k)
            for k in range(span):
                butterfly(x, base + k, base + span + k)
                butterfly(x, base + 2 * span + k, base + 3 * span + k)
            for k in range(span):
                butterfly(x, base + k, base + 2 * span + k)
                i = base + 3 * span + k
                x[i] = check16((-x[i][1], x[i][0]))
                butterfly(x, base + span + k, base + 3 * span + k)
    return x


def ifft_output(x16):
    return [(sat12(value[0]), sat12(value[1])) for value in x16]


# cyclic prefix and window
def prefix_sample(y, u):
    return y[(u + 53) % FFT_SIZE]


def symbol_tail(y):
    return [((y[t][0] * WINDOW_FALL[t] + 512) >> 10, (y[t][1] * WINDOW_FALL[t] + 512) >> 10)
            for t in range(WINDOW)]


def cyclic_prefix_window(y, tail):
    out = []
    for u in range(SYMBOL_SAMPLES):
        v = prefix_sample(y, u)
        if u < WINDOW:
            v = (sat12(((v[0] * WINDOW_RISE[u] + 512) >> 10) + tail[u][0]),
                 sat12(((v[1] * WINDOW_RISE[u] + 512) >> 10) + tail[u][1]))
        out.append(v)
    return out, symbol_tail(y)


ZERO_TAIL = [(0, 0)] * WINDOW


class TailMemory:
    def __init__(self):
        self.valid = [False] * CHANNELS
        self.tails = [list(ZERO_TAIL) for _ in range(CHANNELS)]

    def reset(self):
        self.valid = [False] * CHANNELS

    def read(self, channel):
        return list(self.tails[channel]) if self.valid[channel] else list(ZERO_TAIL)

    def write(self, channel, tail):
        self.tails[channel] = list(tail)
        self.valid[channel] = True

    def word(self, channel):
        return sum(pack(sample, 12) << (24 * t) for t, sample in enumerate(self.tails[channel]))


# sample output
def sample_user(channel, symbol, u):
    return channel | (int(symbol == 0 and u == 0) << 8) | (int(u == 0) << 9) | (symbol << 10)


# settings is one (mu_shift, limit, steps) for the frame, or a list with one
# for each symbol
def transmit_symbols(frame, kernel, mu_shift, limit, tails, steps=(0, 0), settings=None):
    tail = tails.read(frame.channel)
    symbols = []
    for index, bins in enumerate(frame_bins(frame)):
        if settings is not None:
            mu_shift, limit, steps = settings[index]
        weights = solve(bins, kernel, mu_shift, limit, steps=steps)
        x16 = ifft64(ifft_input(bins, weights))
        y = ifft_output(x16)
        out, tail = cyclic_prefix_window(y, tail)
        symbols.append({"bins": bins, "weights": weights, "x16": x16, "y": y, "out": out})
    tails.write(frame.channel, tail)
    return symbols


def transmit(frames, kernel, mu_shift=2, limit=4096, tails=None, steps=(0, 0), settings=None):
    if tails is None:
        tails = TailMemory()
    stream = []
    for frame in frames:
        if frame_dropped(frame):
            continue
        for index, symbol in enumerate(transmit_symbols(frame, kernel, mu_shift, limit, tails, steps,
                                                        settings)):
            for u, sample in enumerate(symbol["out"]):
                last = int(index == FRAME_SYMBOLS - 1 and u == SYMBOL_SAMPLES - 1)
                stream.append((pack(sample, 12), sample_user(frame.channel, index, u), last))
    return stream


# kernel table
def window_weight(u):
    if u < WINDOW:
        return WINDOW_RISE[u] / 1024
    if u < SYMBOL_SAMPLES:
        return 1.0
    return WINDOW_FALL[u - SYMBOL_SAMPLES] / 1024


# time runs from the IFFT's sample y(0), so the prefix starts at t = -11.
# another origin adds a phase per carrier, and the spectrum is then no longer
# a function of f - n alone.
def window_spectrum(delta):
    total = 0j
    for u in range(SYMBOL_SAMPLES + WINDOW):
        total += window_weight(u) * cmath.exp(-2j * math.pi * delta * (u - PREFIX) / FFT_SIZE)
    return total


def default_kernel():
    peak = window_spectrum(0).real
    entries = []
    for address in range(KERNEL_ENTRIES):
        value = window_spectrum((address - 128) / 2) * KERNEL_PEAK / peak
        entries.append(pack((math.floor(value.real + 0.5), math.floor(value.imag + 0.5)), 12))
    return entries


# sidelobe measure on the transmitted waveform
def windowed_symbol(y):
    return [complex(*y[(u - PREFIX) % FFT_SIZE]) * window_weight(u)
            for u in range(SYMBOL_SAMPLES + WINDOW)]


def sidelobe_power(y):
    samples = windowed_symbol(y)
    power = 0.0
    for point in POINTS:
        f = point / 2
        total = sum(sample * cmath.exp(-2j * math.pi * f * (u - PREFIX) / FFT_SIZE)
                    for u, sample in enumerate(samples))
        power += abs(total) ** 2
    return power


def random_data_bins(rng, scheme):
    per_carrier = SCHEMES[scheme].bits
    bits = [rng.getrandbits(1) for _ in range(len(DATA_CARRIERS) * per_carrier)]
    return data_bins(bits, rng.randrange(SYNC_SYMBOLS, FRAME_SYMBOLS), per_carrier)


def random_frames(rng, scheme, count):
    return [Frame(rng.randrange(CHANNELS), scheme, bytes(rng.randrange(256) for _ in range(SCHEMES[scheme].payload)))
            for _ in range(count)]


# mean power over the data symbols of frames built from random payload
# bytes, with zero and with solved weights, the largest ratio on a single
# symbol (solved over zero), and the symbols whose weights reach the clip.
# each scheme draws from its own seed, so a scheme's figures do not depend
# on which other schemes are measured
def scheme_sidelobes(kernel, mu_shift, limit, frames, seed, steps, iterations, scheme):
    rng = random.Random(seed * 16 + scheme)
    before = after = 0.0
    worst = 0.0
    clipped = symbols = 0
    for frame in random_frames(rng, scheme, frames):
        for bins in frame_bins(frame)[SYNC_SYMBOLS:]:
            zero = [(0, 0)] * len(CANCELLATION)
            if iterations:
                weights = solve(bins, kernel, mu_shift, limit, steps=steps, iterations=iterations)
            else:
                weights = exact_weights(bins, kernel, limit)
            power_zero = sidelobe_power(ifft_output(ifft64(ifft_input(bins, zero))))
            power = sidelobe_power(ifft_output(ifft64(ifft_input(bins, weights))))
            before += power_zero
            after += power
            worst = max(worst, power / power_zero)
            clipped += any(abs(value) == limit for weight in weights for value in weight)
            symbols += 1
    return (scheme, before / symbols, after / symbols, worst, clipped)


# iterations 0 takes the exact solve
def sidelobe_reduction(kernel, mu_shift, limit, frames, seed, steps=(0, 0), jobs=1, iterations=ITERATIONS):
    work = [(kernel, mu_shift, limit, frames, seed, steps, iterations, scheme) for scheme in range(len(SCHEMES))]
    if jobs <= 1:
        return [scheme_sidelobes(*item) for item in work]
    with multiprocessing.Pool(min(jobs, len(work))) as pool:
        return pool.starmap(scheme_sidelobes, work)


# normal matrix of the four carriers over the points, scaled by 2^-22, as
# the gradient sees it (K conjugated against K)
def normal_matrix(kernel):
    table = [complex(*unpack(entry, 12)) for entry in kernel]
    matrix = [[0j] * len(CANCELLATION) for _ in CANCELLATION]
    for j, first in enumerate(CANCELLATION):
        for k, second in enumerate(CANCELLATION):
            total = sum(table[kernel_address(point, first)].conjugate() * table[kernel_address(point, second)]
                        for point in POINTS)
            matrix[j][k] = total / (1 << 22)
    return matrix


def eigenvalues_2x2(matrix):
    (a, b), (c, d) = matrix
    trace = a + d
    root = cmath.sqrt((a - d) ** 2 + 4 * b * c)
    return ((trace + root) / 2, (trace - root) / 2)


# spectral radius of I - diag(2^(11 - s)) N on each side (k = 0, 1 below
# the band, k = 2, 3 above), the iteration matrix of the update
def step_radius(kernel, mu_shift, steps=(0, 0)):
    matrix = normal_matrix(kernel)
    shifts = pair_shifts(mu_shift, steps)
    radii = []
    for side in ((0, 1), (2, 3)):
        iteration = [[(1 if j == k else 0) - 2.0 ** (11 - shifts[j]) * matrix[j][k] for k in side]
                     for j in side]
        radii.append(max(abs(value) for value in eigenvalues_2x2(iteration)))
    return radii


# self checks
def float_ifft(x):
    bins = [complex(*x[bitrev6(bin_)]) for bin_ in range(FFT_SIZE)]
    return [sum(bins[n] * cmath.exp(2j * math.pi * n * t / FFT_SIZE) for n in range(FFT_SIZE))
            / FFT_SIZE for t in range(FFT_SIZE)]


def self_check(seed=1):
    rng = random.Random(seed)
    failures = []

    def expect(condition, message):
        print(("pass  " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    expect(WINDOW_RISE == (10, 86, 228, 412, 612, 796, 938, 1014), "window coefficients")
    expect([symbol_cycles(lanes) for lanes in range(3, 11)]
           == [1198, 916, 822, 634, 634, 540, 446, 446], "schedule table")
    expect(all(8 <= kernel_address(point, n) <= 248
               for point in POINTS for n in CARRIERS + CANCELLATION), "kernel addresses")

    sequence = prbs9(1100)
    expect(sequence[511:1022] == sequence[:511] and 0 not in (sum(sequence[:j + 1]) for j in range(9)),
           "prbs9 period 511")

    syndromes_zero = True
    lengths_match = True
    encoder_match = True
    permutation = True
    for number, scheme in enumerate(SCHEMES):
        payload = [rng.randrange(256) for _ in range(scheme.payload)]
        rs = rs_encode(payload, number)
        length = scheme.k + RS_PARITY
        for start in range(0, len(rs), length):
            codeword = rs[start:start + length]
            syndromes_zero &= not any(rs_syndromes(codeword))
            damaged = list(codeword)
            damaged[rng.randrange(length)] ^= 1 + rng.randrange(255)
            syndromes_zero &= any(rs_syndromes(damaged))
        bits = serialize(rs)
        coded = conv_encode(bits, scheme.rate)
        lengths_match &= len(coded) == scheme.coded and len(rs) == scheme.codewords * length

        # direct convolution with the octal generators, u(i) in bit 6
        register = 0
        direct = []
        keep_x, keep_y = PUNCTURING[scheme.rate]
        for i, u in enumerate(bits + [0] * CONV_TAIL):
            register = (register >> 1) | (u << 6)
            if keep_x[i % len(keep_x)]:
                direct.append(bin(register & 0o171).count("1") & 1)
            if keep_y[i % len(keep_y)]:
                direct.append(bin(register & 0o133).count("1") & 1)
        encoder_match &= direct == coded

        indices = sorted(helical_index(s, r) for s in range(DATA_SYMBOLS)
                         for r in range(len(DATA_CARRIERS) * scheme.bits))
        permutation &= indices == list(range(capacity(number)))
    expect(syndromes_zero, "rs codewords have zero syndromes, damaged ones do not")
    expect(lengths_match, "rs and coded lengths match the scheme table")
    expect(encoder_match, "convolutional encoder matches direct convolution")
    expect(permutation, "helical read is a permutation of the capacity")

    worst = 0.0
    cases = [[(0, 0)] * FFT_SIZE for _ in range(2)]
    cases[0][0] = (8191, -8192)
    cases[1] = [(-8192, -8192)] * FFT_SIZE
    cases += [[(rng.randrange(-8192, 8192), rng.randrange(-8192, 8192)) for _ in range(FFT_SIZE)]
              for _ in range(50)]
    for x in cases:
        reference = float_ifft(x)
        result = ifft64(x)
        worst = max(worst, max(max(abs(value[0] - exact.real), abs(value[1] - exact.imag))
                               for value, exact in zip(result, reference)))
    expect(worst < 3, "ifft within 3 lsb of the float inverse dft (worst %.2f)" % worst)

    kernel = default_kernel()
    table = [unpack(entry, 12) for entry in kernel]
    expect(max(max(abs(i), abs(q)) for i, q in table) == KERNEL_PEAK, "kernel peak 2047")
    bins = random_data_bins(rng, 5)
    weights = [(rng.randrange(-4096, 4096), rng.randrange(-4096, 4096)) for _ in CANCELLATION]
    full = ifft_input(bins, weights)
    y = float_ifft(full)
    samples = [y[(u - PREFIX) % FFT_SIZE] * window_weight(u) for u in range(SYMBOL_SAMPLES + WINDOW)]
    carriers = {n: complex(*full[bitrev6(n % FFT_SIZE)]) for n in CARRIERS + CANCELLATION}
    worst = 0.0
    for point in POINTS:
        f = point / 2
        spectrum = sum(sample * cmath.exp(-2j * math.pi * f * (u - PREFIX) / FFT_SIZE)
                       for u, sample in enumerate(samples))
        predicted = sum(value * window_spectrum(f - n) for n, value in carriers.items()) / FFT_SIZE
        worst = max(worst, abs(spectrum - predicted) / max(abs(spectrum), 1e-9))
    expect(worst < 1e-9, "kernel gives the windowed symbol's spectrum (relative error %.1e)" % worst)

    frames = [Frame(5, 0, bytes(240)), Frame(5, 2, bytes(495)), Frame(9, 7, bytes(1))]
    stream = transmit(frames, kernel)
    lasts = [i for i, sample in enumerate(stream) if sample[2]]
    expect(len(stream) == 2 * FRAME_SAMPLES and lasts == [FRAME_SAMPLES - 1, 2 * FRAME_SAMPLES - 1],
           "two frames of 4050 samples, tlast on each last, bad scheme dropped")

    return not failures


# command line
def read_hex(path):
    words = []
    with open(path) as stream:
        for line in stream:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def write_hex(path, words, digits):
    with open(path, "w") as stream:
        stream.write("// generated by model/fltx_model.py\n")
        for word in words:
            stream.write("%0*x\n" % (digits, word))


def read_frames(path):
    frames = []
    with open(path) as stream:
        for line in stream:
            fields = line.split("#")[0].split()
            if not fields:
                continue
            channel, scheme, seed = (int(field, 0) for field in fields[:3])
            length = int(fields[3], 0) if len(fields) > 3 else SCHEMES[min(scheme, 5)].payload
            reserved = int(fields[4], 0) if len(fields) > 4 else 0
            rng = random.Random(seed)
            payload = bytes(rng.randrange(256) for _ in range(length))
            frames.append(Frame(channel, scheme, payload, reserved))
    return frames


def command_transmit(arguments):
    frames = read_frames(arguments.frames)
    kernel = read_hex(arguments.kernel) if arguments.kernel else default_kernel()
    steps = (arguments.s_outer, arguments.s_inner)
    os.makedirs(arguments.out, exist_ok=True)
    beats = []
    for frame in frames:
        for tdata, tkeep, tuser, tlast in payload_beats(frame):
            beats.append((tlast << 104) | (tkeep << 96) | (tuser << 64) | tdata)
    write_hex(os.path.join(arguments.out, "beats.hex"), beats, 27)
    stream = transmit(frames, kernel, arguments.mu_shift, arguments.limit, steps=steps)
    write_hex(os.path.join(arguments.out, "samples.hex"),
              [(tlast << 40) | (tuser << 24) | tdata for tdata, tuser, tlast in stream], 11)
    print("%d frames, %d beats, %d samples" % (len(frames), len(beats), len(stream)))


def command_kernel(arguments):
    kernel = default_kernel()
    if arguments.out:
        write_hex(arguments.out, kernel, 6)
    else:
        for entry in kernel:
            print("%06x" % entry)


def command_sidelobe(arguments):
    kernel = read_hex(arguments.kernel) if arguments.kernel else default_kernel()
    steps = (arguments.s_outer, arguments.s_inner)
    for value in steps:
        if value not in STEP_SHIFTS:
            sys.exit("a step shift is 0 or 6 to 26, not %d" % value)
    shifts = pair_shifts(arguments.mu_shift, steps)
    radii = step_radius(kernel, arguments.mu_shift, steps)
    print("mu_shift %d, s_outer %d, s_inner %d (shifts %d and %d), limit %d, %d frames a scheme "
          "(%d data symbols), seed %d" % (
              arguments.mu_shift, steps[0], steps[1], shifts[0], shifts[1], arguments.limit, arguments.frames,
              arguments.frames * DATA_SYMBOLS, arguments.seed))
    print("solve: %s" % ("exact (least squares, rounded)" if arguments.exact else
                         "%d iterations" % arguments.iterations))
    print("spectral radius of I - diag(2^(11 - s)) N: %.3f below, %.3f above, %s" % (
        radii[0], radii[1], "stable" if max(radii) < 1 else "diverges"))
    if arguments.radius_only:
        return
    print("scheme  modulation  rate  before  after  reduction  least on a symbol  at the clip")
    for scheme, before, after, worst, clipped in sidelobe_reduction(
            kernel, arguments.mu_shift, arguments.limit, arguments.frames, arguments.seed, steps, arguments.jobs,
            0 if arguments.exact else arguments.iterations):
        print("%6d  %-10s  %-4s  %6.1f  %5.1f  %6.2f dB  %+14.2f dB  %11d" % (
            scheme, SCHEMES[scheme].modulation, SCHEMES[scheme].rate,
            10 * math.log10(before), 10 * math.log10(after), 10 * math.log10(before / after),
            -10 * math.log10(worst), clipped))


def main():
    parser = argparse.ArgumentParser(description="fltx reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", help="run the model's self checks")
    check.add_argument("--seed", type=int, default=1)

    kernel = commands.add_parser("kernel", help="write the default kernel table")
    kernel.add_argument("--out", help="hex file, one 24-bit entry a line")

    sidelobe = commands.add_parser("sidelobe", help="sidelobe power before and after the solve")
    sidelobe.add_argument("--mu-shift", type=int, default=2)
    sidelobe.add_argument("--s-outer", type=int, default=0)
    sidelobe.add_argument("--s-inner", type=int, default=0)
    sidelobe.add_argument("--limit", type=int, default=4096)
    sidelobe.add_argument("--frames", type=int, default=20, help="frames a scheme")
    sidelobe.add_argument("--seed", type=int, default=1)
    sidelobe.add_argument("--kernel", help="kernel hex file, default table if not given")
    sidelobe.add_argument("--jobs", type=int, default=1, help="processes, one scheme each")
    sidelobe.add_argument("--iterations", type=int, default=ITERATIONS,
                          help="iterations of the solve; the block has %d" % ITERATIONS)
    sidelobe.add_argument("--exact", action="store_true", help="least-squares weights instead of the iteration")
    sidelobe.add_argument("--radius-only", action="store_true", help="print the spectral radius alone")

    transmit_parser = commands.add_parser(
        "transmit", help="payload beats and expected samples for a list of frames",
        description="Each line of FRAMES is 'channel scheme seed [bytes [reserved]]', and the "
                    "payload is random from the seed. beats.hex holds {tlast, tkeep, tuser, tdata} "
                    "a beat and samples.hex {tlast, tuser, tdata} a sample.")
    transmit_parser.add_argument("frames")
    transmit_parser.add_argument("--out", required=True)
    transmit_parser.add_argument("--kernel", help="kernel hex file, default table if not given")
    transmit_parser.add_argument("--mu-shift", type=int, default=2)
    transmit_parser.add_argument("--s-outer", type=int, default=0)
    transmit_parser.add_argument("--s-inner", type=int, default=0)
    transmit_parser.add_argument("--limit", type=int, default=4096)

    arguments = parser.parse_args()
    if arguments.command == "check":
        sys.exit(0 if self_check(arguments.seed) else 1)
    if arguments.command == "kernel":
        command_kernel(arguments)
    if arguments.command == "sidelobe":
        command_sidelobe(arguments)
    if arguments.command == "transmit":
        command_transmit(arguments)


if __name__ == "__main__":
    main()
