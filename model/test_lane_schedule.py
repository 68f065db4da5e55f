"""Admission and drain schedule against the safety invariant and the rate figures."""

import random

import pytest

import aqp_model as model
import lane_schedule as schedule
import make_cases


def newest_word(parity, row, column, width, wrapped):
    """Brute-force newest word of a parity that the next records, up to ahead-position
    (row, column), can write: row + 8 or row + 7, up to 35 columns ahead. After a wrap
    the rest of row - 1 still reaches the end of row + 7."""
    count = model.stride(width)
    top = row + 8 if (row + 8) & 1 == parity else row + 7
    if wrapped and top == row + 7:
        return top // 2 * count + count - 1
    return top // 2 * count + min((column + 35) >> 4, count - 1)


def test_window_predicate_matches_the_newest_word():
    rng = random.Random(1)
    for width in [4, 16, 17, 32, 48, 49, 64, 255, 256, 464, 479, 480]:
        count = model.stride(width)
        for _ in range(3000):
            heads = (rng.randrange(0, 140 * count), rng.randrange(0, 140 * count))
            row = rng.randrange(0, 290)
            wrapped = rng.random() < 0.3
            column = 0 if wrapped else rng.randrange(0, width)
            expected = all(newest_word(parity, row, column, width, wrapped) <= heads[parity] + 255
                           for parity in (0, 1))
            assert schedule.safe(heads, width, row, column, wrapped) == expected, (width, heads, row, column)


def row_jump_stream(seed=5):
    rng = random.Random(seed)
    stimulus = make_cases.Stimulus()
    stimulus.configure(frame_width=480, frame_height=32)
    mixer = make_cases.Mixer(rng, stimulus)
    for lane in (0, 1):
        mixer.add(make_cases.LANE_DEST[lane], make_cases.row_jump_records(rng, lane, 480, 32, 20 + lane))
    mixer.run()
    return stimulus.events


@pytest.mark.parametrize('name', sorted(make_cases.CASES))
def test_committed_cases_keep_the_safety_invariant(name):
    run = schedule.Schedule(schedule.case_events(name), **schedule.case_options(name)).run()
    assert all(not lane.open and not lane.finishing for lane in run.lanes)


@pytest.mark.parametrize('name', ['workload', 'sparse', 'forwarding', 'small', 'edges', 'backpressure'])
def test_committed_cases_keep_the_invariant_under_stalls(name):
    rng = random.Random(name)
    run = schedule.Schedule(schedule.case_events(name), prop_ready=lambda cycle: rng.random() < 0.6,
                            input_gaps=lambda turn: rng.random() < 0.1).run()
    assert run.port.beats > 0


def test_row_jumps_pass_with_the_full_checks():
    schedule.Schedule(row_jump_stream()).run()


def test_weakened_window_check_is_caught():
    with pytest.raises(schedule.ScheduleError, match='is undrained'):
        schedule.Schedule(row_jump_stream(), slack=2).run()


def test_missing_jump_check_is_caught():
    with pytest.raises(schedule.ScheduleError, match='is undrained'):
        schedule.Schedule(row_jump_stream(), jump_check=False).run()


def test_early_finish_is_caught(monkeypatch):
    monkeypatch.setattr(schedule, 'finished', lambda row, column_word, x, y: y >= row + 7)
    with pytest.raises(schedule.ScheduleError, match='drained after a write|written after its drain'):
        schedule.Schedule(schedule.case_events('edges')).run()


@pytest.mark.parametrize('name', [
    'workload',
    'unipred',
    'sparse',
])
def test_throughput_case_rates(name):
    rates = schedule.Schedule(schedule.case_events(name)).run().rates()
    assert min(rates) >= 0.95, rates


@pytest.mark.parametrize('width, height', schedule.RATE_PASSES)
@pytest.mark.parametrize('sparse', [False, True])
def test_pass_rates(width, height, sparse):
    rates = schedule.Schedule(schedule.pass_stimulus(width, height, sparse)).run().rates()
    assert min(rates) >= 0.95, rates


def drained_lane(written, drained):
    lane = schedule.Lane(0)
    lane.open = True
    lane.width, lane.height = 48, 20
    lane.x, lane.y = 0, 12
    lane.update(written, {(0, 0)})
    return lane.drain(drained, 2 * drained)


def test_drain_right_after_a_write_is_caught():
    # a write in the slot before the drain would land after the drain's read
    assert drained_lane(9, 11)
    with pytest.raises(schedule.ScheduleError, match='drained after a write'):
        drained_lane(9, 10)


def test_window_hold_is_judged():
    # the forwarding case stalls the prop port until each of six passes meets its window limit
    events = schedule.case_events('forwarding')
    with pytest.raises(schedule.ScheduleError, match='the window allows its jump'):
        schedule.Schedule(events, slack=-1).run()
    with pytest.raises(schedule.ScheduleError, match='the window refuses its jump'):
        schedule.Schedule(events, slack=1).run()
