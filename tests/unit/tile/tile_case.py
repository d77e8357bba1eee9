#!/usr/bin/env python3
# Tile unit case generator

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import tile as reference  # noqa: E402

# Stimulus fields, LSB first
STIMULUS = [("rst_n", 1), ("lane_data", 16), ("lane_valid", 1), ("lane_kind", 2), ("lane_last", 1),
            ("lane_commit", 1), ("halo_west_in", 32), ("halo_east_in", 32), ("coef_valid", 1),
            ("coef_address", 8), ("coef_data", 24), ("cal_reference", 20)]

# Checked outputs, LSB first
RESPONSE = [("halo_west_out", 32), ("halo_east_out", 32), ("cal_valid", 1), ("cal_sample", 16),
            ("cal_error", 22), ("psum_valid", 1), ("psum_beam0_i", 25), ("psum_beam0_q", 25),
            ("psum_beam1_i", 25), ("psum_beam1_q", 25)]
SIGNED = {"psum_beam0_i", "psum_beam0_q", "psum_beam1_i", "psum_beam1_q"}

RESET_CYCLES = 10
SETTLE_CYCLES = 3

# Stimulus index of rst_n low to the first output index that shows the reset
RESET_LATENCY = 2

# Idle cycles between a snapshot pair and the reset in the reset sweep
RESET_DISTANCES = range(0, 15)

# Steering corner stimulus
CORNER_TILE = 3
CORNER_SAMPLE = (-128, -128)
CORNER_COEFFICIENT = (2047, 0)
CORNER_WEIGHT = (-2048, -2048)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def round_half_even(value, shift):
    floor = value >> shift
    remainder = value - (floor << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and floor & 1):
        floor += 1
    return floor


def saturate(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def pack(layout, values):
    word, offset = 0, 0
    for name, bits in layout:
        value = values.get(name, 0)
        # Refuse a value that does not fit its field, so an expected value is never wrapped
        # into agreement with a wrapped output.
        high = 1 << (bits - 1 if name in SIGNED else bits)
        if not -(1 << (bits - 1)) <= value < high:
            raise ValueError(f"{name} = {value} does not fit {bits} bits")
        word |= to_unsigned(value, bits) << offset
        offset += bits
    return word


def split_complex(word, bits):
    return to_signed(word, bits), to_signed(word >> bits, bits)


class Stream:
    """Port values of one tile, cycle by cycle."""

    def __init__(self, rng, tile_id):
        self.rng = rng
        self.tile_id = tile_id
        self.cycles = []
        self.halo_east = {}
        self.halo_west = {}

    def idle_cycle(self, rst_n=1, commit=0):
        rng = self.rng
        self.cycles.append({
            "rst_n": rst_n, "lane_data": rng.getrandbits(16), "lane_valid": 0,
            "lane_kind": rng.getrandbits(2), "lane_last": rng.getrandbits(1), "lane_commit": commit,
            "cal_reference": rng.getrandbits(20)})

    def idle(self, count):
        for _ in range(count):
            self.idle_cycle()

    def beat(self, data, kind, last, commit=0, reference=None):
        self.cycles.append({
            "rst_n": 1, "lane_data": data, "lane_valid": 1, "lane_kind": kind, "lane_last": last,
            "lane_commit": commit,
            "cal_reference": self.rng.getrandbits(20) if reference is None else reference})

    def snapshot(self, commit=0, complete=True):
        first = len(self.cycles)
        reference = self.rng.getrandbits(20)
        for index in range(4):
            self.beat(self.rng.getrandbits(16), 0, int(index == 3),
                      commit if index == 0 else 0, reference if index == 0 else None)
        if complete:
            self.halo_east[first] = self.rng.getrandbits(32)
            self.halo_west[first] = self.rng.getrandbits(32)

    def broken_snapshot(self):
        rng = self.rng
        style = rng.choice(["gap", "short", "long", "kind"])
        if style == "gap":
            gap_at = rng.randint(1, 3)
            for index in range(4):
                if index == gap_at:
                    self.idle(rng.randint(1, 2))
                self.beat(rng.getrandbits(16), 0, int(index == 3))
        elif style == "short":
            length = rng.randint(1, 3)
            for index in range(length):
                self.beat(rng.getrandbits(16), 0, int(index == length - 1))
        elif style == "long":
            length = rng.randint(5, 6)
            for index in range(length):
                self.beat(rng.getrandbits(16), 0, int(index == length - 1))
        else:
            odd_beat = rng.randint(1, 3)
            for index in range(4):
                kind = rng.randint(1, 3) if index == odd_beat else 0
                self.beat(rng.getrandbits(16), kind, int(index == 3))

    def packet(self, kind, length, odd_beat=None, gaps=0.3):
        for index in range(length):
            if index and self.rng.random() < gaps:
                self.idle(self.rng.randint(1, 2))
            beat_kind = (kind + 1) % 4 if index == odd_beat else kind
            self.beat(self.rng.getrandbits(16), beat_kind, int(index == length - 1))

    def weight_packet(self):
        self.packet(1, 12)

    def fixed_weight_packet(self, words):
        for index, data in enumerate(words):
            self.beat(data, 1, int(index == len(words) - 1))

    def fixed_snapshot(self, data, halo):
        first = len(self.cycles)
        for index, value in enumerate(data):
            self.beat(value, 0, int(index == 3))
        self.halo_east[first] = halo
        self.halo_west[first] = halo

    def bad_weight_packet(self):
        rng = self.rng
        if rng.random() < 0.5:
            self.packet(1, rng.choice([1, 6, 11, 13, 14]))
        else:
            self.packet(1, 12, odd_beat=rng.randint(1, 11))

    def lone_commit(self):
        self.idle(4)
        self.idle_cycle(commit=1)
        self.idle(4)

    def reset(self, length):
        for _ in range(length):
            self.idle_cycle(rst_n=0)
            if self.rng.random() < 0.5:
                self.cycles[-1]["lane_valid"] = 1


def build_traffic(rng, stream, packets):
    for _ in range(packets):
        choice = rng.random()
        if choice < 0.55:
            stream.snapshot(commit=int(rng.random() < 0.15))
        elif choice < 0.62:
            stream.broken_snapshot()
        elif choice < 0.70:
            stream.weight_packet()
        elif choice < 0.74:
            stream.bad_weight_packet()
        elif choice < 0.80:
            stream.packet(rng.randint(2, 3), 4)
        elif choice < 0.84:
            stream.lone_commit()
        elif choice < 0.87:
            stream.snapshot(commit=1, complete=False)
            stream.cycles[-1]["lane_last"] = 0
            stream.beat(rng.getrandbits(16), 0, 1)
        else:
            stream.idle(rng.randint(1, 3))


def coefficient_word(rng):
    if rng.random() < 0.5:
        return rng.getrandbits(24)
    return (to_unsigned(rng.randint(-300, 300), 12) << 12) | to_unsigned(rng.randint(-300, 300), 12)


def place_coefficients(rng, stream, first_band, end, band_word=None):
    """Coefficient bus writes. Every word lands at least two cycles away from a commit."""
    cycles = stream.cycles
    commits = [index for index, cycle in enumerate(cycles) if cycle.get("lane_commit")]
    resets = [index for index, cycle in enumerate(cycles) if not cycle["rst_n"]]
    blocked = set()
    for commit in commits:
        blocked.update(range(commit - 1, commit + 2))
    for low in resets:
        blocked.update(range(low - 2, low + 3))
    for index in range(len(cycles)):
        cycles[index].update({"coef_valid": 0, "coef_address": rng.getrandbits(8),
                              "coef_data": rng.getrandbits(24)})
    for start in first_band:
        index = start
        for element in range(4):
            for tap in range(5):
                while index in blocked:
                    index += 1
                word = coefficient_word(rng) if band_word is None else band_word(element, tap)
                cycles[index].update({"coef_valid": 1, "coef_data": word,
                                      "coef_address": (stream.tile_id << 5) | (element << 3) | tap})
                index += 1
    for index in range(len(cycles)):
        if index in blocked or cycles[index]["coef_valid"] or index > end:
            continue
        if any(start <= index < start + 40 for start in first_band):
            continue
        if rng.random() < 0.25:
            tile = stream.tile_id if rng.random() < 0.6 else rng.randrange(8)
            cycles[index].update({"coef_valid": 1, "coef_data": coefficient_word(rng),
                                  "coef_address": (tile << 5) | rng.getrandbits(5)})


def place_halo(rng, stream):
    cycles = stream.cycles
    for index, cycle in enumerate(cycles):
        cycle["halo_east_in"] = rng.getrandbits(32)
        cycle["halo_west_in"] = rng.getrandbits(32)
    for first, value in stream.halo_east.items():
        for index in range(first + 3, first + 7):
            cycles[index]["halo_east_in"] = value
    for first, value in stream.halo_west.items():
        for index in range(first + 5, first + 9):
            cycles[index]["halo_west_in"] = value


class Tile:
    """Reference behaviour of one tile at its ports."""

    def __init__(self, tile_id, diagonals):
        self.tile_id = tile_id
        self.taps = {3: range(1, 4), 4: range(0, 4), 5: range(0, 5)}[diagonals]
        self.clear()

    def clear(self):
        self.open = False
        self.packet = []
        self.shadow_coefficients = {}
        self.active_coefficients = None
        self.shadow_weights = [None] * 12
        self.pending_weights = None
        self.active_weights = None

    def band(self, samples, element):
        total_i = total_q = 0
        for tap in self.taps:
            c_i, c_q = split_complex(self.active_coefficients[(element, tap)], 12)
            s_i, s_q = split_complex(samples[4 + element + tap - 2], 8)
            total_i += c_i * s_i - c_q * s_q
            total_q += c_i * s_q + c_q * s_i
        return (saturate(round_half_even(total_i, 9), 10), saturate(round_half_even(total_q, 9), 10))


def model(stream, diagonals):
    cycles = stream.cycles
    tile = Tile(stream.tile_id, diagonals)
    expected = [dict() for _ in cycles]
    mask = [dict() for _ in cycles]
    snapshots = 0
    psums = []

    def expect(cycle, name, value):
        if cycle < len(cycles):
            expected[cycle][name] = value
            mask[cycle][name] = -1

    # Output indexes at which a reset takes effect
    reset_edges = [index + RESET_LATENCY for index, cycle in enumerate(cycles)
                   if not cycle["rst_n"] and (index == 0 or cycles[index - 1]["rst_n"])]

    for index, cycle in enumerate(cycles):
        if not cycle["rst_n"]:
            tile.clear()
            continue

        if cycle["coef_valid"] and cycle["coef_address"] >> 5 == tile.tile_id:
            element, tap = (cycle["coef_address"] >> 3) & 3, cycle["coef_address"] & 7
            if tap in tile.taps:
                tile.shadow_coefficients[(element, tap)] = cycle["coef_data"]
        if cycle["lane_commit"]:
            tile.active_coefficients = dict(tile.shadow_coefficients)

        if not cycle["lane_valid"]:
            continue
        tile.packet.append((index, cycle))
        first_index, first = tile.packet[0]
        kind = first["lane_kind"]
        position = len(tile.packet) - 1
        if kind == 1 and position < 12:
            tile.shadow_weights[position] = cycle["lane_data"]
        if not cycle["lane_last"]:
            continue
        beats = tile.packet
        tile.packet = []

        kinds = [beat["lane_kind"] for _, beat in beats]
        if kind == 1:
            if len(beats) == 12 and all(k == 1 for k in kinds):
                tile.pending_weights = list(tile.shadow_weights)
            else:
                tile.pending_weights = None
            continue
        consecutive = [beat_index for beat_index, _ in beats] == list(range(first_index, first_index + 4))
        if kind != 0 or len(beats) != 4 or not consecutive or any(kinds):
            continue

        # Complete snapshot
        snapshots += 1
        if tile.pending_weights is not None:
            tile.active_weights = tile.pending_weights
            tile.pending_weights = None
        f = first_index

        # A reset that follows cancels the outputs still due at its edge. The partial sums are
        # loaded without a reset term, so on that very edge they still change, with psum_valid low.
        cut = min([edge for edge in reset_edges if edge > f + 3], default=len(cycles))
        east = cycles[f + 3]["halo_east_in"]
        west = cycles[f + 5]["halo_west_in"]
        samples = {4 + m: beat["lane_data"] for m, (_, beat) in enumerate(beats)}
        samples.update({8: east & 0xFFFF, 9: east >> 16, 2: west & 0xFFFF, 3: west >> 16})
        expect(f + 3, "halo_west_out", samples[4] | samples[5] << 16)
        expect(f + 5, "halo_east_out", samples[6] | samples[7] << 16)

        reference_i, reference_q = split_complex(first["cal_reference"], 10)
        outputs = [None] * reference.ELEMENTS
        weights = [None] * reference.ELEMENTS
        for slot, m in enumerate([2, 3, 0, 1]):
            y_i, y_q = tile.band(samples, m)
            error = to_unsigned(reference_i - y_i, 11) | to_unsigned(reference_q - y_q, 11) << 11
            if f + 8 + slot < cut:
                expect(f + 8 + slot, "cal_sample", samples[4 + m])
                expect(f + 8 + slot, "cal_error", error)
                expect(f + 8 + slot, "cal_valid", 1)
            words = [tile.active_weights[3 * m + part] for part in range(3)]
            element = 4 * tile.tile_id + m
            outputs[element] = (y_i, y_q)
            weights[element] = reference.decode_weight_word(words[0] | words[1] << 16 | words[2] << 32)

        # Take the partial sums from the arithmetic model
        beam0, beam1 = reference.partial_sums(outputs, weights, tile.tile_id)
        sums = beam0 + beam1
        if f + 14 > cut:
            continue
        if f + 14 < cut:
            expect(f + 14, "psum_valid", 1)
        psums.append((f, sums))
        for later in range(f + 14, len(cycles)):
            for name, value in zip(["psum_beam0_i", "psum_beam0_q", "psum_beam1_i", "psum_beam1_q"], sums):
                expected[later][name] = value
                mask[later][name] = -1

    # Valid bits are low wherever no output is due
    for index in range(SETTLE_CYCLES, len(cycles)):
        for name in ["cal_valid", "psum_valid"]:
            mask[index][name] = -1
            expected[index].setdefault(name, 0)
    return expected, mask, snapshots, psums


# Steering corner

CORNER_SNAPSHOTS = [
    ("element 1, beam 0", {1: (CORNER_WEIGHT, (0, 0))}),
    ("element 0, beam 0", {0: (CORNER_WEIGHT, (0, 0))}),
    ("element 2, beam 0", {2: (CORNER_WEIGHT, (0, 0))}),
    ("element 3, beam 0", {3: (CORNER_WEIGHT, (0, 0))}),
    ("element 1, beam 1", {1: ((0, 0), CORNER_WEIGHT)}),
    ("every element, both beams", {m: (CORNER_WEIGHT, CORNER_WEIGHT) for m in range(4)}),
]


def corner_band_word(element, tap):
    # Load the three middle taps only, so the band sums saturate to the same -512-512j in every
    # band size.
    if tap in (1, 2, 3):
        return reference.pack_pair(CORNER_COEFFICIENT, 12)
    return 0


def corner_case(rng):
    stream = Stream(rng, CORNER_TILE)

    # Reset and commit the corner band
    stream.reset(RESET_CYCLES)
    first_band = [len(stream.cycles) + 2]
    stream.idle(24)
    stream.lone_commit()

    # Send each weight set ahead of a full-scale snapshot
    sample = reference.sample_half_word(CORNER_SAMPLE)
    starts = []
    for _, chosen in CORNER_SNAPSHOTS:
        words = [0] * 12
        for m in range(4):
            word = reference.weight_word(chosen.get(m, ((0, 0), (0, 0))))
            for part in range(3):
                words[3 * m + part] = (word >> (16 * part)) & 0xFFFF
        stream.fixed_weight_packet(words)
        stream.idle(2)
        starts.append(len(stream.cycles))
        stream.fixed_snapshot([sample] * 4, sample | sample << 16)
        stream.idle(20)
    stream.idle(24)

    place_coefficients(rng, stream, first_band, first_band[0] + 20, corner_band_word)
    place_halo(rng, stream)
    return stream, starts


def check_corner(starts, psums, diagonals):
    taps = {3: range(1, 4), 4: range(0, 4), 5: range(0, 5)}[diagonals]
    base = 4 * CORNER_TILE

    # Build the array around the tile
    samples = [(0, 0)] * reference.ELEMENTS
    for element in range(base - 2, base + 6):
        samples[element] = CORNER_SAMPLE
    band = [[(0, 0)] * reference.TAPS for _ in range(reference.ELEMENTS)]
    for m in range(4):
        for tap in taps:
            band[base + m][tap] = split_complex(corner_band_word(m, tap), 12)
    outputs = reference.band_outputs(samples, band)

    # Compare each snapshot with the arithmetic model
    found = dict(psums)
    for (label, chosen), start in zip(CORNER_SNAPSHOTS, starts):
        weights = [((0, 0), (0, 0))] * reference.ELEMENTS
        for m, weight in chosen.items():
            weights[base + m] = weight
            if outputs[base + m] != (-512, -512):
                sys.exit(f"corner {label}: band output {outputs[base + m]} is not -512-512j")
        beam0, beam1 = reference.partial_sums(outputs, weights, CORNER_TILE)
        if found.get(start) != beam0 + beam1:
            sys.exit(f"corner {label}: bench model {found.get(start)} differs from {beam0 + beam1}")
        print(f"corner {label}: psum {beam0 + beam1}")


def random_case(rng, packets):
    stream = Stream(rng, rng.randrange(8))

    # Reset, initial band and weights
    stream.reset(RESET_CYCLES)
    first_band = [len(stream.cycles) + 2]
    stream.idle(24)
    stream.lone_commit()
    stream.weight_packet()
    build_traffic(rng, stream, packets)

    # Abandoned packet, reset and a second start
    stream.idle(24)
    stream.beat(rng.getrandbits(16), 0, 0)
    stream.beat(rng.getrandbits(16), 1, 0)
    stream.reset(8)
    first_band.append(len(stream.cycles) + 2)
    stream.idle(24)
    stream.lone_commit()
    stream.weight_packet()
    build_traffic(rng, stream, packets)
    end = len(stream.cycles)
    stream.idle(24)

    place_coefficients(rng, stream, first_band, end)
    place_halo(rng, stream)
    return stream


def reset_case(rng):
    """Reset at each distance behind a pair of back-to-back snapshots."""
    stream = Stream(rng, rng.randrange(8))
    first_band = []

    # Start each distance from a fresh band and weights
    for distance in list(RESET_DISTANCES) + [None]:
        stream.reset(RESET_CYCLES)
        first_band.append(len(stream.cycles) + 2)
        stream.idle(24)
        stream.lone_commit()
        stream.weight_packet()
        stream.idle(2)
        stream.snapshot()
        stream.snapshot()
        if distance is not None:
            stream.idle(distance)
    end = len(stream.cycles)
    stream.idle(24)

    place_coefficients(rng, stream, first_band, end)
    place_halo(rng, stream)
    return stream


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--diagonals", type=int, default=5)
    parser.add_argument("--packets", type=int, default=400)
    parser.add_argument("--corner", action="store_true", help="steering corner case in place of random traffic")
    parser.add_argument("--reset-sweep", action="store_true", help="resets right behind snapshots")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    rng = random.Random(options.seed)
    if options.corner:
        stream, starts = corner_case(rng)
    elif options.reset_sweep:
        stream = reset_case(rng)
    else:
        stream = random_case(rng, options.packets)
    expected, mask, snapshots, psums = model(stream, options.diagonals)
    if options.corner:
        check_corner(starts, psums, options.diagonals)

    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    stimulus_digits = (sum(bits for _, bits in STIMULUS) + 3) // 4
    response_digits = (sum(bits for _, bits in RESPONSE) + 3) // 4
    with open(out / "stimulus.hex", "w") as handle:
        for cycle in stream.cycles:
            handle.write(f"{pack(STIMULUS, cycle):0{stimulus_digits}x}\n")
    with open(out / "expected.hex", "w") as handle:
        for values in expected:
            handle.write(f"{pack(RESPONSE, values):0{response_digits}x}\n")
    with open(out / "mask.hex", "w") as handle:
        for values in mask:
            handle.write(f"{pack(RESPONSE, values):0{response_digits}x}\n")
    name = "corner" if options.corner else "reset sweep" if options.reset_sweep else f"seed {options.seed}"
    print(f"{name}: tile {stream.tile_id}, {len(stream.cycles)} cycles, "
          f"{snapshots} complete snapshots")
    print(f"+cycles={len(stream.cycles)} +tile_id={stream.tile_id}")


if __name__ == "__main__":
    main()
