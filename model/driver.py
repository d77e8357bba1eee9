# Stimulus and expected outputs

import os

import tile
import top

STIM_DIGITS = 48
BEAM_DIGITS = 26
WINDOW_DIGITS = 16
READBACK_DIGITS = 18
COUNT_DIGITS = 8
COUNT_FIELD = (1 << 28) - 1
FLAG_RANDOM_START = 1


class Stimulus:
    """Stimulus lines in the bench format, built cycle by cycle."""

    def __init__(self, model=None):
        self.lines = []
        self.cycle = 0
        self.body_start = None
        self.merge_floor = 0
        self.model = model

    # lines

    def drive(self, count=1, rst_n=1, valid=0, last=0, user=0, data=0):
        if count <= 0:
            return
        fields = (rst_n, valid, last, user, data)
        previous = self.lines[-1] if len(self.lines) > self.merge_floor else None
        if previous is not None and previous[0] == 0 and previous[2:] == fields and previous[1] + count <= COUNT_FIELD:
            self.lines[-1] = (0, previous[1] + count) + fields
        else:
            self.lines.append((0, count) + fields)
        self.feed(count, fields)

    def feed(self, count, fields):
        # advance the live model, if any, over the new cycles
        if self.model is not None:
            for edge in range(self.cycle, self.cycle + count):
                self.model.edge(edge, *fields)
        self.cycle += count

    def begin_body(self):
        self.body_start = len(self.lines)
        self.merge_floor = len(self.lines)

    def repeat(self, times):
        # close the body: it runs `times` times in all
        body = len(self.lines) - self.body_start
        if times > 1:
            body_lines = self.lines[self.body_start :]
            self.lines.append((1, times - 1, body))
            for _ in range(times - 1):
                for line in body_lines:
                    self.feed(line[1], line[2:])
        self.body_start = None
        self.merge_floor = len(self.lines)

    # pins

    def reset(self, cycles=8):
        self.drive(cycles, rst_n=0)

    def idle(self, cycles=1):
        self.drive(cycles)

    def beat(self, user, data, last=0):
        self.drive(1, valid=1, last=last, user=user, data=data)

    def packet(self, user, beats, gaps=None, lasts=None):
        for index, data in enumerate(beats):
            if gaps and gaps.get(index):
                self.idle(gaps[index])
            last = lasts[index] if lasts is not None else int(index == len(beats) - 1)
            self.beat(user, data, last)

    def snapshot(self, samples):
        start = self.cycle
        self.packet(0, tile.snapshot_beats(samples))
        return start

    def weights(self, weights, gaps=None):
        self.packet(1, tile.weight_beats(weights), gaps)

    def control(self, user, word, gaps=None):
        self.packet(user, control_beats(word), gaps)
        return self.cycle - 1

    def command(self, word, gaps=None):
        return self.control(2, word, gaps)

    def request(self, word, gaps=None):
        return self.control(3, word, gaps)

    # expansion

    def cycles(self):
        for index, line in enumerate(self.lines):
            if line[0] == 0:
                for _ in range(line[1]):
                    yield line[2:]
            else:
                body = self.lines[index - line[2] : index]
                for _ in range(line[1]):
                    for inner in body:
                        for _ in range(inner[1]):
                            yield inner[2:]

    def hex_lines(self):
        for line in self.lines:
            if line[0] == 0:
                _, count, rst_n, valid, last, user, data = line
                value = (count << 160) | (rst_n << 132) | (valid << 131) | (last << 130) | (user << 128) | data
            else:
                value = (1 << 188) | (line[1] << 160) | (line[2] << 136)
            yield f"{value:0{STIM_DIGITS}x}"


# command words

def control_beats(word):
    beats = []
    for index in range(4):
        half_word = (word >> (16 * index)) & 0xFFFF
        beats.append(sum(half_word << (16 * lane) for lane in range(tile.TILES)))
    return beats


def set_tone(amplitude):
    return 0x01 | ((amplitude[0] & 0xFFFF) << 16) | ((amplitude[1] & 0xFFFF) << 32)


def set_parameter(index, value):
    return 0x02 | ((index & 0xFF) << 8) | ((value & 0xFFFFFFFF) << 16)


def start_calibration(passes=0):
    return 0x03 | ((passes & 0xFFFF) << 16)


STOP_CALIBRATION = 0x04
CLEAR_STATUS = 0x05
RESET_COVARIANCE = 0x06


def read_row(row):
    return 0x00 | ((row & 0x1F) << 8)


def read_slot(slot):
    return 0x01 | ((slot & 0x7F) << 8)


READ_ERRORS = 0x02
READ_STATUS = 0x03


# model run

class Result:
    def __init__(self, model, cycles):
        self.model = model
        self.cycles = cycles
        judged = model.first_low + top.OUTPUT_RESET_DELAY if model.first_low is not None else cycles
        self.judged = judged
        self.beams = [beam for beam in model.beams if beam[0] >= judged]
        self.words = [word for word in model.words if word[0] >= judged]
        self.marks = [beam[0] for beam in self.beams if beam[1] == 2]
        self.hazards = model.hazards


def run_model(stimulus, progress=None):
    model = top.Top()
    edge = 0
    for edge, (rst_n, valid, last, user, data) in enumerate(stimulus.cycles()):
        model.edge(edge, rst_n, valid, last, user, data)
        if progress and edge and edge % 100000 == 0:
            progress(f"  edge {edge}")
    model.finish()
    return Result(model, stimulus.cycle)


def pass_cycles():
    return -(-top.PASS_CYCLES_MIN // 4) * 4


def mark_spacings(beams):
    # distances between tuser 2 marks inside one run of back-to-back snapshots
    spacings = []
    previous = None
    run_start = None
    last_mark = None
    for edge, mark, _ in beams:
        first = edge - top.LATENCY
        if previous is None or first != previous + 4:
            run_start = first
        previous = first
        if mark == 2:
            if last_mark is not None and run_start <= last_mark[1]:
                spacings.append(edge - last_mark[0])
            last_mark = (edge, first)
    return spacings


def default_windows(result):
    # split the judged range at beams whose data is undefined
    windows = []
    start = result.judged
    for beam in result.beams:
        if beam[2] is None:
            if beam[0] > start:
                windows.append((start, beam[0] - 1))
            start = beam[0] + 1
    if start < result.cycles:
        windows.append((start, result.cycles - 1))
    return windows


def write_case(folder, stimulus, result, windows=None, flags=0):
    if windows is None:
        windows = default_windows(result)
    windows = sorted(windows)
    checked = [beam for beam in result.beams if any(first <= beam[0] <= last for first, last in windows)]
    if any(beam[2] is None for beam in checked):
        raise ValueError(f"{folder}: a window holds a beam with undefined data")
    if any(word[2] is None for word in result.words):
        raise ValueError(f"{folder}: a readback word is undefined")
    if result.hazards:
        raise ValueError(f"{folder}: " + "; ".join(result.hazards[:5]))

    os.makedirs(folder, exist_ok=True)
    stim_lines = list(stimulus.hex_lines())
    beam_lines = [f"{(edge << 72) | (mark << 64) | data:0{BEAM_DIGITS}x}" for edge, mark, data in checked]
    window_lines = [f"{(first << 32) | last:0{WINDOW_DIGITS}x}" for first, last in windows]
    word_lines = [f"{(mark << 64) | data:0{READBACK_DIGITS}x}" for _, mark, data in result.words]
    spacings = mark_spacings(result.beams)
    if any(spacing != pass_cycles() for spacing in spacings):
        raise ValueError(f"{folder}: marks {sorted(set(spacings))} apart, not {pass_cycles()}")
    passes = pass_cycles() if spacings else 0
    counts = [
        len(stim_lines),
        len(beam_lines),
        len(window_lines),
        len(word_lines),
        len(result.beams),
        result.cycles,
        flags,
        passes,
        len(result.marks),
    ]
    files = {
        "stim.hex": stim_lines,
        "beams.hex": beam_lines,
        "windows.hex": window_lines,
        "readback.hex": word_lines,
        "counts.hex": [f"{count:0{COUNT_DIGITS}x}" for count in counts],
    }
    size = 0
    for name, lines in files.items():
        path = os.path.join(folder, name)
        with open(path, "w") as handle:
            handle.write("".join(line + "\n" for line in lines))
        size += os.path.getsize(path)
    return {"cycles": result.cycles, "size": size, "counts": counts}
