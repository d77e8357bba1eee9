#!/usr/bin/env python3
# Bench vector generator

import argparse
import cmath
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import driver  # noqa: E402
import tile  # noqa: E402
import top  # noqa: E402
from driver import CLEAR_STATUS, READ_ERRORS, READ_STATUS, RESET_COVARIANCE, STOP_CALIBRATION  # noqa: E402
from driver import read_row, read_slot, set_parameter, set_tone, start_calibration  # noqa: E402

CASES = os.path.join(tile.REPOSITORY, "tests", "cases")
ELEMENTS = tile.ELEMENTS


def clamp(value, bits=8):
    return tile.saturate(value, bits)


class CoupledArray:
    """Element samples of a tone seen through the mutual coupling."""

    def __init__(self, rng, amplitude, noise=2.0, near=complex(0.15, -0.1), far=0.04):
        self.rng = rng
        self.amplitude = amplitude
        self.noise = noise
        self.coupling = [[0j] * ELEMENTS for _ in range(ELEMENTS)]
        for row in range(ELEMENTS):
            for column in range(ELEMENTS):
                distance = abs(row - column)
                self.coupling[row][column] = {0: 1, 1: near, 2: far}.get(distance, 0)

    def reference(self):
        # tone amplitude in band output units, twice the sample units
        return (round(2 * self.amplitude.real), round(2 * self.amplitude.imag))

    def samples(self, phase, active=None):
        tone = self.amplitude * (1j ** phase)
        free = []
        for element in range(ELEMENTS):
            value = tone if active is None or active[element] else 0
            free.append(value + complex(self.rng.gauss(0, self.noise), self.rng.gauss(0, self.noise)))
        samples = []
        for row in self.coupling:
            value = sum(weight * entry for weight, entry in zip(row, free))
            samples.append((clamp(round(value.real)), clamp(round(value.imag))))
        return samples


class Run:
    def __init__(self, name, seed, flags=0):
        self.name = name
        self.rng = random.Random(seed)
        self.model = top.Top()
        self.stim = driver.Stimulus(self.model)
        self.flags = flags
        self.tone_edge = None
        self.windows = None

    @property
    def cycle(self):
        return self.stim.cycle

    # reset and idle

    def reset(self, cycles=16):
        self.stim.reset(cycles)
        self.ready = self.cycle + top.READY_CYCLES
        self.tone_edge = None

    def wait_ready(self, extra=0):
        self.idle_until(self.ready + extra)

    def idle(self, cycles=1):
        self.stim.idle(cycles)

    def idle_until(self, edge):
        self.stim.idle(edge - self.cycle)

    # packets

    def random_samples(self, amplitude=128):
        return [(self.rng.randrange(-amplitude, amplitude), self.rng.randrange(-amplitude, amplitude)) for _ in range(ELEMENTS)]

    def random_weights(self, amplitude=2048):
        return [
            tuple((self.rng.randrange(-amplitude, amplitude), self.rng.randrange(-amplitude, amplitude)) for _ in range(2))
            for _ in range(ELEMENTS)
        ]

    def snapshot(self, samples=None):
        return self.stim.snapshot(samples if samples is not None else self.random_samples())

    def weights(self, weights=None, gaps=None):
        self.stim.weights(weights if weights is not None else self.random_weights(), gaps)

    def command(self, word, gaps=None):
        edge = self.stim.command(word, gaps)
        if word & 0xFF == 0x01:
            self.tone_edge = edge
        return edge

    def request(self, word, gaps=None):
        return self.stim.request(word, gaps)

    def phase(self, edge):
        return 0 if self.tone_edge is None else ((edge - self.tone_edge - 1) // 4) % 4

    def tone_snapshot(self, array, active=None):
        return self.snapshot(array.samples(self.phase(self.cycle), active))

    def tone_loop(self, array, snapshots, body=32, active=None):
        # repeat a body of snapshots whose length keeps the tone phase aligned
        repeats = snapshots // body
        if repeats >= 2:
            self.stim.begin_body()
            for _ in range(body):
                self.tone_snapshot(array, active)
            self.stim.repeat(repeats)
            snapshots -= repeats * body
        for _ in range(snapshots):
            self.tone_snapshot(array, active)

    def stream_to(self, edge, array, active=None):
        # back-to-back tone snapshots up to about the given edge
        self.tone_loop(array, max(0, (edge - self.cycle) // 4), active=active)

    # waits on the live model

    def passes(self):
        return len(self.model.passes)

    def stream_until(self, condition, array=None, limit=100000):
        start = self.cycle
        while not condition():
            if self.cycle - start > limit:
                raise RuntimeError(f"{self.name}: condition not met by edge {self.cycle}")
            if array is None:
                self.snapshot()
            else:
                self.tone_snapshot(array)

    def idle_while(self, condition, limit=100000):
        start = self.cycle
        while condition():
            if self.cycle - start > limit:
                raise RuntimeError(f"{self.name}: still waiting at edge {self.cycle}")
            self.idle()

    def stream_pass(self, count, array):
        # stream until pass `count` has its snapshot
        while self.passes() < count:
            passes = self.passes()
            self.stream_to(self.model.commit_ready - 8, array)
            self.stream_until(lambda: self.passes() > passes, array)

    def stream_pass_done(self, array):
        current = self.model.pass_current
        self.stream_to(current.end - 8, array)
        self.stream_until(self.pass_done, array)

    def response_done(self):
        return self.model.readback is None

    def pass_done(self):
        current = self.model.pass_current
        return current is None or self.cycle >= current.end

    def read(self, word, padding=0, gaps=None):
        # send a request and idle until its last word has left
        self.idle(padding)
        edge = self.request(word, gaps)
        self.idle_while(lambda: not self.response_done())
        self.idle(padding)
        return edge

    def read_status(self):
        return self.read(READ_STATUS, padding=24)


# runs

def run_workload():
    run = Run("workload", 101)
    run.reset(16)
    run.wait_ready()
    for _ in range(2):
        run.weights()
        run.stim.begin_body()
        for _ in range(32):
            run.snapshot()
        run.stim.repeat(12)
    run.idle(24)
    return run


def run_readback():
    run = Run("readback", 102)
    array = CoupledArray(run.rng, complex(30, 12))
    run.reset(16)
    run.wait_ready()
    run.weights()
    run.command(set_tone(array.reference()))
    run.command(start_calibration(2))
    run.stream_pass(2, array)
    run.stream_pass_done(array)
    for _ in range(6):
        run.tone_snapshot(array)

    # responses between back-to-back beams
    for word in (read_row(0), read_row(17), read_row(31), read_slot(0), read_slot(1), READ_ERRORS):
        run.request(word)
        run.stream_until(run.response_done, array)
        run.tone_snapshot(array)

    # request during a response is ignored
    run.request(READ_ERRORS)
    run.tone_snapshot(array)
    run.request(read_row(2))
    run.stream_until(run.response_done, array)
    for _ in range(4):
        run.tone_snapshot(array)

    # responses on an idle stream, back to back
    run.idle(3)
    run.read(read_slot(1))
    run.read(read_row(16))
    run.read_status()
    for _ in range(4):
        run.tone_snapshot(array)

    # a stop between the pass snapshot and its pass start abandons the pass
    run.command(start_calibration(0))
    run.idle(4)
    run.tone_snapshot(array)
    run.request(read_slot(2))
    run.idle(4)
    run.command(STOP_CALIBRATION)
    run.idle_while(lambda: not run.response_done())
    run.read(READ_ERRORS, padding=2)
    run.read_status()

    # the next pass takes the next slot
    run.command(start_calibration(1))
    run.idle(4)
    run.stream_pass(4, array)
    run.stream_pass_done(array)
    for _ in range(4):
        run.tone_snapshot(array)
    run.read(read_slot(3), padding=2)
    run.read_status()
    run.idle(24)
    return run


def run_gaps():
    run = Run("gaps", 103)
    run.reset(16)
    run.wait_ready()
    first_weights = run.random_weights()
    run.weights(first_weights, gaps={1: 1, 5: 3, 11: 2})
    for _ in range(3):
        run.snapshot()

    # snapshots with gaps or a wrong shape
    beats = tile.snapshot_beats(run.random_samples())
    run.stim.packet(0, beats, gaps={2: 1})
    run.snapshot()
    run.stim.packet(0, tile.snapshot_beats(run.random_samples()), gaps={3: 2})
    run.stim.packet(0, beats[:3])
    run.snapshot()
    run.stim.packet(0, beats + beats[:1])
    run.stim.packet(0, beats, lasts=[0, 1, 0, 1])
    for index, data in enumerate(beats):
        run.stim.beat(1 if index == 2 else 0, data, index == 3)
    run.stim.packet(0, beats[:1])
    run.idle(5)
    run.snapshot()
    run.snapshot()

    # a snapshot right behind a one-beat snapshot packet
    run.stim.packet(0, beats[:1])
    run.snapshot()
    run.snapshot()

    # weight packets: a malformed one cancels the waiting one
    run.weights()
    run.idle(2)
    run.stim.packet(1, tile.weight_beats(run.random_weights())[:11])
    run.snapshot()
    run.snapshot()
    run.stim.packet(1, tile.weight_beats(run.random_weights()) + [0])
    weight_beats = tile.weight_beats(run.random_weights())
    for index, data in enumerate(weight_beats):
        run.stim.beat(2 if index == 5 else 1, data, index == 11)
    run.snapshot()
    run.weights(gaps={6: 4})
    run.snapshot()
    run.snapshot()

    # malformed commands and requests
    command_beats = driver.control_beats(start_calibration(0))
    run.stim.packet(2, command_beats[:3])
    run.stim.packet(2, command_beats + command_beats[:1])
    run.command(0x07)
    run.command(0x00)
    for index, data in enumerate(command_beats):
        run.stim.beat(3 if index == 2 else 2, data, index == 3)
    run.stim.packet(3, command_beats[:3])
    run.request(0x04)
    run.idle(16)
    run.snapshot()

    # legal control packets with idle cycles between beats
    run.command(set_tone((100, -37)), gaps={1: 2, 3: 5})
    run.read(read_row(3), padding=2, gaps={1: 1, 2: 3})
    run.request(read_row(4))
    run.idle(2)
    run.request(read_row(5))
    run.idle_while(lambda: not run.response_done())
    run.snapshot()
    run.snapshot()

    # status, clear and status again
    run.read_status()
    run.command(CLEAR_STATUS)
    run.idle(24)
    for _ in range(3):
        run.snapshot()
    run.stim.packet(0, beats[:2])
    run.command(0x09)
    run.read_status()
    run.snapshot()
    run.idle(24)
    return run


def run_full_scale():
    run = Run("full_scale", 104)
    run.reset(16)
    run.wait_ready()
    weights = [((-2048, 0), (2047, -2048)) for _ in range(ELEMENTS)]
    run.weights(weights)

    # tone beyond range: -512 saturates to -511
    array = CoupledArray(run.rng, complex(5, -5), noise=0.6)
    run.command(set_tone((511, -512)))
    run.command(start_calibration(0))
    run.stream_pass(6, array)
    run.stream_pass_done(array)
    run.command(STOP_CALIBRATION)
    run.idle(8)
    run.read(read_row(9), padding=2)
    run.read(read_row(0), padding=2)

    # full-scale samples through the saturated band
    patterns = [
        [(127, 127)] * ELEMENTS,
        [(-128, -128)] * ELEMENTS,
        [(-128, 127)] * ELEMENTS,
        [(127, -128) if element % 2 else (-128, 127) for element in range(ELEMENTS)],
    ]
    for samples in patterns:
        run.snapshot(samples)
    for _ in range(8):
        run.snapshot([(run.rng.choice((-128, 127)), run.rng.choice((-128, 127))) for _ in range(ELEMENTS)])

    # one pass on a full-scale snapshot
    run.command(start_calibration(1))
    run.idle(4)
    run.snapshot(patterns[2])
    run.snapshot(patterns[0])
    run.idle_while(lambda: not run.pass_done())
    run.read(READ_ERRORS, padding=2)
    run.read(read_slot(6), padding=2)

    # weights that turn the band output of a full-scale snapshot against itself, so that
    # beam 0 overflows negative and beam 1 positive
    samples = patterns[0]
    outputs = tile.band_outputs(samples, run.model.band)
    aligned = []
    for y_i, y_q in outputs:
        size = max(1.0, (y_i * y_i + y_q * y_q) ** 0.5)
        w_i = max(-2048, min(2047, round(-2047 * y_i / size)))
        w_q = max(-2048, min(2047, round(2047 * y_q / size)))
        aligned.append(((w_i, w_q), (-w_i, -w_q)))
    word = tile.beam_word(outputs, aligned)
    if word & 0xFFFF != 0x8000 or (word >> 32) & 0xFFFF != 0x7FFF:
        raise RuntimeError("full_scale: the aligned weights do not saturate the beams")
    run.weights(aligned)
    run.snapshot(samples)
    run.idle(24)
    return run


def run_quiet():
    run = Run("quiet", 105)
    array = CoupledArray(run.rng, complex(36, -20))
    run.reset(16)
    run.wait_ready()
    run.weights()
    run.command(set_parameter(3, 300))
    run.command(set_tone(array.reference()))
    run.command(start_calibration(0))
    run.stream_pass(2, array)

    # quiet input: every row skipped
    quiet = CoupledArray(run.rng, 0, noise=0.9)
    run.stim.begin_body()
    for _ in range(16):
        run.tone_snapshot(quiet)
    cycles = 10 * driver.pass_cycles()
    run.stim.repeat(cycles // 64)
    run.stream_until(lambda: run.passes() >= 12 and run.pass_done(), quiet)

    # half the array quiet
    half = [element >= 16 for element in range(ELEMENTS)]
    for count in (13, 14):
        run.stream_to(run.model.commit_ready - 8, array, half)
        while run.passes() < count:
            run.tone_snapshot(array, half)
    run.stream_to(run.model.pass_current.end - 8, array, half)
    while not run.pass_done():
        run.tone_snapshot(array, half)
    run.command(STOP_CALIBRATION)
    run.idle(8)
    run.read_status()
    run.read(read_row(5), padding=2)
    run.read(read_row(25), padding=2)
    run.read(READ_ERRORS, padding=2)

    # one pass from a fresh covariance
    run.command(RESET_COVARIANCE)
    run.idle(top.COVARIANCE_RESET_MARGIN + 20)
    run.command(start_calibration(1))
    run.idle(4)
    run.stream_pass(15, array)
    run.stream_pass_done(array)
    run.snapshot()
    run.read(read_row(25), padding=2)
    run.read_status()
    run.idle(24)
    return run


def run_tone_phase():
    run = Run("tone_phase", 106)
    run.reset(16)
    run.wait_ready()
    run.weights()
    run.command(set_parameter(3, 1 << 16))
    quiet = CoupledArray(run.rng, 0, noise=1.5)
    amplitudes = [(300, -150), (-511, 200), (77, 410), (-5, -260)]

    def probe(offset, amplitude, between=None):
        # one pass on a snapshot at a given distance from set tone
        run.idle_while(lambda: run.cycle < run.model.commit_ready)
        run.command(start_calibration(1))
        tone_edge = run.command(set_tone(amplitude))
        if between:
            between()
        run.idle_until(tone_edge + offset)
        run.tone_snapshot(quiet)
        run.idle_while(lambda: not run.pass_done())
        run.read(READ_ERRORS, padding=1)

    for index, offset in enumerate((1, 4, 5, 8, 9, 13, 16, 17)):
        probe(offset, amplitudes[index % 4])

    # idle cycles and control packets advance the phase
    probe(63, amplitudes[0], lambda: run.command(CLEAR_STATUS))
    probe(46, amplitudes[1], lambda: (run.weights(), run.command(set_parameter(3, 1 << 16)), run.idle(7)))

    # a second set tone restarts the phase
    def again():
        run.idle(6)
        run.command(set_tone(amplitudes[3]))

    probe(17, amplitudes[2], again)
    run.snapshot()
    run.idle(24)
    return run


def run_first_packet():
    run = Run("first_packet", 107)

    # a snapshot ending one cycle before the ready time, then weights
    run.reset(16)
    run.idle_until(run.ready - 4)
    run.snapshot()
    run.weights()
    for _ in range(6):
        run.snapshot()
    run.idle(30)

    # weights first after a long idle stream
    run.reset(8)
    run.wait_ready(37)
    run.weights()
    for _ in range(6):
        run.snapshot()
    run.idle(30)

    # packets in progress at the ready time are dropped to their end
    run.reset(11)
    run.idle_until(run.ready - 6)
    run.weights()
    run.snapshot()
    run.idle_until(run.ready + 40)
    run.weights()
    run.idle(1)
    run.snapshot()
    run.reset(9)
    run.idle_until(run.ready - 2)
    run.snapshot()
    run.snapshot()
    run.weights()
    for _ in range(6):
        run.snapshot()
    run.idle(30)
    return run


def run_reset():
    run = Run("reset", 108)
    array = CoupledArray(run.rng, complex(-25, 33))

    # minimum reset, then an access at the ready time
    run.reset(8)
    run.wait_ready()
    run.weights()
    run.command(set_tone(array.reference()))
    run.command(start_calibration(0))
    run.stream_pass(2, array)

    # reset in mid-pass and mid-traffic, released inside a snapshot
    # rst_n falls on a last beat, so a beam is due one cycle later and the next one is cut.
    current = run.model.pass_current
    run.stream_to(current.start + 300, array)
    low = run.cycle + 3
    release = low + 10
    while run.cycle < release:
        beats = tile.snapshot_beats(array.samples(run.phase(run.cycle)))
        for index, data in enumerate(beats):
            rst_n = 0 if low <= run.cycle < release else 1
            run.stim.drive(1, rst_n=rst_n, valid=1, last=int(index == 3), data=data)
    run.ready = release + top.READY_CYCLES
    run.tone_edge = None
    run.stream_to(run.ready + 9, array)
    run.stream_until(lambda: run.cycle >= run.ready + 9, array)
    run.weights()
    for _ in range(8):
        run.snapshot()
    run.read(read_row(7), padding=2)

    # calibration restarts from slot 0
    run.command(set_tone(array.reference()))
    run.command(start_calibration(1))
    run.stream_pass(3, array)
    run.stream_pass_done(array)
    for _ in range(4):
        run.tone_snapshot(array)
    run.read(read_slot(0), padding=2)
    run.read_status()

    # reset during a response
    edge = run.request(READ_ERRORS)
    run.idle_until(edge + 4 + 8 + 5)
    run.reset(8)
    run.wait_ready()
    run.weights()
    run.snapshot()
    run.snapshot()
    run.read_status()
    run.snapshot()
    run.idle(24)
    return run


def run_random_start():
    run = Run("random_start", 109, flags=driver.FLAG_RANDOM_START)
    for _ in range(40):
        run.stim.drive(
            1,
            valid=run.rng.randrange(2),
            last=run.rng.randrange(2),
            user=run.rng.randrange(4),
            data=run.rng.getrandbits(128),
        )
    run.reset(8)
    run.wait_ready()
    array = CoupledArray(run.rng, complex(20, 20))
    run.weights()
    run.command(set_tone(array.reference()))
    run.command(start_calibration(1))
    run.stream_pass(1, array)
    run.stream_pass_done(array)
    for _ in range(4):
        run.tone_snapshot(array)
    run.read(read_row(12), padding=2)
    run.read(READ_ERRORS, padding=2)
    run.read_status()
    run.idle(24)
    return run


def calibration_array(run):
    return CoupledArray(run.rng, cmath.rect(40, 0.6))


def run_calibration():
    run = Run("calibration", 110)
    array = calibration_array(run)
    run.reset(16)
    run.wait_ready()
    run.weights()
    run.command(set_tone(array.reference()))
    run.command(set_parameter(0, 16441671))
    run.command(set_parameter(1, 16718))
    run.command(start_calibration(20))

    for count in range(1, 21):
        run.stream_pass(count, array)
        current = run.model.pass_current
        if count % 3 == 0:
            run.stream_to(current.start + 200, array)
            run.weights()
        if count == 10:
            run.stream_to(current.start + 500, array)
            run.request(read_row(9))

            # a gap after the response keeps the delayed pass out of the back-to-back run
            run.stream_until(run.response_done, array)
            run.idle(1)
        if count in (1, 8, 20):
            run.stream_pass_done(array)
            run.request(READ_ERRORS)
            run.stream_until(run.response_done, array)
            run.idle(1)
    for _ in range(8):
        run.tone_snapshot(array)
    run.idle(8)
    run.read_status()
    run.read(read_row(9), padding=2)
    run.idle(24)
    return run


def run_calibration_long():
    run = Run("calibration_long", 111)
    array = calibration_array(run)
    run.reset(16)
    run.wait_ready()
    run.weights()
    run.command(set_tone(array.reference()))
    run.command(start_calibration(0))
    total = 131
    snapshots = (total * driver.pass_cycles() + 400) // 4
    run.tone_loop(array, snapshots, body=128)
    if run.passes() < total:
        raise RuntimeError(f"calibration_long: {run.passes()} passes")
    run.command(STOP_CALIBRATION)
    for _ in range(4):
        run.tone_snapshot(array)
    run.idle_while(lambda: not run.pass_done())
    run.snapshot(array.samples(run.phase(run.cycle)))
    run.idle(30)
    run.read(READ_ERRORS, padding=2)
    run.read(read_row(14), padding=2)
    run.read(read_slot(2), padding=2)
    run.read_status()
    run.idle(24)

    # check windows around early, middle and late passes
    passes = run.model.passes
    run.windows = [
        (0, passes[3].start),
        (passes[64].start, passes[67].start),
        (passes[126].start, run.cycle - 1),
    ]
    return run


RUNS = [
    run_workload,
    run_readback,
    run_gaps,
    run_full_scale,
    run_first_packet,
    run_reset,
    run_random_start,
    run_tone_phase,
    run_quiet,
    run_calibration,
    run_calibration_long,
]


def generate(builder, cases=CASES):
    started = time.time()
    run = builder()
    print(f"{run.name}: {run.cycle} cycles, {len(run.stim.lines)} stimulus lines, checking", flush=True)
    result = driver.run_model(run.stim)
    if [beam[:2] for beam in result.beams] != [beam[:2] for beam in run.model.beams if beam[0] >= result.judged]:
        raise RuntimeError(f"{run.name}: replay differs from the live model")
    windows = None
    if run.windows is not None:
        windows = [(max(first, result.judged), last) for first, last in run.windows]
        windows = [window for window in windows if window[0] <= window[1]]
        undefined = [beam[0] for beam in result.beams if beam[2] is None]
        if any(first <= edge <= last for edge in undefined for first, last in windows):
            raise RuntimeError(f"{run.name}: undefined beam inside a window")
    summary = driver.write_case(os.path.join(cases, run.name), run.stim, result, windows, run.flags)
    counts = summary["counts"]
    print(
        f"{run.name}: {summary['cycles']} cycles, {counts[4]} beams ({counts[1]} checked), "
        f"{counts[3]} readback words, {counts[8]} marks, {summary['size'] / 1024:.0f} KiB, "
        f"{time.time() - started:.1f} s",
        flush=True,
    )
    return run, result, summary


def main():
    parser = argparse.ArgumentParser(description="Generate the bench vectors under tests/cases.")
    parser.add_argument("runs", nargs="*", help="runs to generate (default: all)")
    parser.add_argument("--cases", default=CASES, help="output folder")
    arguments = parser.parse_args()
    builders = {builder.__name__[4:]: builder for builder in RUNS}
    names = arguments.runs or list(builders)
    for name in names:
        if name not in builders:
            parser.error(f"unknown run {name}")
    print(f"PASS_ENGINE_CYCLES {top.PASS_ENGINE_CYCLES}, PASS_CYCLES {driver.pass_cycles()}, DIAGONALS {tile.DIAGONALS}")
    for name in names:
        generate(builders[name], arguments.cases)


if __name__ == "__main__":
    main()
