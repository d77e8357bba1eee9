# Tile arithmetic

import os
import re

ELEMENTS = 32
TILES = 8
TAPS = 5

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARAMS_INCLUDE = os.path.join(REPOSITORY, "rtl", "rxbf_params.vh")


def read_diagonals(path=PARAMS_INCLUDE):
    if not os.path.exists(path):
        return 5
    with open(path) as handle:
        match = re.search(r"DIAGONALS\s*=\s*(\d+)", handle.read())
    if match is None:
        raise ValueError(f"no DIAGONALS in {path}")
    return int(match.group(1))


DIAGONALS = read_diagonals()

# Stored taps, tap = k + 2
# A three-diagonal band keeps k = -1..1, any other size starts at k = -2, as in the tile RTL.
TAP_LOW = 1 if DIAGONALS == 3 else 0
STORED_TAPS = range(TAP_LOW, TAP_LOW + DIAGONALS)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def rne(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def rne_saturate(value, shift, bits):
    return saturate(rne(value, shift), bits)


def pack_pair(value, bits):
    mask = (1 << bits) - 1
    return ((value[1] & mask) << bits) | (value[0] & mask)


# Snapshot beats and lanes

def lane(data, index):
    return (data >> (16 * index)) & 0xFFFF


def lane_sample(half_word):
    return (signed(half_word, 8), signed(half_word >> 8, 8))


def sample_half_word(sample):
    return ((sample[1] & 0xFF) << 8) | (sample[0] & 0xFF)


def snapshot_samples(beats):
    samples = [None] * ELEMENTS
    for beat, data in enumerate(beats):
        for tile in range(TILES):
            samples[4 * tile + beat] = lane_sample(lane(data, tile))
    return samples


def snapshot_beats(samples):
    beats = []
    for beat in range(4):
        data = 0
        for tile in range(TILES):
            data |= sample_half_word(samples[4 * tile + beat]) << (16 * tile)
        beats.append(data)
    return beats


# Steering weights

def weight_word(weight):
    fields = (weight[0][0], weight[0][1], weight[1][0], weight[1][1])
    word = 0
    for position, field in enumerate(fields):
        word |= (field & 0xFFF) << (12 * position)
    return word


def decode_weight_word(word):
    fields = [signed(word >> (12 * position), 12) for position in range(4)]
    return ((fields[0], fields[1]), (fields[2], fields[3]))


def weight_beats(weights):
    beats = [0] * 12
    for tile in range(TILES):
        for element in range(4):
            word = weight_word(weights[4 * tile + element])
            for part in range(3):
                half_word = (word >> (16 * part)) & 0xFFFF
                beats[3 * element + part] |= half_word << (16 * tile)
    return beats


def decode_weight_beats(beats):
    weights = [None] * ELEMENTS
    for tile in range(TILES):
        for element in range(4):
            word = 0
            for part in range(3):
                word |= lane(beats[3 * element + part], tile) << (16 * part)
            weights[4 * tile + element] = decode_weight_word(word)
    return weights


# Band

def band_outputs(samples, band):
    outputs = []
    for element in range(ELEMENTS):
        total_i = 0
        total_q = 0
        for tap in STORED_TAPS:
            neighbour = element + tap - 2
            if not 0 <= neighbour < ELEMENTS:
                continue
            coefficient = band[element][tap]
            sample = samples[neighbour]
            total_i += coefficient[0] * sample[0] - coefficient[1] * sample[1]
            total_q += coefficient[0] * sample[1] + coefficient[1] * sample[0]
        outputs.append((rne_saturate(total_i, 9, 10), rne_saturate(total_q, 9, 10)))
    return outputs


def identity_band():
    return [[(1024, 0) if tap == 2 else (0, 0) for tap in range(TAPS)] for _ in range(ELEMENTS)]


# Steering and beam sums

def partial_sums(outputs, weights, tile):
    sums = [[0, 0], [0, 0]]
    for element in range(4 * tile, 4 * tile + 4):
        y = outputs[element]
        for beam in range(2):
            w = weights[element][beam]
            sums[beam][0] += y[0] * w[0] - y[1] * w[1]
            sums[beam][1] += y[0] * w[1] + y[1] * w[0]
    return sums


def beam_word(outputs, weights):
    totals = [[0, 0], [0, 0]]
    for tile in range(TILES):
        sums = partial_sums(outputs, weights, tile)
        for beam in range(2):
            totals[beam][0] += sums[beam][0]
            totals[beam][1] += sums[beam][1]
    word = 0
    fields = (totals[0][0], totals[0][1], totals[1][0], totals[1][1])
    for position, total in enumerate(fields):
        word |= (rne_saturate(total, 10, 16) & 0xFFFF) << (16 * position)
    return word


# Tone reference and calibration error

def tone_amplitude(field16):
    return max(-511, signed(field16, 10))


def reference(amplitude, phase):
    a_i, a_q = amplitude
    return [(a_i, a_q), (-a_q, a_i), (-a_i, -a_q), (a_q, -a_i)][phase % 4]


def calibration_errors(outputs, d):
    return [(saturate(d[0] - y[0], 11), saturate(d[1] - y[1], 11)) for y in outputs]
