#!/usr/bin/env python3
"""Turn-level schedule of admission, draining and the prop port for two lanes."""

import argparse
import random
from collections import deque
from pathlib import Path

import aqp_model as model
import make_cases
from aqp_model import finished

SHARED_TURN = 30
PROP_WORDS = 8
ENTRY_DELAY = 14
LANES = 2
STALL_LIMIT = 200000
HOLD_TURNS = 64


class ScheduleError(AssertionError):
    pass


# Admission limits

def limits(head, width):
    """Row pair, column word and stride of the newest word that a stream's
    window accepts, D + 255."""
    count = model.stride(width)
    pair, column_word = divmod(head + model.BANK_WORDS - 1, count)
    return pair, column_word, count


def safe(heads, width, row, column, wrapped=False, slack=0):
    """The R, X and full predicate of both streams for a record at
    ahead-position (row, column). After a wrap the rest of the previous row can
    still reach the whole of row R + 1, so only a full row passes there."""
    for parity in (0, 1):
        pair, column_word, count = limits(heads[parity] + slack, width)
        bound_row = 2 * pair - 8 + parity
        full = column_word >= count - 1
        bound_column = max(0, 16 * column_word - 19)
        if row < bound_row:
            continue
        if row == bound_row and (full or column < bound_column):
            continue
        if row == bound_row + 1 and (full or (not wrapped and column < bound_column)):
            continue
        return False
    return True


def ahead(x, y, width):
    wrap = x + 3 >= width
    return (y + 1, 0, True) if wrap else (y, x, False)


# Lane

class Snapshot:
    """Lane state after a slot, as the registered admission terms see it."""

    def __init__(self, lane):
        self.open = lane.open
        self.finishing = lane.finishing
        self.x = lane.x
        self.y = lane.y
        self.heads = tuple(lane.heads)
        self.width = lane.width


class Lane:
    def __init__(self, index):
        self.index = index
        self.open = False
        self.finishing = False
        self.last_slot = None
        self.closing = False
        self.width = 0
        self.height = 0
        self.x = 0
        self.y = 0
        self.heads = [0, 0]
        self.writes = {}
        self.credits = PROP_WORDS
        self.returns = deque()
        self.entries = deque()
        self.records = []
        self.jumps = []
        self.passes = 0
        self.drained = [0, 0]
        self.history = {}

    def rows(self, parity):
        return (self.height + 1 - parity) // 2

    def head_word(self, parity):
        pair, column_word = divmod(self.heads[parity], model.stride(self.width))
        return 2 * pair + parity, column_word

    def exhausted(self, parity):
        return self.head_word(parity)[0] >= self.height

    def due(self, parity, slot):
        if not (self.open or self.finishing) or self.exhausted(parity):
            return False
        if self.finishing and slot >= self.last_slot + 2:
            return True
        row, column_word = self.head_word(parity)
        return finished(row, column_word, self.x, self.y)

    def snapshot(self, slot):
        self.history[slot] = Snapshot(self)
        self.history.pop(slot - 4, None)

    def update(self, slot, words):
        for parity, number in words:
            if number < self.heads[parity]:
                raise ScheduleError(f'lane {self.index} slot {slot}: word {number} of parity {parity} '
                                    f'written after its drain')
            if number - model.BANK_WORDS >= self.heads[parity]:
                raise ScheduleError(f'lane {self.index} slot {slot}: word {number} of parity {parity} '
                                    f'written while word {number - model.BANK_WORDS} is undrained')
            self.writes[(parity, number)] = slot

    def drain(self, slot, cycle):
        """Drains the head word of every due stream and returns True if it did."""
        due = [parity for parity in (0, 1) if self.due(parity, slot)]
        if not due or self.credits == 0:
            return False
        due = due[:self.credits]
        for parity in due:
            number = self.heads[parity]
            written = self.writes.pop((parity, number), None)
            if written is not None and written > slot - 2:
                raise ScheduleError(f'lane {self.index} slot {slot}: word {number} of parity {parity} '
                                    f'drained after a write in slot {written}')
            self.heads[parity] += 1
            self.drained[parity] += 1
        self.credits -= len(due)
        for parity in due:
            self.entries.append([cycle + ENTRY_DELAY, 2])
        self.closing = self.finishing and self.exhausted(0) and self.exhausted(1)
        return True

    def close(self):
        for parity in (0, 1):
            if self.drained[parity] != self.rows(parity) * model.stride(self.width):
                raise ScheduleError(f'lane {self.index}: parity {parity} drained {self.drained[parity]} words')
        if self.writes:
            raise ScheduleError(f'lane {self.index}: {len(self.writes)} written words never drained')
        self.finishing = False
        self.closing = False
        self.heads = [0, 0]
        self.drained = [0, 0]
        self.passes += 1


def written_words(record, x, y, width, height):
    words = set()
    for gx, gy, weight in model.split(x, y, record.mvx, record.mvy):
        if weight and 0 <= gx < width and 0 <= gy < height:
            words.add(model.word_number(gx, gy, width))
    return words


# Prop port

class Port:
    def __init__(self, ready):
        self.ready = ready
        self.current = None
        self.served = 0
        self.beats = 0

    def cycle(self, cycle, lanes):
        if self.current is None:
            waiting = [index for index, lane in enumerate(lanes)
                       if lane.entries and lane.entries[0][0] <= cycle]
            if not waiting:
                return
            index = waiting[0]
            if len(waiting) > 1 and self.served == waiting[0]:
                index = waiting[1]
            self.current = lanes[index]
            self.served = index
        if not self.ready(cycle):
            return
        entry = self.current.entries[0]
        entry[1] -= 1
        self.beats += 1
        if entry[1] == 0:
            self.current.entries.popleft()
            self.current.returns.append(cycle + 1)
            self.current = None


# Schedule

class Schedule:
    """Offers the beats of a stimulus in order and takes them as stat_ready allows.

    slack widens the lane's window check by that many words and jump_check
    turns off the check of jump targets. Both exist only to see the safety
    checks fail.
    """

    def __init__(self, events, registers=None, lanes=LANES, prop_ready=None, input_gaps=None,
                 slack=0, jump_check=True):
        self.events = deque(events)
        self.block = model.Block(lanes, registers)
        self.lanes = [Lane(index) for index in range(lanes)]
        ready = prop_ready or (lambda cycle: True)
        self.stall = None
        self.still = 0
        self.port = Port(lambda cycle: self.stall is None and ready(cycle))
        self.input_gaps = input_gaps
        self.slack = slack
        self.jump_check = jump_check
        self.hold_until = -1
        self.last_boundary = -10
        self.offer_from = 0
        self.turn = 0

    def lane_ok(self, lane, turn):
        past = lane.history.get(turn - 3)
        if past is None:
            return True
        if past.finishing:
            return False
        if lane.last_slot == turn - 2:
            return False
        if not past.open:
            return True
        row, column, wrapped = ahead(past.x, past.y, past.width)
        return safe(past.heads, past.width, row, column, wrapped, self.slack)

    def stat_ready(self, turn):
        if turn % SHARED_TURN == SHARED_TURN - 1:
            return False
        if turn <= self.hold_until or self.last_boundary == turn - 1:
            return False
        enable = self.block.config['lane_enable']
        return all(self.lane_ok(lane, turn) for lane in self.lanes if enable >> lane.index & 1)

    def jump_safe(self, lane, record, turn):
        """The input's check of a jump target against the lane's registered limits."""
        past = lane.history.get(turn - 2)
        if past is not None and past.open:
            width, heads = past.width, past.heads
        else:
            width = lane.width if lane.open else self.block.config['frame_width']
            heads = (0, 0)
        target_x = record.intra & 0x1FF
        target_y = record.inter & 0x1FF
        wrap = target_x >= width - 3
        row, column = (target_y + 1, 0) if wrap else (target_y, target_x)
        return safe(heads, width, row, column, wrap, self.slack)

    def next_beat(self, cycle):
        """Applies ring events up to the next beat and returns it, if it may be offered."""
        while self.events:
            kind, payload = self.events[0]
            if kind == 'beat':
                if cycle < self.offer_from:
                    return None
                return payload
            if kind == 'stall':
                if any(lane.open or lane.finishing or lane.entries or lane.credits != PROP_WORDS
                       for lane in self.lanes):
                    return None
                self.stall = (payload, len(self.lanes[payload].records))
                self.still = 0
            self.events.popleft()
            if kind == 'write':
                self.block.ring_command(*payload)
            elif kind == 'ring_reset':
                self.block.ring_reset()
            elif kind == 'idle':
                self.offer_from = max(self.offer_from, cycle) + payload
        return None

    def accept(self, payload, turn):
        """Routes one beat through the functional model and returns the lane records."""
        before = [len(lane.parts) for lane in self.block.lanes]
        records = model.unpack_beat(payload)
        self.block.beat(payload)
        taken = {}
        for index, functional in enumerate(self.block.lanes):
            if len(functional.parts) == before[index]:
                continue
            record = next(r for r in records if r.dest == index + 1)
            taken[index] = (record, functional.x, functional.y, functional.width, functional.height)
        return taken

    def slot(self, lane, turn, taken):
        cycle = 2 * turn
        while lane.returns and lane.returns[0] <= cycle + 1:
            lane.returns.popleft()
            lane.credits += 1

        # The pass closes in the slot after its last drain, as the finishing flag clears.
        if lane.closing:
            if lane.index in taken:
                raise ScheduleError(f'lane {lane.index} slot {turn}: record taken while its pass ends')
            lane.close()
            lane.snapshot(turn)
            return

        item = taken.get(lane.index)
        record = item[0] if item else None
        if record is None or record.step == 2:
            lane.drain(turn, cycle)
        if item:
            record, x, y, width, height = item
            if not lane.open:
                lane.open = True
                lane.width = width
                lane.height = height
                lane.heads = [0, 0]
            if record.step != 2:
                lane.update(turn, written_words(record, x, y, width, height))
            lane.x, lane.y = x, y
            if record.step == 2:
                lane.jumps.append((len(lane.records), x, y))
            lane.records.append((turn, record.step))
            if record.last:
                lane.open = False
                lane.finishing = True
                lane.last_slot = turn
        lane.snapshot(turn)

    def run(self):
        idle = 0
        while self.events or any(lane.open or lane.finishing or lane.entries for lane in self.lanes):
            turn = self.turn
            cycle = 2 * turn
            for offset in (0, 1):
                self.port.cycle(cycle + offset, self.lanes)

            taken = {}
            payload = self.next_beat(cycle)
            gap = self.input_gaps and self.input_gaps(turn)
            if payload is not None and not gap and self.stat_ready(turn):
                self.events.popleft()
                taken = self.accept(payload, turn)
                idle = 0
                self.still = 0
            else:
                if payload is not None:
                    self.still += 1
                idle += 1
                if idle > STALL_LIMIT:
                    raise ScheduleError(f'no beat taken for {STALL_LIMIT} turns from turn {turn - idle}')

            # input holds after a jump beyond the window and after a last
            for index, (record, *_) in taken.items():
                lane = self.lanes[index]
                if self.jump_check and record.step == 2 and not self.jump_safe(lane, record, turn):
                    self.hold_until = max(self.hold_until, turn + 2)
                if record.last:
                    self.last_boundary = turn

            for lane in self.lanes:
                self.slot(lane, turn, taken)
            self.turn += 1

            # A stalled prop port opens once the stream has stood still. The lane
            # must have stopped right after the first jump that its window refuses.
            if self.stall is not None and self.still >= HOLD_TURNS:
                self.check_hold(turn, *self.stall)
                self.stall = None
        return self

    def check_hold(self, turn, index, start):
        lane = self.lanes[index]
        jumps = [(number, x, y) for number, x, y in lane.jumps if number >= start]
        if not jumps or jumps[-1][0] != len(lane.records) - 1:
            raise ScheduleError(f'lane {index} held the stream at turn {turn} after a record that is not a jump')
        for number, x, y in jumps:
            row, column, wrapped = ahead(x, y, lane.width)
            allowed = safe(lane.heads, lane.width, row, column, wrapped)
            if allowed == (number == jumps[-1][0]):
                raise ScheduleError(f'lane {index} held the stream at turn {turn} after record {len(lane.records) - 1}, '
                                    f'and the window {"allows" if allowed else "refuses"} its jump to ({x}, {y})')

    def rates(self):
        """Each lane's accepted records per two cycles over the turns in which both lanes take records."""
        turns = [[turn for turn, _ in lane.records] for lane in self.lanes]
        if any(len(found) < 2 for found in turns):
            raise ScheduleError('the rate needs records on both lanes')
        start = max(found[0] for found in turns)
        stop = min(found[-1] for found in turns)
        if stop - start < 500:
            raise ScheduleError(f'the lanes overlap for only {stop - start} turns')
        return [sum(start <= turn < stop for turn in found) / (stop - start) for found in turns]


# Stimulus

CASES = Path(__file__).resolve().parent.parent / 'tests' / 'cases'


def case_events(name):
    entries = make_cases.read_hex(CASES / name / 'stimulus.hex')
    return [make_cases.decode_entry(entry) for entry in entries]


def case_options(name):
    """Schedule options of a committed case: core_reset_b starts from core_reset_a's registers."""
    if name != 'core_reset_b':
        return {}
    return {'registers': make_cases.run(case_events('core_reset_a')).registers}


def pass_stimulus(width, height, sparse, seed=1):
    """One pass on each lane, lane 1 started twelve rows behind, about 1% of
    beats with a mapper record. A sparse pass has about 30% of its groups in
    intra regions and one empty row pair, lane 0's after lane 1 has started
    and lane 1's early in its pass."""
    rng = random.Random(seed)
    stimulus = make_cases.Stimulus()
    stimulus.configure(frame_width=width, frame_height=height)
    empty_pairs = (max(7, height // 4), 3)

    def groups(lane):
        make = lambda x, y: make_cases.cost_fields(rng, 0.5)
        if sparse:
            return make_cases.intra_region_groups(rng, width, height, make, empty_pairs[lane])
        found = make_cases.random_groups(rng, width, height, skip=0.004, make=make, longest_skip=4)
        return make_cases.drop_row_ends(rng, found, rng.sample(range(2, height - 1), 2))

    mixer = make_cases.Mixer(rng, stimulus)
    mixer.add(1, make_cases.lane_pass_records(0, groups(0)))
    mixer.run(until=lambda: mixer.progress >= 12)
    mixer.add(2, make_cases.lane_pass_records(1, groups(1)))
    mixer.add(make_cases.MAPPER_DEST, make_cases.random_mapper_frame(rng, width, height))
    mixer.rate[make_cases.MAPPER_DEST] = 0.01
    mixer.run(until=lambda: not mixer.queues[1] and not mixer.queues[2])
    return stimulus.events


class Unlimited(Schedule):
    """Takes every beat except at shared drain turns, for the rate that the stimulus allows."""

    def stat_ready(self, turn):
        return turn % SHARED_TURN != SHARED_TURN - 1

    def slot(self, lane, turn, taken):
        lane.records += [(turn, item[0].step) for index, item in taken.items() if index == lane.index]


RATE_CASES = ('workload', 'unipred', 'sparse')
RATE_PASSES = [(480, 48), (32, 270), (17, 270), (4, 270)]


def rate_table():
    """(stream, lane 0 rate, lane 1 rate, lane 0 ceiling, lane 1 ceiling)."""
    streams = [(f'case {name}', case_events(name)) for name in RATE_CASES]
    for width, height in RATE_PASSES:
        for sparse in (False, True):
            kind = 'sparse' if sparse else 'dense'
            streams.append((f'{kind} W={width} H={height}', pass_stimulus(width, height, sparse)))
    rows = []
    for name, events in streams:
        rates = Schedule(events).run().rates()
        ceilings = Unlimited(events).run().rates()
        rows.append((name, *rates, *ceilings))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.parse_args()
    print(f'{"stream":<24} {"lane 0":>8} {"lane 1":>8} {"stimulus 0":>11} {"stimulus 1":>11}')
    for name, *rates in rate_table():
        print(f'{name:<24} ' + ' '.join(f'{100 * rate:{8 if index < 2 else 11}.2f}'
                                        for index, rate in enumerate(rates)))


if __name__ == '__main__':
    main()
