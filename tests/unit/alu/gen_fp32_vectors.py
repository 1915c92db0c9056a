#!/usr/bin/env python3
"""Write the FP32 add test vectors into tests/cases/fp32_add_*.hex."""

import argparse
import pathlib
import random

import numpy as np

QUIET_NAN = 0x7FC00000
SEED = 0x1D5A

SPECIAL_VALUES = [
    0x00000000, 0x80000000,  # zeros
    0x7F800000, 0xFF800000,  # infinities
    0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFBFFFFF, 0x7FA00000,  # quiet and signalling NaNs
    0x00000001, 0x80000001, 0x00000002, 0x007FFFFF, 0x807FFFFF, 0x00400000,  # subnormals
    0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF,  # smallest normals
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F7FFFFE, 0x7F000000, 0x7EFFFFFF,  # largest normals
    0x3F800000, 0xBF800000, 0x3F800001, 0x3FFFFFFF, 0x40000000, 0xC0000000,
    0x3F000000, 0x33800000, 0x34000000, 0xB3800000, 0x33C00000,  # one, two and half ulps of one
    0x4B800000, 0xCB7FFFFF,
]


def as_float(bits):
    return np.array([bits], dtype=np.uint32).view(np.float32)[0]


def as_bits(value):
    return int(np.array([value], dtype=np.float32).view(np.uint32)[0])


def reference_sum(a_bits, b_bits):
    with np.errstate(all="ignore"):
        total = np.float32(as_float(a_bits)) + np.float32(as_float(b_bits))
    if np.isnan(total):
        return QUIET_NAN
    return as_bits(total)


def exact_sum(a_bits, b_bits):
    """Add in integers of 2**-149 and round to nearest even, as a check on NumPy."""
    values = []
    for bits in (a_bits, b_bits):
        exponent = (bits >> 23) & 0xFF
        fraction = bits & 0x7FFFFF
        if exponent == 0xFF:
            return reference_sum(a_bits, b_bits)
        magnitude = ((0x800000 | fraction) << (exponent - 1)) if exponent else fraction
        values.append(-magnitude if bits >> 31 else magnitude)
    total = values[0] + values[1]
    if total == 0:
        return 0x80000000 if (a_bits & b_bits) >> 31 else 0
    sign = 1 if total < 0 else 0
    magnitude = abs(total)
    shift = max(0, magnitude.bit_length() - 24)
    kept = magnitude >> shift
    remainder = magnitude - (kept << shift)
    half = (1 << shift) >> 1
    if shift and (remainder > half or (remainder == half and kept & 1)):
        kept += 1
    if kept >> 24:
        kept >>= 1
        shift += 1
    exponent = shift + 1 if kept >> 23 else 0
    if exponent >= 0xFF:
        return compose(sign, 0xFF, 0)
    return compose(sign, exponent, kept & 0x7FFFFF)


def compose(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def special_pairs():
    return [(a, b) for a in SPECIAL_VALUES for b in SPECIAL_VALUES]


def subnormal_pairs(rng, count):
    pairs = []
    for _ in range(count):
        kind = rng.randrange(4)
        if kind == 0:
            # two subnormals, either sign
            a = compose(rng.getrandbits(1), 0, rng.getrandbits(23))
            b = compose(rng.getrandbits(1), 0, rng.getrandbits(23))
        elif kind == 1:
            # a small normal and a subnormal
            a = compose(rng.getrandbits(1), rng.randrange(1, 4), rng.getrandbits(23))
            b = compose(rng.getrandbits(1), 0, rng.getrandbits(23))
        elif kind == 2:
            # close small normals of opposite sign give subnormal results
            exponent = rng.randrange(1, 3)
            fraction = rng.getrandbits(23)
            a = compose(0, exponent, fraction)
            b = compose(1, exponent - rng.randrange(0, 2) if exponent > 1 else exponent,
                        (fraction + rng.randrange(-3, 4)) & 0x7FFFFF)
        else:
            # a subnormal against a large normal, all of it goes to sticky
            a = compose(rng.getrandbits(1), rng.randrange(20, 255), rng.getrandbits(23))
            b = compose(rng.getrandbits(1), 0, rng.getrandbits(23))
        pairs.append((a, b) if rng.getrandbits(1) else (b, a))
    return pairs


def tie_pairs(rng, count):
    pairs = []
    for _ in range(count):
        exponent = rng.randrange(30, 250)
        a = compose(rng.getrandbits(1), exponent, rng.getrandbits(23))
        # b is exactly a half ulp of a, or a half ulp plus or minus a tiny bit
        offset = rng.choice([24, 24, 24, 25, 23])
        tail = rng.choice([0, 0, 0, 1, 0x7FFFFF, 0x400000])
        b = compose(rng.getrandbits(1), exponent - offset, tail)
        pairs.append((a, b) if rng.getrandbits(1) else (b, a))
    return pairs


def cancellation_pairs(rng, count):
    pairs = []
    for _ in range(count):
        exponent = rng.randrange(1, 255)
        fraction = rng.getrandbits(23)
        a = compose(0, exponent, fraction)
        kind = rng.randrange(3)
        if kind == 0:
            # same exponent, nearby fractions
            b = compose(1, exponent, (fraction + rng.randrange(-40, 41)) & 0x7FFFFF)
        elif kind == 1 and exponent > 1:
            # exponents one apart, the smaller one just below the next power of two
            b = compose(1, exponent - 1, (0x7FFFFF - rng.getrandbits(rng.randrange(1, 24))) & 0x7FFFFF)
            a = compose(0, exponent, rng.getrandbits(rng.randrange(1, 24)))
        else:
            # exact negation
            b = a | 0x80000000
        if rng.getrandbits(1):
            a ^= 0x80000000
            b ^= 0x80000000
        pairs.append((a, b) if rng.getrandbits(1) else (b, a))
    return pairs


def overflow_pairs(rng, count):
    pairs = []
    for _ in range(count):
        sign = rng.getrandbits(1)
        a = compose(sign, rng.randrange(252, 255), rng.getrandbits(23))
        kind = rng.randrange(3)
        if kind == 0:
            b = compose(sign, rng.randrange(252, 255), rng.getrandbits(23))
        elif kind == 1:
            # the largest value plus a half ulp or just under it
            a = compose(sign, 254, 0x7FFFFF)
            b = compose(sign, 254 - 24, rng.choice([0, 1, 0x7FFFFF]))
            b = b if rng.getrandbits(1) else compose(sign, 254 - 25, 0x7FFFFF)
        else:
            b = compose(sign ^ 1, rng.randrange(240, 255), rng.getrandbits(23))
        pairs.append((a, b) if rng.getrandbits(1) else (b, a))
    return pairs


def random_pairs(rng, count):
    pairs = []
    for index in range(count):
        if index % 3 == 0:
            # any bit pattern
            a = rng.getrandbits(32)
            b = rng.getrandbits(32)
        else:
            # exponents within the alignment range
            exponent = rng.randrange(1, 255)
            distance = rng.randrange(0, 4) if index % 3 == 1 else rng.randrange(0, 34)
            a = compose(rng.getrandbits(1), exponent, rng.getrandbits(23))
            b = compose(rng.getrandbits(1), max(0, exponent - distance), rng.getrandbits(23))
        pairs.append((a, b) if rng.getrandbits(1) else (b, a))
    return pairs


def write_vectors(path, pairs):
    lines = ["// Generated by tests/unit/alu/gen_fp32_vectors.py, do not edit. Each line: a b sum"]
    for a, b in pairs:
        total = reference_sum(a, b)
        assert total == exact_sum(a, b), f"reference disagrees on {a:08x} + {b:08x}"
        lines.append(f"{a:08x} {b:08x} {total:08x}")
    path.write_text("\n".join(lines) + "\n")
    print(f"wrote {len(pairs)} vectors to {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parents[2] / "cases"))
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(SEED)

    # check the reference on known sums before trusting it
    assert reference_sum(0x7F7FFFFF, 0x73000000) == 0x7F800000
    assert reference_sum(0x00000001, 0x00000001) == 0x00000002
    assert reference_sum(0x3F800000, 0xBF800000) == 0x00000000
    assert reference_sum(0x80000000, 0x80000000) == 0x80000000
    assert reference_sum(0x7F800000, 0xFF800000) == QUIET_NAN
    assert reference_sum(0x3F800000, 0x33800000) == 0x3F800000
    assert reference_sum(0x3F800001, 0x33800000) == 0x3F800002

    write_vectors(out / "fp32_add_special.hex", special_pairs())
    write_vectors(out / "fp32_add_subnormal.hex", subnormal_pairs(rng, 2000))
    write_vectors(out / "fp32_add_tie.hex", tie_pairs(rng, 1500))
    write_vectors(out / "fp32_add_cancel.hex", cancellation_pairs(rng, 3000))
    write_vectors(out / "fp32_add_overflow.hex", overflow_pairs(rng, 500))
    write_vectors(out / "fp32_add_random.hex", random_pairs(rng, 12000))


if __name__ == "__main__":
    main()
