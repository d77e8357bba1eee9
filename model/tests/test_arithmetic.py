# Arithmetic of the tile and the beam output

import pytest

import tile


@pytest.mark.parametrize(
    "value, shift, expected",
    [(1, 1, 0), (3, 1, 2), (5, 1, 2), (-1, 1, 0), (-3, 1, -2), (-5, 1, -2), (7, 2, 2), (-7, 2, -2), (6, 2, 2), (10, 2, 2), (-6, 2, -2)],
)
def test_rne_ties_go_to_even(value, shift, expected):
    assert tile.rne(value, shift) == expected


def test_rne_matches_exact_rounding():
    for value in range(-4096, 4096):
        quotient, remainder = divmod(value, 512)
        if remainder * 2 > 512 or (remainder * 2 == 512 and quotient % 2):
            quotient += 1
        assert tile.rne(value, 9) == quotient


def test_saturation_limits():
    assert tile.saturate(600, 10) == 511
    assert tile.saturate(-600, 10) == -512
    assert tile.rne_saturate(511 * 512 + 256, 9, 10) == 511
    assert tile.rne_saturate(-512 * 512 - 256, 9, 10) == -512
    assert tile.rne_saturate(1 << 27, 10, 16) == 32767
    assert tile.rne_saturate(-(1 << 27), 10, 16) == -32768


def test_band_output_saturates_at_ten_bits():
    band = [[(2047, 2047)] * tile.TAPS for _ in range(tile.ELEMENTS)]
    samples = [(127, -128)] * tile.ELEMENTS
    outputs = tile.band_outputs(samples, band)
    assert outputs[10] == (511, -20)
    samples = [(-128, -128)] * tile.ELEMENTS
    outputs = tile.band_outputs(samples, band)
    assert outputs[10] == (0, -512)


def test_identity_band_doubles_the_sample():
    samples = [(element - 16, 3 - element) for element in range(tile.ELEMENTS)]
    outputs = tile.band_outputs(samples, tile.identity_band())
    assert outputs == [(2 * i, 2 * q) for i, q in samples]


def test_band_edges_see_zero_samples():
    band = [[(1024, 0)] * tile.TAPS for _ in range(tile.ELEMENTS)]
    samples = [(10, 0)] * tile.ELEMENTS
    outputs = tile.band_outputs(samples, band)
    assert outputs[0] == (2 * 10 * 3, 0)
    assert outputs[1] == (2 * 10 * 4, 0)
    assert outputs[15] == (2 * 10 * 5, 0)
    assert outputs[31] == (2 * 10 * 3, 0)


def test_reference_rotation():
    amplitude = (100, -30)
    assert [tile.reference(amplitude, phase) for phase in range(4)] == [(100, -30), (30, 100), (-100, 30), (-30, -100)]


def test_tone_amplitude_is_saturated():
    assert tile.tone_amplitude(0xFE00) == -511
    assert tile.tone_amplitude(0x01FF) == 511
    assert tile.tone_amplitude(0xFFFF) == -1


def test_error_range_needs_no_saturation():
    assert tile.calibration_errors([(-512, 511)], (511, -511)) == [(1023, -1022)]
    assert tile.calibration_errors([(511, -512)], (-511, 511)) == [(-1022, 1023)]


def test_snapshot_and_weight_packing_round_trip():
    samples = [((element * 37) % 256 - 128, (element * 91) % 256 - 128) for element in range(tile.ELEMENTS)]
    assert tile.snapshot_samples(tile.snapshot_beats(samples)) == samples
    weights = [(((e * 211) % 4096 - 2048, (e * 97) % 4096 - 2048), ((e * 13) % 4096 - 2048, 2047 - e)) for e in range(32)]
    assert tile.decode_weight_beats(tile.weight_beats(weights)) == weights


def test_lane_layout_of_a_snapshot():
    samples = [(0, 0)] * tile.ELEMENTS
    samples[4 * 5 + 2] = (-1, 2)
    beats = tile.snapshot_beats(samples)
    assert beats[2] == 0x02FF << (16 * 5)
    assert beats[0] == beats[1] == beats[3] == 0


def test_beam_word_by_hand():
    # element 0 only: y = (20, -8); beam 0 weight 0.5, beam 1 weight j (2047/2048)
    samples = [(0, 0)] * tile.ELEMENTS
    samples[0] = (10, -4)
    weights = [((0, 0), (0, 0))] * tile.ELEMENTS
    weights[0] = ((1024, 0), (0, 2047))
    outputs = tile.band_outputs(samples, tile.identity_band())
    assert outputs[0] == (20, -8)
    word = tile.beam_word(outputs, weights)
    fields = [tile.signed(word >> (16 * index), 16) for index in range(4)]
    # beam 1: (20 - 8j) * 2047j = 16376 + 40940j, over 1024
    assert fields == [20, -8, 16, 40]


def test_beam_saturates():
    outputs = [(-512, 0)] * tile.ELEMENTS
    weights = [((-2048, 0), (2047, 0))] * tile.ELEMENTS
    word = tile.beam_word(outputs, weights)
    fields = [tile.signed(word >> (16 * index), 16) for index in range(4)]
    assert fields == [32767, 0, -32752, 0]
