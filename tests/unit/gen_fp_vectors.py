#!/usr/bin/env python3
"""Write the binary32 unit vectors of tests/cases/fp/ from the reference model.

Every line of fadd.hex and fmul.hex holds one vector as op_a_b_result, where
op is 1 for a + b, 2 for a - b and 3 for a * b. The output is deterministic.
"""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from esc_fp import fadd, fmul, fsub  # noqa: E402

ADD, SUBTRACT, MULTIPLY = 1, 2, 3
SIGN = 0x80000000
MAX_FINITE = 0x7F7FFFFF
INFINITY = 0x7F800000
NANS = [0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFBFFFFF, 0x7FFFFFFF, 0x7FA00000]
SPECIALS = [0x00000000, SIGN, INFINITY, INFINITY | SIGN, 0x7FC00000, 0x7F800001,
            0x00000001, 0x807FFFFF, 0x00800000, 0x80800000, MAX_FINITE,
            MAX_FINITE | SIGN, 0x3F800000, 0xBF800000]


def pack(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def normal(rng, low=1, high=254):
    return pack(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def subnormal(rng):
    return pack(rng.getrandbits(1), 0, rng.randint(1, 0x7FFFFF))


def nearby(rng, x, spread):
    """x moved by a few units in the last place, kept in the normal range."""
    magnitude = (x & 0x7FFFFFFF) + rng.randint(-spread, spread)
    magnitude = min(max(magnitude, 0x00800000), MAX_FINITE)
    return (x & SIGN) | magnitude


def add_pairs(rng):
    pairs = []

    # random normal operands, wide and narrow exponent spread
    for _ in range(700):
        pairs.append((normal(rng), normal(rng)))
    for _ in range(600):
        a = normal(rng, 30, 220)
        exponent = min(max(((a >> 23) & 0xFF) + rng.randint(-30, 30), 1), 254)
        pairs.append((a, pack(rng.getrandbits(1), exponent, rng.getrandbits(23))))

    # cancellation, total and partial
    for _ in range(300):
        a = normal(rng, 2, 253)
        b = nearby(rng, a, rng.choice([0, 1, 3, 255, 1 << 16, 1 << 22]))
        if rng.getrandbits(1):
            b += rng.choice([-1, 1]) << 23
        pairs.append((a, b ^ SIGN))

    # ties and sticky bits around half an ulp
    for _ in range(300):
        a = normal(rng, 30, 220)
        exponent = ((a >> 23) & 0xFF) - rng.choice([23, 24, 25, 26])
        fraction = rng.choice([0, 1, 0x400000, rng.getrandbits(23)])
        b = pack(rng.getrandbits(1), exponent, fraction)
        pairs.append((a, b))

    # results at the flush boundary
    for _ in range(300):
        a = normal(rng, 1, 3)
        b = normal(rng, 1, 3)
        pairs.append((a, b))
    for _ in range(50):
        a = pack(rng.getrandbits(1), 1, rng.getrandbits(23))
        pairs.append((a, nearby(rng, a, 2) ^ SIGN))

    # overflow
    for _ in range(150):
        sign = rng.getrandbits(1)
        a = pack(sign, 254, rng.getrandbits(23))
        b = pack(sign, rng.randint(250, 254), rng.getrandbits(23))
        pairs.append((a, b))
    pairs.append((MAX_FINITE, 0x73000000))
    pairs.append((MAX_FINITE, 0x73000001))
    pairs.append((MAX_FINITE, 0x72FFFFFF))
    pairs.append((0x7F7FFFFE, 0x73000000))

    # special values against everything
    for x in SPECIALS:
        for y in SPECIALS:
            pairs.append((x, y))
    for _ in range(200):
        kind = rng.choice(["nan", "infinity", "zero", "subnormal"])
        if kind == "nan":
            x = rng.choice(NANS)
        elif kind == "infinity":
            x = INFINITY | (rng.getrandbits(1) << 31)
        elif kind == "zero":
            x = rng.getrandbits(1) << 31
        else:
            x = subnormal(rng)
        y = rng.choice([normal(rng), subnormal(rng), rng.choice(SPECIALS)])
        pairs.append((x, y) if rng.getrandbits(1) else (y, x))
    return pairs


def multiply_pairs(rng):
    pairs = []

    # random normal operands, mostly with finite products
    for _ in range(500):
        pairs.append((normal(rng), normal(rng)))
    for _ in range(600):
        a = normal(rng, 64, 190)
        b = normal(rng, 254 - ((a >> 23) & 0xFF) - 60, 254 - ((a >> 23) & 0xFF) + 60)
        pairs.append((a, b))

    # ties, from mantissas with 12 and 13 significant bits
    ties = 0
    while ties < 250:
        high = rng.randrange(1 << 11, 1 << 12) | 1
        low = rng.randrange(1 << 12, 1 << 13) | 1
        if (high * low).bit_length() != 25:
            continue
        a = pack(rng.getrandbits(1), rng.randint(64, 190), (high << 12) & 0x7FFFFF)
        b = pack(rng.getrandbits(1), rng.randint(64, 190), (low << 11) & 0x7FFFFF)
        pairs.append((a, b))
        ties += 1

    # products at the flush boundary, some rounding up to 2^-126
    for _ in range(400):
        a = normal(rng, 1, 253)
        target = rng.choice([0, 1, 2]) + 127 - ((a >> 23) & 0xFF)
        exponent = min(max(target, 1), 254)
        b = pack(rng.getrandbits(1), exponent, rng.getrandbits(23))
        pairs.append((a, b))
    found = 0
    while found < 300:
        a = pack(rng.getrandbits(1), rng.randint(1, 126), rng.getrandbits(23))
        mantissa = (a & 0x7FFFFF) | 0x800000
        other = -(-((1 << 47) - (1 << 22)) // mantissa) - rng.getrandbits(1)
        if (1 << 23) <= other < (1 << 24):
            b = pack(rng.getrandbits(1), 127 - ((a >> 23) & 0xFF), other & 0x7FFFFF)
            pairs.append((a, b))
            found += 1

    # overflow
    for _ in range(200):
        a = normal(rng, 100, 254)
        target = rng.choice([253, 254, 255]) + 127 - ((a >> 23) & 0xFF)
        b = pack(rng.getrandbits(1), min(max(target, 1), 254), rng.getrandbits(23))
        pairs.append((a, b))
    pairs.append((MAX_FINITE, 0x3F800000))
    pairs.append((MAX_FINITE, 0x3F800001))
    pairs.append((0x7F000000, 0x40000000))
    pairs.append((0x7EFFFFFF, 0x40000000))

    # special values against everything
    for x in SPECIALS:
        for y in SPECIALS:
            pairs.append((x, y))
    for _ in range(200):
        kind = rng.choice(["nan", "infinity", "zero", "subnormal"])
        if kind == "nan":
            x = rng.choice(NANS)
        elif kind == "infinity":
            x = INFINITY | (rng.getrandbits(1) << 31)
        elif kind == "zero":
            x = rng.getrandbits(1) << 31
        else:
            x = subnormal(rng)
        y = rng.choice([normal(rng), subnormal(rng), rng.choice(SPECIALS)])
        pairs.append((x, y) if rng.getrandbits(1) else (y, x))
    return pairs


def write(path, vectors):
    with open(path, "w", encoding="ascii") as out:
        out.write("// generated by tests/unit/gen_fp_vectors.py with model/esc_fp.py, op_a_b_result\n")
        for op, a, b, result in vectors:
            out.write(f"{op:x}_{a:08x}_{b:08x}_{result:08x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases" / "fp")
    parser.add_argument("--seed", type=int, default=20250)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    add_vectors = []
    for a, b in add_pairs(rng):
        if rng.getrandbits(1):
            add_vectors.append((SUBTRACT, a, b ^ SIGN, fsub(a, b ^ SIGN)))
        else:
            add_vectors.append((ADD, a, b, fadd(a, b)))
    multiply_vectors = [(MULTIPLY, a, b, fmul(a, b)) for a, b in multiply_pairs(rng)]

    args.out.mkdir(parents=True, exist_ok=True)
    write(args.out / "fadd.hex", add_vectors)
    write(args.out / "fmul.hex", multiply_vectors)
    print(f"{len(add_vectors)} add and subtract vectors, {len(multiply_vectors)} multiply vectors")


if __name__ == "__main__":
    main()
