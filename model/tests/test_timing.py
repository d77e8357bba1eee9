# Cycle rules of the top-level control

import pytest

import driver
import top
from bench import UNIT_WEIGHTS, expected_beam, fresh, samples


def start_passes(stimulus, passes=0):
    stimulus.weights(UNIT_WEIGHTS)
    stimulus.command(driver.set_tone((100, 0)))
    return stimulus.command(driver.start_calibration(passes))


def test_start_reaches_engine_after_four_cycles():
    stimulus = fresh()
    edge = start_passes(stimulus, 1)
    stimulus.idle(3)
    late = stimulus.snapshot(samples(1))
    stimulus.idle(40)
    assert late == edge + 4
    assert stimulus.model.passes == []

    stimulus = fresh()
    edge = start_passes(stimulus, 1)
    stimulus.idle(4)
    first = stimulus.snapshot(samples(1))
    stimulus.idle(40)
    assert first == edge + 5
    assert [current.start for current in stimulus.model.passes] == [first]


def test_commit_marks_first_snapshot_after_pass_cycles_min():
    stimulus = fresh()
    start_passes(stimulus, 1)
    stimulus.idle(4)
    first = stimulus.snapshot(samples(2))
    stimulus.idle(top.PASS_CYCLES_MIN - 5)
    early = stimulus.snapshot(samples(3))
    carrier = stimulus.snapshot(samples(4))
    stimulus.snapshot(samples(5))
    stimulus.idle(30)
    assert early < first + top.PASS_CYCLES_MIN <= carrier
    marks = [beam[:2] for beam in stimulus.model.beams if beam[1] == 2]
    assert marks == [(carrier + 20, 2)]
    assert stimulus.model.counters["last_pass_cycles"] == carrier - first


def test_commit_changes_band_from_carrier_on():
    stimulus = fresh()
    start_passes(stimulus, 1)
    stimulus.idle(4)
    stimulus.snapshot(samples(2))
    stimulus.idle(top.PASS_CYCLES_MIN)
    stimulus.snapshot(samples(6))
    stimulus.idle(30)
    model = stimulus.model
    band = model.tile_band(model.engine["c"])
    assert band != model.tile_band(__import__("rls").initial_state()["c"])
    assert model.beams[-1][2] == expected_beam(samples(6), band=band)


def test_marked_snapshot_is_first_complete_one():
    stimulus = fresh()
    start_passes(stimulus, 1)
    stimulus.idle(4)
    stimulus.snapshot(samples(2))
    stimulus.idle(top.PASS_CYCLES_MIN)
    stimulus.packet(0, driver.tile.snapshot_beats(samples(7))[:2])
    complete = stimulus.snapshot(samples(8))
    stimulus.idle(30)
    assert [beam[0] for beam in stimulus.model.beams if beam[1] == 2] == [complete + 20]


def test_readback_waits_for_pass_and_skips_beam_edges():
    stimulus = fresh()
    start_passes(stimulus, 1)
    stimulus.idle(4)
    first = stimulus.snapshot(samples(2))
    request = stimulus.request(driver.read_row(9))
    stimulus.idle(top.PASS_CYCLES_MIN - 30)
    for seed in range(10):
        stimulus.snapshot(samples(seed))
    stimulus.idle(40)
    model = stimulus.model
    serve = first + top.PASS_CYCLES_MIN
    assert request + 4 < serve
    beams = {beam[0] for beam in model.beams}
    edges = [word[0] for word in model.words]
    expected = []
    edge = serve + 8
    while len(expected) < 5:
        if edge not in beams:
            expected.append(edge)
        edge += 1
    assert edges == expected
    assert [word[2] for word in model.words] == [driver.tile.pack_pair(value, 16) for value in model.engine["c"][9]]


def test_no_pass_while_response_pending():
    stimulus = fresh()
    start_passes(stimulus)
    request = stimulus.request(driver.read_row(1))
    for seed in range(8):
        stimulus.snapshot(samples(seed))
    stimulus.idle(10)
    model = stimulus.model
    last_word = model.words[-1][0]
    assert model.passes[0].start > last_word
    assert model.passes[0].start > request


def test_reset_cuts_outputs_from_fourth_cycle():
    stimulus = fresh()
    stimulus.weights(UNIT_WEIGHTS)
    starts = [stimulus.snapshot(samples(seed)) for seed in range(4)]
    stimulus.reset(8)
    stimulus.idle(40)
    low = starts[-1] + 4
    edges = [beam[0] for beam in stimulus.model.beams]
    assert all(edge < low + 4 for edge in edges)
    assert edges == [start + 20 for start in starts if start + 20 < low + 4]


def test_pass_slots_wrap_and_restart_after_reset():
    assert top.PASS_CYCLES_MIN == top.PASS_ENGINE_CYCLES + 24
    stimulus = fresh()
    start_passes(stimulus)
    model = stimulus.model
    while len(model.passes) < 3:
        stimulus.snapshot(samples(len(model.passes)))
    assert [current.slot for current in model.passes] == [0, 1, 2]
    stimulus.reset(8)
    stimulus.idle(top.READY_CYCLES)
    start_passes(stimulus)
    while len(model.passes) < 4:
        stimulus.snapshot(samples(9))
    assert model.passes[-1].slot == 0
    assert model.band == model.tile_band(__import__("rls").initial_state()["c"])


def place_near_pass(word, offset):
    # Place a command at an offset from the first beat of the pass snapshot
    stimulus = fresh()
    start_passes(stimulus)
    stimulus.idle(20)
    if offset < 0:
        last = stimulus.command(word)
        stimulus.idle(-offset - 1)
        first = stimulus.snapshot(samples(1))
    else:
        first = stimulus.snapshot(samples(1))
        stimulus.idle(offset - 7)
        last = stimulus.command(word)
    stimulus.idle(40)
    assert last - first == offset
    return stimulus.model, first, last


@pytest.mark.parametrize("word", [driver.STOP_CALIBRATION, driver.RESET_COVARIANCE], ids=["stop", "covariance"])
@pytest.mark.parametrize("offset, outcome", [(-5, "dropped"), (-4, "abandoned"), (-1, "abandoned"), (7, "abandoned"),
                                             (15, "abandoned"), (16, "runs")])
def test_command_near_pass_start_decides_the_pass(word, offset, outcome):
    model, first, _ = place_near_pass(word, offset)
    if outcome == "dropped":
        assert model.passes == []
        assert model.pass_index == 0
        assert model.slots.get(0) is None
        return
    current = model.passes[0]
    assert current.start == first
    assert current.abandoned == (outcome == "abandoned")
    assert model.pass_index == 1
    assert model.slots[0] == driver.tile.snapshot_beats(samples(1))
    if outcome == "abandoned":
        assert current.end == first + top.LATENCY
        assert model.engine_pass is None
    else:
        assert current.end == first + top.PASS_CYCLES_MIN
        assert model.engine_pass is current


def test_abandoned_pass_serves_readback_and_next_pass():
    stimulus = fresh()
    start_passes(stimulus)
    stimulus.idle(20)
    first = stimulus.snapshot(samples(1))
    stimulus.request(driver.READ_STATUS)
    stimulus.idle(4)
    last = stimulus.command(driver.STOP_CALIBRATION)
    stimulus.idle(40)
    model = stimulus.model
    assert last - first == 15
    assert [word[0] for word in model.words] == [first + 28 + index for index in range(4)]
    assert model.words[0][2] & 0xFFFFFFFF == 0
    assert model.words[2][2] >> 16 & 1 == 0

    # restart calibration and run the next pass in the next slot
    restart = stimulus.command(driver.start_calibration(0))
    stimulus.idle(4)
    second = stimulus.snapshot(samples(2))
    assert second == restart + 5
    stimulus.idle(top.PASS_CYCLES_MIN)
    assert [(current.start, current.slot, current.abandoned) for current in model.passes] == [
        (first, 0, True), (second, 1, False)]
    assert model.counters["passes_completed"] == 1
    assert model.slots[1] == driver.tile.snapshot_beats(samples(2))
    assert not model.hazards
