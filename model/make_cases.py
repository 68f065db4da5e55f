#!/usr/bin/env python3
"""Writes the bench cases under tests/cases by running the reference model."""

import argparse
import random
from collections import deque
from dataclasses import replace
from pathlib import Path

import aqp_model as model
from aqp_model import Record

GENERATOR = 'model/make_cases.py'
WRITE_MARGIN_BEATS = 300
LANE_DEST = {0: 1, 1: 2}
MAPPER_DEST = 3

STIMULUS_BITS = 180
PROP_BITS = 136
QP_BITS = 65
PARTS_BITS = 36
STATUS_BITS = 16
STREAMS = ('even', 'odd')

KIND_BEAT = 0
KIND_WRITE = 1
KIND_RING_RESET = 2
KIND_IDLE = 3
KIND_STALL = 4


# Stimulus

class Stimulus:
    """Ordered beats and ring events of one case."""

    def __init__(self):
        self.events = []
        self.beats = 0

    def beat(self, slot0=None, slot1=None):
        self.events.append(('beat', model.pack_beat(slot0, slot1)))
        self.beats += 1

    def filler(self, count):
        for _ in range(count):
            self.beat()

    def write(self, name, value, node=model.NODE):
        self.events.append(('write', model.write_command(name, value, node)))

    def write_raw(self, byte0, byte1, byte2):
        self.events.append(('write', (byte0, byte1, byte2)))

    def configure(self, **values):
        for name, value in values.items():
            self.write(name, value)

    def ring_reset(self):
        self.events.append(('ring_reset', None))

    def idle(self, cycles):
        self.events.append(('idle', cycles))

    def stall(self, lane):
        """Stalls the prop port once neither lane has a pass in flight, until the
        stream stands still, where lane must have stopped at its window limit."""
        self.events.append(('stall', lane))


def encode_event(kind, payload):
    if kind == 'beat':
        return KIND_BEAT << 176 | payload
    if kind == 'write':
        byte0, byte1, byte2 = payload
        return KIND_WRITE << 176 | byte0 << 16 | byte1 << 8 | byte2
    if kind == 'ring_reset':
        return KIND_RING_RESET << 176
    if kind == 'stall':
        return KIND_STALL << 176 | payload
    return KIND_IDLE << 176 | payload


def decode_entry(entry):
    kind = entry >> 176
    payload = entry & ((1 << 176) - 1)
    if kind == KIND_BEAT:
        return 'beat', payload
    if kind == KIND_WRITE:
        return 'write', (payload >> 16 & 0xFF, payload >> 8 & 0xFF, payload & 0xFF)
    if kind == KIND_RING_RESET:
        return 'ring_reset', None
    if kind == KIND_STALL:
        return 'stall', payload & 1
    return 'idle', payload & 0xFFFF


# Model run with the stimulus rules

def run(events, registers=None, lanes=2, duplicates=False):
    """Runs the model over a case and checks that the stimulus is legal."""
    block = model.Block(lanes, registers)
    write_beats = []
    enable_changes = []
    for kind, payload in events:
        if kind == 'beat':
            seen = set()
            for record in model.unpack_beat(payload):
                if record.dest == 0:
                    continue
                if record.dest in seen and not duplicates:
                    raise ValueError(f'beat {block.beat_count} repeats a destination')
                lane = record.dest - 1
                accepted = (record.dest in (1, 2) and record.dest not in seen and lane < lanes
                            and block.config['lane_enable'] >> lane & 1)
                if accepted and not block.lanes[lane].busy and record.step not in (0, 3):
                    raise ValueError(f'beat {block.beat_count} starts a pass without step 0')
                seen.add(record.dest)
            block.beat(payload)
            mapper = block.mapper
            if not mapper.busy and mapper.index != len(mapper.order):
                raise ValueError(f'beat {block.beat_count - 1} ends a mapper frame early')
        elif kind == 'write':
            enable = block.config['lane_enable']
            block.ring_command(*payload)
            if block.beat_count:
                write_beats.append(block.beat_count)
            changed = enable ^ block.config['lane_enable']
            if any(changed >> index & 1 and lane.busy for index, lane in enumerate(block.lanes)):
                raise ValueError(f'lane_enable changes inside a pass after beat {block.beat_count}')
            if block.beat_count and changed:
                enable_changes.append((block.beat_count, changed))
        elif kind == 'ring_reset':
            block.ring_reset()

    # every pass and frame is complete
    if any(lane.busy for lane in block.lanes) or block.mapper.busy:
        raise ValueError('stimulus ends inside a pass or a frame')

    # later writes land before the next start
    start_beats = sorted(beat for beat, _ in block.starts)
    for beat in write_beats:
        following = [start for start in start_beats if start >= beat]
        if following and following[0] - beat < WRITE_MARGIN_BEATS:
            raise ValueError(f'write after beat {beat} is too close to a start')

    # no record meets a lane_enable change in flight
    beats = [payload for kind, payload in events if kind == 'beat']
    for beat, changed in enable_changes:
        for data in beats[beat:beat + WRITE_MARGIN_BEATS]:
            for record in model.unpack_beat(data):
                if record.dest in (1, 2) and changed >> (record.dest - 1) & 1:
                    raise ValueError(f'lane record within {WRITE_MARGIN_BEATS} beats of an enable change')
    return block


# Record makers

def log_uniform(rng, low, high):
    return min(high, int(low * (high / low) ** rng.random()))


def cost_fields(rng, bipred=0.5, propagate=None, horizontal=96):
    intra = log_uniform(rng, 20, 16383)
    if rng.random() < 0.02:
        intra = rng.choice([0, 1, 2, 16383])
    inter = min(16383, int(intra * rng.uniform(0.2, 1.3)))
    if rng.random() < 0.05:
        mvx = rng.randint(-1024, 1023)
    else:
        mvx = rng.randint(-horizontal, horizontal)
    if rng.random() < 0.7:
        mvy = rng.randint(-64, 63)
    else:
        mvy = rng.randint(-256, 255)
    if rng.random() < bipred:
        share = rng.randrange(2)
        weight = rng.randrange(64)
    else:
        share = 1
        weight = 0
    if propagate is None:
        propagate = log_uniform(rng, 1, 40000) if rng.random() < 0.9 else 0
    return dict(intra=intra, inter=inter, mvx=mvx, mvy=mvy, weight=weight, share=share,
                propagate=propagate, activity=rng.randrange(4096))


def lane_pass_records(lane, groups):
    """Records of one pass from (x, y, [fields, ...]) in raster order.

    The first record of a group moves there with step 1 or a jump, the others
    use step 0, and the final record carries last.
    """
    dest = LANE_DEST[lane]
    records = []
    position = None
    for x, y, group_fields in groups:
        for index, fields in enumerate(group_fields):
            record = Record(dest=dest, **fields)
            if index:
                record.step = 0
            elif position is None and (x, y) == (0, 0):
                record.step = 0
            elif position is not None and (x, y) == next_position(position, groups.width):
                record.step = 1
            else:
                records.append((Record(dest=dest, step=2, intra=x, inter=y), y))
                record.step = 0
            records.append((record, y))
            position = (x, y)
    records[-1][0].last = 1
    return records


def next_position(position, width):
    x, y = position
    return (x + 1, y) if x + 1 < width else (0, y + 1)


class Groups(list):
    """Raster list of (x, y, [fields, ...]) with the frame width attached."""

    def __init__(self, width, items=()):
        super().__init__(items)
        self.width = width


def random_groups(rng, width, height, double=0.06, skip=0.01, make=None, longest_skip=1):
    """Groups with one or two records each, and runs of up to longest_skip
    groups without records, each of which becomes one jump."""
    groups = Groups(width)
    skipping = 0
    for y in range(height):
        for x in range(width):
            count = 1
            draw = rng.random()
            if skipping:
                skipping -= 1
                count = 0
            elif draw < skip and (x, y) != (0, 0):
                count = 0
                if longest_skip > 1:
                    skipping = rng.randint(1, longest_skip) - 1
            elif draw < skip + double:
                count = 2
            if count:
                groups.append((x, y, [make(x, y) for _ in range(count)]))
    return groups


def drop_row_ends(rng, groups, rows, longest=4):
    """Removes the last few groups of the given rows, so that the jumps over
    them land on the next row."""
    cut = {y: groups.width - rng.randint(1, longest) for y in rows}
    return Groups(groups.width, [group for group in groups if group[0] < cut.get(group[1], groups.width)])


def mapper_records(items):
    """Mapper records from (intra, propagate, activity), last on the final one."""
    records = []
    for intra, propagate, activity in items:
        records.append(Record(dest=MAPPER_DEST, intra=intra, propagate=propagate, activity=activity))
    records[-1].last = 1
    return records


def random_mapper_frame(rng, width, height):
    items = []
    for _ in range(width * height):
        intra = log_uniform(rng, 1, 16383) if rng.random() < 0.97 else rng.choice([0, 1])
        propagate = log_uniform(rng, 1, 65535) if rng.random() < 0.9 else 0
        items.append((intra, propagate, rng.randrange(4096)))
    records = mapper_records(items)

    # fields that the mapper ignores
    for record in records:
        record.inter = rng.randrange(1 << 14)
        record.mvx = rng.randint(-1024, 1023)
        record.mvy = rng.randint(-256, 255)
        record.weight = rng.randrange(64)
        record.step = rng.randrange(4)
        record.share = rng.randrange(2)
    return records


def stream_groups(parity, index, width):
    """Groups of beat index of a drain stream, as (x, y) per field."""
    count = model.stride(width)
    pair, rest = divmod(index, 2 * count)
    column_word, column_parity = divmod(rest, 2)
    y = 2 * pair + parity
    return [(16 * column_word + 2 * field + column_parity, y) for field in range(8)]


def lane_costs(records, width, height):
    """Final propagate costs of one pass, as the DMA reads them back."""
    block = model.Block(1, dict(model.reset_registers(), frame_width=width, frame_height=height))
    for record, _ in records:
        block.beat(model.pack_beat(replace(record, dest=1)))
    costs = {}
    for parity, stream in enumerate(block.lanes[0].streams):
        for index, (_, data) in enumerate(stream):
            for field, group in enumerate(stream_groups(parity, index, width)):
                costs[group] = data >> (16 * field) & 0xFFFF
    return costs


# Beat packing

class Mixer:
    """Packs per-destination queues into beats of at most one record each.

    Lane 1 can be held a number of rows behind lane 0, as when it reads back
    the costs that lane 0 drains.
    """

    def __init__(self, rng, stimulus):
        self.rng = rng
        self.stimulus = stimulus
        self.queues = {1: deque(), 2: deque(), 3: deque()}
        self.rate = {1: 1.0, 2: 1.0, 3: 0.0}
        self.lag = None
        self.progress = -1
        self.single = 0.0

    def add(self, dest, items):
        """Lane items are (record, row key); mapper items are records."""
        for item in items:
            self.queues[dest].append(item if dest != MAPPER_DEST else (item, 0))

    def ready(self, dest):
        if not self.queues[dest]:
            return False
        if dest == 2 and self.lag is not None and self.queues[1]:
            return self.queues[2][0][1] + self.lag <= self.progress
        return True

    def pending(self):
        return any(self.queues.values())

    def run(self, beats=None, until=None):
        count = 0
        while self.pending() and (beats is None or count < beats):
            if until and until():
                break
            ready = [d for d in (1, 2, 3) if self.ready(d)]
            if all(self.rate[d] == 0 for d in ready):
                break
            chosen = [d for d in ready if self.rng.random() < self.rate[d]]
            if not chosen:
                continue
            if len(chosen) == 3:
                chosen.remove(self.rng.choice([1, 2]))
            if len(chosen) == 2 and self.rng.random() < self.single:
                chosen.pop(self.rng.randrange(2))
            self.rng.shuffle(chosen)

            records = []
            for dest in chosen:
                record, key = self.queues[dest].popleft()
                if dest == 1:
                    self.progress = key
                records.append(record)
            if len(records) == 1 and self.rng.random() < 0.5:
                records.insert(0, None)
            self.stimulus.beat(*records)
            count += 1


def keyed(records, offset):
    return [(record, row + offset) for record, row in records]


# Cases

def intra_region_groups(rng, width, height, make, empty_pair, start=0.034, longest=40):
    """Groups of a pass in which runs of 2 to longest groups, and the whole
    row pair empty_pair, come from intra blocks and get no record."""
    groups = Groups(width)
    skipping = 0
    for y in range(height):
        for x in range(width):
            if y >> 1 == empty_pair:
                continue
            if skipping:
                skipping -= 1
                continue
            if rng.random() < start and (x, y) != (0, 0):
                skipping = log_uniform(rng, 2, longest) - 1
                continue
            count = 2 if rng.random() < 0.06 else 1
            groups.append((x, y, [make(x, y) for _ in range(count)]))
    return groups


def case_workload(bipred=0.5, seed=1, empty_pairs=None, lane1_start=10):
    rng = random.Random(seed)
    stimulus = Stimulus()
    width, height = 480, 24
    stimulus.configure(base_qp=30, tree_strength=112, activity_strength=72, frame_mean=1800,
                       dead_zone=1, qp_min=8, qp_max=50, frame_width=width, frame_height=height)

    # The DMA skips groups that no record references in runs of a few, and
    # now and then the end of a row, which takes the jump to the next row.
    # With empty_pairs, about 30% of each pass lies in intra regions instead.
    def groups(make, lane):
        if empty_pairs:
            return intra_region_groups(rng, width, height, make, empty_pairs[lane])
        found = random_groups(rng, width, height, skip=0.004, make=make, longest_skip=4)
        return drop_row_ends(rng, found, rng.sample(range(2, height - 1), 2))

    lane0 = lane_pass_records(0, groups(lambda x, y: cost_fields(rng, bipred), 0))
    costs = lane_costs(lane0, width, height)
    lane1 = lane_pass_records(1, groups(lambda x, y: cost_fields(rng, bipred, propagate=costs[(x, y)]), 1))

    # lane 1 reads lane 0's drained rows, so it starts ten rows behind
    mixer = Mixer(rng, stimulus)
    mixer.add(1, lane0)
    mixer.run(until=lambda: mixer.progress >= lane1_start)
    mixer.add(2, lane1)
    mixer.lag = 10
    mixer.run(beats=10)

    # the mapper frames use their own size, taken at the mapper's frame start
    stimulus.configure(frame_width=11, frame_height=6)
    mixer.run(beats=WRITE_MARGIN_BEATS)
    for _ in range(2):
        mixer.add(MAPPER_DEST, random_mapper_frame(rng, 11, 6))
    mixer.rate[MAPPER_DEST] = 0.01
    mixer.run()
    return stimulus, {}


def case_unipred():
    return case_workload(bipred=0.0, seed=2)


def case_sparse():
    # Lane 0's empty pair falls after lane 1 has started and lane 1's before
    # lane 0 ends, so that both lie inside the window of the rate figure. Lane 1
    # starts two rows late because its own empty pair brings it two rows nearer
    # to lane 0, and the stimulus must not hold it back.
    return case_workload(bipred=0.0, seed=2, empty_pairs=(7, 3), lane1_start=12)


def case_backpressure():
    rng = random.Random(3)
    stimulus = Stimulus()
    width, height = 64, 20
    stimulus.configure(base_qp=34, tree_strength=96, activity_strength=88, frame_mean=2100,
                       dead_zone=2, qp_min=4, qp_max=51, frame_width=width, frame_height=height)
    mixer = Mixer(rng, stimulus)
    for index in range(2):
        lane0 = lane_pass_records(0, random_groups(
            rng, width, height, make=lambda x, y: cost_fields(rng, 0.5)))
        costs = lane_costs(lane0, width, height)
        lane1 = lane_pass_records(1, random_groups(
            rng, width, height, make=lambda x, y: cost_fields(rng, 0.5, propagate=costs[(x, y)])))
        mixer.add(1, keyed(lane0, index * height))
        mixer.add(2, keyed(lane1, index * height))
    mixer.add(MAPPER_DEST, random_mapper_frame(rng, width, height))
    mixer.lag = 9
    mixer.rate[MAPPER_DEST] = 0.4
    mixer.single = 0.05
    mixer.run()
    return stimulus, {}


CORE_RESET_CONFIG = dict(base_qp=28, tree_strength=100, activity_strength=70, frame_mean=1200,
                         dead_zone=1, qp_min=10, qp_max=48, frame_width=36, frame_height=12)


def core_reset_traffic(rng, stimulus, passes):
    width, height = CORE_RESET_CONFIG['frame_width'], CORE_RESET_CONFIG['frame_height']
    mixer = Mixer(rng, stimulus)
    for index in range(passes):
        for lane in (0, 1):
            records = lane_pass_records(lane, random_groups(
                rng, width, height, make=lambda x, y: cost_fields(rng, 0.5)))
            mixer.add(LANE_DEST[lane], keyed(records, index * height))
    mixer.add(MAPPER_DEST, random_mapper_frame(rng, width, height))
    mixer.lag = 4
    mixer.rate[MAPPER_DEST] = 0.35
    mixer.run()


def case_core_reset_a():
    rng = random.Random(4)
    stimulus = Stimulus()
    stimulus.configure(**CORE_RESET_CONFIG)
    core_reset_traffic(rng, stimulus, 2)
    return stimulus, {}


def case_core_reset_b():
    rng = random.Random(5)
    stimulus = Stimulus()
    core_reset_traffic(rng, stimulus, 2)
    registers = dict(model.reset_registers(), **CORE_RESET_CONFIG)
    return stimulus, {'registers': registers}


def case_ring_reset():
    rng = random.Random(6)
    stimulus = Stimulus()
    width, height = 40, 16
    stimulus.configure(base_qp=27, tree_strength=96, activity_strength=80, frame_mean=1500,
                       dead_zone=1, qp_min=5, qp_max=45, frame_width=width, frame_height=height,
                       lane_enable=1)

    # lane 1 is disabled, so its records are dropped throughout
    def frames(mixer, lane1_rate):
        mixer.add(1, lane_pass_records(0, random_groups(
            rng, width, height, make=lambda x, y: cost_fields(rng, 0.5))))
        mixer.add(2, lane_pass_records(1, random_groups(
            rng, 8, 4, make=lambda x, y: cost_fields(rng, 0.5))))
        mixer.add(MAPPER_DEST, random_mapper_frame(rng, width, height))
        mixer.rate.update({1: 1.0, 2: lane1_rate, 3: 0.9})

    mixer = Mixer(rng, stimulus)
    frames(mixer, 0.03)
    mixer.run(beats=100)

    # The next frames' mean, written mid-frame, makes the number of writes
    # odd, so that the ring's write toggle falls from 1 to 0 in the reset.
    stimulus.write('frame_mean', 1700)
    mixer.run(beats=200)
    stimulus.ring_reset()
    mixer.run(until=lambda: not mixer.queues[1] and not mixer.queues[3])
    mixer.queues[2].clear()

    # frames started after the ring reset keep the written configuration
    frames(mixer, 0.03)
    mixer.run(beats=300)
    mixer.queues[2].clear()

    # this write loads the whole register file: reset values and the new height
    stimulus.write('frame_height', 2)
    mixer.run()

    mixer = Mixer(rng, stimulus)
    for lane in (0, 1):
        mixer.add(LANE_DEST[lane], lane_pass_records(lane, random_groups(
            rng, 480, 2, make=lambda x, y: cost_fields(rng, 0.5))))
    mixer.add(MAPPER_DEST, random_mapper_frame(rng, 480, 2))
    mixer.rate[MAPPER_DEST] = 0.6
    mixer.run()
    return stimulus, {}


def case_ring_config():
    rng = random.Random(7)
    stimulus = Stimulus()
    stimulus.configure(base_qp=30, tree_strength=128, activity_strength=64, frame_mean=2048,
                       dead_zone=0, qp_min=0, qp_max=51, frame_width=24, frame_height=12)

    def lane_records(lane, width, height):
        return lane_pass_records(lane, random_groups(
            rng, width, height, make=lambda x, y: cost_fields(rng, 0.5)))

    def with_duplicates(mixer, spacing=40):
        # Slot 1 repeats slot 0's destination with a record that would end the
        # pass at a new group, so any acceptance of it shows in the results.
        while mixer.pending():
            mixer.run(beats=spacing)
            ready = [d for d in (1, 2, 3) if mixer.ready(d)]
            if not ready:
                continue
            dest = rng.choice(ready)
            record, key = mixer.queues[dest].popleft()
            if dest == 1:
                mixer.progress = key
            decoy = Record(dest=dest, intra=9000, inter=10, mvx=3, mvy=5, propagate=40000,
                           activity=4095, step=1, share=1, last=1)
            stimulus.beat(record, decoy)

    # first frames, with settings for the next ones written mid-frame
    mixer = Mixer(rng, stimulus)
    mixer.add(1, lane_records(0, 24, 12))
    mixer.add(2, lane_records(1, 24, 12))
    mixer.add(MAPPER_DEST, random_mapper_frame(rng, 24, 12))
    mixer.rate[MAPPER_DEST] = 0.8
    mixer.run(beats=20)
    stimulus.configure(base_qp=40, tree_strength=80, dead_zone=2, frame_width=20, frame_height=13)

    # not for this node, read only, unused: all ignored
    stimulus.write('base_qp', 12, node=1)
    stimulus.write_raw(0x80 | 12, 0x12, 0x34)
    stimulus.write_raw(0x80 | 11, 0x00, 0x07)
    with_duplicates(mixer)
    stimulus.idle(20)

    # second frames
    mixer = Mixer(rng, stimulus)
    mixer.add(1, lane_records(0, 20, 13))
    mixer.add(2, lane_records(1, 20, 13))
    mixer.add(MAPPER_DEST, random_mapper_frame(rng, 20, 13))
    mixer.rate[MAPPER_DEST] = 0.5
    with_duplicates(mixer)

    # lane 1 disabled: its records beside a lane 0 pass are dropped
    stimulus.write('lane_enable', 1)
    stimulus.filler(WRITE_MARGIN_BEATS)
    mixer = Mixer(rng, stimulus)
    mixer.add(1, lane_records(0, 20, 13))
    mixer.add(2, lane_records(1, 6, 3))
    mixer.rate[2] = 0.2
    mixer.run()

    # lane 0 disabled
    stimulus.write('lane_enable', 2)
    stimulus.filler(WRITE_MARGIN_BEATS)
    mixer = Mixer(rng, stimulus)
    mixer.add(1, lane_records(0, 6, 3))
    mixer.add(2, lane_records(1, 20, 13))
    mixer.rate[1] = 0.2
    mixer.run()
    stimulus.idle(7)

    # both lanes again
    stimulus.write('lane_enable', 3)
    stimulus.filler(WRITE_MARGIN_BEATS)
    mixer = Mixer(rng, stimulus)
    mixer.add(1, lane_records(0, 20, 13))
    mixer.add(2, lane_records(1, 20, 13))
    mixer.add(MAPPER_DEST, random_mapper_frame(rng, 20, 13))
    mixer.rate[MAPPER_DEST] = 0.5
    with_duplicates(mixer)

    # Three frames in flight. Each unit keeps the values that it took at its
    # own frame or pass start, whatever is written meanwhile.
    settings = [
        dict(base_qp=24, tree_strength=160, activity_strength=40, frame_mean=900,
             dead_zone=1, qp_min=6, qp_max=44, frame_width=24, frame_height=20),
        dict(base_qp=38, tree_strength=60, activity_strength=120, frame_mean=2600,
             dead_zone=3, qp_min=20, qp_max=47, frame_width=20, frame_height=24),
        dict(base_qp=31, tree_strength=200, activity_strength=90, frame_mean=1500,
             dead_zone=0, qp_min=12, qp_max=51, frame_width=28, frame_height=12),
    ]
    sizes = [(config['frame_width'], config['frame_height']) for config in settings]
    stimulus.configure(**settings[0])
    stimulus.filler(WRITE_MARGIN_BEATS)
    mixer = Mixer(rng, stimulus)
    later_passes = {}
    for lane in (0, 1):
        passes = [lane_records(lane, width, height) for width, height in sizes]
        later_passes[LANE_DEST[lane]] = len(passes[1]) + len(passes[2])
        for records in passes:
            mixer.add(LANE_DEST[lane], records)
    mixer.add(MAPPER_DEST, random_mapper_frame(rng, *sizes[0]))

    def mapper_left():
        return len(mixer.queues[MAPPER_DEST])

    # mapper halfway through frame N and both lanes mid-pass when the
    # settings of the next frames are written
    mixer.rate[MAPPER_DEST] = 1.0
    half = mapper_left() // 2
    mixer.run(until=lambda: mapper_left() <= half)
    stimulus.configure(**settings[1])

    # both lanes end their pass and start the next at the new size while the
    # mapper is still in frame N
    mixer.rate[MAPPER_DEST] = 0.02
    mixer.run(until=lambda: all(len(mixer.queues[dest]) <= count - 40 for dest, count in later_passes.items()))

    # The mapper finishes frame N, starts N + 1 with the new values, and is
    # mid-frame when the third settings are written, with both lanes mid-pass.
    mixer.add(MAPPER_DEST, random_mapper_frame(rng, *sizes[1]))
    mixer.rate.update({1: 0.1, 2: 0.1, 3: 1.0})
    frame = sizes[1][0] * sizes[1][1]
    mixer.run(until=lambda: mapper_left() <= frame - 20)
    stimulus.configure(**settings[2])

    # the mapper starts N + 2 with the third values while the lanes stay in
    # their pass at the second size, and then the lanes start at the third
    mixer.add(MAPPER_DEST, random_mapper_frame(rng, *sizes[2]))
    frame = sizes[2][0] * sizes[2][1]
    mixer.run(until=lambda: mapper_left() <= frame // 2)
    mixer.rate.update({1: 1.0, 2: 1.0, 3: 0.3})
    mixer.run()
    return stimulus, {'duplicates': True}


def fields(intra=3000, inter=1000, mvx=0, mvy=0, weight=0, share=1, propagate=5000, activity=0):
    return dict(intra=intra, inter=inter, mvx=mvx, mvy=mvy, weight=weight, share=share,
                propagate=propagate, activity=activity)


def crafted_groups(rng, width, height, special, make):
    groups = Groups(width)
    for y in range(height):
        for x in range(width):
            if (x, y) in special:
                groups.append((x, y, special[(x, y)]))
            elif rng.random() < 0.95 or (x, y) == (0, 0):
                groups.append((x, y, [make(x, y) for _ in range(1 + (rng.random() < 0.1))]))
    return groups


REACH_MVY = (-256, -255, -193, 192, 255)


def case_edges():
    rng = random.Random(8)
    stimulus = Stimulus()
    width, height = 40, 13
    stimulus.configure(frame_width=width, frame_height=height)
    saturating = fields(intra=16383, inter=0, propagate=65535)
    special = {
        (0, 0): [fields(mvx=-1024, mvy=-256), fields(intra=0, mvx=-5, mvy=-3, propagate=65535),
                 fields(intra=1, inter=0, propagate=65535)],
        (1, 0): [fields(mvx=-40, mvy=-40)],
        (39, 0): [fields(mvx=7, mvy=-1), fields(mvx=1023)],
        (0, 12): [fields(mvx=-3, mvy=5), fields(mvx=-1024, mvy=255)],
        (39, 12): [fields(mvx=9, mvy=9), saturating, saturating, saturating],
        (5, 6): [fields(mvy=-256)],
        (6, 6): [fields(mvx=5, mvy=-193)],
        (7, 6): [fields(mvy=-192)],
        (8, 6): [fields(mvx=5, mvy=191)],
        (9, 6): [fields(mvy=192)],
        (10, 6): [fields(mvx=5, mvy=255)],
        (35, 6): [fields(mvx=-1024)],
        (2, 7): [fields(mvx=1023)],
        (20, 7): [fields(mvx=-1024, mvy=-192)],
        (21, 7): [fields(mvx=1023, mvy=192)],
        (15, 3): [fields(intra=500, inter=900)],
        (16, 3): [fields(intra=0, inter=0, propagate=65535, mvx=16, mvy=16)],
        (17, 3): [fields(intra=1, inter=0, propagate=65535, mvx=16, mvy=16)],
        (20, 8): [fields(intra=12000, inter=0, propagate=40000)] * 3,
        (22, 9): [saturating],
    }

    # every vertical extreme, each with both horizontal extremes and a small
    # vector, on the first, a middle and the last rows and columns
    reach = {}
    for y in (0, height // 2, height - 1):
        for x in (0, width // 2, width - 1):
            reach[(x, y)] = [fields(mvx=mvx, mvy=mvy, propagate=rng.randrange(65536))
                             for mvy in REACH_MVY for mvx in (-1024, 1023, rng.randint(-40, 40))]
    for group, items in reach.items():
        special[group] = special.get(group, []) + items

    lane0 = lane_pass_records(0, crafted_groups(
        rng, width, height, special, lambda x, y: cost_fields(rng, 0.5)))

    def extreme(x, y):
        values = cost_fields(rng, 0.5, horizontal=1024)
        values['mvy'] = rng.randint(-256, 255)
        if rng.random() < 0.2:
            values['intra'] = rng.choice([0, 1, 2, 16383])
        if rng.random() < 0.3:
            values['propagate'] = 65535
        return values

    lane1 = lane_pass_records(1, crafted_groups(rng, width, height, reach, extreme))
    mixer = Mixer(rng, stimulus)
    mixer.add(1, lane0)
    mixer.add(2, lane1)
    mixer.run()

    # The reciprocal at the mantissas whose Newton products lie nearest below
    # a truncation step. Each amount lands whole in a group of its own, and a
    # sum of 65,535 makes a step of one in the reciprocal change the amount.
    groups = Groups(width)
    for index, intra in enumerate(near_truncation_mantissas()):
        groups.append((index % width, index // width,
                       [fields(intra=intra, inter=0, propagate=65535 - intra, activity=rng.randrange(4096))]))
    mixer = Mixer(rng, stimulus)
    for lane in (0, 1):
        mixer.add(LANE_DEST[lane], lane_pass_records(lane, groups))
    mixer.run()
    return stimulus, {}


def near_truncation_mantissas(reciprocal_count=48, estimate_count=16):
    """Mantissas (intra values with bit 13 set) nearest below the truncation
    of r0 x e by 16 bits and of 2^30 - xm x r0 by 13 bits."""
    reciprocal = []
    estimate = []
    for xm in range(1 << 13, 1 << 14):
        r0 = model.SEED[(xm >> 7) & 63]
        error = (1 << 30) - xm * r0
        reciprocal.append((~(r0 * (error >> 13)) & 0xFFFF, xm))
        estimate.append((~error & 0x1FFF, xm))
    chosen = [xm for _, xm in sorted(reciprocal)[:reciprocal_count]]
    chosen += [xm for _, xm in sorted(estimate) if xm not in chosen][:estimate_count]
    return chosen


TIES = [sign * (256 * n + 128) for n in range(8) for sign in (1, -1)]
NEAR_TIES = [127, 129, -127, -129, 383, 385, -383, -385]
LOG_EDGES = [(0, 65535), (1, 65535), (1500, 65535), (1, 65534), (2, 65535), (2, 65534),
             (0, 0), (1, 0), (16383, 65535), (16383, 0), (65535 - 1000, 1000), (1000, 64536)]
NEAR_TIE_FRAMES = 4


def near_tie_config(rng):
    return dict(base_qp=rng.randint(14, 40), tree_strength=rng.randint(1, 255),
                activity_strength=rng.randint(1, 255), frame_mean=rng.randrange(4096),
                dead_zone=rng.choice([0, 0, 1]), qp_min=0, qp_max=51, frame_width=20, frame_height=16)


def near_tie_items(rng, config, count):
    """Groups whose raw offset lies a random power of two (1 to 512, either
    side) from a rounding tie, as near as the activity's steps allow, so that
    the low bits of both products decide the QP."""
    mean = config['frame_mean']
    gain = config['activity_strength']
    tree = config['tree_strength']
    items = []
    for _ in range(count):
        target = rng.choice((1, -1)) << rng.randrange(10)
        best = None
        for _ in range(40):
            intra = log_uniform(rng, 1, 16383)
            propagate = log_uniform(rng, 1, 65535) if rng.random() < 0.9 else 0
            d = model.tree_delta(intra, propagate)
            tie = 16384 * rng.randint(-12, 11) + 8192
            activity = mean + round((tie + target + tree * d) / gain)
            if not 0 <= activity < 4096:
                continue
            miss = abs(gain * (activity - mean) - tree * d - tie - target)
            if best is None or miss < best[0]:
                best = (miss, intra, propagate, activity)
        if best is None:
            items.append((log_uniform(rng, 1, 16383), log_uniform(rng, 1, 65535), rng.randrange(4096)))
        else:
            items.append(best[1:])
    return items


def case_mapper():
    rng = random.Random(9)
    stimulus = Stimulus()

    frame1 = dict(base_qp=32, tree_strength=0, activity_strength=64, frame_mean=2048,
                  dead_zone=0, qp_min=0, qp_max=51, frame_width=27, frame_height=13)
    frame2 = dict(base_qp=30, dead_zone=2, frame_width=26, frame_height=14)
    frame3 = dict(base_qp=45, activity_strength=255, qp_min=36, dead_zone=0,
                  frame_width=25, frame_height=15)
    frame4 = dict(base_qp=32, tree_strength=64, activity_strength=64, frame_mean=1024,
                  dead_zone=1, qp_min=0, frame_width=23, frame_height=17)
    frame5 = dict(base_qp=26, tree_strength=128, activity_strength=32, frame_mean=0,
                  dead_zone=3, frame_width=8, frame_height=6)

    def random_item():
        return (log_uniform(rng, 1, 16383), log_uniform(rng, 1, 65535), rng.randrange(4096))

    # ties and near ties of the activity term alone, last group at +8 steps
    items1 = []
    for index in range(27 * 13 - 1):
        pick = index % 3
        activity = rng.randrange(4096)
        if pick == 0:
            activity = 2048 + TIES[(index // 3) % len(TIES)]
        elif pick == 1:
            activity = 2048 + NEAR_TIES[(index // 3) % len(NEAR_TIES)]
        items1.append((rng.randrange(1 << 14), rng.randrange(1 << 16), activity))
    items1.append((100, 100, 4095))

    # dead zone: each candidate lies 0 to 3 steps from its prediction
    config2 = dict(frame1, **frame2)
    items2 = []
    qps = {}
    previous = config2['base_qp']
    for index, (x, y) in enumerate(model.zscan_order(26, 14)):
        pred = model.predicted_qp(qps, x, y, previous)
        distance = 2 if index == 0 else rng.choice([0, 1, 2, 2, 3, 3, -1, -2, -2, -3, -3])
        offset = pred + distance - config2['base_qp']
        if not -8 <= offset <= 7:
            offset = pred - distance - config2['base_qp']
        activity = 2048 + 256 * offset
        intra = rng.randrange(1 << 14)
        items2.append((intra, 0, activity))
        qp = model.final_qp(model.candidate_qp(intra, 0, activity, config2), pred, config2)
        qps[(x, y)] = qp
        previous = qp

    # offsets beyond +-12 against the QP range
    items3 = [(rng.randrange(1, 1 << 14), rng.randrange(1 << 16), rng.randrange(4096))
              for _ in range(25 * 15)]
    items3[0] = (500, 0, 2048 + 770)
    items3[1] = (500, 0, 2048 + 830)
    items3[2] = (500, 0, 2048 - 770)

    # logarithm edges and ties of the tree term
    config4 = {**config2, **frame3, **frame4}
    items4 = []
    for index in range(23 * 17):
        intra, propagate, activity = random_item()
        if index < 3 * len(LOG_EDGES):
            intra, propagate = LOG_EDGES[index % len(LOG_EDGES)]
            if model.tree_delta(intra, propagate) == 4095:
                # Here a d of 4096 in place of 4095 moves the offset by one
                # step, so an unsaturated difference shows in the QP.
                activity = config4['frame_mean'] + 4224 - 256 * rng.randint(5, 12)
        elif index % 5 == 0:
            d = model.tree_delta(intra, propagate)
            activity = config4['frame_mean'] + d + 128 + 256 * rng.randint(-4, 4)
            if not 0 <= activity < 4096:
                activity = rng.randrange(4096)
        items4.append((intra, propagate, activity))

    # ties with both terms at 2.0 and 0.5
    config5 = dict(config4, **frame5)
    items5 = []
    for index in range(8 * 6):
        intra, propagate, activity = random_item()
        if index % 4 == 1:
            d = model.tree_delta(intra, propagate)
            activity = 4 * d + 256 + 512 * rng.randint(-2, 2)
            if not 0 <= activity < 4096:
                activity = 4 * d - 256 if 4 * d >= 256 else rng.randrange(4096)
        items5.append((intra, propagate, activity))
    items6 = [random_item() for _ in range(8 * 6)]

    stimulus.configure(**frame1)
    frames = [(items1, frame2), (items2, frame3), (items3, frame4), (items4, frame5),
              (items5, {}), (items6, {})]
    for items, following in frames:
        for index, record in enumerate(mapper_records(items)):
            slots = [record, None] if rng.random() < 0.5 else [None, record]
            stimulus.beat(*slots)
            if index == 0:
                stimulus.configure(**following)

    # near ties under random strengths, frame means and base QPs
    configs = [near_tie_config(rng) for _ in range(NEAR_TIE_FRAMES)]
    stimulus.configure(**configs[0])
    stimulus.filler(WRITE_MARGIN_BEATS)
    for number, config in enumerate(configs):
        items = near_tie_items(rng, config, config['frame_width'] * config['frame_height'])
        for index, record in enumerate(mapper_records(items)):
            slots = [record, None] if rng.random() < 0.5 else [None, record]
            stimulus.beat(*slots)
            if index == 0 and number + 1 < len(configs):
                stimulus.configure(**configs[number + 1])

    # Slice QP below and above the QP range. The first group's candidate
    # equals the slice QP, so the dead zone takes the clipped prediction.
    for base_qp, qp_min, qp_max in ((20, 24, 30), (45, 30, 40)):
        stimulus.configure(base_qp=base_qp, tree_strength=0, activity_strength=64, frame_mean=2048,
                           dead_zone=3, qp_min=qp_min, qp_max=qp_max, frame_width=4, frame_height=4)
        stimulus.filler(WRITE_MARGIN_BEATS)
        items = [(1000, 0, 2048)] + [random_item() for _ in range(15)]
        for record in mapper_records(items):
            stimulus.beat(record)
    return stimulus, {}


def case_multiref():
    rng = random.Random(10)
    stimulus = Stimulus()
    width, height = 40, 12
    stimulus.configure(frame_width=width, frame_height=height)

    # Reference 0 is used by three source frames, the second bi-predicted from
    # references 0 and 1. Reference 1 also takes a fourth, uni-predicted frame.
    groups0 = Groups(width)
    groups1 = Groups(width)
    for y in range(height):
        for x in range(width):
            first = cost_fields(rng, 0.0)
            second = cost_fields(rng, 1.0)
            third = cost_fields(rng, 0.0)
            other = dict(second, share=1 - second['share'],
                         mvx=rng.randint(-64, 64), mvy=rng.randint(-64, 64))
            fourth = cost_fields(rng, 0.0)
            present = [rng.random() < p for p in (0.9, 0.8, 0.9, 0.9)]
            if (x, y) == (0, 0):
                present = [True] * 4
            chosen0 = [f for f, p in zip((first, second, third), present) if p]
            chosen1 = [f for f, p in zip((other, fourth), present[1:4:2]) if p]
            if chosen0:
                groups0.append((x, y, chosen0))
            if chosen1:
                groups1.append((x, y, chosen1))
    mixer = Mixer(rng, stimulus)
    mixer.add(1, lane_pass_records(0, groups0))
    mixer.add(2, lane_pass_records(1, groups1))
    mixer.run()
    return stimulus, {}


def forwarding_groups(rng, width, height, vertical):
    groups = Groups(width)
    shared = None
    for y in range(height):
        for x in range(width):
            draw = rng.random()
            if draw < 0.04 and (x, y) != (0, 0):
                continue
            if rng.random() < 0.2:
                shared = (rng.randint(-20, 20), rng.randint(-vertical, vertical))
            values = cost_fields(rng, 0.5)
            values['mvx'], values['mvy'] = shared or (0, 0)
            count = rng.randint(8, 25) if draw > 0.95 else 1
            group = []
            for _ in range(count):
                item = dict(values)
                item['propagate'] = rng.randrange(3000)
                group.append(item)
            groups.append((x, y, group))
    return groups


def use_step_three(rng, records):
    # step 3 is taken as 0
    for record, _ in records[1:]:
        if record.step == 0 and rng.random() < 0.3:
            record.step = 3


def pass_position(records, width):
    x, y = 0, 0
    for record, _ in records:
        if record.step == 1:
            x, y = next_position((x, y), width)
        elif record.step == 2:
            x, y = record.intra & 0x1FF, record.inter & 0x1FF
    return x, y


JUMP_SOURCES = ('first', 'last', 'middle')
# Sixteen vectors that reach every row from eight above to eight below,
# the last two through +255
SPREAD_MVY = list(range(-256, 224, 32)) + [255]


def jump_column(kind, width):
    return {'first': 0, 'middle': width // 2, 'last': width - 1}[kind]


def landing_column(kind, width, rng):
    """Where a jump lands so that the records after it lead to the next
    jump's source column."""
    if kind == 'first':
        return 0
    if kind == 'last' and rng.random() < 0.5:
        return width - 1
    return jump_column(kind, width) - len(SPREAD_MVY)


def far_jump_records(rng, lane, width, height, start, plan):
    """One pass of jumps over 1 to 16 rows, as (distance, source column kind).

    The pass jumps start rows down right after its first record. Before each
    planned jump the source row writes every row from eight above to eight
    below, so whichever word the target row reuses holds a sum. The first
    records after a jump reach eight rows up and down with the widest
    horizontal vectors. The pass ends with a jump that carries last.
    """
    def values(mvx, mvy):
        return dict(cost_fields(rng, 0.5), mvx=mvx, mvy=mvy)

    groups = Groups(width)
    groups.append((0, 0, [values(0, 0)]))
    x, y = landing_column(plan[0][1], width, rng), start
    for number, (distance, kind) in enumerate(plan):
        groups.append((x, y, [values(-1024, 0), values(1023, 255), values(rng.choice((-1024, 1023)), -256)]))
        source = jump_column(kind, width)
        spread = [values(rng.randint(-40, 40), mvy) for mvy in SPREAD_MVY]
        rng.shuffle(spread)
        if source == x:
            groups[-1][2].extend(spread)
        else:
            assert source - x == len(spread)
            for index, item in enumerate(spread):
                groups.append((x + 1 + index, y, [item]))
        following = plan[number + 1][1] if number + 1 < len(plan) else 'middle'
        x, y = landing_column(following, width, rng), y + distance
        assert y < height
    groups.append((x, y, [values(-1024, 0), values(1023, 255), values(1023, -256)]))

    records = lane_pass_records(lane, groups)
    records[-1][0].last = 0
    target = min(height - 1, y + 16)
    records.append((Record(dest=LANE_DEST[lane], step=2, intra=jump_column('middle', width), inter=target,
                           last=1), target))
    return records


def far_jump_part(rng, stimulus, width, height, plans):
    """Both lanes at full rate, one pass each per pair of plans."""
    stimulus.configure(frame_width=width, frame_height=height)
    stimulus.filler(WRITE_MARGIN_BEATS)
    mixer = Mixer(rng, stimulus)
    for plan0, plan1 in plans:
        for lane, plan in ((0, plan0), (1, plan1)):
            start = rng.randint(1, height - 17 - sum(distance for distance, _ in plan))
            mixer.add(LANE_DEST[lane], far_jump_records(rng, lane, width, height, start, plan))
    mixer.run()


def row_jump_records(rng, lane, width, height, row):
    """One pass of jumps along a row and down rows that land against the
    oldest undrained word of each parity.

    Rows row - 8 to row - 1 get records in word 11. The pass then jumps from
    (43, row) to (400, row), and the records there reach (435, row + 8) in
    word 27. In a 480-wide frame that word shares its address with word 11
    of row - 8, which stays undrained until the lane passes column 224 of
    row. The same follows on row + 1. On row + 2 the pass jumps into the last
    three columns, whose records reach the last word of row + 10 while word 13
    of row - 6 at its address may still be undrained. Jumps of one to three
    rows follow.
    """
    def values(mvx, mvy):
        return dict(cost_fields(rng, 0.5), mvx=mvx, mvy=mvy)

    def reach(x, y, count=4):
        return [(x + index, y, [values(1023, 255)]) for index in range(count)]

    groups = Groups(width)
    groups.append((0, 0, [values(0, 0)]))
    for y in range(row - 8, row):
        for x in (176, 183, 190, 214):
            groups.append((x, y, [values(rng.randint(-8, 8), rng.randint(-8, 8))]))

    # along the row, both parities
    for y in (row, row + 1):
        groups += [(x, y, [values(rng.randint(-40, 40), rng.randint(-256, 255))]) for x in range(40, 44)]
        groups += reach(400, y)

    # into the last three columns, where the rest of the row still reaches the
    # end of row + 10 and its address is word 13 of row - 6
    groups += [(x, row + 2, [values(rng.randint(-40, 40), rng.randint(-8, 8))]) for x in range(40, 44)]
    groups += [(x, row + 2, [values(0, 255), values(16, 240)]) for x in (width - 2, width - 1)]

    # down rows
    groups.append((430, row + 3, [values(1023, 255), values(-1024, 255), values(1023, -256)]))
    groups += reach(100, row + 5)
    groups.append((width - 2, row + 8, [values(1023, 255), values(0, -256)]))
    groups += reach(0, row + 9, 2)
    groups.append((width - 1, height - 1, [values(-1024, -256)]))
    return lane_pass_records(lane, groups)


# Window limit with the prop port stalled

STALL_HEADS = (4, 4)
WINDOW_PASSES = [(0, 112), (1, 352), (0, 224), (1, 64), (0, 480), (1, 464)]


def window_targets(width):
    """Jump targets of a pass that meets the window limit while the prop port
    is stalled.

    The pass lands where both row parities have at least four finished words,
    so that the words which the stalled port still takes come from both
    streams. It goes on row by row, and word by word from the row before the
    limit. With four words of each parity drained, the first target that the
    window refuses comes last but three, and a word more or less of drain
    moves it by one target at most.
    """
    import lane_schedule

    count = model.stride(width)
    landing = (96, 9) if width >= 100 else (0, 10)
    words = [(16 * c, y) for y in range(landing[1], 270) for c in range(count)
             if (y, 16 * c) >= (landing[1], landing[0])]

    def refused(target, heads):
        row, column, wrapped = lane_schedule.ahead(*target, width)
        return not lane_schedule.safe(heads, width, row, column, wrapped)

    limit = next(index for index, target in enumerate(words) if refused(target, STALL_HEADS))
    near = words[limit][1] - 1
    path = [target for target in words[:limit]
            if target[1] == landing[1] or target[0] == 0 or target[1] >= near]
    path += words[limit:limit + 4]

    # The first targets pass the window before any word has drained, so the
    # drains may come at any time in them.
    assert len(path) > 12 and not any(refused(target, (0, 0)) for target in path[:8])
    return path


def window_fields(rng):
    values = cost_fields(rng, 0.5)
    values['inter'] = int(values['intra'] * rng.uniform(0.2, 0.8))
    values['mvx'] = rng.randint(700, 1023)
    values['mvy'] = rng.randint(160, 255)
    return values


def window_part(rng, stimulus):
    """One pass at a time, each against the start of the window for its stride.
    A looser start lets records write over words not yet drained, and a
    tighter one holds the stream early."""
    for lane, width in WINDOW_PASSES:
        path = window_targets(width)
        height = min(path[-1][1] + 10, 270)
        dest = LANE_DEST[lane]
        records = [Record(dest=dest, step=0, **window_fields(rng))]
        for x, y in path:
            records.append(Record(dest=dest, step=2, intra=x, inter=y))
            records.append(Record(dest=dest, step=0, **window_fields(rng)))
        records[-1].last = 1
        stimulus.configure(frame_width=width, frame_height=height)
        stimulus.filler(WRITE_MARGIN_BEATS)
        stimulus.stall(lane)
        for record in records:
            stimulus.beat(*((record, None) if rng.random() < 0.5 else (None, record)))


def case_forwarding():
    rng = random.Random(11)
    stimulus = Stimulus()
    width, height = 48, 10
    stimulus.configure(frame_width=width, frame_height=height)

    lane0 = lane_pass_records(0, forwarding_groups(rng, width, height, 20))
    lane1 = lane_pass_records(1, forwarding_groups(rng, width, height, 40))

    # double jumps, jumps with bits above [8:0] set, and a jump that ends the pass
    for records, lane in ((lane0, 0), (lane1, 1)):
        jumps = [i for i, (record, _) in enumerate(records) if record.step == 2]
        for i in reversed(jumps[::3]):
            x, y = next_position(pass_position(records[:i], width), width)
            middle = Record(dest=LANE_DEST[lane], step=2, intra=x, inter=y)
            records.insert(i, (middle, y))
        for record, _ in records[1::7]:
            if record.step == 2:
                record.intra |= rng.randrange(32) << 9
                record.inter |= rng.randrange(32) << 9
        records[-1][0].last = 0
        records.append((Record(dest=LANE_DEST[lane], step=2, intra=width - 1, inter=height - 1,
                               last=1), height - 1))
        use_step_three(rng, records)
    mixer = Mixer(rng, stimulus)
    mixer.add(1, lane0)
    mixer.add(2, lane1)
    mixer.run()

    # Far jumps at full width, all sixteen distances over the two lanes, and
    # then every distance from every source column in a narrow frame
    distances0 = [16, 1, 9, 4, 12, 2, 7, 14]
    distances1 = [3, 15, 5, 10, 6, 13, 8, 11]
    far_jump_part(rng, stimulus, 480, 90, [
        ([(d, JUMP_SOURCES[i % 3]) for i, d in enumerate(distances0)],
         [(d, JUMP_SOURCES[(i + 1) % 3]) for i, d in enumerate(distances1)])])
    plans = []
    for _ in range(2):
        couples = [((d, kind), (17 - d, kind)) for d in range(1, 9) for kind in JUMP_SOURCES]
        rng.shuffle(couples)
        for half in (couples[:12], couples[12:]):
            plan = [item for couple in half for item in couple]
            rng.shuffle(plan)

            # A one-row jump from the last column to the first is a step 1.
            while any(item == (1, 'last') and following[1] == 'first' for item, following in zip(plan, plan[1:])):
                rng.shuffle(plan)
            plans.append(plan)
    far_jump_part(rng, stimulus, 32, 232, [(plans[0], plans[2]), (plans[1], plans[3])])

    # jumps against the oldest undrained word, lane 1 a row lower
    width, height = 480, 32
    stimulus.configure(frame_width=width, frame_height=height)
    stimulus.filler(WRITE_MARGIN_BEATS)
    mixer = Mixer(rng, stimulus)
    for lane in (0, 1):
        mixer.add(LANE_DEST[lane], row_jump_records(rng, lane, width, height, 20 + lane))
    mixer.run()

    # the window limit at six strides, with the prop port stalled
    window_part(rng, stimulus)
    return stimulus, {}


def wide_fields(rng):
    values = cost_fields(rng, 0.5)
    values['mvx'] = rng.randint(-1024, 1023)
    if rng.random() < 0.5:
        values['mvy'] = rng.randint(-256, 255)
    return values


def banded_groups(rng, width, height, bands, make):
    """Groups of the rows in bands only, so that a tall pass stays short."""
    groups = Groups(width)
    for first, last in bands:
        for y in range(first, last + 1):
            for x in range(width):
                if rng.random() < 0.9 or (x, y) == (0, 0):
                    groups.append((x, y, [make(x, y) for _ in range(1 + (rng.random() < 0.1))]))
    return groups


def case_small():
    rng = random.Random(12)
    stimulus = Stimulus()

    # width, height, passes, mapper frames, full vector range
    plan = [(4, 1, 3, 2, False), (4, 2, 2, 0, False), (4, 3, 2, 0, False), (4, 17, 1, 0, False),
            (5, 1, 2, 0, False), (5, 2, 2, 0, False), (5, 3, 2, 2, False), (5, 17, 1, 0, False),
            (4, 30, 2, 0, True), (17, 19, 2, 1, True), (32, 12, 2, 0, True)]
    stimulus.configure(base_qp=33, tree_strength=90, activity_strength=60, frame_mean=1900,
                       dead_zone=1)
    for index, (width, height, passes, mapper_frames, wide) in enumerate(plan):
        stimulus.configure(frame_width=width, frame_height=height)
        if index:
            stimulus.filler(WRITE_MARGIN_BEATS)
        if wide:
            make = lambda x, y: wide_fields(rng)
        else:
            make = lambda x, y: cost_fields(rng, 0.5, horizontal=40)
        mixer = Mixer(rng, stimulus)
        for _ in range(passes):
            for lane in (0, 1):
                groups = random_groups(rng, width, height, double=0.15, skip=0.1, make=make)
                mixer.add(LANE_DEST[lane], lane_pass_records(lane, groups))
        for _ in range(mapper_frames):
            mixer.add(MAPPER_DEST, random_mapper_frame(rng, width, height))
        mixer.rate[MAPPER_DEST] = 0.5
        mixer.run()
        stimulus.idle(rng.randint(1, 40))

    # A 32-wide pass of 270 rows, with records in three bands, takes the
    # circular addresses past 255 at a stride of two words.
    width, height = 32, 270
    stimulus.configure(frame_width=width, frame_height=height)
    stimulus.filler(WRITE_MARGIN_BEATS)
    mixer = Mixer(rng, stimulus)
    for lane in (0, 1):
        groups = banded_groups(rng, width, height, [(0, 2), (126, 129), (258, 269)],
                               lambda x, y: wide_fields(rng))
        mixer.add(LANE_DEST[lane], lane_pass_records(lane, groups))
    mixer.run()
    return stimulus, {}


CASES = {
    'workload': case_workload,
    'unipred': case_unipred,
    'backpressure': case_backpressure,
    'core_reset_a': case_core_reset_a,
    'core_reset_b': case_core_reset_b,
    'ring_reset': case_ring_reset,
    'ring_config': case_ring_config,
    'edges': case_edges,
    'mapper': case_mapper,
    'multiref': case_multiref,
    'forwarding': case_forwarding,
    'small': case_small,
    'sparse': case_sparse,
}


# Files

def hex_lines(bits, entries):
    digits = (bits + 3) // 4
    lines = [f'// generated by {GENERATOR}', f'{len(entries):0{digits}x}']
    lines += [f'{entry:0{digits}x}' for entry in entries]
    return '\n'.join(lines) + '\n'


def read_hex(path):
    lines = [line for line in Path(path).read_text().splitlines() if not line.startswith('//')]
    count = int(lines[0], 16)
    entries = [int(line, 16) for line in lines[1:]]
    assert len(entries) == count
    return entries


def case_files(events, block):
    files = {'stimulus.hex': hex_lines(STIMULUS_BITS, [encode_event(*event) for event in events])}
    for index in range(2):
        lane = block.lanes[index] if index < block.lane_count else model.Lane()
        for name, stream in zip(STREAMS, lane.streams):
            entries = [(number & 0xFF) << 128 | data for number, data in stream]
            files[f'prop{index}_{name}.hex'] = hex_lines(PROP_BITS, entries)
        files[f'parts{index}.hex'] = hex_lines(PARTS_BITS, lane.parts)
    files['qp.hex'] = hex_lines(QP_BITS, [last << 64 | data for last, data in block.mapper.beats])
    files['status.hex'] = hex_lines(STATUS_BITS, [block.dropped])
    return files


def build(names=None):
    """Every case as {name: {file name: text}}."""
    cases = {}
    registers = {}
    for name, function in CASES.items():
        stimulus, options = function()
        block = run(stimulus.events, **options)
        registers[name] = block.registers
        if name == 'core_reset_b':
            assert options['registers'] == registers['core_reset_a']
        cases[name] = case_files(stimulus.events, block)
    return cases


def write(folder):
    for name, files in build().items():
        path = Path(folder) / name
        path.mkdir(parents=True, exist_ok=True)
        for file_name, text in files.items():
            (path / file_name).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    default = Path(__file__).resolve().parent.parent / 'tests' / 'cases'
    parser.add_argument('--out', type=Path, default=default, help='case folder')
    write(parser.parse_args().out)


if __name__ == '__main__':
    main()
