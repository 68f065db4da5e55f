"""Lane position, window and drain order."""

import random

import pytest

import aqp_model as model
from aqp_model import Record
from make_cases import Groups, cost_fields, lane_pass_records, stream_groups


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
    even, odd = block.lanes[0].streams

    # rows 0 and 2 in the even stream, row 1 in the odd one, bank rx = 0 first
    assert even == [(0, 179), (0, 0), (0, 179 << 32), (0, 0)]
    assert odd == [(0, 0), (0, 179)]
    assert block.lanes[0].parts == [0x100, 0x100 << 27, 0, 0x100 | 1]


def test_drain_order_over_several_words_r13():
    block = lane_block(20, 1)
    send(block,
         cost(step=0),
         Record(dest=1, step=2, intra=17, inter=0),
         cost(step=0, last=1))
    even, odd = block.lanes[0].streams
    assert len(even) == 4 and odd == []
    assert field(even[0][1], 0) == 179
    assert field(even[3][1], 0) == 179


def test_word_finishes_when_the_lane_passes_its_row_plus_eight():
    # Word c of row r is finished at column 16c + 48 of row r + 8, or at row r + 9.
    block = lane_block(64, 30)
    even, odd = block.lanes[0].streams
    send(block, cost(step=0), Record(dest=1, step=2, intra=47, inter=8))
    assert even == []
    send(block, cost(step=1))
    assert len(even) == 2
    send(block, Record(dest=1, step=2, intra=63, inter=8))
    assert len(even) == 2
    send(block, cost(step=1))
    assert len(even) == 8 and odd == []
    send(block, Record(dest=1, step=2, intra=48, inter=9))
    assert len(odd) == 2


def test_narrow_frame_words_finish_at_row_plus_nine():
    block = lane_block(47, 30)
    even, _ = block.lanes[0].streams
    send(block, cost(step=0), Record(dest=1, step=2, intra=46, inter=8))
    assert even == []
    send(block, cost(step=1))
    assert len(even) == 6


def test_streams_of_an_odd_height():
    block = lane_block(4, 17)
    send(block, cost(step=0, last=1))
    even, odd = block.lanes[0].streams
    assert len(even) == 2 * 9 and len(odd) == 2 * 8


def test_step_one_wraps_to_next_row():
    block = lane_block(4, 2)
    send(block, cost(step=0), cost(step=1), cost(step=1), cost(step=1), cost(step=1))
    lane = block.lanes[0]
    assert (lane.x, lane.y) == (0, 1)
    assert lane.parts[-1] == (0x100 | 0) << 18


def test_step_three_is_taken_as_zero():
    block = lane_block(4, 2)
    send(block, cost(step=0), cost(step=3, last=1))
    assert field(block.lanes[0].streams[0][0][1], 0) == 2 * 179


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
    assert field(block.lanes[0].streams[0][0][1], 0) == model.part_value(1000 - 1, 783)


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
    assert block.lanes[0].streams[0][0] == (0, 0)


def test_window_entry_saturates_at_16_bits():
    block = lane_block(4, 2)
    big = dict(intra=16383, inter=0, propagate=65535)
    send(block, cost(step=0, **big))
    assert block.lanes[0].banks[0][0][0] == 65535
    send(block, cost(step=1, intra=12000, inter=0, propagate=40000),
         cost(step=0, intra=12000, inter=0, propagate=40000, last=1))
    assert field(block.lanes[0].streams[0][1][1], 0) == 65535


def test_full_vertical_vectors_are_used_r8():
    block = lane_block(8, 18)
    send(block, cost(step=0), Record(dest=1, step=2, intra=0, inter=8))
    rows = []
    for mvy in (-256, -255, -193, 192, 255):
        send(block, cost(step=1, mvy=mvy))
        rows.append(block.lanes[0].parts[-1])
    assert block.read(13) == 0

    # -256 lands whole on row 0, +255 on rows 15 and 16
    assert rows[0] == 0x100 << 9
    assert rows[4] == (0x100 | 7) << 27 | (0x100 | 8) << 9


def test_next_pass_starts_with_a_cleared_window():
    block = lane_block(4, 1)
    send(block, cost(step=0, last=1), cost(step=0, intra=1000, inter=0, propagate=0, last=1))
    even = block.lanes[0].streams[0]
    assert [number for number, _ in even] == [0, 0, 1, 1]
    assert field(even[0][1], 0) == 179
    assert field(even[2][1], 0) == model.amount(1000, 0, 0)
    assert all(fields == [0] * 8 for bank in block.lanes[0].banks for fields in bank)


def test_frame_size_is_taken_at_pass_start():
    block = lane_block(4, 1)
    send(block, cost(step=0))
    block.ring_command(*model.write_command('frame_width', 40))
    send(block, cost(step=1), cost(step=1, last=1))
    assert len(block.lanes[0].streams[0]) == 2
    send(block, cost(step=0, last=1))
    assert len(block.lanes[0].streams[0]) == 2 + 3 * 2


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
        return block.lanes[0].streams[0] + block.lanes[0].streams[1]

    combined = drained(sources)
    separate = [drained([s]) for s in sources]
    for index, (_, data) in enumerate(combined):
        for f in range(8):
            total = sum(field(beats[index][1], f) for beats in separate)
            assert total < 65535
            assert field(data, f) == total
    assert any(data for _, data in combined)


def test_full_vertical_vector_of_the_requirements():
    # mvy = +255 on row 100 is 7.97 rows down, so the cost belongs to rows 107 and 108
    width, height = 16, 112
    block = lane_block(width, height)
    send(block, cost(step=0, intra=0), Record(dest=1, step=2, intra=5, inter=100),
         cost(step=0, intra=3000, inter=1000, propagate=5000, mvy=255, last=1))
    rows = set()
    for parity, stream in enumerate(block.lanes[0].streams):
        for index, (_, data) in enumerate(stream):
            if data:
                rows.add(stream_groups(parity, index, width)[0][1])
    assert rows == {107, 108}


def frame_sums(records, width, height):
    """Final costs as the plain sum of every part over the frame, in record order."""
    sums = {}
    x, y = 0, 0
    for record in records:
        if record.step == 1:
            x, y = (x + 1, y) if x + 1 < width else (0, y + 1)
        elif record.step == 2:
            x, y = record.intra & 0x1FF, record.inter & 0x1FF
            continue
        value = model.amount(record.intra, record.inter, record.propagate)
        scaled = (value * model.weight_factor(record.weight, record.share)) >> 6
        for gx, gy, weight in model.split(x, y, record.mvx, record.mvy):
            if weight and 0 <= gx < width and 0 <= gy < height:
                total = sums.get((gx, gy), 0) + model.part_value(scaled, weight)
                sums[(gx, gy)] = min(model.SATURATION, total)
    return sums


@pytest.mark.parametrize('width, height', [(4, 9), (17, 12), (48, 11), (480, 20)])
def test_streams_hold_the_frame_sums_in_beat_order(width, height):
    rng = random.Random(width)
    groups = Groups(width)
    for y in range(height):
        for x in range(width):
            if rng.random() < 0.8 or (x, y) == (0, 0):
                values = cost_fields(rng, 0.5)
                values['mvx'] = rng.choice([rng.randint(-1024, 1023), rng.randint(-40, 40)])
                values['mvy'] = rng.choice([rng.randint(-256, 255), -256, 255])
                groups.append((x, y, [values]))
    records = [record for record, _ in lane_pass_records(0, groups)]
    block = lane_block(width, height)
    send(block, *records)

    sums = frame_sums(records, width, height)
    stride = model.stride(width)
    for parity, stream in enumerate(block.lanes[0].streams):
        assert len(stream) == 2 * stride * ((height + 1 - parity) // 2)
        for index, (number, data) in enumerate(stream):
            assert number == 0
            for f, (x, y) in enumerate(stream_groups(parity, index, width)):
                assert field(data, f) == sums.get((x, y), 0)
    assert any(sums.values())


def test_circular_address_wraps_after_255():
    # stride 30: row 16 starts at word 240, row 18 at word 270, that is address 14
    block = lane_block(480, 24)
    send(block, cost(step=0), Record(dest=1, step=2, intra=0, inter=16), cost(step=0),
         Record(dest=1, step=2, intra=1, inter=18), cost(step=0))
    parts = block.lanes[0].parts
    assert parts[2] == 0x100 | 240
    assert parts[4] == (0x100 | 14) << 9


def test_window_takes_the_widest_vectors_at_every_width():
    # The lane refuses a write that meets an older undrained word, so a dense
    # pass of extreme vectors must run through.
    for width in (4, 17, 32, 49, 480):
        height = 20
        rng = random.Random(width)
        groups = Groups(width)
        for y in range(height):
            for x in range(width):
                mvx = rng.choice([-1024, 1023])
                mvy = rng.choice([-256, 255])
                groups.append((x, y, [dict(intra=900, inter=100, mvx=mvx, mvy=mvy, weight=0,
                                           share=1, propagate=50, activity=0)]))
        block = lane_block(width, height)
        send(block, *[record for record, _ in lane_pass_records(0, groups)])
        assert all(holder is None for holders in block.lanes[0].holders for holder in holders)


def test_write_into_an_undrained_word_is_refused():
    # the check behind the previous test, seen to fail
    block = lane_block(480, 24)
    send(block, cost(step=0))
    lane = block.lanes[0]
    with pytest.raises(ValueError):
        lane.add(256, 16, 1)
