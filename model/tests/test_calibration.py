# Calibration over passes

import math
import random

import driver
import gen_vectors
import rls
import top
from bench import UNIT_WEIGHTS, fresh


def rms(errors):
    return math.sqrt(sum(i * i + q * q for i, q in errors) / len(errors))


def calibrate(passes, array_amplitude=complex(30, -20), noise=2.0, seed=3):
    stimulus = fresh()
    run = gen_vectors.Run("test", seed)
    run.stim = stimulus
    run.model = stimulus.model
    array = gen_vectors.CoupledArray(random.Random(seed), array_amplitude, noise=noise)
    run.weights(UNIT_WEIGHTS)
    run.command(driver.set_tone(array.reference()))
    run.command(driver.start_calibration(passes))
    run.stream_pass(passes, array)
    run.stream_pass_done(array)
    return run


def test_error_falls_over_passes():
    run = calibrate(12)
    errors = [rms(current.errors) for current in run.model.passes]
    assert len(errors) == 12
    assert errors[-1] < 0.3 * errors[0]
    assert max(errors[6:]) < 0.5 * errors[0]
    assert run.model.counters["passes_completed"] == 12
    assert not run.model.running


def test_quiet_rows_are_skipped_and_p_stays_bounded():
    run = calibrate(6, array_amplitude=0, noise=0.8)
    model = run.model
    assert model.counters["quiet_rows"] == 6 * rls.ROWS
    assert model.engine["c"] == rls.initial_state()["c"]
    bound = rls.PARAM_DEFAULTS[rls.PARAM_BOUND]
    for row in model.engine["p"]:
        for i in range(rls.TAPS):
            assert row[rls.ENTRY_INDEX[(i, i)]][0] <= bound


def test_pass_spacing_with_back_to_back_snapshots():
    run = calibrate(4)
    run.stream_to(run.cycle + 40, gen_vectors.CoupledArray(random.Random(1), 0))
    marks = run.model.marks
    assert len(marks) == 4
    assert {later - earlier for earlier, later in zip(marks, marks[1:])} == {driver.pass_cycles()}
    assert driver.pass_cycles() >= top.PASS_CYCLES_MIN


def test_small_error_still_moves_a_coefficient():
    # A steady tone of 64 on the five taps of a row, with P where a gain of about
    # 3e-5 per sample LSB puts a 13-LSB error at less than half an LSB of a 12-bit
    # coefficient. The 16-bit master must still move.
    params = dict(rls.PARAM_DEFAULTS)
    p_value = round(0.008 * (1 << 24))
    p_entries = [(p_value, 0) if i == j else (0, 0) for i, j in rls.ENTRY_PAIRS]
    c_row = [(16384, 0) if tap == 2 else (0, 0) for tap in range(rls.TAPS)]
    x = [(64, 0)] * rls.TAPS
    err = (26, 0)
    p_new, c_new, outcome = rls.row_update(p_entries, c_row, x, err, params, 10)
    assert outcome == "updated"
    steps = [c_new[tap][0] - c_row[tap][0] for tap in range(rls.TAPS)]
    assert all(step >= 2 for step in steps)
    assert all(abs(step) < 8 for step in steps)
