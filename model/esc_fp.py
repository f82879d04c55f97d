"""Bit-exact binary32 arithmetic of the stencil cluster (interface specification, section "Arithmetic").

Operands and results are 32-bit unsigned integers holding binary32 bit patterns.
Everything is computed with exact Python integers:

- round to nearest, ties to even;
- an input with exponent field 0 is a zero of its sign (subnormals flushed);
- the exact result is rounded to 24 significant bits with an unbounded exponent;
  a rounded magnitude below 2^-126 gives a zero of the result's sign (tininess
  after rounding), one above the largest finite value gives infinity of that sign;
- invalid operations (inf - inf, 0 * inf) and NaN inputs give 0x7FC00000;
- an exact zero sum is +0, except (-0) + (-0) = -0 (and so (-0) - (+0) = -0);
- a - b is a + (-b).

Public functions: fadd(a, b), fsub(a, b), fmul(a, b), to_bits(float), to_float(int).
"""

import struct

QNAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
SIGN = 0x80000000
MASK32 = 0xFFFFFFFF

__all__ = ["fadd", "fsub", "fmul", "to_bits", "to_float", "QNAN", "POS_INF", "NEG_INF"]


def to_bits(x):
    """Python float -> binary32 bit pattern (IEEE conversion by struct, round to nearest)."""
    return struct.unpack("<I", struct.pack("<f", x))[0]


def to_float(b):
    """binary32 bit pattern -> Python float (exact)."""
    return struct.unpack("<f", struct.pack("<I", b & MASK32))[0]


# Operand classes
_ZERO, _NORM, _INF, _NAN = 0, 1, 2, 3


def _decode(a):
    """Return (class, sign, significand, exponent) with value = sig * 2**exp for normals."""
    s = (a >> 31) & 1
    e = (a >> 23) & 0xFF
    f = a & 0x7FFFFF
    if e == 0:
        return _ZERO, s, 0, 0          # zero or flushed subnormal
    if e == 0xFF:
        if f != 0:
            return _NAN, s, 0, 0
        return _INF, s, 0, 0
    return _NORM, s, f | 0x800000, e - 150


def _zero(s):
    return SIGN if s else 0


def _inf(s):
    return NEG_INF if s else POS_INF


def _round_pack(s, m, e):
    """Round the exact nonzero value (-1)**s * m * 2**e (m > 0 int) and pack it."""
    n = m.bit_length()
    if n > 24:
        sh = n - 24
        q = m >> sh
        rem = m - (q << sh)
        half = 1 << (sh - 1)
        if rem > half or (rem == half and (q & 1)):
            q += 1
            if q == 1 << 24:
                q >>= 1
                sh += 1
        e += sh
    else:
        q = m << (24 - n)
        e -= 24 - n
    # value = q * 2**e with 2**23 <= q < 2**24; biased exponent:
    be = e + 23 + 127
    if be < 1:
        return _zero(s)                # below 2**-126 after rounding: flush
    if be >= 0xFF:
        return _inf(s)                 # above the largest finite value
    return (s << 31) | (be << 23) | (q & 0x7FFFFF)


def fadd(a, b):
    """a + b."""
    ca, sa, ma, ea = _decode(a)
    cb, sb, mb, eb = _decode(b)
    if ca == _NAN or cb == _NAN:
        return QNAN
    if ca == _INF or cb == _INF:
        if ca == _INF and cb == _INF:
            return _inf(sa) if sa == sb else QNAN
        return _inf(sa) if ca == _INF else _inf(sb)
    if ca == _ZERO and cb == _ZERO:
        return _zero(sa & sb)
    if ca == _ZERO:
        return b & MASK32              # other operand is normal: exact
    if cb == _ZERO:
        return a & MASK32
    e = min(ea, eb)
    va = ma << (ea - e)
    vb = mb << (eb - e)
    if sa:
        va = -va
    if sb:
        vb = -vb
    v = va + vb
    if v == 0:
        return 0                       # exact zero sum of nonzero operands: +0
    if v < 0:
        return _round_pack(1, -v, e)
    return _round_pack(0, v, e)


def fsub(a, b):
    """a - b = a + (-b)."""
    return fadd(a, (b ^ SIGN) & MASK32)


def fmul(a, b):
    """a * b."""
    ca, sa, ma, ea = _decode(a)
    cb, sb, mb, eb = _decode(b)
    if ca == _NAN or cb == _NAN:
        return QNAN
    s = sa ^ sb
    if ca == _INF or cb == _INF:
        if ca == _ZERO or cb == _ZERO:
            return QNAN
        return _inf(s)
    if ca == _ZERO or cb == _ZERO:
        return _zero(s)
    return _round_pack(s, ma * mb, ea + eb)
