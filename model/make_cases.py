import argparse
import random
import sys
import tempfile
from dataclasses import dataclass
from pathlib import Path
from typing import NamedTuple

from shimla_model import (
    BEAT_CONFIG, BEAT_CURRENT, BEAT_REFERENCE, BEAT_RESERVED, CURRENT_COLUMNS,
    DISPLACEMENTS, REFERENCE_COLUMNS, TAPS, TARGET_BIAS1, TARGET_BIAS2,
    TARGET_SHIFTS, TARGET_WEIGHT1, TARGET_WEIGHT2, USER_FIRST, USER_LAST_ROW,
    Beat, Idle, Reset, ShimlaModel, Vector, config_word, pack_bytes, rq,
    sat16, unpack_flow)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

INT8_MAX = 127
INT8_MIN = -128


class Settle(NamedTuple):
    pass


class Limit(NamedTuple):
    cycles_per_vector: int


SETTLE = Settle()


@dataclass
class Configuration:
    shifts: tuple
    bias1: list
    weight1: list
    weight2: list
    bias2: list


def random_configuration(rng, shifts=(9, 9, 5)):
    return Configuration(
        shifts=shifts,
        bias1=[rng.randint(-(1 << (shifts[1] + 5)), 1 << (shifts[1] + 5)) for _ in range(8)],
        weight1=[random_int8(rng, 8) for _ in range(DISPLACEMENTS)],
        weight2=[random_int8(rng, 8) for _ in range(2 * TAPS)],
        bias2=[rng.randint(-(1 << (shifts[2] + 9)), 1 << (shifts[2] + 9)) for _ in range(2)],
    )


def random_int8(rng, count):
    return [rng.randint(INT8_MIN, INT8_MAX) for _ in range(count)]


def random_pixel(rng):
    return pack_bytes(random_int8(rng, 16))


def shift_word(shifts):
    return shifts[0] | shifts[1] << 8 | shifts[2] << 16


class Stream:

    def __init__(self):
        self.records = []

    def beat(self, tuser, tlast, tdata):
        self.records.append(Beat(tuser, tlast, tdata))

    def config(self, target, address, data, tuser=0, tlast=0, upper=0):
        self.beat(BEAT_CONFIG | tuser, tlast, config_word(target, address, data) | upper << 76)

    def load(self, configuration, layer1_biases=True):
        self.config(TARGET_SHIFTS, 0, shift_word(configuration.shifts))
        if layer1_biases:
            for j, bias in enumerate(configuration.bias1):
                self.config(TARGET_BIAS1, j, bias & 0x3FFFFF)
        for d, weights in enumerate(configuration.weight1):
            self.config(TARGET_WEIGHT1, d, pack_bytes(weights))
        for address, weights in enumerate(configuration.weight2):
            self.config(TARGET_WEIGHT2, address, pack_bytes(weights))
        for o, bias in enumerate(configuration.bias2):
            self.config(TARGET_BIAS2, o, bias & 0xFFFFFF)

    def reset(self, delay=0):
        self.records.append(Reset(delay))

    def settle(self):
        self.records.append(SETTLE)

    def idle(self, cycles):
        self.records.append(Idle(cycles))

    def extend(self, records):
        self.records.extend(records)


# feature maps

def random_rows(rng, height, width):
    return [[random_pixel(rng) for _ in range(width)] for _ in range(height)]


def frame(rng, stripes, height):
    current = random_rows(rng, height, CURRENT_COLUMNS * stripes)
    reference = random_rows(rng, height + 8, CURRENT_COLUMNS * stripes + 8)
    return current, reference


def stripe_of(frame_rows, index, width):
    start = CURRENT_COLUMNS * index
    return [row[start:start + width] for row in frame_rows]


def constant_rows(value, height, width):
    return [[value] * width for _ in range(height)]


# stream orders of one stripe, as (beat type, row, column)

def full_rate_order(height):
    order = [(BEAT_REFERENCE, k, c) for k in range(9) for c in range(REFERENCE_COLUMNS)]
    for y in range(height):
        for x in range(CURRENT_COLUMNS):
            order.append((BEAT_CURRENT, y, x))
            if y + 9 < height + 8:
                order += [(BEAT_REFERENCE, y + 9, c) for c in range(REFERENCE_COLUMNS) if 4 * c // 5 == x]
    return order


def random_legal_order(height, rng, policies):
    reference_total = (height + 8) * REFERENCE_COLUMNS
    current_total = height * CURRENT_COLUMNS
    sent_reference = 0
    sent_current = 0
    order = []
    while sent_reference < reference_total or sent_current < current_total:
        k, c = divmod(sent_reference, REFERENCE_COLUMNS)
        y, x = divmod(sent_current, CURRENT_COLUMNS)
        needed = (y + 8) * REFERENCE_COLUMNS + x + 8
        current_ready = sent_current < current_total and sent_reference > needed
        reference_ready = sent_reference < reference_total and (
            k < 10 or sent_current >= (k - 9) * CURRENT_COLUMNS)

        policy = policies[min(y, height - 1)]
        if current_ready and reference_ready:
            if policy == "current":
                take_current = True
            elif policy == "reference":
                take_current = False
            else:
                take_current = rng.random() < 0.45
        else:
            take_current = current_ready

        if take_current:
            order.append((BEAT_CURRENT, y, x))
            sent_current += 1
        else:
            order.append((BEAT_REFERENCE, k, c))
            sent_reference += 1
    return order


def is_legal(order, height):
    position = {event: i for i, event in enumerate(order)}
    for y in range(height):
        for x in range(CURRENT_COLUMNS):
            if position[(BEAT_CURRENT, y, x)] < position[(BEAT_REFERENCE, y + 8, x + 8)]:
                return False
    for k in range(10, height + 8):
        if position[(BEAT_REFERENCE, k, 0)] < position[(BEAT_CURRENT, k - 10, CURRENT_COLUMNS - 1)]:
            return False
    return len(order) == len(position) == (height + 8) * REFERENCE_COLUMNS + height * CURRENT_COLUMNS


def leading_order(height, leading_rows):
    # in a leading row y, reference row y + 10 runs one column ahead of the current pixels that still read its slot
    assert all(y + 10 < height + 8 for y in leading_rows)
    order = [(BEAT_REFERENCE, k, c) for k in range(9) for c in range(REFERENCE_COLUMNS)]
    sent = 9
    for y in range(height):
        leading = y in leading_rows
        if leading:
            order += [(BEAT_REFERENCE, k, c) for k in range(sent, y + 10) for c in range(REFERENCE_COLUMNS)]
            sent = y + 10
        for x in range(CURRENT_COLUMNS):
            if leading:
                order.append((BEAT_REFERENCE, y + 10, x))
            order.append((BEAT_CURRENT, y, x))
            if not leading and sent == y + 9 < height + 8:
                order += [(BEAT_REFERENCE, y + 9, c) for c in range(REFERENCE_COLUMNS) if 4 * c // 5 == x]
        if leading:
            order += [(BEAT_REFERENCE, y + 10, c) for c in range(CURRENT_COLUMNS, REFERENCE_COLUMNS)]
            sent = y + 11
        elif sent == y + 9 < height + 8:
            sent = y + 10
    order += [(BEAT_REFERENCE, k, c) for k in range(sent, height + 8) for c in range(REFERENCE_COLUMNS)]
    return order


def trailing_order(height, trailing):
    # current rows 0 to trailing - 1, each followed four columns at a time by the same columns of reference
    # row y + 10, which overwrite locations that the row's queued vectors still read
    order = [(BEAT_REFERENCE, k, c) for k in range(10) for c in range(REFERENCE_COLUMNS)]
    for y in range(trailing):
        for x in range(CURRENT_COLUMNS):
            order.append((BEAT_CURRENT, y, x))
            if x % 4 == 3:
                order += [(BEAT_REFERENCE, y + 10, c) for c in range(x - 3, x + 1)]
        order += [(BEAT_REFERENCE, y + 10, c) for c in range(CURRENT_COLUMNS, REFERENCE_COLUMNS)]
    order += [(BEAT_REFERENCE, k, c) for k in range(10 + trailing, height + 8) for c in range(REFERENCE_COLUMNS)]
    order += [(BEAT_CURRENT, y, x) for y in range(trailing, height) for x in range(CURRENT_COLUMNS)]
    return order


def row_turn_order(height):
    # reference rows 0 to 9, then each current row y followed by the whole of reference row y + 10
    order = [(BEAT_REFERENCE, k, c) for k in range(10) for c in range(REFERENCE_COLUMNS)]
    for y in range(height):
        order += [(BEAT_CURRENT, y, x) for x in range(CURRENT_COLUMNS)]
        if y + 10 < height + 8:
            order += [(BEAT_REFERENCE, y + 10, c) for c in range(REFERENCE_COLUMNS)]
    return order


def stripe_beats(current, reference, order, reference_lengths=None, current_lengths=None,
                 open_rows=(), last_marker=True, extra_user=None, insert_after=None):
    reference_lengths = reference_lengths or {}
    current_lengths = current_lengths or {}
    extra_user = extra_user or {}
    insert_after = insert_after or {}

    def length_of(kind, row):
        if kind == BEAT_REFERENCE:
            return reference_lengths.get(row, REFERENCE_COLUMNS)
        return current_lengths.get(row, CURRENT_COLUMNS)

    # apply the row lengths to the nominal order
    events = []
    for kind, row, column in order:
        nominal = REFERENCE_COLUMNS if kind == BEAT_REFERENCE else CURRENT_COLUMNS
        length = length_of(kind, row)
        if column < length:
            events.append((kind, row, column))
        if column == nominal - 1:
            events += [(kind, row, extra) for extra in range(nominal, length)]

    last_current = max(e for e in events if e[0] == BEAT_CURRENT)
    beats = []
    for i, event in enumerate(events):
        kind, row, column = event
        tlast = int(column == length_of(kind, row) - 1 and not (kind == BEAT_CURRENT and row in open_rows))
        tuser = kind | extra_user.get(event, 0)
        if i == 0:
            tuser |= USER_FIRST
        if event == last_current and last_marker:
            tuser |= USER_LAST_ROW
        data = current[row][column] if kind == BEAT_CURRENT else reference[row][column]
        beats.append(Beat(tuser, tlast, data))
        beats += insert_after.get(event, [])
    return beats


def cut_after(beats, order, event):
    return beats[:order.index(event) + 1]


# cases

def case_workload():
    rng = random.Random(101)
    stream = Stream()
    stream.load(random_configuration(rng))
    current, reference = frame(rng, 2, 6)
    for s in range(2):
        stream.extend(stripe_beats(stripe_of(current, s, CURRENT_COLUMNS),
                                   stripe_of(reference, s, REFERENCE_COLUMNS), full_rate_order(6)))
    return stream


def case_config_inside():
    rng = random.Random(202)
    stream = Stream()
    stream.load(random_configuration(rng))

    # new shifts, one word of each weight set and one bias of each layer after current row 10
    change = Stream()
    change.config(TARGET_SHIFTS, 0, shift_word((10, 10, 6)))
    change.config(TARGET_WEIGHT2, 4, pack_bytes(random_int8(rng, 8)))
    change.config(TARGET_WEIGHT1, 40, pack_bytes(random_int8(rng, 8)))
    change.config(TARGET_BIAS1, 2, rng.randint(-20000, 20000) & 0x3FFFFF)
    change.config(TARGET_BIAS2, 1, rng.randint(-20000, 20000) & 0xFFFFFF)

    current = random_rows(rng, 12, CURRENT_COLUMNS)
    reference = random_rows(rng, 20, REFERENCE_COLUMNS)
    order = full_rate_order(12)
    stream.extend(stripe_beats(current, reference, order,
                               insert_after={(BEAT_CURRENT, 10, 31): change.records}))
    return stream


def case_order_random():
    rng = random.Random(303)
    stream = Stream()
    stream.load(random_configuration(rng))
    for policies in (["current", "random", "reference", "random"],
                     ["reference", "current", "random", "current"]):
        order = random_legal_order(4, rng, policies)
        assert is_legal(order, 4)
        current = random_rows(rng, 4, CURRENT_COLUMNS)
        reference = random_rows(rng, 12, REFERENCE_COLUMNS)
        for beat in stripe_beats(current, reference, order):
            stream.extend([beat])
            if rng.random() < 0.03:
                stream.idle(rng.randint(1, 60))
    return stream


def case_order_illegal():
    rng = random.Random(404)
    stream = Stream()
    configuration = random_configuration(rng)
    stream.load(configuration)
    order = [(BEAT_REFERENCE, k, c) for k in range(11) for c in range(REFERENCE_COLUMNS)]
    order += [(BEAT_CURRENT, y, x) for y in range(3) for x in range(CURRENT_COLUMNS)]
    assert not is_legal(order, 3)
    stream.extend(stripe_beats(random_rows(rng, 3, CURRENT_COLUMNS),
                               random_rows(rng, 11, REFERENCE_COLUMNS), order))

    # reference rows 10 and 11 overwrite the slots of current rows 0 and 1 one column ahead of them
    order = leading_order(4, (0, 1))
    assert not is_legal(order, 4)

    # an idle empties the pipeline before a reference beat and the pixel that reads it; at 6 lanes each row's
    # six idles meet every bank, and the lengths differ by one so that the pair meets both phases of a slot
    idles = {(BEAT_CURRENT, 0, x - 1): [Idle(100)] for x in range(6, 12)}
    idles.update({(BEAT_CURRENT, 1, x - 1): [Idle(101)] for x in range(13, 19)})
    stream.extend(stripe_beats(random_rows(rng, 4, CURRENT_COLUMNS),
                               random_rows(rng, 12, REFERENCE_COLUMNS), order, insert_after=idles))
    stream.extend(short_reference_stripe(random.Random(1313), configuration))
    return stream


def case_order_trailing():
    rng = random.Random(1515)
    stream = Stream()
    configuration = random_configuration(rng)
    stream.load(configuration)

    # reference rows 10 and 11 four columns behind current rows 0 and 1
    order = trailing_order(4, 2)
    assert not is_legal(order, 4)
    stream.extend(stripe_beats(random_rows(rng, 4, CURRENT_COLUMNS),
                               random_rows(rng, 12, REFERENCE_COLUMNS), order))

    # a legal stripe whose reference row y + 10 follows the whole of current row y; from the settle point the
    # run's gap holds the flow stream, so that pixel (31, 1) waits for credits while reference row 11 arrives
    order = row_turn_order(4)
    assert is_legal(order, 4)
    change = Stream()
    change.settle()
    change.config(TARGET_SHIFTS, 0, shift_word(configuration.shifts))
    stream.extend(stripe_beats(random_rows(rng, 4, CURRENT_COLUMNS), random_rows(rng, 12, REFERENCE_COLUMNS),
                               order, insert_after={(BEAT_CURRENT, 1, 27): change.records}))
    return stream


def reset_case(seed, height_before, cut, pending=None):
    rng = random.Random(seed)
    stream = Stream()
    stream.load(random_configuration(rng))
    order = full_rate_order(height_before)
    beats = stripe_beats(random_rows(rng, height_before, CURRENT_COLUMNS),
                         random_rows(rng, height_before + 8, REFERENCE_COLUMNS), order)
    stream.extend(cut_after(beats, order, cut) if cut else beats)
    if pending:
        stream.config(TARGET_WEIGHT1, pending, pack_bytes(random_int8(rng, 8)))
    stream.reset()

    stream.load(random_configuration(rng, shifts=(10, 9, 6)))
    stream.extend(stripe_beats(random_rows(rng, 3, CURRENT_COLUMNS),
                               random_rows(rng, 11, REFERENCE_COLUMNS), full_rate_order(3)))
    return stream


def case_reset_ingress():
    return reset_case(505, 3, (BEAT_CURRENT, 1, 15))


def case_reset_egress():
    return reset_case(606, 1, None)


RESET_DELAYS = 100


def case_reset_weights():
    stream = reset_case(707, 3, (BEAT_CURRENT, 0, 5), pending=17)
    rng = random.Random(708)
    configuration = random_configuration(rng, shifts=(10, 9, 6))

    # a weight beat behind one running vector, and a reset at each cycle from its acceptance until well after
    # it is applied; each reset is followed by a reload and a stripe whose first outputs are checked in full
    order = full_rate_order(2)
    for delay in range(RESET_DELAYS):
        beats = stripe_beats(random_rows(rng, 2, CURRENT_COLUMNS), random_rows(rng, 10, REFERENCE_COLUMNS), order)
        stream.extend(cut_after(beats, order, (BEAT_CURRENT, 1, 2)))
        stream.settle()
        stream.extend([beats[order.index((BEAT_CURRENT, 1, 3))]])
        stream.config(TARGET_WEIGHT1, 7 * delay % DISPLACEMENTS, pack_bytes(random_int8(rng, 8)))
        stream.reset(delay)
        stream.load(configuration)

    stream.extend(stripe_beats(random_rows(rng, 3, CURRENT_COLUMNS),
                               random_rows(rng, 11, REFERENCE_COLUMNS), full_rate_order(3)))
    return stream


RESET_BIAS_DELAYS = range(0, 45, 4)

# every cost is 0 at a correlation shift of 31, so a layer-1 output is its channel's bias itself
ZERO_COST_SHIFTS = (31, 0, 0)


def case_reset_bias():
    rng = random.Random(1414)
    configuration = random_configuration(rng)
    stream = Stream()

    # the layer-1 biases are never written after a reset, so every vector after one adds their reset value
    stream.load(configuration, layer1_biases=False)
    stream.extend(bias_stripes(rng))

    # nonzero biases, then a reset at each delay after a current pixel, before the output it completes
    order = full_rate_order(2)
    for delay in RESET_BIAS_DELAYS:
        stream.load(random_configuration(rng))
        beats = stripe_beats(random_rows(rng, 2, CURRENT_COLUMNS), random_rows(rng, 10, REFERENCE_COLUMNS), order)
        stream.extend(cut_after(beats, order, (BEAT_CURRENT, 1, 2)))
        stream.settle()
        stream.extend([beats[order.index((BEAT_CURRENT, 1, 3))]])
        stream.reset(delay)
        stream.load(configuration, layer1_biases=False)
        stream.extend(bias_stripes(rng))

    check_bias_visible(configuration)
    return stream


def bias_stripes(rng):
    # a stripe at the configured shifts, then one whose costs are all 0, with no shift after layer 1
    records = stripe_beats(random_rows(rng, 2, CURRENT_COLUMNS), random_rows(rng, 10, REFERENCE_COLUMNS),
                           full_rate_order(2))
    change = Stream()
    change.config(TARGET_SHIFTS, 0, shift_word(ZERO_COST_SHIFTS))
    records += change.records
    records += stripe_beats(random_rows(rng, 1, CURRENT_COLUMNS), random_rows(rng, 9, REFERENCE_COLUMNS),
                            full_rate_order(1))
    return records


def check_bias_visible(configuration):
    # a bias register that is one step off, or far enough off to saturate layer 1, on one channel or on all of
    # them, must change the flow of a zero-cost stripe; its pixels do not matter
    rng = random.Random(1415)
    stripe = stripe_beats(random_rows(rng, 1, CURRENT_COLUMNS), random_rows(rng, 9, REFERENCE_COLUMNS),
                          full_rate_order(1))

    def flow(errors):
        stream = Stream()
        stream.load(configuration, layer1_biases=False)
        stream.config(TARGET_SHIFTS, 0, shift_word(ZERO_COST_SHIFTS))
        for channel, error in errors:
            stream.config(TARGET_BIAS1, channel, error & 0x3FFFFF)
        return predict(stream.records + stripe, BLOCK_LANES)

    clean = flow([])
    for error in (1, -1, INT8_MAX, INT8_MIN):
        for channels in [(channel,) for channel in range(8)] + [range(8)]:
            errors = [(channel, error) for channel in channels]
            assert flow(errors) != clean, f"bias error {error} on channels {list(channels)} not seen"


def case_uniform():
    rng = random.Random(808)
    configuration = random_configuration(rng)

    # draw constants until the uniform field is neither trivial nor saturated
    while True:
        current_pixel = random_pixel(rng)
        reference_pixel = random_pixel(rng)
        values = uniform_values(configuration, current_pixel, reference_pixel)
        if values:
            break

    stream = Stream()
    stream.load(configuration)
    for _ in range(2):
        stream.extend(stripe_beats(constant_rows(current_pixel, 3, CURRENT_COLUMNS),
                                   constant_rows(reference_pixel, 11, REFERENCE_COLUMNS),
                                   full_rate_order(3)))
    return stream


def uniform_values(configuration, current_pixel, reference_pixel):
    stages = {}

    def probe(stage, raw, value):
        stages.setdefault(stage, []).append(raw)

    stream = Stream()
    stream.load(configuration)
    stream.extend(stripe_beats(constant_rows(current_pixel, 1, CURRENT_COLUMNS),
                               constant_rows(reference_pixel, 9, REFERENCE_COLUMNS),
                               full_rate_order(1)))
    ShimlaModel(probe).run(stream.records)

    layer1 = stages["layer1"][:8]
    flow = stages["flow"][:2]
    if not all(-100 <= v <= 100 for v in stages["cost"] + layer1) or 0 in layer1:
        return None
    if not all(-20000 <= v <= 20000 for v in flow):
        return None

    # zero padding at a corner must give another result, or the case would not show it
    shift = configuration.shifts[2]
    for o in range(2):
        total = configuration.bias2[o]
        for t in (4, 5, 7, 8):
            total += sum(w * v for w, v in zip(configuration.weight2[9 * o + t], layer1))
        if sat16(rq(total, shift)) == flow[o]:
            return None
    return layer1, flow


def check_uniform(vectors):
    assert len(vectors) == 2 * 3 * CURRENT_COLUMNS
    assert len({v.tdata for v in vectors}) == 1, "edge columns differ from interior ones"


def case_malformed():
    rng = random.Random(909)
    stream = Stream()
    configuration = random_configuration(rng)
    stream.load(configuration)

    # a clean stripe first, so that every slot location holds a known pixel
    stream.extend(stripe_beats(random_rows(rng, 2, CURRENT_COLUMNS),
                               random_rows(rng, 10, REFERENCE_COLUMNS), full_rate_order(2)))

    junk = Stream()
    junk.beat(BEAT_RESERVED | USER_FIRST | USER_LAST_ROW, 1, random_pixel(rng))
    junk.config(TARGET_BIAS1, 8, 0x1FFFFF)
    junk.config(TARGET_WEIGHT1, 81, pack_bytes([INT8_MAX] * 8))
    junk.config(TARGET_WEIGHT2, 18, pack_bytes([INT8_MIN] * 8))
    junk.config(TARGET_BIAS2, 2, 0x7FFFFF)
    junk.config(9, 0, 0x1F1F1F)
    junk.config(TARGET_BIAS2, 0, 1000, tuser=USER_FIRST | USER_LAST_ROW, tlast=1, upper=rng.getrandbits(52))
    junk.config(TARGET_SHIFTS, 0, shift_word((9, 10, 5)) | 0xE0E0E0, upper=rng.getrandbits(52))

    current = random_rows(rng, 3, CURRENT_COLUMNS + 1)
    reference = random_rows(rng, 11, REFERENCE_COLUMNS + 1)
    order = full_rate_order(3)
    stream.extend(stripe_beats(
        current, reference, order,
        reference_lengths={0: 41, 3: 25},
        current_lengths={0: 33, 1: 20, 2: 24},
        open_rows={2},
        last_marker=False,
        extra_user={(BEAT_CURRENT, 0, 7): USER_LAST_ROW,
                    (BEAT_REFERENCE, 9, 39): USER_LAST_ROW,
                    (BEAT_CURRENT, 1, 3): USER_LAST_ROW},
        insert_after={(BEAT_CURRENT, 0, 12): junk.records}))

    stream.extend(stripe_beats(random_rows(rng, 1, CURRENT_COLUMNS),
                               random_rows(rng, 9, REFERENCE_COLUMNS), full_rate_order(1)))
    stream.extend(abandoned_stripes(random.Random(1212), configuration))
    return stream


def case_extremes():
    rng = random.Random(1010)
    configuration = Configuration(
        shifts=(0, 0, 0),
        bias1=[(1 << 21) - 1, -(1 << 21)] * 4,
        weight1=[[rng.choice((INT8_MAX, INT8_MIN)) for _ in range(8)] for _ in range(DISPLACEMENTS)],
        weight2=[[rng.choice((INT8_MAX, INT8_MIN)) for _ in range(8)] for _ in range(2 * TAPS)],
        bias2=[(1 << 23) - 1, -(1 << 23)],
    )
    stream = Stream()
    stream.load(configuration)

    # every stage sees every shift once
    for shifts in ((0, 20, 1), (1, 0, 20), (20, 1, 0), (21, 31, 21), (31, 21, 31)):
        stream.config(TARGET_SHIFTS, 0, shift_word(shifts))
        current = [[pack_bytes([rng.choice((INT8_MAX, INT8_MIN))] * 16) for _ in range(CURRENT_COLUMNS)]]
        reference = [[pack_bytes([rng.choice((INT8_MAX, INT8_MIN))] * 16) for _ in range(REFERENCE_COLUMNS)]
                     for _ in range(9)]
        stream.extend(stripe_beats(current, reference, full_rate_order(1)))
    return stream


def check_extremes(stages):
    for stage, low, high in (("cost", INT8_MIN, INT8_MAX), ("layer1", INT8_MIN, INT8_MAX),
                             ("flow", -32768, 32767)):
        raws = stages[stage]
        assert min(raws) < low and max(raws) > high, f"{stage} misses a saturation bound"


def case_backpressure():
    rng = random.Random(1111)
    stream = Stream()
    stream.load(random_configuration(rng))
    stream.extend(stripe_beats(random_rows(rng, 4, CURRENT_COLUMNS),
                               random_rows(rng, 12, REFERENCE_COLUMNS), full_rate_order(4)))
    return stream


def abandoned_stripes(rng, configuration):
    # a stripe abandoned after a complete row, new layer-2 values, then a first-of-stripe beat that flushes it
    change = Stream()
    change.config(TARGET_SHIFTS, 0, shift_word((9, 9, 7)))
    change.config(TARGET_WEIGHT2, 7, pack_bytes(random_int8(rng, 8)))
    change.config(TARGET_BIAS2, 0, rng.randint(-20000, 20000) & 0xFFFFFF)
    abandoned = stripe_beats(random_rows(rng, 4, CURRENT_COLUMNS), random_rows(rng, 12, REFERENCE_COLUMNS),
                             full_rate_order(4), last_marker=False)
    restart = stripe_beats(random_rows(rng, 2, CURRENT_COLUMNS), random_rows(rng, 10, REFERENCE_COLUMNS),
                           full_rate_order(2))
    records = abandoned + change.records + restart

    # the flush belongs to the first-of-stripe beat, so moving the change behind that beat must alter the flush
    loaded = Stream()
    loaded.load(configuration)
    moved = abandoned + restart[:1] + change.records + restart[1:]
    assert predict(loaded.records + records, BLOCK_LANES) != predict(loaded.records + moved, BLOCK_LANES)

    # a stripe abandoned inside a row, so the zero pads and the flush both take the new layer-1 and layer-2 values
    change = Stream()
    change.config(TARGET_SHIFTS, 0, shift_word((9, 10, 6)))
    change.config(TARGET_BIAS1, 5, rng.randint(-20000, 20000) & 0x3FFFFF)
    change.config(TARGET_WEIGHT1, 3, pack_bytes(random_int8(rng, 8)))
    records += stripe_beats(random_rows(rng, 3, CURRENT_COLUMNS), random_rows(rng, 11, REFERENCE_COLUMNS),
                            full_rate_order(3), current_lengths={2: 12}, open_rows={2}, last_marker=False)
    records += change.records
    records += stripe_beats(random_rows(rng, 1, CURRENT_COLUMNS), random_rows(rng, 9, REFERENCE_COLUMNS),
                            full_rate_order(1))
    return records


def short_reference_stripe(rng, configuration):
    # rows 10 and 11 end early, so current rows 2 and 3 read what rows 0 and 1 left in the rest of their slots;
    # at 4 lanes that is a column two to the side
    records = stripe_beats(random_rows(rng, 5, CURRENT_COLUMNS), random_rows(rng, 13, REFERENCE_COLUMNS),
                           full_rate_order(5), reference_lengths={10: 20, 11: 30})
    loaded = Stream()
    loaded.load(configuration)
    assert predict(loaded.records + records, 4) != predict(loaded.records + records, BLOCK_LANES)
    return records


CASE_LIST = [
    ("workload", case_workload, None),
    ("config_inside", case_config_inside, None),
    ("order_random", case_order_random, None),
    ("order_illegal", case_order_illegal, None),
    ("order_trailing", case_order_trailing, None),
    ("reset_ingress", case_reset_ingress, None),
    ("reset_egress", case_reset_egress, None),
    ("reset_weights", case_reset_weights, None),
    ("reset_bias", case_reset_bias, None),
    ("uniform", case_uniform, check_uniform),
    ("malformed", case_malformed, None),
    ("extremes", case_extremes, None),
    ("backpressure", case_backpressure, None),
]


# files

BLOCK_LANES = 6
OTHER_LANES = (4, 5)

# cases whose expected output also holds the full-rate throughput at the lane count
THROUGHPUT_CASES = ("workload",)

def stim_line(record):
    if isinstance(record, Beat):
        value = 1 << 134 | (record.tuser & 0xF) << 129 | (record.tlast & 1) << 128 | record.tdata
    elif isinstance(record, Reset):
        assert 0 <= record.delay < 1 << 16
        value = 2 << 134 | record.delay
    elif isinstance(record, Idle):
        value = 3 << 134 | record.cycles & 0xFFFF
    elif isinstance(record, Settle):
        value = 3 << 134 | 1 << 16
    else:
        value = 0
    return f"{value:034x}"


def expect_line(record):
    if isinstance(record, Vector):
        value = 1 << 38 | (record.tuser & 1) << 33 | (record.tlast & 1) << 32 | record.tdata
    elif isinstance(record, Reset):
        value = 2 << 38
    elif isinstance(record, Settle):
        value = 3 << 38
    elif isinstance(record, Limit):
        value = 3 << 38 | 1 << 37 | record.cycles_per_vector
    else:
        value = 0
    return f"{value:010x}"


def predict(records, lanes, probe=None):
    model = ShimlaModel(probe, lanes)
    outputs = []
    for record in records:
        if isinstance(record, Settle):
            outputs.append(SETTLE)
        else:
            outputs.extend(model.run([record]))
    return outputs


def throughput_limit(lanes):
    return Limit(2 * -(-DISPLACEMENTS // lanes))


def write_expect(path, outputs):
    path.write_text("\n".join(expect_line(r) for r in outputs + [None]) + "\n")


def write_case(folder, records, outputs):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "stim.hex").write_text("\n".join(stim_line(r) for r in records + [None]) + "\n")
    write_expect(folder / "expect.hex", outputs)


def histogram(values, low, high, bins=8):
    counts = [0] * bins
    for value in values:
        counts[min(bins - 1, max(0, (value - low) * bins // (high - low + 1)))] += 1
    return " ".join(f"{c:5d}" for c in counts)


def generate(root, stats=False):
    for name, build, check in CASE_LIST:
        stages = {"cost": [], "layer1": [], "flow": []}

        def probe(stage, raw, value):
            stages[stage].append(raw)

        records = build().records
        outputs = predict(records, BLOCK_LANES, probe)
        if check:
            check([o for o in outputs if isinstance(o, Vector)])
        if name == "extremes":
            check_extremes(stages)
        limited = name in THROUGHPUT_CASES
        write_case(root / name, records, ([throughput_limit(BLOCK_LANES)] if limited else []) + outputs)

        # outside the legal order the result depends on the bank mapping, and a throughput limit on the lane count,
        # so other lane counts get their own file
        for lanes in OTHER_LANES:
            other = predict(records, lanes)
            path = root / name / f"expect.lanes{lanes}.hex"
            if other != outputs or limited:
                write_expect(path, ([throughput_limit(lanes)] if limited else []) + other)

        if stats:
            beats = sum(isinstance(r, Beat) for r in records)
            vectors = sum(isinstance(r, Vector) for r in outputs)
            print(f"{name}: {beats} beats, {vectors} vectors")
            for stage, bound in (("cost", 128), ("layer1", 128), ("flow", 32768)):
                raws = stages[stage]
                clipped = sum(not -bound <= v < bound for v in raws)
                print(f"  {stage:6s} {len(raws):7d} values, {clipped / max(1, len(raws)):6.1%} saturated, "
                      f"bins {histogram(raws, -bound, bound - 1)}")


def compare(expected_root, actual_root):
    differences = []
    for name, _, _ in CASE_LIST:
        files = {path.name for root in (expected_root, actual_root) for path in (root / name).glob("*.hex")}
        for file in sorted(files):
            expected = expected_root / name / file
            actual = actual_root / name / file
            if not expected.exists() or not actual.exists() or expected.read_bytes() != actual.read_bytes():
                differences.append(f"{name}/{file}")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--stats", action="store_true")
    arguments = parser.parse_args()

    if not arguments.check:
        generate(CASES, arguments.stats)
        return 0

    with tempfile.TemporaryDirectory() as folder:
        generate(Path(folder), arguments.stats)
        differences = compare(CASES, Path(folder))
    for difference in differences:
        print(f"differs from the generator: tests/cases/{difference}")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
