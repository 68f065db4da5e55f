"""Mapper arithmetic, prediction, order and beats."""

import pytest

import aqp_model as model
from aqp_model import Record


def mapper_block(**values):
    block = model.Block()
    for name, value in values.items():
        block.ring_command(*model.write_command(name, value))
    return block


def send_frame(block, items):
    for index, (intra, propagate, activity) in enumerate(items):
        record = Record(dest=3, intra=intra, propagate=propagate, activity=activity,
                        last=int(index == len(items) - 1))
        block.beat(model.pack_beat(record))


def qps_of(beats):
    values = []
    for _, data in beats:
        values += [data >> (8 * i) & 0xFF for i in range(8)]
    return values


ACTIVITY_ONLY = dict(tree_strength=0, activity_strength=64, frame_mean=2048)


def test_log_table():
    assert model.LOG[0] == 0
    assert model.LOG[1] == 6
    # 256 * log2(1.5) = 149.75 and 256 * log2(127/64) = 253.1
    assert model.LOG[32] == 150
    assert model.LOG[63] == 253
    assert all(a <= b for a, b in zip(model.LOG, model.LOG[1:]))


def test_log_values():
    assert model.log_value(1) == 0
    assert model.log_value(2) == 256
    assert model.log_value(3) == 256 + 150
    assert model.log_value(65535) == 15 * 256 + 253
    assert model.log_value(65536) == 16 * 256
    # 81918 >> 10 = 79, idx 15, 256 * log2(79/64) = 77.8
    assert model.log_value(81918) == 16 * 256 + 78


def test_log_saturates_at_intra_zero_and_one_r4():
    assert model.tree_delta(0, 65535) == 4095
    assert model.tree_delta(1, 65535) == 4095
    assert model.tree_delta(0, 0) == 0


def test_log_beyond_sixteen_bits_r4():
    # L(67035) = 4096 + LOG[1] and L(1500) = 2560 + LOG[29] = 2698
    assert model.tree_delta(1500, 65535) == 4102 - 2698
    config = dict(base_qp=32, tree_strength=128, activity_strength=0, frame_mean=0)
    assert model.candidate_qp(1500, 65535, 0, config) == 32 - 11


def test_sums_around_65536_r4():
    assert model.tree_delta(1, 65534) == 4093
    assert model.tree_delta(2, 65534) == 4096 - 256
    assert model.tree_delta(2, 65535) == 4096 - 256


@pytest.mark.parametrize('raw, rounded', [
    (8192, 1), (-8192, -1), (8191, 0), (-8191, 0),
    (24576, 2), (-24576, -2), (16383, 1), (0, 0),
])
def test_rounding_half_away_from_zero(raw, rounded):
    assert model.round_offset(raw) == rounded


def test_activity_tie_rounds_away_from_zero():
    config = dict(base_qp=30, **ACTIVITY_ONLY)
    assert model.candidate_qp(5, 0, 2048 + 128, config) == 31
    assert model.candidate_qp(5, 0, 2048 - 128, config) == 29
    assert model.candidate_qp(5, 0, 2048 + 127, config) == 30


def test_offset_clip():
    config = dict(base_qp=30, tree_strength=0, activity_strength=255, frame_mean=0)
    assert model.candidate_qp(5, 0, 4095, config) == 42
    config = dict(base_qp=30, tree_strength=255, activity_strength=0, frame_mean=0)
    assert model.candidate_qp(0, 65535, 0, config) == 18


@pytest.mark.parametrize('cand, qp', [(32, 30), (33, 33), (28, 30), (27, 27), (30, 30)])
def test_dead_zone_boundaries(cand, qp):
    config = dict(dead_zone=2, qp_min=0, qp_max=51)
    assert model.final_qp(cand, 30, config) == qp


def test_qp_range_clip_r11():
    block = mapper_block(base_qp=45, tree_strength=0, activity_strength=255, frame_mean=2048,
                         qp_min=36, frame_width=4, frame_height=1)
    # +12 gives 57 and -12 gives 33
    send_frame(block, [(5, 0, 4095), (5, 0, 0), (5, 0, 0), (5, 0, 4095)])
    assert qps_of(block.mapper.beats)[:4] == [51, 36, 36, 51]


def test_first_group_is_predicted_from_base_qp_r12():
    block = mapper_block(base_qp=32, dead_zone=2, frame_width=4, frame_height=1, **ACTIVITY_ONLY)
    send_frame(block, [(5, 0, 4095)] * 4)
    send_frame(block, [(5, 0, 2048 + 512)] * 4)
    frames = qps_of(block.mapper.beats)
    assert frames[:4] == [40, 40, 40, 40]
    # 34 lies within 2 of the base 32, not of the previous frame's 40
    assert frames[8] == 32


def test_zscan_order_with_partial_ctus():
    ctu = [(0, 0), (1, 0), (0, 1), (1, 1), (2, 0), (3, 0), (2, 1), (3, 1),
           (0, 2), (1, 2), (0, 3), (1, 3), (2, 2), (3, 2), (2, 3), (3, 3)]
    assert model.zscan_order(4, 4) == ctu
    order = model.zscan_order(5, 5)
    assert order[:16] == ctu
    assert order[16:] == [(4, 0), (4, 1), (4, 2), (4, 3),
                          (0, 4), (1, 4), (2, 4), (3, 4), (4, 4)]


def test_prediction_inside_ctu_and_from_previous_group():
    qps = {(0, 0): 30, (1, 0): 34, (0, 1): 20, (3, 3): 41}
    assert model.predicted_qp(qps, 1, 1, 99) == (20 + 34 + 1) >> 1
    assert model.predicted_qp(qps, 1, 0, 34) == (30 + 34 + 1) >> 1
    assert model.predicted_qp(qps, 0, 1, 34) == (34 + 30 + 1) >> 1
    assert model.predicted_qp(qps, 4, 0, 41) == 41


def test_prediction_through_a_frame():
    block = mapper_block(base_qp=30, dead_zone=1, frame_width=4, frame_height=2, **ACTIVITY_ONLY)
    # z-scan (0,0) (1,0) (0,1) (1,1) (2,0) (3,0) (2,1) (3,1)
    # candidates 34 33 28 32 35 36 32 30 against predictions 30 34 34 31 33 35 33 34
    send_frame(block, [(5, 0, 2048 + 256 * r) for r in (4, 3, -2, 2, 5, 6, 2, 0)])
    assert qps_of(block.mapper.beats) == [34, 34, 28, 31, 35, 35, 33, 30]


def test_intra_zero_is_taken_as_one():
    config = dict(base_qp=30, tree_strength=64, activity_strength=0, frame_mean=0)
    assert model.candidate_qp(0, 300, 0, config) == model.candidate_qp(1, 300, 0, config)


def test_beats_hold_eight_qps_and_zero_fill_the_last():
    block = mapper_block(base_qp=30, frame_width=5, frame_height=3, **ACTIVITY_ONLY)
    send_frame(block, [(5, 0, 2048)] * 15)
    beats = block.mapper.beats
    assert [last for last, _ in beats] == [0, 1]
    assert qps_of(beats) == [30] * 15 + [0]


def test_full_beat_at_frame_end_carries_last():
    block = mapper_block(base_qp=30, frame_width=4, frame_height=2, **ACTIVITY_ONLY)
    send_frame(block, [(5, 0, 2048)] * 8)
    assert [last for last, _ in block.mapper.beats] == [1]


def test_record_past_the_frame_is_rejected():
    block = mapper_block(frame_width=4, frame_height=1)
    for _ in range(4):
        block.beat(model.pack_beat(Record(dest=3, intra=5)))
    with pytest.raises(ValueError):
        block.beat(model.pack_beat(Record(dest=3, intra=5)))
