"""Record router, status counters, ring registers and configuration timing."""

import aqp_model as model
from aqp_model import Record


def lane_record(dest=1, **values):
    fields = dict(dest=dest, intra=100, inter=40, propagate=200, share=1)
    fields.update(values)
    return Record(**fields)


def write(block, name, value, node=model.NODE):
    return block.ring_command(*model.write_command(name, value, node))


def small_block(lanes=2):
    block = model.Block(lanes)
    write(block, 'frame_width', 4)
    write(block, 'frame_height', 2)
    return block


def test_disabled_lane_records_are_dropped_r15():
    block = small_block()
    write(block, 'lane_enable', 1)
    block.beat(model.pack_beat(lane_record(1), lane_record(2)))
    block.beat(model.pack_beat(lane_record(2), None))
    assert block.dropped == 2
    assert len(block.lanes[0].parts) == 1
    assert block.lanes[1].parts == []
    assert not block.lanes[1].busy


def test_absent_lane_records_are_dropped_r15():
    block = small_block(lanes=1)
    block.beat(model.pack_beat(lane_record(2), lane_record(1)))
    assert block.dropped == 1
    assert len(block.lanes) == 1
    assert block.read(14) == 1


def test_duplicate_destination_drops_slot_one():
    block = small_block()
    block.beat(model.pack_beat(lane_record(1), lane_record(1, step=1, last=1)))
    block.beat(model.pack_beat(Record(dest=3, intra=5), Record(dest=3, intra=6, last=1)))
    assert block.dropped == 2
    assert block.lanes[0].parts == [0x100]
    assert block.lanes[0].busy
    assert block.mapper.busy and block.mapper.index == 1


def test_empty_slots_are_ignored():
    block = small_block()
    block.beat(model.pack_beat(None, lane_record(2)))
    block.beat(model.pack_beat())
    assert block.dropped == 0
    assert len(block.lanes[1].parts) == 1


def test_counters_saturate():
    block = small_block()
    write(block, 'lane_enable', 0)
    block.dropped = 65533
    for _ in range(3):
        block.beat(model.pack_beat(lane_record(1), lane_record(2)))
    assert block.dropped == 65535


def test_address_13_reads_zero_after_the_widest_vectors():
    block = small_block()
    block.beat(model.pack_beat(lane_record(1, mvy=-256), lane_record(2, mvy=255)))
    block.beat(model.pack_beat(lane_record(1, step=1, mvy=-193), lane_record(2, step=1, mvy=193)))
    assert block.read(13) == 0
    assert 13 not in {address for address, *_ in model.REGISTERS}


def test_register_reset_values():
    block = model.Block()
    expected = {0: 32, 1: 128, 2: 64, 3: 0, 4: 0, 5: 0, 6: 51, 7: 480, 8: 270, 9: 3,
                10: 0, 11: 0, 12: 0, 13: 0, 14: 2, 15: 0}
    assert {address: block.read(address) for address in range(16)} == expected


def test_register_widths():
    block = model.Block()
    widths = {0: 6, 1: 8, 2: 8, 3: 12, 4: 3, 5: 6, 6: 6, 7: 9, 8: 9, 9: 2}
    for address, bits in widths.items():
        assert block.ring_command(0x80 | address, 0xFF, 0xFF)
        assert block.read(address) == (1 << bits) - 1


def test_ignored_ring_commands():
    block = model.Block()
    assert not write(block, 'base_qp', 12, node=1)
    assert not block.ring_command(0x00, 0x00, 0x05)
    assert not block.ring_command(0x80 | 12, 0x12, 0x34)
    assert not block.ring_command(0x80 | 11, 0x00, 0x07)
    assert not block.ring_command(0x80 | 14, 0x00, 0x01)
    assert block.read(0) == 32
    assert block.read(12) == 0
    assert block.read(14) == 2


def test_lane_enable_acts_on_the_router_at_once():
    block = small_block()
    block.beat(model.pack_beat(lane_record(1)))
    write(block, 'lane_enable', 2)
    block.beat(model.pack_beat(lane_record(1, step=1)))
    assert block.dropped == 1
    assert len(block.lanes[0].parts) == 1


def test_mapper_configuration_is_taken_at_frame_start():
    block = model.Block()
    for name, value in dict(frame_width=4, frame_height=1, tree_strength=0,
                            activity_strength=64, frame_mean=2048).items():
        write(block, name, value)
    block.beat(model.pack_beat(Record(dest=3, activity=2048)))
    write(block, 'base_qp', 40)
    for index in range(3):
        block.beat(model.pack_beat(Record(dest=3, activity=2048, last=int(index == 2))))
    block.beat(model.pack_beat(Record(dest=3, activity=2048)))
    assert block.mapper.beats[0][1] == 0x20202020
    assert block.mapper.fields == [40]


def test_ring_reset_keeps_the_core_configuration_r6():
    block = small_block()
    write(block, 'base_qp', 20)
    write(block, 'lane_enable', 1)
    block.ring_reset()
    assert block.read(0) == 32
    assert block.read(9) == 3
    assert block.config['base_qp'] == 20
    assert block.config['lane_enable'] == 1
    block.beat(model.pack_beat(lane_record(2)))
    assert block.dropped == 1

    # the next write loads the whole register file
    write(block, 'dead_zone', 2)
    assert block.config == dict(model.reset_registers(), dead_zone=2)


def test_core_reset_reloads_the_ring_registers():
    block = small_block()
    write(block, 'lane_enable', 0)
    block.beat(model.pack_beat(lane_record(1)))
    block.ring_reset()
    write(block, 'frame_width', 8)
    write(block, 'lane_enable', 2)
    block.core_reset()
    assert block.dropped == 0
    assert block.config == block.registers
    assert block.config['frame_width'] == 8 and block.config['frame_height'] == 270
    assert not block.lanes[0].busy and not block.mapper.busy
