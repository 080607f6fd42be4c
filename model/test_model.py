#!/usr/bin/env python3
"""Self-test of the reference model and check of the vector files against it.

Run `python3 model/test_model.py [FILE.hex ...]` (default: every file in tests/cases).
"""

import bisect
import glob
import os
import shutil
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import vfma_model as model
import gen_vectors
from vfma_model import BINARY64, BINARY32, BF16, RESERVED, FORMATS, LANES

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
SCRATCH = os.path.join(ROOT, "build", "model")

RNE, RZ, RD, RU = 0, 1, 2, 3
NV, OF, UF, NX = 0x10, 0x04, 0x02, 0x01

# format, mode, negate product, negate addend, A, B, C, result, flags
HAND_CASES = [
    # R1: dominant addend beside a full product
    (BINARY32, RNE, 0, 0, 0x3FC000003F800000, 0x3FC000003F800000, 0x0000000049800000, 0x4010000049800008, 0),
    (BINARY32, RNE, 0, 0, 0x3F8000003FC00000, 0x3F8000003FC00000, 0x4980000000000000, 0x4980000840100000, 0),
    # R2: round bit below a subnormal multiplicand's product
    (BINARY64, RNE, 0, 0, 0x0000000000000001, 0x7E78000000000000, 0x3808000000000000, 0x3B58000000000001, NX),
    (BINARY32, RNE, 0, 0, 0x00000001, 0x71800001, 0x1B400000, 0x27000002, NX),
    (BF16, RNE, 0, 0, 0x0001, 0x49C0, 0x0340, 0x0741, NX),
    (BINARY64, RZ, 0, 0, 0x0000000000000001, 0x7E78000000000000, 0x3808000000000000, 0x3B58000000000000, NX),
    # R3: addend two bits above the product
    (BINARY64, RNE, 0, 0, 0x3E18000000000000, 0x3E18000000000000, 0x3FF0000000000000, 0x3FF0000000000000, NX),
    (BINARY64, RNE, 0, 0, 0x3E18000000000000, 0x3E18000000000000, 0xBFF0000000000000, 0xBFF0000000000000, NX),
    (BINARY64, RU, 0, 0, 0x3E18000000000000, 0x3E18000000000000, 0x3FF0000000000000, 0x3FF0000000000001, NX),
    (BINARY64, RZ, 0, 0, 0x3E18000000000000, 0x3E18000000000000, 0xBFF0000000000000, 0xBFEFFFFFFFFFFFFF, NX),
    # invalid and NaN
    (BINARY64, RNE, 0, 0, 0x7FF0000000000000, 0x0000000000000000, 0x7FF8000000000000, 0x7FF8000000000000, NV),
    (BINARY64, RNE, 0, 0, 0x7FF0000000000000, 0x3FF0000000000000, 0xFFF0000000000000, 0x7FF8000000000000, NV),
    (BINARY64, RNE, 0, 1, 0x7FF0000000000000, 0x3FF0000000000000, 0x7FF0000000000000, 0x7FF8000000000000, NV),
    (BINARY64, RNE, 1, 0, 0x7FF0000000000000, 0x3FF0000000000000, 0xFFF0000000000000, 0xFFF0000000000000, 0),
    (BINARY32, RNE, 0, 0, 0x3F800000, 0xFFC00001, 0x7F800000, 0x7FC00000, 0),
    (BF16, RNE, 0, 0, 0x3F80, 0x3F80, 0x7F81, 0x7FC0, NV),
    # exact zero signs
    (BINARY64, RD, 0, 0, 0x3FF0000000000000, 0x3FF0000000000000, 0xBFF0000000000000, 0x8000000000000000, 0),
    (BINARY64, RNE, 0, 0, 0x3FF0000000000000, 0x3FF0000000000000, 0xBFF0000000000000, 0x0000000000000000, 0),
    (BINARY64, RNE, 0, 0, 0x8000000000000000, 0x3FF0000000000000, 0x8000000000000000, 0x8000000000000000, 0),
    (BINARY64, RU, 1, 0, 0x0000000000000000, 0x3FF0000000000000, 0x0000000000000000, 0x0000000000000000, 0),
    (BINARY64, RD, 1, 1, 0x0000000000000000, 0x3FF0000000000000, 0x0000000000000000, 0x8000000000000000, 0),
    # overflow
    (BINARY32, RNE, 0, 0, 0x7F7FFFFF, 0x40000000, 0x00000000, 0x7F800000, OF | NX),
    (BINARY32, RZ, 0, 0, 0x7F7FFFFF, 0x40000000, 0x00000000, 0x7F7FFFFF, OF | NX),
    (BINARY32, RU, 0, 0, 0xFF7FFFFF, 0x40000000, 0x00000000, 0xFF7FFFFF, OF | NX),
    (BINARY32, RNE, 0, 0, 0x7F7FFFFF, 0x3F800000, 0x73000000, 0x7F800000, OF | NX),
    (BINARY32, RZ, 0, 0, 0x7F7FFFFF, 0x3F800000, 0x73000000, 0x7F7FFFFF, NX),
    # tininess after rounding
    (BINARY32, RNE, 0, 0, 0x00800000, 0x3F7FFFFF, 0x00000000, 0x00800000, UF | NX),
    (BINARY32, RZ, 0, 0, 0x00800000, 0x3F7FFFFF, 0x00000000, 0x007FFFFF, UF | NX),
    (BINARY32, RNE, 0, 0, 0x00000001, 0x3F000000, 0x00000000, 0x00000000, UF | NX),
    (BINARY32, RU, 0, 0, 0x00000001, 0x3F000000, 0x00000000, 0x00000001, UF | NX),
    (BINARY32, RNE, 0, 0, 0x00000001, 0x3F800000, 0x00000001, 0x00000002, 0),
    (BINARY32, RNE, 0, 0, 0x007FFFFF, 0x3F800000, 0x00000001, 0x00800000, 0),
    (BINARY32, RNE, 0, 0, 0x1F800001, 0x207FFFFE, 0x00000000, 0x00800000, NX),
    (BINARY32, RZ, 0, 0, 0x1F800001, 0x207FFFFE, 0x00000000, 0x007FFFFF, UF | NX),
    (BF16, RNE, 0, 0, 0x0001, 0x3FC0, 0x0000, 0x0002, UF | NX),
    # BF16 lane, one element per case
    (BF16, RNE, 0, 0, 0x7F7F3F80BF8040A0, 0x400040003F803F00, 0x000000003F80C000,
     0x7F80400000003F00, (OF | NX) << 15),
]


def check_hand_case(case):
    op_format, mode, negate_product, negate_addend, a, b, c, result, flags = case
    got = model.lane(op_format, mode, negate_product, negate_addend, a, b, c)
    if got != (result, flags):
        return ["format %d mode %d A %x B %x C %x: got %016x/%05x, expected %016x/%05x"
                % (op_format, mode, a, b, c, got[0], got[1], result, flags)]
    return []


def test_hand_cases():
    errors = []
    for case in HAND_CASES:
        errors += check_hand_case(case)
    assert not errors, "\n".join(errors)


def test_wrong_hand_case_is_caught():
    wrong = list(HAND_CASES[2])
    wrong[7] = 0x3B58000000000000
    assert check_hand_case(tuple(wrong)), "checker accepted a wrong R2 result"


def test_operation_rules():
    a = [0x4000000000000000] * LANES
    b = [0x4008000000000000] * LANES
    c = [0x3FF0000000000000] * LANES
    results = model.operation(BINARY64, RNE, 0, 0, 0xFFF7, a, b, c)
    assert results[3] == (0, 0)
    assert all(results[lane] == (0x401C000000000000, 0) for lane in range(LANES) if lane != 3)
    assert model.operation(RESERVED, RNE, 0, 0, 0xFFFF, a, b, c) == [(0, 0)] * LANES
    assert model.lane(RESERVED, RNE, 0, 0, a[0], b[0], c[0]) == (0, 0)


def test_decode_classes():
    fmt = FORMATS[BF16]
    expected = {0x0000: model.ZERO, 0x8000: model.ZERO, 0x0001: model.SUBNORMAL, 0x007F: model.SUBNORMAL,
                0x0080: model.NORMAL, 0x7F7F: model.NORMAL, 0x7F80: model.INFINITY, 0xFF80: model.INFINITY,
                0x7FC0: model.QUIET_NAN, 0xFFC1: model.QUIET_NAN, 0x7F81: model.SIGNALING_NAN,
                0x7FBF: model.SIGNALING_NAN}
    for value, kind in expected.items():
        assert model.decode(fmt, value).kind == kind, hex(value)


# BF16 oracle: nearest neighbours in the sorted table of every finite value

def bf16_value(value):
    sign = -1 if value & 0x8000 else 1
    exponent = (value >> 7) & 0xFF
    fraction = value & 0x7F
    if exponent == 0:
        return sign * Fraction(fraction, 1 << 133)
    return sign * Fraction(128 + fraction) * Fraction(2) ** (exponent - 134)


BF16_TABLE = [bf16_value(value) for value in range(0x7F81)]


def bf16_oracle(mode, negate_product, negate_addend, a, b, c):
    product = bf16_value(a) * bf16_value(b) * (-1) ** negate_product
    addend = bf16_value(c) * (-1) ** negate_addend
    exact_sum = product + addend
    if exact_sum == 0:
        product_sign = negate_product ^ (a >> 15) ^ (b >> 15)
        addend_sign = negate_addend ^ (c >> 15)
        if product == 0 and addend == 0 and product_sign == addend_sign:
            return product_sign << 15, 0
        return (0x8000 if mode == RD else 0), 0

    sign = 1 if exact_sum < 0 else 0
    magnitude = abs(exact_sum)
    away = (mode == RU and not sign) or (mode == RD and sign)
    if magnitude >= BF16_TABLE[0x7F80]:
        return (sign << 15) | (0x7F80 if mode == RNE or away else 0x7F7F), OF | NX

    lower = bisect.bisect_right(BF16_TABLE, magnitude) - 1
    if BF16_TABLE[lower] == magnitude:
        chosen = lower
    elif mode == RNE:
        below = magnitude - BF16_TABLE[lower]
        above = BF16_TABLE[lower + 1] - magnitude
        chosen = lower if below < above or (below == above and lower % 2 == 0) else lower + 1
    else:
        chosen = lower + 1 if away else lower
    inexact = chosen != lower or BF16_TABLE[lower] != magnitude
    if chosen == 0x7F80:
        return (sign << 15) | 0x7F80, OF | NX

    # tiny when below the smallest normal after rounding to 8 bits with no exponent limit
    smallest_normal = Fraction(1, 1 << 126)
    tiny = magnitude < smallest_normal
    if magnitude >= smallest_normal / 2 and tiny:
        scaled = magnitude * (1 << 134)
        floor = scaled.numerator // scaled.denominator
        remainder = scaled - floor
        half = Fraction(1, 2)
        if mode == RNE:
            rounded = floor + (1 if remainder > half or (remainder == half and floor % 2) else 0)
        elif away and remainder:
            rounded = floor + 1
        else:
            rounded = floor
        tiny = rounded < (1 << 8)
    flags = (NX if inexact else 0) | (UF if tiny and inexact else 0)
    return (sign << 15) | chosen, flags


def is_finite_bf16(value):
    return (value >> 7) & 0xFF != 0xFF


def bf16_elements():
    for path in sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "*.hex"))):
        for header, lanes in gen_vectors.read_file(path):
            if header & 3 != BF16:
                continue
            mode = (header >> 2) & 3
            for a, b, c, _, _ in lanes:
                for element in range(4):
                    shift = 16 * element
                    yield (mode, (header >> 4) & 1, (header >> 5) & 1,
                           (a >> shift) & 0xFFFF, (b >> shift) & 0xFFFF, (c >> shift) & 0xFFFF)


def test_bf16_against_oracle():
    fmt = FORMATS[BF16]
    checked = 0
    errors = []
    for mode, negate_product, negate_addend, a, b, c in bf16_elements():
        if not (is_finite_bf16(a) and is_finite_bf16(b) and is_finite_bf16(c)):
            continue
        expected = bf16_oracle(mode, negate_product, negate_addend, a, b, c)
        got = model.fused_multiply_add(fmt, mode, negate_product, negate_addend, a, b, c)
        checked += 1
        if got != expected:
            errors.append("mode %d np %d na %d %04x %04x %04x: model %04x/%02x, oracle %04x/%02x"
                          % (mode, negate_product, negate_addend, a, b, c, *got, *expected))
    assert checked > 10000, "only %d finite BF16 elements in the vector files" % checked
    assert not errors, "%d mismatches, first: %s" % (len(errors), errors[0])


def test_bf16_oracle_catches_wrong_rounding():
    # R2 in BF16 with its round bit dropped must disagree with the oracle
    assert bf16_oracle(RNE, 0, 0, 0x0001, 0x49C0, 0x0340) == (0x0741, NX)
    assert bf16_oracle(RNE, 0, 0, 0x0001, 0x49C0, 0x0340) != (0x0740, NX)


# vector files

def check_file(path):
    """Recomputes every expectation of a vector file with the model. Returns the mismatches."""
    errors = []
    for index, (header, lanes) in enumerate(gen_vectors.read_file(path)):
        op_format = header & 3
        mode = (header >> 2) & 3
        negate_product = (header >> 4) & 1
        negate_addend = (header >> 5) & 1
        mask = (header >> 16) & 0xFFFF
        if header & ~0xFFFF003F:
            errors.append("%s op %d: reserved header bits set in %016x" % (path, index, header))
        expected = model.operation(op_format, mode, negate_product, negate_addend, mask,
                                   [lane[0] for lane in lanes], [lane[1] for lane in lanes],
                                   [lane[2] for lane in lanes])
        for lane_index, ((_, _, _, result, flags), want) in enumerate(zip(lanes, expected)):
            if (result, flags) != want:
                errors.append("%s op %d lane %d: file %016x/%05x, model %016x/%05x"
                              % (path, index, lane_index, result, flags, want[0], want[1]))
    return errors


def vector_files():
    if len(sys.argv) > 1:
        return sys.argv[1:]
    return sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "*.hex")))


def test_vector_files():
    paths = vector_files()
    assert paths, "no vector files"
    errors = []
    for path in paths:
        errors += check_file(path)
    assert not errors, "%d mismatches, first: %s" % (len(errors), errors[0])


def test_wrong_vector_is_caught():
    source = os.path.join(ROOT, "tests", "cases", "stale.hex")
    os.makedirs(SCRATCH, exist_ok=True)
    corrupted = os.path.join(SCRATCH, "stale_wrong.hex")
    shutil.copyfile(source, corrupted)
    with open(corrupted) as handle:
        lines = handle.readlines()

    # lane 3 result of the first operation, one bit off
    first_word = next(index for index, line in enumerate(lines) if not line.startswith("//"))
    target = first_word + 1 + 1 + 5 * 3 + 3
    lines[target] = "%016x\n" % (int(lines[target], 16) ^ 1)
    with open(corrupted, "w") as handle:
        handle.writelines(lines)
    errors = check_file(corrupted)
    assert len(errors) == 1 and "op 0 lane 3" in errors[0], errors


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
            passed += 1
        except AssertionError as error:
            failed += 1
            print("FAIL %s: %s" % (name, error))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
