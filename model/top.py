# Top-level control

import copy

import rls
import tile
from tile import ELEMENTS

READY_CYCLES = 300
RESET_MIN_CYCLES = 8
LATENCY = 20
COMMAND_DELAY = 4
READBACK_START_DELAY = 4
READBACK_WORD_DELAY = 8
OUTPUT_RESET_DELAY = 4
SLOTS = 128

# Covariance reset length
# Two SRAMs of 240 words are written in parallel. Runs keep every observable
# decision clear of the window below, so the exact length never matters.
COVARIANCE_RESET_CYCLES = 240
COVARIANCE_RESET_MARGIN = 400


# Engine timing: a pass ends on pass_done
PASS_ENGINE_CYCLES = rls.PASS_DONE_CYCLES
PASS_CYCLES_MIN = PASS_ENGINE_CYCLES + 24

COUNTER_WIDTHS = {
    "passes_completed": (32, "wrap"),
    "accepted_snapshots": (32, "wrap"),
    "discarded_snapshots": (16, "saturate"),
    "malformed_packets": (16, "saturate"),
    "quiet_rows": (16, "saturate"),
    "reset_rows": (16, "saturate"),
    "held_rows": (16, "saturate"),
    "last_pass_cycles": (16, "saturate"),
}

READBACK_WORDS = {0: 5, 1: 8, 2: 16, 3: 4}

# Counter hazard windows around a status read or clear
# Stream counters may be counted anywhere in the 20-cycle pipeline, so runs keep
# their events out of this range. Engine counters settle before the pass ends.
ENGINE_COUNTERS = ("passes_completed", "quiet_rows", "reset_rows", "held_rows")
STREAM_WINDOW = (-20, 8)
ENGINE_WINDOW = (-3, 3)


class Packet:
    def __init__(self, edge, kind, accepted):
        self.first = edge
        self.kind = kind
        self.accepted = accepted
        self.beats = []
        self.band = None
        self.reference = None
        self.eligible = False


class Pass:
    def __init__(self, start, slot, samples, errors):
        self.start = start
        self.slot = slot
        self.samples = samples
        self.errors = errors
        self.end = start + PASS_CYCLES_MIN
        self.state = None
        self.outcomes = None
        self.abandoned = False


class Readback:
    def __init__(self, request, serve, target, operand):
        self.request = request
        self.serve = serve
        self.target = target
        self.operand = operand
        self.words = None
        self.sent = 0


class Top:
    """Cycle model of the block, fed one edge at a time."""

    def __init__(self):
        # state that no reset touches
        self.slots = {}
        self.error_buffer = [None] * ELEMENTS
        self.weights = None
        self.shadow_weights = None

        # run records
        self.beams = []
        self.words = []
        self.marks = []
        self.passes = []
        self.hazards = []
        self.releases = []
        self.first_low = None

        self.counter_edges = []
        self.counter_reads = []

        self.known = False
        self.low_count = 0
        self.output_cutoff = None
        self.scheduled_beams = {}
        self.readback = None
        self.readback_free = 0

    # reset

    def clear_control(self, edge):
        self.release = edge
        self.ready = edge + READY_CYCLES
        self.packet = None
        self.weights_pending = False
        self.weights_defined = False
        self.counters = {name: 0 for name in COUNTER_WIDTHS}
        self.params_words = {}
        self.running = False
        self.remaining = None
        self.pass_index = 0
        self.pass_current = None
        self.commit_ready = 0
        self.pending_commit = None
        self.mark_next = False
        self.tone = (0, 0)
        self.tone_edge = None
        self.events = {}
        self.engine_pass = None
        self.covariance_window = None
        self.covariance_queued = False
        self.readback = None
        self.readback_free = edge
        self.output_cutoff = None

        # initialise engine and commit the band alone
        self.engine = rls.initial_state(rls.params_from_words({}))
        self.band = self.tile_band(self.engine["c"])

    def assert_reset(self, edge):
        self.output_cutoff = edge + OUTPUT_RESET_DELAY
        for beam_edge in list(self.scheduled_beams):
            if beam_edge >= self.output_cutoff:
                del self.scheduled_beams[beam_edge]
        if self.first_low is None:
            self.first_low = edge
        if not self.known:
            return

        # capture may be cut short by the reset
        in_flight = self.pass_current is not None and edge <= self.pass_current.start + LATENCY
        if self.running or in_flight:
            self.error_buffer = [None] * ELEMENTS
            for slot in (self.pass_index - 1, self.pass_index):
                self.slots[slot % SLOTS] = None

    # helpers

    def tile_band(self, master):
        return [[(rls.coef_bus_value(c[0]), rls.coef_bus_value(c[1])) for c in row] for row in master]

    def hazard(self, edge, text):
        self.hazards.append(f"edge {edge}: {text}")

    def count(self, edge, name, amount=1):
        width, mode = COUNTER_WIDTHS[name]
        value = self.counters[name] + amount
        if mode == "wrap":
            value &= (1 << width) - 1
        else:
            value = min(value, (1 << width) - 1)
        self.counters[name] = value
        self.counter_edges.append((edge, name in ENGINE_COUNTERS))

    def schedule(self, edge, event):
        self.events.setdefault(edge, []).append(event)

    def readback_busy(self, edge):
        return self.readback is not None or edge < self.readback_free

    def phase(self, edge):
        if self.tone_edge is None:
            return 0
        return ((edge - self.tone_edge - 1) // 4) % 4

    def engine_idle(self, edge):
        window = self.covariance_window
        if window is None or not window[0] <= edge < window[0] + COVARIANCE_RESET_MARGIN:
            return True
        if self.running:
            self.hazard(edge, "snapshot while calibration runs beside a covariance reset")
        return edge >= window[1]

    # edge

    def edge(self, edge, rst_n, valid, last, user, data):
        if not rst_n:
            if self.low_count == 0:
                self.assert_reset(edge)
            self.low_count += 1
            self.emit(edge)
            return
        if self.low_count:
            if self.low_count < RESET_MIN_CYCLES:
                raise ValueError(f"reset of {self.low_count} cycles before edge {edge}")
            self.low_count = 0
            self.known = True
            self.releases.append(edge)
            self.clear_control(edge)
        if not self.known:
            return

        self.emit(edge)
        if self.readback is not None and edge == self.readback.serve:
            self.capture_readback(edge)
        if valid:
            self.beat(edge, last, user, data)
        elif self.packet is not None:
            self.packet.beats.append(None)
        for event in self.events.pop(edge, []):
            event[0](edge, *event[1:])

    # outputs

    def emit(self, edge):
        if self.output_cutoff is not None and edge >= self.output_cutoff:
            self.readback = None
            return
        beam = self.scheduled_beams.pop(edge, None)
        if beam is not None:
            self.beams.append((edge,) + beam)
            if beam[0] == 2:
                self.marks.append(edge)
            return
        readback = self.readback
        if readback is None or readback.words is None or edge < readback.serve + READBACK_WORD_DELAY:
            return
        word = readback.words[readback.sent]
        readback.sent += 1
        final = readback.sent == len(readback.words)
        self.words.append((edge, 3 if final else 1, word))
        if final:
            self.readback = None
            self.readback_free = edge + 1

    # packets

    def beat(self, edge, last, user, data):
        packet = self.packet
        if packet is None:
            packet = Packet(edge, user, edge >= self.ready)
            self.packet = packet
            if packet.accepted and user == 0:
                self.snapshot_start(edge, packet)
        packet.beats.append((user, data))
        if last:
            self.packet = None
            if packet.accepted:
                self.packet_end(edge, packet)

    def packet_end(self, edge, packet):
        beats = packet.beats
        data = [beat[1] for beat in beats if beat is not None]
        complete = all(beat[0] == packet.kind for beat in beats if beat is not None)
        if packet.kind == 0:
            if complete and len(beats) == 4 and None not in beats:
                self.snapshot_complete(edge, packet, data)
            else:
                self.count(edge, "discarded_snapshots")
            return
        complete = complete and len(data) == (12 if packet.kind == 1 else 4)
        if not complete:
            if packet.kind == 1:
                self.weights_pending = False
            self.count(edge, "malformed_packets")
            return
        if packet.kind == 1:
            self.shadow_weights = tile.decode_weight_beats(data)
            self.weights_pending = True
            return
        word = 0
        for index, beat in enumerate(data):
            word |= tile.lane(beat, 3) << (16 * index)
        if packet.kind == 2:
            self.command(edge, word)
        else:
            self.request(edge, word)

    # snapshots

    def snapshot_start(self, edge, packet):
        commit = self.pending_commit
        if commit is not None and edge >= commit["ready"]:
            self.band = commit["band"]
            self.pending_commit = None
            self.mark_next = True
            self.counters["last_pass_cycles"] = min(edge - commit["start"], 0xFFFF)
            self.counter_edges.append((edge, False))
            if edge - commit["start"] > 0xFFFF:
                self.hazard(edge, "pass length beyond 16 bits")
        packet.band = self.band
        packet.reference = tile.reference(self.tone, self.phase(edge))

        # pass conditions at the first beat
        in_progress = self.pass_current is not None and edge < self.pass_current.end
        packet.eligible = (
            edge >= self.commit_ready
            and self.running
            and not in_progress
            and not self.readback_busy(edge)
            and self.engine_idle(edge)
        )

    def snapshot_complete(self, edge, packet, data):
        first = packet.first
        self.count(edge, "accepted_snapshots")
        if self.weights_pending:
            self.weights = self.shadow_weights
            self.weights_pending = False
            self.weights_defined = True

        samples = tile.snapshot_samples(data)
        outputs = tile.band_outputs(samples, packet.band)
        beam = tile.beam_word(outputs, self.weights) if self.weights_defined else None
        mark = 2 if self.mark_next else 0
        self.mark_next = False
        self.scheduled_beams[first + LATENCY] = (mark, beam)
        errors = tile.calibration_errors(outputs, packet.reference)

        if packet.eligible:
            slot = self.pass_index % SLOTS
            self.pass_index += 1
            self.slots[slot] = list(data)
            self.error_buffer = errors
            current = Pass(first, slot, samples, errors)
            self.pass_current = current
            self.commit_ready = current.end
            self.passes.append(current)
            self.schedule(first + LATENCY, (self.pass_start, current))

    # commands

    def command(self, edge, word):
        opcode = word & 0xFF
        arrival = edge + COMMAND_DELAY
        if opcode == 0x01:
            self.tone = (tile.tone_amplitude(word >> 16), tile.tone_amplitude(word >> 32))
            self.tone_edge = edge
        elif opcode == 0x02:
            self.schedule(arrival, (self.set_parameter, (word >> 8) & 0xFF, (word >> 16) & 0xFFFFFFFF))
        elif opcode == 0x03:
            self.schedule(arrival, (self.start, (word >> 16) & 0xFFFF))
        elif opcode == 0x04:
            self.schedule(arrival, (self.stop,))
        elif opcode == 0x05:
            self.schedule(arrival, (self.clear_status,))
        elif opcode == 0x06:
            self.schedule(arrival, (self.covariance_reset,))
        else:
            self.count(edge, "malformed_packets")

    def set_parameter(self, edge, index, value):
        if index not in rls.PARAM_WIDTHS:
            self.hazard(edge, f"parameter index {index}")
        self.params_words[index] = value
        current = self.pass_current
        if current is not None and current.start <= edge <= current.start + LATENCY:
            self.hazard(edge, "parameter write between pass snapshot and pass start")

    def start(self, edge, passes):
        # A pass in progress, up to the edge of its last write, counts as the first of the new passes
        self.running = True
        self.remaining = passes if passes else None
        if self.engine_pass is not None and passes:
            self.remaining -= 1
            if self.remaining == 0:
                self.running = False

    def stop(self, edge):
        self.running = False

    def clear_status(self, edge):
        self.counter_reads.append(edge)
        for name in self.counters:
            self.counters[name] = 0

    def covariance_reset(self, edge):
        if self.engine_pass is not None:
            self.covariance_queued = True
            return
        self.covariance_start(edge)

    def covariance_start(self, edge):
        self.engine = rls.covariance_reset(self.engine, rls.params_from_words(self.params_words))
        self.covariance_window = (edge, edge + COVARIANCE_RESET_CYCLES)

    # engine pass

    def pass_start(self, edge, current):
        # Refuse the pass after a stop or inside a covariance reset
        # A command that reaches the engine at this edge is handled after this event,
        # because the engine takes the pass first.
        window = self.covariance_window
        resetting = window is not None and current.start <= window[0] <= edge
        if not self.running or resetting:
            self.pass_abandon(edge, current, resetting)
            return

        if window is not None and window[0] - LATENCY <= edge < window[0] + COVARIANCE_RESET_MARGIN:
            self.hazard(edge, "pass start beside a covariance reset")
        if self.remaining is not None:
            self.remaining -= 1
            if self.remaining == 0:
                self.running = False
        params = rls.params_from_words(self.params_words)
        state = copy.deepcopy(self.engine)
        state, outcomes = rls.run_pass(state, current.samples, current.errors, params)
        current.state = state
        current.outcomes = outcomes
        self.engine_pass = current
        self.schedule(edge + PASS_ENGINE_CYCLES, (self.commit_request, current))

    def pass_abandon(self, edge, current, resetting):
        # The top drops the pass at the refused pass_start. The slot and the error
        # buffer keep the snapshot, and the pass counter stays advanced.
        current.abandoned = True
        current.end = edge
        self.commit_ready = edge

        # Serve a waiting request from here, or after the covariance reset
        readback = self.readback
        if readback is None or readback.words is not None or readback.serve <= edge:
            return
        serve = max(readback.request + READBACK_START_DELAY, edge)
        if resetting:
            self.hazard(edge, "readback beside a covariance reset")
            serve = max(serve, self.covariance_window[1])
        readback.serve = serve
        if serve == edge:
            self.capture_readback(edge)

    def commit_request(self, edge, current):
        self.engine = current.state
        self.engine_pass = None
        self.count(edge, "passes_completed")
        for outcome, name in (("quiet", "quiet_rows"), ("reset", "reset_rows"), ("held", "held_rows")):
            amount = current.outcomes.count(outcome)
            if amount:
                self.count(edge, name, amount)
        self.pending_commit = {
            "ready": current.start + PASS_CYCLES_MIN,
            "start": current.start,
            "band": self.tile_band(self.engine["c"]),
        }
        if self.covariance_queued:
            self.covariance_queued = False
            self.covariance_start(edge)

    # readback

    def request(self, edge, word):
        if self.readback_busy(edge):
            self.count(edge, "malformed_packets")
            return
        target = word & 0xFF
        if target not in READBACK_WORDS:
            self.count(edge, "malformed_packets")
            return
        serve = edge + READBACK_START_DELAY
        current = self.pass_current
        if current is not None and current.start <= serve < current.end:
            serve = current.end
        window = self.covariance_window
        if window is not None and window[0] - COVARIANCE_RESET_MARGIN <= serve < window[0] + COVARIANCE_RESET_MARGIN:
            self.hazard(edge, "readback beside a covariance reset")
        if self.covariance_queued:
            self.hazard(edge, "readback with a covariance reset waiting")
        self.readback = Readback(edge, serve, target, (word >> 8) & 0xFF)

    def capture_readback(self, edge):
        readback = self.readback
        target = readback.target
        if target == 0:
            row = readback.operand & 0x1F
            words = [tile.pack_pair(value, 16) for value in self.engine["c"][row]]
        elif target == 1:
            beats = self.slots.get(readback.operand & 0x7F)
            if beats is None:
                words = [None] * 8
            else:
                words = [(beats[index // 2] >> (64 * (index % 2))) & ((1 << 64) - 1) for index in range(8)]
        elif target == 2:
            words = []
            for index in range(16):
                pair = self.error_buffer[2 * index : 2 * index + 2]
                if None in pair:
                    words.append(None)
                else:
                    words.append(tile.pack_pair(pair[0], 11) | (tile.pack_pair(pair[1], 11) << 32))
        else:
            self.counter_reads.append(edge)
            counters = self.counters
            words = [
                counters["passes_completed"] | (counters["accepted_snapshots"] << 32),
                counters["discarded_snapshots"]
                | (counters["malformed_packets"] << 16)
                | (counters["quiet_rows"] << 32)
                | (counters["reset_rows"] << 48),
                counters["held_rows"] | (int(self.running) << 16),
                counters["last_pass_cycles"],
            ]
        readback.words = words

    # end of run

    def finish(self):
        for read in self.counter_reads:
            for changed, engine in self.counter_edges:
                low, high = ENGINE_WINDOW if engine else STREAM_WINDOW
                if low <= changed - read <= high:
                    self.hazard(read, f"counter change at {changed} beside a status read or clear")
                    break
