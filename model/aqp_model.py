"""Bit-exact reference model of the Dropwort-AQP block."""

from dataclasses import dataclass
from fractions import Fraction

NODE = 0
SATURATION = 65535
BANK_WORDS = 256


# Tables

def seed_entry(index):
    value = Fraction(1 << 16) / (1 + Fraction(2 * index + 1, 128)) + Fraction(1, 2)
    return value.numerator // value.denominator


def log_entry(index):
    # Exact integer form of floor(256 * log2(1 + index/64) + 0.5): the largest n
    # with (64 + index)^512 >= 2^(3072 + 2n - 1). We avoid floats so that no entry
    # can land on the wrong side of a half.
    power = (64 + index) ** 512
    n = 0
    while power >= 1 << (3072 + 2 * (n + 1) - 1):
        n += 1
    return n


SEED = [seed_entry(i) for i in range(64)]
LOG = [log_entry(j) for j in range(64)]


# Record format

@dataclass
class Record:
    intra: int = 0
    inter: int = 0
    mvx: int = 0
    mvy: int = 0
    weight: int = 0
    propagate: int = 0
    activity: int = 0
    dest: int = 0
    step: int = 0
    share: int = 0
    last: int = 0

    def pack(self):
        value = self.intra & 0x3FFF
        value |= (self.inter & 0x3FFF) << 14
        value |= (self.mvx & 0x7FF) << 28
        value |= (self.mvy & 0x1FF) << 39
        value |= (self.weight & 0x3F) << 48
        value |= (self.propagate & 0xFFFF) << 54
        value |= (self.activity & 0xFFF) << 70
        value |= (self.dest & 3) << 82
        value |= (self.step & 3) << 84
        value |= (self.share & 1) << 86
        value |= (self.last & 1) << 87
        return value

    @classmethod
    def unpack(cls, value):
        mvx = (value >> 28) & 0x7FF
        mvy = (value >> 39) & 0x1FF
        return cls(
            intra=value & 0x3FFF,
            inter=(value >> 14) & 0x3FFF,
            mvx=mvx - 2048 if mvx & 0x400 else mvx,
            mvy=mvy - 512 if mvy & 0x100 else mvy,
            weight=(value >> 48) & 0x3F,
            propagate=(value >> 54) & 0xFFFF,
            activity=(value >> 70) & 0xFFF,
            dest=(value >> 82) & 3,
            step=(value >> 84) & 3,
            share=(value >> 86) & 1,
            last=(value >> 87) & 1,
        )


def pack_beat(slot0=None, slot1=None):
    low = slot0.pack() if slot0 else 0
    high = slot1.pack() if slot1 else 0
    return low | high << 88


def unpack_beat(data):
    mask = (1 << 88) - 1
    return Record.unpack(data & mask), Record.unpack(data >> 88 & mask)


# Lane arithmetic

def reciprocal(intra):
    """Returns (r1, k) with r1 / 2^(16 + k) close to 1 / intra, for intra > 0."""
    k = intra.bit_length() - 1
    xm = intra << (13 - k)
    idx = (xm >> 7) & 63
    r0 = SEED[idx]
    t = xm * r0
    assert t < 1 << 30
    e = ((1 << 30) - t) >> 13
    r1 = (r0 * e) >> 16
    assert r1 < 1 << 16
    return r1, k


def amount(intra, inter, propagate):
    m = min(inter, intra)
    diff = intra - m
    total = intra + propagate
    num = total * diff
    assert num < 1 << 31
    if intra == 0:
        return 0
    r1, k = reciprocal(intra)
    return (num * r1) >> (16 + k)


def weight_factor(weight, share):
    return 64 - weight if share else weight


def split(x, y, mvx, mvy):
    """The four bilinear parts as (gx, gy, weight), in the order 00, 10, 01, 11."""
    big_x = 32 * x + mvx
    big_y = 32 * y + mvy
    bx, fx = big_x >> 5, big_x & 31
    by, fy = big_y >> 5, big_y & 31
    return [
        (bx, by, (32 - fx) * (32 - fy)),
        (bx + 1, by, fx * (32 - fy)),
        (bx, by + 1, (32 - fx) * fy),
        (bx + 1, by + 1, fx * fy),
    ]


def part_value(scaled, weight):
    return (scaled * weight + 512) >> 10


def stride(width):
    """Words per row in each bank of a row parity."""
    return (width + 15) >> 4


def word_number(gx, gy, width):
    """Row parity and linear word number of group (gx, gy)."""
    return gy & 1, (gy >> 1) * stride(width) + (gx >> 4)


def bank_location(gx, gy, width):
    """Bank, address and field of group (gx, gy) in a lane's window."""
    bank = 2 * (gy & 1) + (gx & 1)
    _, number = word_number(gx, gy, width)
    field = (gx >> 1) & 7
    return bank, number % BANK_WORDS, field


def finished(row, column_word, x, y):
    """Whether no record at or after position (x, y) can reach the word."""
    return y >= row + 9 or (y == row + 8 and x >= 16 * column_word + 48)


def pack_fields(fields, width=16):
    value = 0
    for index, field in enumerate(fields):
        value |= field << (width * index)
    return value


# Lane

class Lane:
    def __init__(self):
        self.banks = [[[0] * 8 for _ in range(BANK_WORDS)] for _ in range(4)]
        self.holders = [[None] * BANK_WORDS for _ in range(2)]
        self.busy = False
        self.passes = 0
        self.width = 0
        self.height = 0
        self.x = 0
        self.y = 0
        self.heads = [0, 0]
        self.streams = ([], [])
        self.parts = []

    def start(self, config):
        self.width = config['frame_width']
        self.height = config['frame_height']
        if not (4 <= self.width <= 480 and 1 <= self.height <= 270):
            raise ValueError(f'frame {self.width} x {self.height} out of range')
        self.busy = True
        self.x = 0
        self.y = 0
        self.heads = [0, 0]

    def accept(self, record, config):
        if not self.busy:
            self.start(config)

        # position
        step = 0 if record.step == 3 else record.step
        if step == 1:
            self.x += 1
            if self.x == self.width:
                self.x = 0
                self.y += 1
        elif step == 2:
            x = record.intra & 0x1FF
            y = record.inter & 0x1FF
            if (y, x) < (self.y, self.x):
                raise ValueError(f'jump backwards to ({x}, {y})')
            self.x = x
            self.y = y
        if self.x >= self.width or self.y >= self.height:
            raise ValueError(f'position ({self.x}, {self.y}) outside the frame')

        # finished words
        for parity in (0, 1):
            while self.due(parity, ended=False):
                self.drain(parity)

        # update
        entry = 0
        if step != 2:
            value = amount(record.intra, record.inter, record.propagate)
            scaled = (value * weight_factor(record.weight, record.share)) >> 6
            for gx, gy, weight in split(self.x, self.y, record.mvx, record.mvy):
                if weight == 0 or not (0 <= gx < self.width and 0 <= gy < self.height):
                    continue
                self.add(gx, gy, part_value(scaled, weight))
                bank, address, _ = bank_location(gx, gy, self.width)
                entry |= (0x100 | address) << (9 * bank)
        self.parts.append(entry)

        # pass end
        if record.last:
            for parity in (0, 1):
                while self.due(parity, ended=True):
                    self.drain(parity)
            self.busy = False
            self.passes += 1

    def head(self, parity):
        """Row and column word of the stream's oldest undrained word."""
        pair, column_word = divmod(self.heads[parity], stride(self.width))
        return 2 * pair + parity, column_word

    def due(self, parity, ended):
        row, column_word = self.head(parity)
        if row >= self.height:
            return False
        return ended or finished(row, column_word, self.x, self.y)

    def add(self, gx, gy, part):
        parity, number = word_number(gx, gy, self.width)
        address = number % BANK_WORDS
        if number < self.heads[parity]:
            raise ValueError(f'group ({gx}, {gy}) lies in a drained word')
        holder = self.holders[parity][address]
        if holder is not None and holder != number:
            raise ValueError(f'group ({gx}, {gy}) meets an undrained word at address {address}')
        self.holders[parity][address] = number
        bank, _, field = bank_location(gx, gy, self.width)
        fields = self.banks[bank][address]
        fields[field] = min(SATURATION, fields[field] + part)

    def drain(self, parity):
        address = self.heads[parity] % BANK_WORDS
        for bank in (2 * parity, 2 * parity + 1):
            self.streams[parity].append((self.passes, pack_fields(self.banks[bank][address])))
            self.banks[bank][address] = [0] * 8
        self.holders[parity][address] = None
        self.heads[parity] += 1


# Mapper

def log_value(v):
    """L(v) in 5.8 fixed point, for v >= 1."""
    k = v.bit_length() - 1
    if k >= 6:
        idx = (v >> (k - 6)) & 63
    else:
        idx = (v << (6 - k)) & 63
    return 256 * k + LOG[idx]


def tree_delta(intra, propagate):
    i = max(intra, 1)
    s = i + propagate
    return min(log_value(s) - log_value(i), 4095)


def round_offset(raw):
    """Rounds a value with 14 fraction bits to an integer, half away from zero."""
    magnitude = (abs(raw) + 8192) >> 14
    return -magnitude if raw < 0 else magnitude


def candidate_qp(intra, propagate, activity, config):
    d = tree_delta(intra, propagate)
    a = activity - config['frame_mean']
    raw = config['activity_strength'] * a - config['tree_strength'] * d
    r = max(-12, min(12, round_offset(raw)))
    return config['base_qp'] + r


def predicted_qp(qps, x, y, previous):
    """HEVC prediction from left and above inside the CTU, else the previous group."""
    left = qps[(x - 1, y)] if x % 4 else previous
    above = qps[(x, y - 1)] if y % 4 else previous
    return (left + above + 1) >> 1


def final_qp(cand, pred, config):
    if abs(cand - pred) <= config['dead_zone']:
        cand = pred
    return min(max(cand, config['qp_min']), config['qp_max'])


def zscan_order(width, height):
    order = []
    for ctu_y in range((height + 3) // 4):
        for ctu_x in range((width + 3) // 4):
            for z in range(16):
                cx = (z & 1) | ((z >> 2) & 1) << 1
                cy = ((z >> 1) & 1) | ((z >> 3) & 1) << 1
                x = 4 * ctu_x + cx
                y = 4 * ctu_y + cy
                if x < width and y < height:
                    order.append((x, y))
    return order


class Mapper:
    def __init__(self):
        self.busy = False
        self.beats = []
        self.config = None
        self.order = []
        self.index = 0
        self.qps = {}
        self.previous = 0
        self.fields = []

    def start(self, config):
        self.config = dict(config)
        width = config['frame_width']
        height = config['frame_height']
        if not (4 <= width <= 480 and 1 <= height <= 270):
            raise ValueError(f'frame {width} x {height} out of range')
        self.busy = True
        self.order = zscan_order(width, height)
        self.index = 0
        self.qps = {}
        self.previous = config['base_qp']
        self.fields = []

    def accept(self, record, config):
        if not self.busy:
            self.start(config)
        if self.index == len(self.order):
            raise ValueError('mapper record beyond the last group of the frame')
        x, y = self.order[self.index]
        self.index += 1

        pred = predicted_qp(self.qps, x, y, self.previous)
        cand = candidate_qp(record.intra, record.propagate, record.activity, self.config)
        qp = final_qp(cand, pred, self.config)
        self.qps[(x, y)] = qp
        self.previous = qp

        self.fields.append(qp)
        if len(self.fields) == 8 or record.last:
            self.beats.append((record.last, pack_fields(self.fields, 8)))
            self.fields = []
        if record.last:
            self.busy = False


# Register ring

REGISTERS = [
    # address, name, bits, reset value, writable
    (0, 'base_qp', 6, 32, True),
    (1, 'tree_strength', 8, 128, True),
    (2, 'activity_strength', 8, 64, True),
    (3, 'frame_mean', 12, 0, True),
    (4, 'dead_zone', 3, 0, True),
    (5, 'qp_min', 6, 0, True),
    (6, 'qp_max', 6, 51, True),
    (7, 'frame_width', 9, 480, True),
    (8, 'frame_height', 9, 270, True),
    (9, 'lane_enable', 2, 3, True),
    (12, 'dropped_records', 16, 0, False),
    (14, 'lanes', 2, None, False),
]

WRITABLE = {address: (name, bits) for address, name, bits, _, writable in REGISTERS if writable}
ADDRESSES = {name: address for address, name, _, _, _ in REGISTERS}


def reset_registers():
    return {name: reset for _, name, _, reset, writable in REGISTERS if writable}


def write_command(name, value, node=NODE):
    """The three bytes of a ring write."""
    return (0x80 | node << 4 | ADDRESSES[name], value >> 8 & 0xFF, value & 0xFF)


# Block

class Block:
    def __init__(self, lanes=2, registers=None):
        self.lane_count = lanes
        self.registers = dict(registers) if registers else reset_registers()
        self.config = dict(self.registers)
        self.lanes = [Lane() for _ in range(lanes)]
        self.mapper = Mapper()
        self.dropped = 0
        self.beat_count = 0
        self.starts = []

    def ring_command(self, byte0, byte1, byte2):
        """A complete three-byte run. Returns True if it was an applied write."""
        node = byte0 >> 4 & 7
        address = byte0 & 15
        if not byte0 & 0x80 or node != NODE or address not in WRITABLE:
            return False
        name, bits = WRITABLE[address]
        self.registers[name] = (byte1 << 8 | byte2) & ((1 << bits) - 1)

        # Every applied write loads the whole register file, so the first write
        # after a ring reset also brings the other reset values across.
        self.config = dict(self.registers)
        return True

    def ring_reset(self):
        self.registers = reset_registers()

    def core_reset(self):
        self.lanes = [Lane() for _ in range(self.lane_count)]
        self.mapper = Mapper()
        self.dropped = 0
        self.config = dict(self.registers)

    def read(self, address):
        if address in WRITABLE:
            return self.registers[WRITABLE[address][0]]
        if address == 12:
            return self.dropped
        if address == 14:
            return self.lane_count
        return 0

    def beat(self, data):
        seen = set()
        for record in unpack_beat(data):
            if record.dest == 0:
                continue
            if record.dest in seen:
                self.dropped = min(SATURATION, self.dropped + 1)
                continue
            seen.add(record.dest)

            if record.dest == 3:
                if not self.mapper.busy:
                    self.starts.append((self.beat_count, 'mapper'))
                self.mapper.accept(record, self.config)
                continue

            index = record.dest - 1
            if index >= self.lane_count or not self.config['lane_enable'] >> index & 1:
                self.dropped = min(SATURATION, self.dropped + 1)
                continue
            lane = self.lanes[index]
            if not lane.busy:
                self.starts.append((self.beat_count, f'lane{index}'))
            lane.accept(record, self.config)
        self.beat_count += 1
