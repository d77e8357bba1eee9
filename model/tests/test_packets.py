# Packet tracking and acceptance

import driver
import tile
from bench import READY, UNIT_WEIGHTS, beam_edges, expected_beam, fresh, samples


def test_snapshot_beam_after_twenty_cycles():
    stimulus = fresh()
    stimulus.weights(UNIT_WEIGHTS)
    start = stimulus.snapshot(samples(1))
    stimulus.idle(30)
    assert stimulus.model.beams == [(start + 20, 0, expected_beam(samples(1)))]


def test_packet_before_ready_is_dropped():
    stimulus = fresh(ready_idle=False)
    stimulus.idle(READY - 1 - stimulus.cycle)
    stimulus.weights(UNIT_WEIGHTS)
    stimulus.snapshot(samples(2))
    stimulus.idle(30)
    assert stimulus.model.beams[0][2] is None


def test_first_beat_at_ready_is_accepted():
    stimulus = fresh(ready_idle=False)
    stimulus.idle(READY - stimulus.cycle)
    stimulus.weights(UNIT_WEIGHTS)
    stimulus.snapshot(samples(2))
    stimulus.idle(30)
    assert stimulus.model.beams[0][2] == expected_beam(samples(2))


def test_packet_in_progress_at_ready_is_dropped_to_its_end():
    stimulus = fresh(ready_idle=False)
    stimulus.idle(READY - 2 - stimulus.cycle)
    stimulus.snapshot(samples(3))
    start = stimulus.snapshot(samples(4))
    stimulus.idle(30)
    assert beam_edges(stimulus) == [start + 20]


def test_gap_inside_snapshot_discards_it():
    stimulus = fresh()
    stimulus.weights(UNIT_WEIGHTS)
    stimulus.packet(0, tile.snapshot_beats(samples(5)), gaps={2: 1})
    start = stimulus.snapshot(samples(6))
    stimulus.idle(30)
    assert beam_edges(stimulus) == [start + 20]
    assert stimulus.model.counters["discarded_snapshots"] == 1


def test_wrong_shapes_of_snapshot_are_discarded():
    stimulus = fresh()
    beats = tile.snapshot_beats(samples(7))
    stimulus.packet(0, beats[:3])
    stimulus.packet(0, beats + beats[:1])
    stimulus.packet(0, beats, lasts=[0, 1, 0, 1])
    for index, data in enumerate(beats):
        stimulus.beat(2 if index == 1 else 0, data, index == 3)
    stimulus.idle(30)
    assert stimulus.model.beams == []
    assert stimulus.model.counters["discarded_snapshots"] == 5
    assert stimulus.model.counters["accepted_snapshots"] == 0


def test_weights_apply_after_their_last_beat():
    stimulus = fresh()
    stimulus.weights(UNIT_WEIGHTS)
    stimulus.snapshot(samples(8))
    other = [((100, -50), (-2048, 7))] * tile.ELEMENTS
    stimulus.weights(other, gaps={4: 2})
    stimulus.snapshot(samples(9))
    stimulus.idle(30)
    words = [beam[2] for beam in stimulus.model.beams]
    assert words == [expected_beam(samples(8)), expected_beam(samples(9), other)]


def test_malformed_weight_packet_cancels_waiting_weights():
    stimulus = fresh()
    stimulus.weights(UNIT_WEIGHTS)
    stimulus.snapshot(samples(10))
    other = [((100, -50), (-2048, 7))] * tile.ELEMENTS
    stimulus.weights(other)
    stimulus.packet(1, tile.weight_beats(other)[:11])
    stimulus.snapshot(samples(11))
    stimulus.idle(30)
    assert stimulus.model.beams[1][2] == expected_beam(samples(11))
    assert stimulus.model.counters["malformed_packets"] == 1


def test_unknown_opcode_and_target_are_malformed():
    stimulus = fresh()
    stimulus.command(0x07)
    stimulus.request(0x04)
    stimulus.packet(2, driver.control_beats(driver.CLEAR_STATUS)[:3])
    stimulus.idle(40)
    assert stimulus.model.words == []
    assert stimulus.model.counters["malformed_packets"] == 3


def test_request_during_response_is_ignored():
    stimulus = fresh()
    stimulus.request(driver.read_row(3))
    stimulus.request(driver.read_row(4), gaps={1: 3})
    stimulus.idle(40)
    words = stimulus.model.words
    assert [word[1] for word in words] == [1, 1, 1, 1, 3]
    assert words[2][2] == 0x4000
    assert stimulus.model.counters["malformed_packets"] == 1


def test_control_packet_with_idle_cycles_is_taken():
    stimulus = fresh()
    edge = stimulus.request(driver.READ_STATUS, gaps={1: 2, 3: 6})
    stimulus.idle(40)
    assert [word[0] for word in stimulus.model.words] == [edge + 12 + index for index in range(4)]
