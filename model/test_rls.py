"""RLS engine model tests"""

import cmath
import random

import pytest

import rls


def zero_row():
    return [(0, 0)] * rls.TAPS


def identity_row():
    return [(rls.IDENTITY_COEF, 0) if t == 2 else (0, 0) for t in range(rls.TAPS)]


def band_output(c_row, snapshot, row):
    """Tile band output y in half sample LSB, from the 12-bit tile coefficients."""
    total = [0, 0]
    for t in range(rls.TAPS):
        element = row + t - 2
        if 0 <= element < rls.ROWS:
            coefficient = (rls.coef_bus_value(c_row[t][0]), rls.coef_bus_value(c_row[t][1]))
            product = rls.complex_multiply(coefficient, snapshot[element])
            total[0] += product[0]
            total[1] += product[1]
    return (rls.saturate(rls.rne(total[0], 9), 10), rls.saturate(rls.rne(total[1], 9), 10))


def simulate(passes, params, amplitude=60, noise=0.5, seed=1):
    """Coupled array with element gain errors under a quarter-rate tone."""
    generator = random.Random(seed)
    coupling = 0.15 - 0.1j
    gains = [
        (1 + 0.2 * (generator.random() - 0.5)) * cmath.exp(0.3j * (generator.random() - 0.5))
        for _ in range(rls.ROWS)
    ]
    state = rls.initial_state(params)
    error_power = []
    counts = {"updated": 0, "held": 0, "quiet": 0, "reset": 0}
    for index in range(passes):
        rotation = 1j ** index
        tone = [amplitude * rotation * gain for gain in gains]
        snapshot = []
        for element in range(rls.ROWS):
            value = tone[element]
            if element > 0:
                value += coupling * tone[element - 1]
            if element < rls.ROWS - 1:
                value += coupling * tone[element + 1]
            value += complex(generator.gauss(0, noise), generator.gauss(0, noise))
            snapshot.append(
                (max(-128, min(127, round(value.real))), max(-128, min(127, round(value.imag))))
            )
        reference = rls.complex_multiply((2 * amplitude, 0), (round(rotation.real), round(rotation.imag)))
        errors = []
        for row in range(rls.ROWS):
            y = band_output(state["c"][row], snapshot, row)
            errors.append((rls.saturate(reference[0] - y[0], 11), rls.saturate(reference[1] - y[1], 11)))
        error_power.append(sum(e[0] * e[0] + e[1] * e[1] for e in errors) / rls.ROWS)
        state, outcomes = rls.run_pass(state, snapshot, errors, params)
        for outcome in outcomes:
            counts[outcome] += 1
    return error_power, state, counts


# rounding and saturation
def test_round_half_even():
    assert [rls.rne(v, 1) for v in (-3, -2, -1, 0, 1, 2, 3)] == [-2, -1, 0, 0, 0, 1, 2]
    assert rls.rne(24, 4) == 2
    assert rls.rne(40, 4) == 2
    assert rls.rne(-24, 4) == -2
    assert rls.rne(25, 4) == 2
    assert rls.rne(7, 0) == 7


def test_coef_bus_value():
    assert rls.coef_bus_value(16384) == 1024
    assert rls.coef_bus_value(8) == 0
    assert rls.coef_bus_value(24) == 2
    assert rls.coef_bus_value(-8) == 0
    assert rls.coef_bus_value(32767) == 2047
    assert rls.coef_bus_value(-32768) == -2048
    assert rls.coef_bus_value(32760) == 2047


def test_reciprocal():
    for den in (1 << 23, 16609444, (1 << 24) + 12345, (1 << 31) - 1, 3 << 27):
        mantissa, n = rls.reciprocal(den)
        assert 1 << 14 <= mantissa <= rls.RECIPROCAL_MAX
        exact = (1 << 24) / den
        assert abs(mantissa * 2.0 ** (9 - n) - exact) <= exact * 2.0 ** -14


# initial state
def test_initial_state():
    state = rls.initial_state()
    delta = rls.PARAM_DEFAULTS[rls.PARAM_DELTA]
    assert state["p"][10][rls.ENTRY_INDEX[(0, 0)]] == (delta, 0)
    assert state["p"][10][rls.ENTRY_INDEX[(1, 2)]] == (0, 0)
    assert state["p"][0][rls.ENTRY_INDEX[(0, 0)]] == (0, 0)
    assert state["p"][0][rls.ENTRY_INDEX[(2, 2)]] == (delta, 0)
    assert state["p"][31][rls.ENTRY_INDEX[(4, 4)]] == (0, 0)
    assert all(row == identity_row() for row in state["c"])


def test_params_from_words():
    params = rls.params_from_words({0: 0xFFFFFFFF, 3: 100})
    assert params[rls.PARAM_LAMBDA] == (1 << 25) - 1
    assert rls.effective_lambda(params) == rls.LAMBDA_MAX
    assert params[rls.PARAM_QUIET_THRESHOLD] == 100
    assert rls.effective_lambda(rls.params_from_words({0: 5})) == rls.LAMBDA_MIN


# guards
def test_quiet_row_is_skipped():
    params = dict(rls.PARAM_DEFAULTS)
    state = rls.initial_state(params)
    x = [(3, 2), (-4, 1), (5, 5), (0, -6), (2, 3)]
    assert sum(a * a + b * b for a, b in x) < params[rls.PARAM_QUIET_THRESHOLD]
    p_new, c_new, outcome = rls.row_update(state["p"][9], state["c"][9], x, (100, -50), params, 9)
    assert outcome == "quiet"
    assert p_new == state["p"][9]
    assert c_new == state["c"][9]


def test_indefinite_row_is_reset():
    params = dict(rls.PARAM_DEFAULTS)
    p_entries = rls.reset_entries(params, 12)
    p_entries[rls.ENTRY_INDEX[(2, 2)]] = (-(1 << 26), 0)
    x = [(0, 0), (0, 0), (60, 0), (0, 0), (0, 0)]
    c_row = [(100, 200)] * rls.TAPS
    p_new, c_new, outcome = rls.row_update(p_entries, c_row, x, (30, 30), params, 12)
    assert outcome == "reset"
    assert p_new == rls.reset_entries(params, 12)
    assert c_new == c_row


def test_bound_holds_forgetting():
    params = dict(rls.PARAM_DEFAULTS)
    p_entries = rls.reset_entries(params, 15)
    p_entries[rls.ENTRY_INDEX[(4, 4)]] = (params[rls.PARAM_BOUND] + 1, 0)
    x = [(40, -10), (30, 20), (-50, 5), (10, 10), (20, -30)]
    held, _, outcome = rls.row_update(p_entries, identity_row(), x, (8, -4), params, 15)
    assert outcome == "held"
    unity = dict(params)
    unity[rls.PARAM_INVERSE_LAMBDA] = rls.UNITY_GAIN
    reference, _, reference_outcome = rls.row_update(p_entries, identity_row(), x, (8, -4), unity, 15)
    assert reference_outcome == "held"
    assert held == reference
    p_entries[rls.ENTRY_INDEX[(4, 4)]] = (params[rls.PARAM_BOUND], 0)
    _, _, outcome = rls.row_update(p_entries, identity_row(), x, (8, -4), params, 15)
    assert outcome == "updated"


def test_bound_ignores_taps_beyond_array():
    params = dict(rls.PARAM_DEFAULTS)
    p_entries = rls.reset_entries(params, 0)
    p_entries[rls.ENTRY_INDEX[(0, 0)]] = (params[rls.PARAM_BOUND] * 2, 0)
    x = [(0, 0), (0, 0), (50, 0), (40, 0), (30, 0)]
    _, _, outcome = rls.row_update(p_entries, identity_row(), x, (8, -4), params, 0)
    assert outcome == "updated"


@pytest.mark.parametrize("row", [0, 1, 30, 31])
def test_taps_beyond_array_stay_zero(row):
    params = dict(rls.PARAM_DEFAULTS)
    state = rls.initial_state(params)
    x = [(60, -20), (-35, 45), (70, 10), (-15, -55), (25, 60)]
    p_new, c_new, outcome = rls.row_update(state["p"][row], state["c"][row], x, (300, -200), params, row)
    assert outcome == "updated"
    for t in range(rls.TAPS):
        if not rls.tap_inside(row, t):
            assert c_new[t] == (0, 0)
    for index, (i, j) in enumerate(rls.ENTRY_PAIRS):
        if not (rls.tap_inside(row, i) and rls.tap_inside(row, j)):
            assert p_new[index] == (0, 0)


def test_diagonal_stays_real():
    params = dict(rls.PARAM_DEFAULTS)
    state = rls.initial_state(params)
    x = [(60, -20), (-35, 45), (70, 10), (-15, -55), (25, 60)]
    p_new, _, _ = rls.row_update(state["p"][16], state["c"][16], x, (30, 20), params, 16)
    for t in range(rls.TAPS):
        assert p_new[rls.ENTRY_INDEX[(t, t)]][1] == 0


# saturation
def test_coefficients_saturate():
    params = dict(rls.PARAM_DEFAULTS)
    state = rls.initial_state(params)
    x = [(0, 0), (0, 0), (10, 15), (0, 0), (0, 0)]
    c_row = [(32700, -32700)] * rls.TAPS
    _, c_new, outcome = rls.row_update(state["p"][8], c_row, x, (1023, 1023), params, 8)
    assert outcome == "updated"
    assert c_new[2] == (32767, -32768)


def test_covariance_saturates():
    params = dict(rls.PARAM_DEFAULTS)
    params[rls.PARAM_INVERSE_LAMBDA] = 32767
    params[rls.PARAM_BOUND] = (1 << 27) - 1
    p_entries = rls.reset_entries(params, 20)
    for t in range(rls.TAPS):
        p_entries[rls.ENTRY_INDEX[(t, t)]] = ((1 << 27) - 1000, 0)
    x = [(1, 0), (0, 0), (0, 0), (0, 0), (0, 17)]
    p_new, _, outcome = rls.row_update(p_entries, identity_row(), x, (0, 0), params, 20)
    assert outcome == "updated"
    assert p_new[rls.ENTRY_INDEX[(2, 2)]][0] == (1 << 27) - 1


# update direction (design review R1)
def test_single_tap_error_falls():
    params = dict(rls.PARAM_DEFAULTS)
    state = rls.initial_state(params)
    c_row = [list(value) for value in state["c"][14]]
    p_entries = state["p"][14]
    target = (0, 16384)
    sample = (90, 0)
    errors = []
    for _ in range(4):
        c_value = tuple(c_row[2])
        y = rls.complex_multiply(c_value, sample)
        d = rls.complex_multiply(target, sample)
        err = (rls.rne(d[0] - y[0], 13), rls.rne(d[1] - y[1], 13))
        errors.append(abs(complex(*err)))
        x = [(0, 0), (0, 0), sample, (0, 0), (0, 0)]
        p_entries, c_new, outcome = rls.row_update(p_entries, [tuple(v) for v in c_row], x, err, params, 14)
        assert outcome == "updated"
        c_row = [list(value) for value in c_new]
    assert errors[1] < 0.6 * errors[0]
    assert errors[3] < errors[2] < errors[1]


# convergence and steady tone
def test_coupled_array_converges():
    params = dict(rls.PARAM_DEFAULTS)
    error_power, _, counts = simulate(300, params)
    assert error_power[0] > 500
    late = sum(error_power[-50:]) / 50
    assert late < 0.01 * error_power[0]
    assert late < 6
    assert counts["reset"] == 0


def test_steady_tone_bound_keeps_p_finite():
    params = dict(rls.PARAM_DEFAULTS)
    error_power, state, counts = simulate(1500, params, noise=0.3, seed=3)
    largest = max(abs(part) for row in state["p"] for entry in row for part in entry)
    limit = params[rls.PARAM_BOUND] * (1 << 14) // params[rls.PARAM_INVERSE_LAMBDA]
    assert largest < (1 << 27) - 1
    assert largest <= params[rls.PARAM_BOUND] * params[rls.PARAM_INVERSE_LAMBDA] // (1 << 14) + 64
    assert limit > 0
    assert counts["held"] > 0
    assert counts["reset"] == 0
    assert max(error_power[-200:]) < 8
