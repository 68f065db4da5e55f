"""Lane position, window and drain order."""

import pytest

import aqp_model as model
from aqp_model import Record
from make_cases import Groups, lane_pass_records


def lane_block(width, height, lanes=2):
    block = model.Block(lanes)
    block.ring_command(*model.write_command('frame_width', width))
    block.ring_command(*model.write_command('frame_height', height))
    return block


def send(block, *records):
    for record in records:
        block.beat(model.pack_beat(record))


def cost(**values):
    # amount 179 for a uni-predicted record
    fields = dict(dest=1, intra=100, inter=40, propagate=200, share=1)
    fields.update(values)
    return Record(**fields)


def field(data, index):
    return data >> (16 * index) & 0xFFFF


def test_drain_order_of_a_tiny_frame_r13():
    block = lane_block(5, 3)
    send(block,
         cost(step=0),
         cost(step=1, mvy=32),
         Record(dest=1, step=2, intra=4, inter=2),
         cost(step=0, last=1))
    lane = block.lanes[0]

    # pair 0 then pair 1, one word each, banks in order, last on bank 3
    assert lane.beats == [
        (0, 179), (0, 0), (0, 0), (1, 179),
        (0, 179 << 32), (0, 0), (0, 0), (1, 0),
    ]
    assert lane.parts == [0x100, 0x100 << 27, 0, 0x100 | 30]


def test_drain_order_over_several_words_r13():
    block = lane_block(20, 1)
    send(block,
         cost(step=0),
         Record(dest=1, step=2, intra=17, inter=0),
         cost(step=0, last=1))
    beats = block.lanes[0].beats
    assert [last for last, _ in beats] == [0, 0, 0, 0, 0, 0, 0, 1]
    assert field(beats[0][1], 0) == 179
    assert field(beats[5][1], 0) == 179


def test_pair_drains_when_position_reaches_its_row_plus_eight():
    block = lane_block(4, 20)
    send(block, cost(step=0), Record(dest=1, step=2, intra=3, inter=7))
    assert block.lanes[0].beats == []
    send(block, cost(step=1))
    assert len(block.lanes[0].beats) == 4
    send(block, Record(dest=1, step=2, intra=0, inter=12))
    assert len(block.lanes[0].beats) == 12


def test_odd_height_drains_last_half_pair():
    block = lane_block(4, 17)
    send(block, cost(step=0, last=1))
    assert len(block.lanes[0].beats) == 9 * 4


def test_step_one_wraps_to_next_row():
    block = lane_block(4, 2)
    send(block, cost(step=0), cost(step=1), cost(step=1), cost(step=1), cost(step=1))
    lane = block.lanes[0]
    assert (lane.x, lane.y) == (0, 1)
    assert lane.parts[-1] == (0x100 | 0) << 18


def test_step_three_is_taken_as_zero():
    block = lane_block(4, 2)
    send(block, cost(step=0), cost(step=3, last=1))
    assert field(block.lanes[0].beats[0][1], 0) == 2 * 179


def test_jump_uses_low_nine_bits_and_carries_no_update():
    block = lane_block(8, 4)
    send(block, cost(step=0), Record(dest=1, step=2, intra=5 | 3 << 9, inter=2 | 1 << 12,
                                     propagate=60000))
    lane = block.lanes[0]
    assert (lane.x, lane.y) == (5, 2)
    assert lane.parts[-1] == 0


def test_backward_jump_is_rejected():
    block = lane_block(8, 4)
    send(block, cost(step=0), Record(dest=1, step=2, intra=3, inter=1))
    with pytest.raises(ValueError):
        send(block, Record(dest=1, step=2, intra=2, inter=1))


def test_parts_outside_the_frame_are_suppressed():
    # only part 11 at (0, 0) lands inside: weight 27 * 29 = 783
    block = lane_block(4, 2)
    send(block, cost(step=0, intra=1000, inter=0, propagate=0, mvx=-5, mvy=-3, last=1))
    assert block.lanes[0].parts == [0x100]
    assert field(block.lanes[0].beats[0][1], 0) == model.part_value(1000 - 1, 783)


def test_parts_with_zero_weight_are_not_written():
    block = lane_block(4, 4)
    send(block, cost(step=0), Record(dest=1, step=2, intra=1, inter=1), cost(step=0, mvy=16, last=1))
    entry = block.lanes[0].parts[-1]
    written = [bank for bank in range(4) if entry >> (9 * bank + 8) & 1]
    assert written == [1, 3]


def test_zero_amount_parts_are_still_written():
    block = lane_block(4, 2)
    send(block, cost(step=0, intra=0, propagate=65535, last=1))
    assert block.lanes[0].parts == [0x100]
    assert block.lanes[0].beats[0] == (0, 0)


def test_window_entry_saturates_at_16_bits():
    block = lane_block(4, 2)
    big = dict(intra=16383, inter=0, propagate=65535)
    send(block, cost(step=0, **big))
    assert block.lanes[0].banks[0][0][0] == 65535
    send(block, cost(step=1, intra=12000, inter=0, propagate=40000),
         cost(step=0, intra=12000, inter=0, propagate=40000, last=1))
    assert field(block.lanes[0].beats[1][1], 0) == 65535


def test_clamped_vectors_are_counted_r8():
    block = lane_block(8, 16)
    send(block, cost(step=0), Record(dest=1, step=2, intra=0, inter=8))
    for mvy in (-256, -193, -192, 191, 192, 255):
        send(block, cost(step=1, mvy=mvy))
    assert block.clamped == 3


def test_next_pass_starts_with_a_cleared_window():
    block = lane_block(4, 1)
    send(block, cost(step=0, last=1), cost(step=0, intra=1000, inter=0, propagate=0, last=1))
    beats = block.lanes[0].beats
    assert field(beats[0][1], 0) == 179
    assert field(beats[4][1], 0) == model.amount(1000, 0, 0)


def test_frame_size_is_taken_at_pass_start():
    block = lane_block(4, 1)
    send(block, cost(step=0))
    block.ring_command(*model.write_command('frame_width', 40))
    send(block, cost(step=1), cost(step=1, last=1))
    assert len(block.lanes[0].beats) == 4
    send(block, cost(step=0, last=1))
    assert len(block.lanes[0].beats) == 4 + 3 * 4


def test_multireference_sum_r3():
    # a pass with records from three sources equals the sum of three passes
    # that each take one source, while no entry saturates
    width, height = 8, 6
    sources = []
    for source in range(3):
        groups = []
        for y in range(height):
            for x in range(width):
                groups.append(dict(intra=300 + 37 * x + 11 * source, inter=90 + 13 * y,
                                   propagate=50 * source + x * y, mvx=(7 * x + 5 * source) % 41 - 20,
                                   mvy=(5 * y + 3 * source) % 33 - 16,
                                   weight=23 if source == 1 else 0, share=0 if source == 1 else 1))
        sources.append(groups)

    def drained(source_list):
        groups = Groups(width)
        for index in range(width * height):
            groups.append((index % width, index // width, [s[index] for s in source_list]))
        block = lane_block(width, height)
        send(block, *[record for record, _ in lane_pass_records(0, groups)])
        return block.lanes[0].beats

    combined = drained(sources)
    separate = [drained([s]) for s in sources]
    for index, (last, data) in enumerate(combined):
        for f in range(8):
            total = sum(field(beats[index][1], f) for beats in separate)
            assert total < 65535
            assert field(data, f) == total
        assert last == separate[0][index][0]
    assert any(data for _, data in combined)


@pytest.mark.xfail(strict=True, reason='the window clamps the vertical reach to six rows')
def test_full_vertical_vector_of_the_requirements():
    # mvy = +255 on row 100 is 7.97 rows down, so the cost belongs to rows 107 and 108
    width, height = 16, 112
    block = lane_block(width, height)
    send(block, cost(step=0, intra=0), Record(dest=1, step=2, intra=5, inter=100),
         cost(step=0, intra=3000, inter=1000, propagate=5000, mvy=255, last=1))
    count = model.words_per_pair(width)
    rows = set()
    for index, (_, data) in enumerate(block.lanes[0].beats):
        pair, rest = divmod(index, 4 * count)
        if data:
            rows.add(2 * pair + (rest % 4 >> 1))
    assert rows == {107, 108}
