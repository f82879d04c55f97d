"""Tests of esc_fp against numpy float32 and hand-made corner cases."""

import random
import unittest
from fractions import Fraction

import numpy as np

from esc_fp import fadd, fsub, fmul, to_bits, to_float, QNAN, POS_INF, NEG_INF

MAXF = 0x7F7FFFFF
MIN_NORMAL = 0x00800000
NEG = 0x80000000


def np_op(op, a, b):
    fa = np.array(a, dtype=np.uint32).view(np.float32)
    fb = np.array(b, dtype=np.uint32).view(np.float32)
    with np.errstate(all="ignore"):
        r = op(fa, fb)
    return [int(v) for v in r.view(np.uint32)]


def exact(w):
    """Exact value of a flushed finite word as a Fraction."""
    e = (w >> 23) & 0xFF
    if e == 0:
        return Fraction(0)
    m = (w & 0x7FFFFF) | 0x800000
    v = Fraction(m) * Fraction(2) ** (e - 150)
    return -v if w >> 31 else v


def flush(w):
    return w & NEG if (w >> 23) & 0xFF == 0 else w


class TestAgainstNumpy(unittest.TestCase):
    OPS = ((fadd, np.add), (fsub, np.subtract), (fmul, np.multiply))

    def test_normal_range(self):
        """Normal operands whose results stay in the normal range agree with IEEE."""
        rng = random.Random(1)
        n = 20000
        a = [(rng.getrandbits(1) << 31) | (rng.randint(70, 184) << 23) | rng.getrandbits(23)
             for _ in range(n)]
        b = [(rng.getrandbits(1) << 31) | (rng.randint(70, 184) << 23) | rng.getrandbits(23)
             for _ in range(n)]
        # close exponents exercise cancellation, far ones the sticky bits
        for i in range(0, n, 4):
            b[i] = (b[i] & 0x807FFFFF) | (a[i] & 0x7F800000)
        for f, op in self.OPS:
            ref = np_op(op, a, b)
            for x, y, r in zip(a, b, ref):
                got = f(x, y)
                if got != r:
                    self.fail("%s(%08x, %08x) = %08x, IEEE %08x" % (f.__name__, x, y, got, r))

    def test_any_bits(self):
        """Random bit patterns: agree with IEEE on flushed inputs except near the
        bottom of the normal range, where the result follows the flush rule."""
        rng = random.Random(2)
        n = 20000
        specials = [0, NEG, 1, NEG | 1, 0x7FFFFF, MIN_NORMAL, MAXF, POS_INF, NEG_INF,
                    0x7F800001, 0xFFC00000, 0x3F800000]

        def word():
            k = rng.random()
            if k < 0.1:
                return rng.choice(specials)
            if k < 0.5:
                # exponents near the ends of the range
                e = rng.choice([rng.randint(0, 40), rng.randint(215, 255)])
                return (rng.getrandbits(1) << 31) | (e << 23) | rng.getrandbits(23)
            return rng.getrandbits(32)

        a = [word() for _ in range(n)]
        b = [word() for _ in range(n)]
        bound = Fraction(2) ** -126 - Fraction(2) ** -151
        for f, op in self.OPS:
            ref = np_op(op, [flush(x) for x in a], [flush(y) for y in b])
            for x, y, r in zip(a, b, ref):
                got = f(x, y)
                if (r & 0x7F800000) == 0x7F800000 and r & 0x7FFFFF:
                    self.assertEqual(got, QNAN, "%s(%08x, %08x)" % (f.__name__, x, y))
                elif (r & 0x7FFFFFFF) <= MIN_NORMAL and (r & 0x7FFFFFFF) != 0:
                    # tiny: IEEE subnormal or 2^-126; exact value decides here
                    fx, fy = exact(x), exact(y)
                    v = fx + fy if f is fadd else fx - fy if f is fsub else fx * fy
                    sign = NEG if v < 0 else 0
                    want = sign | (MIN_NORMAL if abs(v) >= bound else 0)
                    self.assertEqual(got, want, "%s(%08x, %08x)" % (f.__name__, x, y))
                else:
                    self.assertEqual(got, r, "%s(%08x, %08x) = %08x, IEEE %08x"
                                     % (f.__name__, x, y, got, r))


class TestCorners(unittest.TestCase):
    def eq(self, got, want):
        self.assertEqual(got, want, "got %08x want %08x" % (got, want))

    def test_conversions(self):
        self.eq(to_bits(1.0), 0x3F800000)
        self.eq(to_bits(-2.5), 0xC0200000)
        self.assertEqual(to_float(0x3F800000), 1.0)
        self.assertEqual(to_float(0xC0200000), -2.5)
        self.eq(to_bits(-0.0), NEG)

    def test_ties_to_even(self):
        one = 0x3F800000
        self.eq(fadd(one, 0x33800000), one)                 # 1 + 2^-24: tie, stays even
        self.eq(fadd(0x3F800001, 0x33800000), 0x3F800002)   # (1+2^-23) + 2^-24: up to even
        self.eq(fsub(0x3F800001, 0xB3800000), 0x3F800002)   # same through subtraction
        self.eq(fadd(one, 0x33800001), 0x3F800001)          # just above the tie
        self.eq(fmul(0x3F800001, 0x3FC00000), 0x3FC00002)   # (1+2^-23) * 1.5: tie, up
        self.eq(fmul(0xBF800001, 0x3FC00000), 0xBFC00002)
        self.eq(fsub(one, 0x33000000), 0x3F800000)          # 1 - 2^-25: tie below 1, to 1.0
        self.eq(fsub(one, 0x33000001), 0x3F7FFFFF)

    def test_flush(self):
        # subnormal inputs are zeros of their sign
        self.eq(fadd(0x00000001, 0), 0)
        self.eq(fadd(0x80000001, NEG), NEG)
        self.eq(fadd(0x80400000, 0x80000001), NEG)
        self.eq(fadd(0x3F800000, 0x007FFFFF), 0x3F800000)
        self.eq(fmul(0x007FFFFF, 0x7F000000), 0)
        self.eq(fmul(0x807FFFFF, 0x3F800000), NEG)
        self.eq(fmul(0x00000001, POS_INF), QNAN)            # flushed zero times infinity
        # results below 2^-126 are zeros of their sign
        self.eq(fsub(0x00C00000, 0x00800000), 0)            # 1.5*2^-126 - 2^-126
        self.eq(fsub(0x80C00000, 0x80800000), NEG)
        self.eq(fmul(0x00800000, 0x3F000000), 0)            # 2^-126 * 0.5
        self.eq(fmul(0x3F7FFFFF, 0x00800000), 0)            # exact (1-2^-24) 2^-126
        self.eq(fmul(0x3F7FFFFF, 0x80800000), NEG)
        # a product just below 2^-126 that rounds up to 2^-126 is kept
        self.eq(fmul(0x3F2FD353, 0x00BA5DDA), MIN_NORMAL)
        self.eq(fmul(0xBF2FD353, 0x00BA5DDA), NEG | MIN_NORMAL)
        self.eq(fadd(0x00800000, 0x00800000), 0x01000000)
        self.eq(fsub(0x00800001, 0x00000001), 0x00800001)

    def test_overflow(self):
        self.eq(fadd(MAXF, MAXF), POS_INF)
        self.eq(fsub(NEG | MAXF, MAXF), NEG_INF)
        self.eq(fmul(MAXF, 0x40000000), POS_INF)
        self.eq(fmul(MAXF, 0xC0000000), NEG_INF)
        self.eq(fadd(MAXF, 0x73000000), POS_INF)            # max + half ulp: tie, odd, up
        self.eq(fadd(MAXF, 0x72FFFFFF), MAXF)
        self.eq(fmul(0x5F800000, 0x5F800000), POS_INF)      # 2^64 * 2^64
        self.eq(fmul(0x5F800000, 0x5F000000), 0x7F000000)   # 2^64 * 2^63

    def test_infinities(self):
        self.eq(fsub(POS_INF, POS_INF), QNAN)
        self.eq(fadd(POS_INF, NEG_INF), QNAN)
        self.eq(fadd(NEG_INF, POS_INF), QNAN)
        self.eq(fadd(POS_INF, POS_INF), POS_INF)
        self.eq(fadd(NEG_INF, NEG_INF), NEG_INF)
        self.eq(fsub(POS_INF, NEG_INF), POS_INF)
        self.eq(fadd(POS_INF, NEG | MAXF), POS_INF)
        self.eq(fsub(0x3F800000, POS_INF), NEG_INF)
        self.eq(fmul(0, POS_INF), QNAN)
        self.eq(fmul(NEG_INF, NEG), QNAN)
        self.eq(fmul(POS_INF, 0xC0000000), NEG_INF)
        self.eq(fmul(NEG_INF, NEG_INF), POS_INF)

    def test_nan_inputs(self):
        for nan in (0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF, 0x7FA5A5A5):
            for other in (0, NEG, 0x3F800000, POS_INF, NEG_INF, nan, 0x00000001):
                for f in (fadd, fsub, fmul):
                    self.eq(f(nan, other), QNAN)
                    self.eq(f(other, nan), QNAN)

    def test_signed_zeros(self):
        self.eq(fadd(0, NEG), 0)
        self.eq(fadd(NEG, 0), 0)
        self.eq(fadd(NEG, NEG), NEG)
        self.eq(fsub(NEG, 0), NEG)
        self.eq(fsub(0, 0), 0)
        self.eq(fsub(NEG, NEG), 0)
        self.eq(fsub(0, NEG), 0)
        self.eq(fsub(0x40490FDB, 0x40490FDB), 0)            # x - x = +0
        self.eq(fadd(0xC0490FDB, 0x40490FDB), 0)
        self.eq(fsub(0xC0490FDB, 0xC0490FDB), 0)
        self.eq(fadd(0x3F800000, NEG), 0x3F800000)
        self.eq(fadd(NEG, 0xBF800000), 0xBF800000)
        self.eq(fmul(0xBF800000, 0), NEG)
        self.eq(fmul(NEG, 0xC0400000), 0)
        self.eq(fmul(NEG, 0), NEG)
        self.eq(fmul(NEG, NEG), 0)

    def test_commutative(self):
        rng = random.Random(3)
        for _ in range(2000):
            a = rng.getrandbits(32)
            b = rng.getrandbits(32)
            self.eq(fadd(a, b), fadd(b, a))
            self.eq(fmul(a, b), fmul(b, a))
            self.eq(fsub(a, b), fadd(a, b ^ NEG))


if __name__ == "__main__":
    unittest.main()
