# Stimulus format and loops

import driver
import top


def test_loop_lines_expand_like_plain_lines():
    looped = driver.Stimulus()
    plain = driver.Stimulus()
    for stimulus in (looped, plain):
        stimulus.reset(8)
    looped.begin_body()
    looped.beat(0, 5)
    looped.idle(3)
    looped.beat(0, 6, 1)
    looped.repeat(4)
    for _ in range(4):
        plain.beat(0, 5)
        plain.idle(3)
        plain.beat(0, 6, 1)
    assert list(looped.cycles()) == list(plain.cycles())
    assert looped.cycle == plain.cycle == 8 + 4 * 5
    assert looped.lines[-1] == (1, 3, 3)


def test_stimulus_line_fields():
    stimulus = driver.Stimulus()
    stimulus.drive(5, rst_n=1, valid=1, last=1, user=3, data=0xABC)
    stimulus.begin_body()
    stimulus.idle(2)
    stimulus.repeat(3)
    lines = list(stimulus.hex_lines())
    assert all(len(line) == driver.STIM_DIGITS for line in lines)
    value = int(lines[0], 16)
    assert value >> 188 == 0
    assert (value >> 160) & 0xFFFFFFF == 5
    assert (value >> 128) & 0x1F == 0b11111
    assert value & ((1 << 128) - 1) == 0xABC
    value = int(lines[-1], 16)
    assert value >> 188 == 1 and (value >> 160) & 0xFFFFFFF == 2 and (value >> 136) & 0xFFFFFF == 1


def test_live_model_matches_replay(tmp_path):
    stimulus = driver.Stimulus(top.Top())
    stimulus.reset(8)
    stimulus.idle(top.READY_CYCLES)
    stimulus.weights([((1, 2), (3, 4))] * 32)
    stimulus.begin_body()
    stimulus.snapshot([(1, -1)] * 32)
    stimulus.repeat(5)
    stimulus.idle(30)
    result = driver.run_model(stimulus)
    assert result.beams == stimulus.model.beams
    summary = driver.write_case(str(tmp_path / "case"), stimulus, result)
    counts = [int(line, 16) for line in (tmp_path / "case" / "counts.hex").read_text().split()]
    assert counts == summary["counts"]
    assert counts[1] == counts[4] == 5
