import random
import struct
import sys
import unittest

from fp32 import (
    NAN, POS_INF, NEG_INF, POS_ZERO, NEG_ZERO, ONE, TWO, SEED_TABLE,
    fmul, fadd, fsub, recip, i2f, fix, from_float, to_float,
)
from tsu_model import (
    side_bits, quadrant_mask, warp, unpack_wvs, plane_setup, run,
    CNT_EMISSIONS, CNT_ZERO_AREA, CNT_BACKFACE, CNT_ERR_WNEG,
    CNT_ERR_NONFINITE, CNT_ERR_RANGE, PARAMS,
)

DENORMAL = 0x00000123
NEG_DENORMAL = 0x80400000
SMALLEST = 0x00800000
RECIP_ONE = 0x3F7FFF00


def f(value):
    return from_float(value)


def random_operand(rng, exponent_low, exponent_high):
    """Normal FP32 with a random count of low zero bits, so ties occur often."""
    sign = rng.getrandbits(1)
    exponent = rng.randint(exponent_low, exponent_high)
    fraction = rng.getrandbits(23)
    fraction &= ~((1 << rng.randint(0, 23)) - 1)
    return (sign << 31) | (exponent << 23) | fraction


def host_result(value):
    """IEEE binary32 rounding of a double by the host, or None off the normal range."""
    if value != 0 and not 2.0 ** -126 <= abs(value) < 2.0 ** 128:
        return None
    try:
        bits = struct.unpack("<I", struct.pack("<f", value))[0]
    except OverflowError:
        return None
    if (bits & 0x7FFFFFFF) >= POS_INF:
        return None
    return bits


class HostCrossCheck(unittest.TestCase):

    def test_fmul_against_host(self):
        rng = random.Random(11)
        checked = 0
        for _ in range(40000):
            a = random_operand(rng, 64, 190)
            b = random_operand(rng, 64, 190)
            expected = host_result(to_float(a) * to_float(b))
            if expected is None:
                continue
            self.assertEqual(fmul(a, b), expected, f"{a:08x} * {b:08x}")
            checked += 1
        self.assertGreater(checked, 30000)

    def test_fadd_against_host(self):
        rng = random.Random(12)
        checked = 0
        for _ in range(40000):
            a = random_operand(rng, 100, 160)
            b = random_operand(rng, 100, 160)
            if rng.random() < 0.3:
                b = (b & 0x807FFFFF) | (a & 0x7F800000)
            expected = host_result(to_float(a) + to_float(b))
            if expected is None:
                continue
            self.assertEqual(fadd(a, b), expected, f"{a:08x} + {b:08x}")
            self.assertEqual(fsub(a, b ^ 0x80000000), expected)
            checked += 1
        self.assertGreater(checked, 30000)

    def test_recip_accuracy(self):
        rng = random.Random(13)
        for _ in range(5000):
            x = random_operand(rng, 2, 252)
            result = to_float(recip(x))
            exact = 1.0 / to_float(x)
            self.assertLess(abs(result - exact), abs(exact) * 2.0 ** -14, f"{x:08x}")


class SpecialValues(unittest.TestCase):

    def test_daz(self):
        self.assertEqual(fmul(DENORMAL, ONE), POS_ZERO)
        self.assertEqual(fmul(NEG_DENORMAL, ONE), NEG_ZERO)
        self.assertEqual(fadd(DENORMAL, ONE), ONE)
        self.assertEqual(fadd(NEG_DENORMAL, NEG_ZERO), NEG_ZERO)
        self.assertEqual(fadd(NEG_DENORMAL, DENORMAL), POS_ZERO)
        self.assertEqual(recip(DENORMAL), POS_INF)
        self.assertEqual(recip(NEG_DENORMAL), NEG_INF)

    def test_ftz_after_rounding(self):
        half = 0x3F000000
        self.assertEqual(fmul(SMALLEST, half), POS_ZERO)
        self.assertEqual(fmul(SMALLEST | 0x80000000, half), NEG_ZERO)
        self.assertEqual(fmul(SMALLEST, ONE), SMALLEST)

        # (1 - 2^-24) * 2^-126 is exact but below 2^-126
        self.assertEqual(fmul(0x3F7FFFFF, SMALLEST), POS_ZERO)

        # (1 - 2^-26) * 2^-126 rounds up to 2^-126 and is kept
        x = f((1 - 2.0 ** -13) * 2.0 ** -63)
        y = f((1 + 2.0 ** -13) * 2.0 ** -63)
        self.assertEqual(fmul(x, y), SMALLEST)
        self.assertEqual(fmul(x | 0x80000000, y), SMALLEST | 0x80000000)

        # differences below 2^-126 flush with their sign
        self.assertEqual(fsub(0x00800001, SMALLEST), POS_ZERO)
        self.assertEqual(fsub(SMALLEST, 0x00800001), NEG_ZERO)

    def test_overflow(self):
        largest = 0x7F7FFFFF
        self.assertEqual(fmul(largest, TWO), POS_INF)
        self.assertEqual(fadd(largest, largest | 0), POS_INF)
        self.assertEqual(fmul(largest, TWO | 0x80000000), NEG_INF)
        # largest + half an ulp is a tie that rounds to the even 2^128
        self.assertEqual(fadd(largest, 0x73000000), POS_INF)
        self.assertEqual(fadd(largest, 0x72FFFFFF), largest)

    def test_inf_and_nan(self):
        self.assertEqual(fmul(POS_INF, POS_ZERO), NAN)
        self.assertEqual(fmul(NEG_ZERO, NEG_INF), NAN)
        self.assertEqual(fmul(POS_INF, DENORMAL), NAN)
        self.assertEqual(fmul(NEG_INF, f(2.0)), NEG_INF)
        self.assertEqual(fmul(NEG_INF, f(-2.0)), POS_INF)
        self.assertEqual(fadd(POS_INF, NEG_INF), NAN)
        self.assertEqual(fsub(POS_INF, POS_INF), NAN)
        self.assertEqual(fadd(POS_INF, POS_INF), POS_INF)
        self.assertEqual(fadd(NEG_INF, f(1e30)), NEG_INF)
        for nan in (0x7F800001, 0xFFC00000, 0x7FFFFFFF):
            self.assertEqual(fmul(nan, ONE), NAN)
            self.assertEqual(fadd(ONE, nan), NAN)
            self.assertEqual(fmul(nan, POS_ZERO), NAN)
            self.assertEqual(fadd(nan, POS_INF), NAN)
            self.assertEqual(recip(nan), NAN)

    def test_signed_zero(self):
        self.assertEqual(fmul(NEG_ZERO, ONE), NEG_ZERO)
        self.assertEqual(fmul(NEG_ZERO, NEG_ZERO), POS_ZERO)
        self.assertEqual(fmul(f(-3.0), POS_ZERO), NEG_ZERO)
        self.assertEqual(fadd(NEG_ZERO, NEG_ZERO), NEG_ZERO)
        self.assertEqual(fadd(NEG_ZERO, POS_ZERO), POS_ZERO)
        self.assertEqual(fadd(POS_ZERO, NEG_ZERO), POS_ZERO)
        self.assertEqual(fsub(NEG_ZERO, POS_ZERO), NEG_ZERO)
        self.assertEqual(fsub(POS_ZERO, POS_ZERO), POS_ZERO)
        self.assertEqual(fadd(f(1.5), f(-1.5)), POS_ZERO)
        self.assertEqual(fsub(f(-1.5), f(-1.5)), POS_ZERO)
        self.assertEqual(fadd(NEG_ZERO, f(-2.0)), f(-2.0))

    def test_ties(self):
        ulp_half = f(2.0 ** -24)
        self.assertEqual(fadd(ONE, ulp_half), ONE)
        self.assertEqual(fadd(0x3F800001, ulp_half), 0x3F800002)
        self.assertEqual(fadd(ONE, f(3 * 2.0 ** -24)), 0x3F800002)
        self.assertEqual(fsub(ONE, f(2.0 ** -25)), ONE)
        self.assertEqual(fsub(ONE, f(3 * 2.0 ** -25)), 0x3F7FFFFE)
        # (1 + 2^-12)^2 = 1 + 2^-11 + 2^-24: a tie, to even
        self.assertEqual(fmul(f(1 + 2.0 ** -12), f(1 + 2.0 ** -12)), f(1 + 2.0 ** -11))
        # (1 + 2^-12)(1 + 3 * 2^-12) = 1 + 2^-10 + 3 * 2^-24: rounds up
        self.assertEqual(fmul(f(1 + 2.0 ** -12), f(1 + 3 * 2.0 ** -12)), f(1 + 2.0 ** -10 + 2.0 ** -22))
        # 1 + 2^-10 + 2^-22 + 2^-24 + 2^-35 lies just above a tie
        self.assertEqual(fmul(f(1 + 2.0 ** -12), f(1 + 3 * 2.0 ** -12 + 2.0 ** -23)),
                         f(1 + 2.0 ** -10 + 3 * 2.0 ** -23))
        self.assertEqual(fmul(f(1 + 2.0 ** -11), f(1 + 2.0 ** -13)), f(1 + 2.0 ** -11 + 2.0 ** -13))

    def test_recip_specials(self):
        self.assertEqual(recip(POS_ZERO), POS_INF)
        self.assertEqual(recip(NEG_ZERO), NEG_INF)
        self.assertEqual(recip(POS_INF), POS_ZERO)
        self.assertEqual(recip(NEG_INF), NEG_ZERO)
        # the seed of 1.0 is 510/512, so one step gives 1 - 2^-16, not 1
        self.assertEqual(recip(ONE), RECIP_ONE)
        self.assertEqual(recip(TWO), 0x3EFFFF00)
        self.assertEqual(recip(f(-4.0)), 0xBE7FFF00)
        self.assertEqual(recip(f(3.0)), f(0.3333282470703125))
        # 2^126 and above have a seed below 2^-126, so the result is zero
        self.assertEqual(recip(0x7E800000), POS_ZERO)
        self.assertEqual(recip(0xFF000000), NEG_ZERO)
        self.assertEqual(recip(0x7E7FFFFF) >> 23, 0x00)
        self.assertNotEqual(recip(SMALLEST), POS_INF)

    def test_seed_table(self):
        self.assertEqual(len(SEED_TABLE), 128)
        self.assertEqual(SEED_TABLE[0], 510)
        self.assertEqual(SEED_TABLE[127], 257)
        self.assertTrue(all(256 <= entry <= 511 for entry in SEED_TABLE))
        self.assertEqual(list(SEED_TABLE), sorted(SEED_TABLE, reverse=True))

    def test_i2f(self):
        self.assertEqual(i2f(0, 8), POS_ZERO)
        self.assertEqual(i2f(256, 8), ONE)
        self.assertEqual(i2f(-384, 8), f(-1.5))
        self.assertEqual(i2f((1 << 24) + 1, 0), f(2.0 ** 24))
        self.assertEqual(i2f((1 << 24) + 3, 0), f(2.0 ** 24 + 4))
        self.assertEqual(i2f(-((1 << 48) - 1), 16), f(-(2.0 ** 32)))

    def test_fix(self):
        self.assertEqual(fix(f(1.0)), (256, False))
        self.assertEqual(fix(f(-1.0)), (-256, False))
        self.assertEqual(fix(POS_ZERO), (0, False))
        self.assertEqual(fix(NEG_ZERO), (0, False))
        self.assertEqual(fix(DENORMAL), (0, False))
        self.assertEqual(fix(NAN), (0, True))
        self.assertEqual(fix(POS_INF), (0, True))
        self.assertEqual(fix(NEG_INF), (0, True))

        # ties to even
        self.assertEqual(fix(f(0.5 / 256)), (0, False))
        self.assertEqual(fix(f(1.5 / 256)), (2, False))
        self.assertEqual(fix(f(2.5 / 256)), (2, False))
        self.assertEqual(fix(f(-2.5 / 256)), (-2, False))
        self.assertEqual(fix(f(-3.5 / 256)), (-4, False))
        self.assertEqual(fix(f(0.75 / 256)), (1, False))

        # range edges
        top = (1 << 23) - 1
        self.assertEqual(fix(f(top / 256)), (top, False))
        self.assertEqual(fix(f((top - 0.5) / 256)), (top - 1, False))
        self.assertEqual(fix(f((top + 0.5) / 256)), (0, True))
        self.assertEqual(fix(f(32768.0)), (0, True))
        self.assertEqual(fix(f(-32768.0)), (-(1 << 23), False))
        self.assertEqual(fix(f(-32768.0 - 1 / 128)), (0, True))
        self.assertEqual(fix(f(1e20)), (0, True))


class Geometry(unittest.TestCase):

    def test_sides(self):
        one = ONE
        self.assertEqual(side_bits(f(0.5), f(0.5), POS_ZERO, one, POS_ZERO, POS_ZERO), 0b1010)
        self.assertEqual(side_bits(f(-0.5), f(0.5), POS_ZERO, one, POS_ZERO, POS_ZERO), 0b1001)
        self.assertEqual(side_bits(f(-0.5), f(-0.5), POS_ZERO, one, POS_ZERO, POS_ZERO), 0b0101)
        self.assertEqual(side_bits(POS_ZERO, f(-0.5), POS_ZERO, one, POS_ZERO, POS_ZERO), 0b0111)
        self.assertEqual(side_bits(NEG_ZERO, DENORMAL, POS_ZERO, one, POS_ZERO, POS_ZERO), 0b1111)

        # lens center moves the split
        cx = f(0.25)
        self.assertEqual(side_bits(f(0.5), f(0.5), POS_ZERO, TWO, cx, POS_ZERO) & 3, 0b11)
        self.assertEqual(side_bits(f(0.6), f(0.5), POS_ZERO, TWO, cx, POS_ZERO) & 3, 0b10)
        self.assertEqual(side_bits(f(0.4), f(0.5), POS_ZERO, TWO, cx, POS_ZERO) & 3, 0b01)

        # guard band: 2^-20 relative is near, 2^-19 is not
        x = f(0.5 * (1 + 2.0 ** -20))
        self.assertEqual(side_bits(x, f(0.5), POS_ZERO, TWO, cx, POS_ZERO) & 3, 0b11)
        x = f(0.5 * (1 + 2.0 ** -19))
        self.assertEqual(side_bits(x, f(0.5), POS_ZERO, TWO, cx, POS_ZERO) & 3, 0b10)

        # bad vertices
        for w in (POS_ZERO, NEG_ZERO, DENORMAL, f(-1.0), NAN, POS_INF):
            self.assertEqual(side_bits(f(0.5), f(0.5), POS_ZERO, w, POS_ZERO, POS_ZERO), 0xF)
        for bad in (NAN, POS_INF, NEG_INF):
            self.assertEqual(side_bits(f(0.5), f(0.5), bad, one, POS_ZERO, POS_ZERO), 0xF)
            self.assertEqual(side_bits(bad, f(0.5), POS_ZERO, one, POS_ZERO, POS_ZERO), 0xF)
        # c * w overflows
        self.assertEqual(side_bits(f(0.5), f(0.5), POS_ZERO, f(1e30), f(1e10), POS_ZERO), 0xF)

    def test_quadrant_mask(self):
        self.assertEqual(quadrant_mask([0b0101] * 3), 0b0001)
        self.assertEqual(quadrant_mask([0b0110] * 3), 0b0010)
        self.assertEqual(quadrant_mask([0b1001] * 3), 0b0100)
        self.assertEqual(quadrant_mask([0b1010] * 3), 0b1000)
        self.assertEqual(quadrant_mask([0b1010, 0b1001, 0b1010]), 0b1100)
        self.assertEqual(quadrant_mask([0b1010, 0b0110, 0b1010]), 0b1010)
        self.assertEqual(quadrant_mask([0b1010, 0b0101, 0b1010]), 0b1111)
        self.assertEqual(quadrant_mask([0b1111, 0b1010, 0b1010]), 0b1111)

    def test_warp_identity(self):
        words = (POS_ZERO, POS_ZERO, ONE, ONE, POS_ZERO, POS_ZERO)
        fields = unpack_wvs(warp((f(3.0), f(-2.5), f(0.5), ONE), words))
        self.assertEqual((fields["sx"], fields["sy"]), (768, -640))
        self.assertEqual((fields["zw"], fields["iw"]), (0x3EFFFF00, RECIP_ONE))
        self.assertEqual((fields["flag_w"], fields["flag_nf"], fields["flag_range"]), (0, 0, 0))

        fields = unpack_wvs(warp((f(1.0), f(1.0), f(0.5), f(-1.0)), words))
        self.assertEqual(fields["flag_w"], 1)
        fields = unpack_wvs(warp((f(1.0), f(1.0), POS_INF, ONE), words))
        self.assertEqual((fields["flag_w"], fields["flag_nf"]), (0, 1))
        fields = unpack_wvs(warp((f(40000.0), f(1.0), f(0.5), ONE), words))
        self.assertEqual((fields["flag_range"], fields["sx"]), (1, 0))

    def test_warp_lens(self):
        # w' = 2 + 0.25 * 2 + 0.5 * (-1) = 2, and 1/w' is 2^-16 below 0.5
        words = (f(0.25), f(0.5), f(100.0), f(200.0), f(10.0), f(20.0))
        fields = unpack_wvs(warp((TWO, f(-1.0), f(1.0), TWO), words))
        self.assertEqual(fields["iw"], 0x3EFFFF00)
        self.assertEqual(fields["sx"], 110 * 256)
        self.assertEqual(fields["sy"], -80 * 256)
        self.assertEqual(fields["zw"], 0x3EFFFF00)

    def test_plane_setup(self):
        identity = (POS_ZERO, POS_ZERO, ONE, ONE, POS_ZERO, POS_ZERO)
        positions = [(f(0.0), f(0.0), f(0.5), ONE),
                     (f(16.0), f(0.0), f(0.75), ONE),
                     (f(0.0), f(8.0), f(0.25), ONE)]
        words = [warp(position, identity) for position in positions]
        outcome, plane_set = plane_setup(words, 0, 0xBEEF, 2)
        self.assertEqual(outcome, CNT_EMISSIONS)
        fields = [(plane_set >> (32 * index)) & 0xFFFFFFFF for index in range(6)]
        self.assertEqual(fields[0], 0x3EFFFF00)
        self.assertEqual(fields[3:], [RECIP_ONE, POS_ZERO, POS_ZERO])
        for value, exact in ((fields[1], 0.25 / 16), (fields[2], -0.25 / 8)):
            self.assertLess(abs(to_float(value) - exact), abs(exact) * 2.0 ** -14)
        self.assertEqual((plane_set >> 192) & 0xFFFFFF, 0)
        self.assertEqual((plane_set >> 240) & 0xFFFFFF, 16 * 256)
        self.assertEqual((plane_set >> 312) & 0xFFFFFF, 8 * 256)
        self.assertEqual((plane_set >> 336) & 0xFFFF, 0xBEEF)
        self.assertEqual((plane_set >> 352) & 3, 2)
        self.assertEqual((plane_set >> 354) & 1, 0)
        self.assertEqual(plane_set >> 355, 0)

        # counter-clockwise area is positive
        self.assertEqual(plane_setup(words, 1, 0, 0)[0], CNT_EMISSIONS)
        self.assertEqual(plane_setup(words, 2, 0, 0)[0], CNT_BACKFACE)
        self.assertEqual(plane_setup(words, 3, 0, 0)[0], CNT_BACKFACE)
        swapped = [words[0], words[2], words[1]]
        self.assertEqual(plane_setup(swapped, 1, 0, 0)[0], CNT_BACKFACE)
        outcome, plane_set = plane_setup(swapped, 2, 0, 0)
        self.assertEqual((outcome, (plane_set >> 354) & 1), (CNT_EMISSIONS, 1))
        self.assertEqual(plane_setup([words[0], words[1], words[1]], 0, 0, 0)[0], CNT_ZERO_AREA)

        # cull priority: w' before non-finite before range
        bad_w = words[0] | (1 << 112)
        bad_nf = words[1] | (1 << 113)
        bad_range = words[2] | (1 << 114)
        self.assertEqual(plane_setup([bad_range, bad_nf, bad_w], 0, 0, 0)[0], CNT_ERR_WNEG)
        self.assertEqual(plane_setup([bad_range, bad_nf, words[2]], 0, 0, 0)[0], CNT_ERR_NONFINITE)
        self.assertEqual(plane_setup([bad_range, words[1], words[2]], 0, 0, 0)[0], CNT_ERR_RANGE)


class Block(unittest.TestCase):

    def test_sequential_semantics(self):
        a = (f(0.1), f(0.1), f(0.5), ONE)
        b = (f(0.3), f(0.1), f(0.5), ONE)
        c = (f(0.1), f(0.3), f(0.5), ONE)
        d = (f(0.2), f(0.4), f(0.5), ONE)
        operations = [
            ("triangle", (0, 1, 2), 1, 0, False),
            ("vertex", 0, a, False), ("vertex", 1, b, False), ("vertex", 2, c, False),
            ("triangle", (0, 1, 2), 2, 0, False),
            ("vertex", 2, d, True),
            ("triangle", (0, 1, 2), 3, 0, True),
            ("triangle", (0, 0, 2), 4, 0, False),
            ("write", 0x100, 1),
            ("read", 0x140), ("read", 0x104), ("read", 0x108), ("read", 0x10C),
            ("read", 0x018), ("read", 0x002), ("read", 0x100),
            ("write", 0x104, 5), ("write", 0x060, f(0.1)), ("read", 0x060),
        ]
        model = run(operations)
        self.assertEqual(model.credits, [1, 2, 3, 4])
        self.assertEqual(len(model.plane_sets), 2)
        self.assertNotEqual(model.plane_sets[0] >> 192, model.plane_sets[1] >> 192)
        self.assertEqual(model.responses[8], (0, 0))
        self.assertEqual(model.responses[9:16], [(0, 0), (0, 0), (PARAMS, 0), (0x54535501, 0),
                                                 (0, 1), (0, 1), (0, 1)])
        self.assertEqual(model.responses[16], (0, 1))
        self.assertEqual(model.responses[18], (f(0.1), 0))

    def test_r3_triangle(self):
        quadrants = [(-0.3, -0.3), (0.3, -0.3), (-0.3, 0.3), (0.5, 0.5)]
        operations = []
        for quad, (a, b) in enumerate(quadrants):
            operations += [("write", 0x20 * quad, f(a)), ("write", 0x20 * quad + 4, f(b)),
                           ("write", 0x20 * quad + 8, f(800.0)), ("write", 0x20 * quad + 12, f(800.0))]
        for slot, (x, y) in enumerate(((-1.2, -1.2), (1.0, -0.2), (-0.2, 1.0))):
            operations.append(("vertex", slot, (f(x), f(y), f(0.5), ONE), False))
        operations.append(("triangle", (0, 1, 2), 7, 0, False))
        model = run(operations)
        self.assertEqual([entry[1:] for entry in model.trace],
                         [(0, CNT_EMISSIONS), (1, CNT_EMISSIONS), (2, CNT_EMISSIONS), (3, CNT_ERR_WNEG)])


class Encoding(unittest.TestCase):

    def test_fields(self):
        from gen_cases import encode
        word = encode(("triangle", (1, 2, 31), 0xABCD, 2, True), None)
        self.assertEqual(word >> 156, 3)
        self.assertEqual((word >> 155) & 1, 1)
        self.assertEqual([(word >> shift) & 31 for shift in (0, 5, 10)], [1, 2, 31])
        self.assertEqual(((word >> 15) & 0xFFFF, (word >> 31) & 3), (0xABCD, 2))

        word = encode(("vertex", 17, (1, 2, 3, 4), False), None)
        self.assertEqual((word >> 156, (word >> 155) & 1, (word >> 128) & 31), (2, 0, 17))
        self.assertEqual(word & ((1 << 128) - 1), 1 | 2 << 32 | 3 << 64 | 4 << 96)

        word = encode(("read", 0x144), (0x1234, 1))
        self.assertEqual((word >> 156, (word >> 44) & 1, (word >> 32) & 0xFFF, word & 0xFFFFFFFF),
                         (4, 1, 0x144, 0x1234))
        self.assertEqual(encode(("wait",), None), 5 << 156)


def main():
    result = unittest.main(exit=False, verbosity=1).result
    passed = result.wasSuccessful()
    print("PASS" if passed else "FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
