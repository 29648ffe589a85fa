import unittest

from shimla_model import (
    RESET, Beat, ModelError, ShimlaModel, config_word, pack_bytes, rq, run,
    sat8, sat16, unpack_flow)

CURRENT = 0
REFERENCE = 1
CONFIG = 2
RESERVED = 3
FIRST = 4
LAST_ROW = 8


def pixel(values):
    if isinstance(values, int):
        values = [values] * 16
    return pack_bytes(values)


def configure(shifts=(0, 0, 0), bias1=None, weight1=None, weight2=None, bias2=(0, 0)):
    bias1 = bias1 or [0] * 8
    weight1 = weight1 or {}
    weight2 = weight2 or {}
    beats = [Beat(CONFIG, 0, config_word(0, 0, shifts[0] | shifts[1] << 8 | shifts[2] << 16))]
    for j in range(8):
        beats.append(Beat(CONFIG, 0, config_word(1, j, bias1[j] & 0x3FFFFF)))
    for d in range(81):
        beats.append(Beat(CONFIG, 0, config_word(2, d, pack_bytes(weight1.get(d, [0] * 8)))))
    for address in range(18):
        beats.append(Beat(CONFIG, 0, config_word(3, address, pack_bytes(weight2.get(address, [0] * 8)))))
    for o in range(2):
        beats.append(Beat(CONFIG, 0, config_word(4, o, bias2[o] & 0xFFFFFF)))
    return beats


def reference_row(value, first=False, columns=40):
    beats = []
    for c in range(columns):
        user = REFERENCE | (FIRST if first and c == 0 else 0)
        beats.append(Beat(user, int(c == columns - 1), pixel(value)))
    return beats


def current_row(values, last_row=False):
    beats = []
    for x, value in enumerate(values):
        end = x == len(values) - 1
        user = CURRENT | (LAST_ROW if last_row and end else 0)
        beats.append(Beat(user, int(end), pixel(value)))
    return beats


def stripe(current_values, reference_value=1):
    height = len(current_values)
    beats = []
    for k in range(min(10, height + 8)):
        beats += reference_row(reference_value, first=(k == 0))
    for y, values in enumerate(current_values):
        beats += current_row(values, last_row=(y == height - 1))
        if y + 10 < height + 8:
            beats += reference_row(reference_value)
    return beats


def components(vectors, index):
    return [unpack_flow(v.tdata)[index] for v in vectors]


def center_weight(output, channel, value):
    weights = [0] * 8
    weights[channel] = value
    return {9 * output + 4: weights}


class Arithmetic(unittest.TestCase):

    def test_rq_extremes(self):
        cases = [
            (262144, 0, 262144),
            (-262144, 0, -262144),
            (3, 1, 2),
            (1, 1, 1),
            (-1, 1, 0),
            (-3, 1, -1),
            (-260096, 1, -130048),
            (524288, 20, 1),
            (524287, 20, 0),
            (-524288, 20, 0),
            (-524289, 20, -1),
            (262144, 20, 0),
            (2097151, 20, 2),
            (-2097152, 20, -2),
            (1048576, 21, 1),
            (1048575, 21, 0),
            (-1048577, 21, -1),
            (2097151, 21, 1),
            (-2097152, 21, -1),
            (1 << 30, 31, 1),
            ((1 << 30) - 1, 31, 0),
            (-(1 << 30), 31, 0),
            (-(1 << 30) - 1, 31, -1),
            (8388607, 31, 0),
            (-8388608, 31, 0),
        ]
        for value, shift, expected in cases:
            with self.subTest(value=value, shift=shift):
                self.assertEqual(rq(value, shift), expected)

    def test_saturation(self):
        self.assertEqual(sat8(262144), 127)
        self.assertEqual(sat8(-130048), -128)
        self.assertEqual(sat8(127), 127)
        self.assertEqual(sat8(-128), -128)
        self.assertEqual(sat16(8388607), 32767)
        self.assertEqual(sat16(-4194304), -32768)
        self.assertEqual(sat16(-32768), -32768)
        self.assertEqual(sat16(32767), 32767)


class Stream(unittest.TestCase):

    def test_cost_by_hand(self):
        # one displacement (dx 2, dy -1, d 33) of vector (0, 0) reads the only nonzero reference pixel
        weight1 = {33: [1, 0, 0, 0, 0, 0, 0, 0]}
        weight2 = {4: [1, 0, 0, 0, 0, 0, 0, 0], 13: [-2, 0, 0, 0, 0, 0, 0, 0]}
        beats = configure(shifts=(9, 0, 0), weight1=weight1, weight2=weight2)

        special = [-128, 127, 50, 60, 70, 80, 90, 100, 110, 120, -10, -20, -30, -40, -50, -60]
        for k in range(9):
            row = reference_row(0, first=(k == 0))
            if k == 3:
                row[6] = Beat(REFERENCE, 0, pixel(special))
            beats += row
        beats += current_row([100] + [0] * 31, last_row=True)

        vectors = run(beats)
        self.assertEqual(len(vectors), 32)
        self.assertEqual(components(vectors, 0), [92] + [0] * 31)
        self.assertEqual(components(vectors, 1), [-184] + [0] * 31)

    def test_one_row_stripe(self):
        weight1 = {40: [1, 0, 0, 0, 0, 0, 0, 0]}
        weight2 = {t: [1 if t % 3 == 2 else -1, 0, 0, 0, 0, 0, 0, 0] for t in (0, 2, 3, 5, 6, 8)}
        weight2.update({13: [0, 2, 0, 0, 0, 0, 0, 0]})
        bias1 = [0, 5, 0, 0, 0, 0, 0, 0]
        beats = configure(bias1=bias1, weight1=weight1, weight2=weight2, bias2=(0, 7))
        beats += stripe([[(x % 16) - 8 for x in range(32)]])

        vectors = run(beats)
        horizontal = [48] + [96] * 14 + [-672, -672] + [96] * 14 + [48]
        self.assertEqual(components(vectors, 0), horizontal)
        self.assertEqual(components(vectors, 1), [17] * 32)
        self.assertEqual([v.tuser for v in vectors], [1] + [0] * 31)
        self.assertEqual([v.tlast for v in vectors], [0] * 31 + [1])

    def test_layer2_clamps_rows(self):
        weight1 = {40: [1, 0, 0, 0, 0, 0, 0, 0]}
        weight2 = {t: [0] * 8 for t in range(18)}
        weight2[4] = [1, 0, 0, 0, 0, 0, 0, 0]
        for t in (9, 10, 11):
            weight2[t] = [-1, 0, 0, 0, 0, 0, 0, 0]
        for t in (15, 16, 17):
            weight2[t] = [1, 0, 0, 0, 0, 0, 0, 0]
        beats = configure(weight1=weight1, weight2=weight2)
        beats += stripe([[-2] * 32, [1] * 32, [5] * 32])

        vectors = run(beats)
        self.assertEqual(len(vectors), 96)
        self.assertEqual(components(vectors, 0), [-32] * 32 + [16] * 32 + [80] * 32)
        self.assertEqual(components(vectors, 1), [144] * 32 + [336] * 32 + [192] * 32)

    def test_configuration_inside_stripe(self):
        weight1 = {40: [1, 0, 0, 0, 0, 0, 0, 0]}
        weight2 = {4: [1, 0, 0, 0, 0, 0, 0, 0], 16: [1, 0, 0, 0, 0, 0, 0, 0]}
        beats = configure(weight1=weight1, weight2=weight2)
        body = stripe([[1] * 32] * 3)

        # the beat goes right after current pixel (10, 1)
        split = [i for i, b in enumerate(body) if b.tuser & 3 == CURRENT][32 + 10] + 1
        change = [
            Beat(CONFIG, 0, config_word(4, 0, 1000)),
            Beat(CONFIG, 0, config_word(2, 40, pack_bytes([2, 0, 0, 0, 0, 0, 0, 0]))),
        ]

        model = ShimlaModel()
        before = model.run(beats + body[:split])
        self.assertEqual(len(before), 10)
        self.assertEqual(model.run(change), [])
        vectors = before + model.run(body[split:])

        self.assertEqual(len(vectors), 96)
        self.assertEqual(components(vectors, 0),
                         [16] * 10 + [1016] * 22 + [1016] * 11 + [1032] * 21 + [1032] * 32)
        self.assertEqual(components(vectors, 1), [16] * 11 + [32] * 21 + [32] * 64)

    def test_malformed_row(self):
        weight1 = {d: [1, 0, 0, 0, 0, 0, 0, 0] for d in range(81)}
        weight2 = center_weight(0, 0, 1)
        beats = configure(shifts=(0, 4, 0), weight1=weight1, weight2=weight2)
        for k in range(9):
            beats += reference_row(1, first=(k == 0))

        # a 41st pixel on row 8 would land on column 0 of slot 8, which vector (0, 0) reads
        beats[-1] = Beat(REFERENCE, 0, beats[-1].tdata)
        beats.append(Beat(REFERENCE, 1, pixel(100)))

        beats.append(Beat(RESERVED | FIRST | LAST_ROW, 1, pixel(3)))
        beats.append(Beat(CONFIG, 0, config_word(4, 2, 999)))
        beats.append(Beat(CONFIG, 0, config_word(2, 81, pack_bytes([9] * 8))))
        beats.append(Beat(CONFIG | FIRST, 1, config_word(9, 0, 5)))

        row = current_row([1] * 20, last_row=True)
        row[5] = Beat(CURRENT | LAST_ROW, 0, row[5].tdata)
        beats += row

        vectors = run(beats)
        self.assertEqual(components(vectors, 0), [81] * 20 + [0] * 12)
        self.assertEqual(components(vectors, 1), [0] * 32)

    def test_stripe_start_flushes(self):
        weight1 = {d: [1, 0, 0, 0, 0, 0, 0, 0] for d in range(81)}
        weight2 = {4: [1, 0, 0, 0, 0, 0, 0, 0], 16: [1, 0, 0, 0, 0, 0, 0, 0]}
        beats = configure(shifts=(0, 4, 0), weight1=weight1, weight2=weight2)
        for k in range(10):
            beats += reference_row(1, first=(k == 0))
        beats += current_row([1] * 32)
        beats += [Beat(CURRENT, 0, pixel(1)) for _ in range(10)]

        model = ShimlaModel()
        before = model.run(beats)
        self.assertEqual(len(before), 9)
        flushed = model.run([Beat(REFERENCE | FIRST, 0, pixel(1))])

        self.assertEqual(len(flushed), 23 + 32)
        vectors = before + flushed
        self.assertEqual(components(vectors, 0), [81] * 32 + [81] * 10 + [0] * 22)
        self.assertEqual(components(vectors, 1), [81] * 10 + [0] * 22 + [81] * 10 + [0] * 22)
        self.assertEqual(model.reference_row, 0)
        self.assertEqual(model.reference_column, 1)
        self.assertEqual(model.current_row, 0)


class Errors(unittest.TestCase):

    def test_unwritten_reference(self):
        beats = configure(weight1={d: [1] * 8 for d in range(81)})
        for k in range(8):
            beats += reference_row(1, first=(k == 0))
        beats += current_row([1])
        with self.assertRaisesRegex(ModelError, "not been written"):
            run(beats)

    def test_unloaded_weight(self):
        beats = configure(weight1={d: [1] * 8 for d in range(81)})
        beats.append(RESET)
        for k in range(9):
            beats += reference_row(1, first=(k == 0))
        beats += current_row([1])
        with self.assertRaisesRegex(ModelError, "unloaded"):
            run(beats)

    def test_reset_restores_values(self):
        weight1 = {40: [1, 0, 0, 0, 0, 0, 0, 0]}
        beats = configure(shifts=(0, 0, 3), weight1=weight1, weight2=center_weight(0, 0, 1), bias2=(40, 0))
        beats += stripe([[2] * 32])
        beats.append(RESET)
        beats += [Beat(CONFIG, 0, config_word(2, d, pack_bytes([1] + [0] * 7))) for d in range(81)]
        beats += stripe([[2] * 32])

        outputs = run(beats)
        self.assertEqual(outputs[32], RESET)
        self.assertEqual(components(outputs[:32], 0), [9] * 32)
        self.assertEqual(components(outputs[33:], 0), [0] * 32)


if __name__ == "__main__":
    unittest.main()
