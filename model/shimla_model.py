from typing import NamedTuple

SLOTS = 10
REFERENCE_COLUMNS = 40
CURRENT_COLUMNS = 32
SEARCH = 4
DISPLACEMENTS = 81
CHANNELS = 16
LAYER1_CHANNELS = 8
TAPS = 9
OUTPUTS = 2

BEAT_CURRENT = 0
BEAT_REFERENCE = 1
BEAT_CONFIG = 2
BEAT_RESERVED = 3

USER_FIRST = 4
USER_LAST_ROW = 8

TARGET_SHIFTS = 0
TARGET_BIAS1 = 1
TARGET_WEIGHT1 = 2
TARGET_WEIGHT2 = 3
TARGET_BIAS2 = 4


class Beat(NamedTuple):
    tuser: int
    tlast: int
    tdata: int


class Vector(NamedTuple):
    tuser: int
    tlast: int
    tdata: int


class Idle(NamedTuple):
    cycles: int


class Reset(NamedTuple):
    delay: int = 0


RESET = Reset()


class ModelError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def rq(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat8(value):
    return saturate(value, 8)


def sat16(value):
    return saturate(value, 16)


def unpack_bytes(word, count):
    return tuple(signed(word >> (8 * i), 8) for i in range(count))


def pack_bytes(values):
    word = 0
    for i, value in enumerate(values):
        word |= (value & 0xFF) << (8 * i)
    return word


def pack_flow(horizontal, vertical):
    return ((vertical & 0xFFFF) << 16) | (horizontal & 0xFFFF)


def unpack_flow(tdata):
    return signed(tdata, 16), signed(tdata >> 16, 16)


def config_word(target, address, data):
    return ((target & 0xF) << 72) | ((address & 0xFF) << 64) | (data & ((1 << 64) - 1))


def displacement_offsets(d):
    dy, dx = divmod(d, 9)
    return dx - SEARCH, dy - SEARCH


def window_location(column, row, lanes):
    skew = 3 if lanes == 6 else 1
    words_per_slot = 2 * -(-REFERENCE_COLUMNS // lanes)
    bank = (column + skew * row) % lanes
    word = (row % SLOTS) * words_per_slot + 2 * (column // lanes)
    return bank, word


def tap_offsets(t):
    v, u = divmod(t, 3)
    return u - 1, v - 1


class ShimlaModel:

    def __init__(self, probe=None, lanes=4):
        self.probe = probe
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.reference = {}
        self.shift_corr = 0
        self.shift_l1 = 0
        self.shift_l2 = 0
        self.bias1 = [0] * LAYER1_CHANNELS
        self.weight1 = [None] * DISPLACEMENTS
        self.weight2 = [[[0] * LAYER1_CHANNELS for _ in range(TAPS)] for _ in range(OUTPUTS)]
        self.bias2 = [0] * OUTPUTS
        self.clear_counters()

    def clear_counters(self):
        self.reference_row = 0
        self.reference_column = 0
        self.current_row = 0
        self.current_column = 0
        self.layer1 = {}

    def run(self, records):
        outputs = []
        for record in records:
            if isinstance(record, Beat):
                outputs.extend(self.beat(*record))
            elif isinstance(record, Reset):
                self.reset()
                outputs.append(RESET)
            elif not isinstance(record, Idle):
                raise ModelError(f"unknown record {record!r}")
        return outputs

    def beat(self, tuser, tlast, tdata):
        outputs = []
        kind = tuser & 3

        if kind == BEAT_RESERVED:
            return outputs
        if kind == BEAT_CONFIG:
            self.configure(tdata)
            return outputs

        if tuser & USER_FIRST:
            self.start_stripe(outputs)

        if kind == BEAT_REFERENCE:
            self.write_reference(tdata, tlast)
        else:
            self.take_current(tdata, tlast, tuser & USER_LAST_ROW, outputs)
        return outputs

    # stripe control

    def start_stripe(self, outputs):
        if self.current_column > 0:
            self.end_current_row(outputs)
        if self.current_row > 0:
            self.flush(outputs)
        self.clear_counters()

    def end_current_row(self, outputs):
        zero = (0,) * CHANNELS
        for x in range(min(self.current_column, CURRENT_COLUMNS), CURRENT_COLUMNS):
            self.vector(x, self.current_row, zero, outputs)
        self.current_row += 1
        self.current_column = 0

    def flush(self, outputs):
        last = self.current_row - 1
        for x in range(CURRENT_COLUMNS):
            outputs.append(self.output(x, last, last))

    # reference and current beats

    def write_reference(self, tdata, tlast):
        if self.reference_column < REFERENCE_COLUMNS:
            location = window_location(self.reference_column, self.reference_row, self.lanes)
            self.reference[location] = unpack_bytes(tdata, CHANNELS)
        self.reference_column += 1
        if tlast:
            self.reference_row += 1
            self.reference_column = 0

    def take_current(self, tdata, tlast, last_row, outputs):
        if self.current_column < CURRENT_COLUMNS:
            pixel = unpack_bytes(tdata, CHANNELS)
            self.vector(self.current_column, self.current_row, pixel, outputs)
        self.current_column += 1
        if tlast:
            self.end_current_row(outputs)
            if last_row:
                self.flush(outputs)
                self.clear_counters()

    # vector and layer 1

    def vector(self, x, y, pixel, outputs):
        costs = [self.cost(x, y, d, pixel) for d in range(DISPLACEMENTS)]

        if None in self.weight1:
            missing = self.weight1.index(None)
            raise ModelError(f"vector ({x}, {y}) reads unloaded layer-1 weight {missing}")

        result = []
        for j in range(LAYER1_CHANNELS):
            total = self.bias1[j]
            for d in range(DISPLACEMENTS):
                total += costs[d] * self.weight1[d][j]
            result.append(self.requantize("layer1", total, self.shift_l1, 8))
        self.layer1[(x, y)] = tuple(result)
        self.layer1.pop((x, y - 3), None)

        if y >= 1 and x >= 1:
            outputs.append(self.output(x - 1, y - 1, y))
        if y >= 1 and x == CURRENT_COLUMNS - 1:
            outputs.append(self.output(x, y - 1, y))

    def cost(self, x, y, d, pixel):
        dx, dy = displacement_offsets(d)
        column = x + SEARCH + dx
        row = y + SEARCH + dy
        stored = self.reference.get(window_location(column, row, self.lanes))
        if stored is None:
            raise ModelError(
                f"vector ({x}, {y}) reads reference column {column} of row {row}, "
                "which has not been written since reset")
        total = sum(a * b for a, b in zip(pixel, stored))
        return self.requantize("cost", total, self.shift_corr, 8)

    # layer 2

    def output(self, x, y, bottom):
        components = []
        for o in range(OUTPUTS):
            total = self.bias2[o]
            for t in range(TAPS):
                u, v = tap_offsets(t)
                column = min(max(x + u, 0), CURRENT_COLUMNS - 1)
                row = min(max(y + v, 0), bottom)
                values = self.layer1[(column, row)]
                weights = self.weight2[o][t]
                for ch in range(LAYER1_CHANNELS):
                    total += weights[ch] * values[ch]
            components.append(self.requantize("flow", total, self.shift_l2, 16))

        first = int(x == 0 and y == 0)
        last = int(x == CURRENT_COLUMNS - 1)
        return Vector(first, last, pack_flow(*components))

    def requantize(self, stage, total, shift, bits):
        value = saturate(rq(total, shift), bits)
        if self.probe is not None:
            self.probe(stage, rq(total, shift), value)
        return value

    # configuration

    def configure(self, tdata):
        data = tdata & ((1 << 64) - 1)
        address = (tdata >> 64) & 0xFF
        target = (tdata >> 72) & 0xF

        if target == TARGET_SHIFTS:
            self.shift_corr = data & 0x1F
            self.shift_l1 = (data >> 8) & 0x1F
            self.shift_l2 = (data >> 16) & 0x1F
        elif target == TARGET_BIAS1 and address < LAYER1_CHANNELS:
            self.bias1[address] = signed(data, 22)
        elif target == TARGET_WEIGHT1 and address < DISPLACEMENTS:
            self.weight1[address] = unpack_bytes(data, LAYER1_CHANNELS)
        elif target == TARGET_WEIGHT2 and address < OUTPUTS * TAPS:
            o, t = divmod(address, TAPS)
            self.weight2[o][t] = list(unpack_bytes(data, LAYER1_CHANNELS))
        elif target == TARGET_BIAS2 and address < OUTPUTS:
            self.bias2[address] = signed(data, 24)


def run(records, probe=None, lanes=4):
    return ShimlaModel(probe, lanes).run(records)
