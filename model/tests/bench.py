# Small stimulus helpers for the model tests

import driver
import tile
import top

RESET = 16
READY = RESET + top.READY_CYCLES
UNIT_WEIGHTS = [((2047, 0), (0, 2047))] * tile.ELEMENTS


def fresh(ready_idle=True):
    stimulus = driver.Stimulus(top.Top())
    stimulus.reset(RESET)
    if ready_idle:
        stimulus.idle(READY - stimulus.cycle)
    return stimulus


def samples(seed, amplitude=100):
    return [((seed * 7 + 13 * element) % (2 * amplitude) - amplitude, (seed * 11 + 5 * element) % (2 * amplitude) - amplitude) for element in range(tile.ELEMENTS)]


def beam_edges(stimulus):
    return [beam[0] for beam in stimulus.model.beams]


def expected_beam(samples_list, weights=UNIT_WEIGHTS, band=None):
    outputs = tile.band_outputs(samples_list, band or tile.identity_band())
    return tile.beam_word(outputs, weights)
