# Calibration with a narrow band

import math
import random

import pytest

import rls
import tile

AMPLITUDE = 110
COUPLING = 0.05
NOISE = 1.0
LAMBDA = 8388608
INVERSE_LAMBDA = 32767
PASSES = 300
DRIFT_PASS = 150
DRIFT_ELEMENT = 12
DRIFT_GAIN = 0.9


@pytest.fixture(params=[3, 4], ids=["3 diagonals", "4 diagonals"])
def band_taps(request, monkeypatch):
    # Set the band here, because tile.py reads DIAGONALS from the RTL include once at import
    diagonals = request.param
    low = 1 if diagonals == 3 else 0
    taps = range(low, low + diagonals)
    monkeypatch.setattr(tile, "DIAGONALS", diagonals)
    monkeypatch.setattr(tile, "TAP_LOW", low)
    monkeypatch.setattr(tile, "STORED_TAPS", taps)

    # An engine model without the band check has no STORED_TAPS, and it must fail on its calibration, not here
    monkeypatch.setattr(rls, "STORED_TAPS", taps, raising=False)
    return taps


def clamp(value):
    return max(-128, min(127, round(value)))


def coupled_snapshot(generator, phase, gains):
    tone = AMPLITUDE * 1j**phase
    free = [gain * tone + complex(generator.gauss(0, NOISE), generator.gauss(0, NOISE)) for gain in gains]
    samples = []
    for element in range(tile.ELEMENTS):
        value = free[element]
        for neighbour in (element - 1, element + 1):
            if 0 <= neighbour < tile.ELEMENTS:
                value += COUPLING * free[neighbour]
        samples.append((clamp(value.real), clamp(value.imag)))
    return samples


def calibrate(seed=5):
    generator = random.Random(seed)
    params = rls.params_from_words({rls.PARAM_LAMBDA: LAMBDA, rls.PARAM_INVERSE_LAMBDA: INVERSE_LAMBDA})
    state = rls.initial_state(params)
    gains = [1.0] * tile.ELEMENTS
    history = []
    for number in range(PASSES):
        if number == DRIFT_PASS:
            gains[DRIFT_ELEMENT] = DRIFT_GAIN
        samples = coupled_snapshot(generator, number, gains)

        # form the errors as the tiles do, from the 12-bit coefficients of the band
        band = [[(rls.coef_bus_value(c[0]), rls.coef_bus_value(c[1])) for c in row] for row in state["c"]]
        reference = tile.reference((2 * AMPLITUDE, 0), number)
        errors = tile.calibration_errors(tile.band_outputs(samples, band), reference)
        history.append(errors)

        state, outcomes = rls.run_pass(state, samples, errors, params)
        assert "reset" not in outcomes, f"pass {number}: {outcomes}"
    return history, state


def rms(errors):
    return math.sqrt(sum(i * i + q * q for i, q in errors) / len(errors))


def test_calibration_converges_and_holds(band_taps):
    history, state = calibrate()
    levels = [rms(errors) for errors in history]
    print("rms error every 25 passes:", " ".join(f"{level:.1f}" for level in levels[::25]))

    # converge from the identity band
    assert levels[0] > 20
    assert sum(levels[100:DRIFT_PASS]) / 50 < 3.5

    # hold without climbing
    assert max(levels[30:DRIFT_PASS]) < 4.5, f"error climbs to {max(levels[30:DRIFT_PASS]):.1f}"

    # correct the gain drift of one element
    drift = [abs(complex(*errors[DRIFT_ELEMENT])) for errors in history]
    assert drift[DRIFT_PASS] > 15
    assert sum(drift[-50:]) / 50 < 4
    assert max(levels[DRIFT_PASS + 30:]) < 4.5
    assert sum(levels[-50:]) / 50 < 3.5

    # keep taps outside the band at zero
    for row in range(rls.ROWS):
        for tap in range(rls.TAPS):
            if tap not in band_taps:
                assert state["c"][row][tap] == (0, 0), f"row {row} tap {tap}"
