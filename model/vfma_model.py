"""Bit-exact reference model of the Sancerre-VFMA lane arithmetic.

Import it and call lane() for one 64-bit lane or operation() for a whole vector.
"""

BINARY64 = 0
BINARY32 = 1
BF16 = 2
RESERVED = 3

NEAREST_EVEN = 0
TOWARD_ZERO = 1
TOWARD_MINUS = 2
TOWARD_PLUS = 3

LANES = 16

INVALID = 0x10
DIVIDE_BY_ZERO = 0x08
OVERFLOW = 0x04
UNDERFLOW = 0x02
INEXACT = 0x01

ZERO = "zero"
SUBNORMAL = "subnormal"
NORMAL = "normal"
INFINITY = "infinity"
QUIET_NAN = "quiet NaN"
SIGNALING_NAN = "signaling NaN"


class Format:
    def __init__(self, name, width, exponent_bits, fraction_bits, elements):
        self.name = name
        self.width = width
        self.exponent_bits = exponent_bits
        self.fraction_bits = fraction_bits
        self.elements = elements
        self.precision = fraction_bits + 1
        self.bias = (1 << (exponent_bits - 1)) - 1
        self.emax = self.bias
        self.emin = 1 - self.bias
        self.quantum_min = self.emin - fraction_bits
        self.exponent_all_ones = (1 << exponent_bits) - 1
        self.mask = (1 << width) - 1
        self.sign_bit = 1 << (width - 1)
        self.default_nan = (self.exponent_all_ones << fraction_bits) | (1 << (fraction_bits - 1))
        self.infinity = self.exponent_all_ones << fraction_bits
        self.largest = self.infinity - 1

    def pack(self, sign, biased_exponent, fraction):
        return (sign << (self.width - 1)) | (biased_exponent << self.fraction_bits) | fraction


FORMATS = {
    BINARY64: Format("binary64", 64, 11, 52, 1),
    BINARY32: Format("binary32", 32, 8, 23, 2),
    BF16: Format("bf16", 16, 8, 7, 4),
}


class Decoded:
    """Element value (-1)**sign * significand * 2**exponent, with its class."""

    def __init__(self, kind, sign, significand=0, exponent=0):
        self.kind = kind
        self.sign = sign
        self.significand = significand
        self.exponent = exponent

    def is_nan(self):
        return self.kind in (QUIET_NAN, SIGNALING_NAN)


def decode(fmt, bits):
    sign = (bits >> (fmt.width - 1)) & 1
    biased = (bits >> fmt.fraction_bits) & fmt.exponent_all_ones
    fraction = bits & ((1 << fmt.fraction_bits) - 1)

    if biased == fmt.exponent_all_ones:
        if fraction == 0:
            return Decoded(INFINITY, sign)
        if fraction >> (fmt.fraction_bits - 1):
            return Decoded(QUIET_NAN, sign)
        return Decoded(SIGNALING_NAN, sign)
    if biased == 0:
        if fraction == 0:
            return Decoded(ZERO, sign)
        return Decoded(SUBNORMAL, sign, fraction, fmt.quantum_min)
    significand = fraction | (1 << fmt.fraction_bits)
    return Decoded(NORMAL, sign, significand, biased - fmt.bias - fmt.fraction_bits)


def round_increment(mode, sign, kept, remainder, half):
    if remainder == 0:
        return 0
    if mode == NEAREST_EVEN:
        if remainder > half or (remainder == half and kept & 1):
            return 1
        return 0
    if mode == TOWARD_PLUS:
        return 0 if sign else 1
    if mode == TOWARD_MINUS:
        return 1 if sign else 0
    return 0


def round_to_quantum(mode, sign, magnitude, exponent, quantum):
    """Round magnitude * 2**exponent to a multiple of 2**quantum. Returns (multiple, inexact)."""
    if quantum <= exponent:
        return magnitude << (exponent - quantum), False
    shift = quantum - exponent
    kept = magnitude >> shift
    remainder = magnitude & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    return kept + round_increment(mode, sign, kept, remainder, half), remainder != 0


def overflow_result(fmt, mode, sign):
    to_infinity = (
        mode == NEAREST_EVEN
        or (mode == TOWARD_PLUS and not sign)
        or (mode == TOWARD_MINUS and sign)
    )
    magnitude = fmt.infinity if to_infinity else fmt.largest
    return (sign << (fmt.width - 1)) | magnitude


def round_pack(fmt, mode, sign, magnitude, exponent):
    """Round the nonzero exact value (-1)**sign * magnitude * 2**exponent into fmt."""
    p = fmt.precision
    leading = magnitude.bit_length() - 1 + exponent

    # unbounded exponent, for overflow and tininess
    quantum = leading - (p - 1)
    unbounded, _ = round_to_quantum(mode, sign, magnitude, exponent, quantum)
    unbounded_leading = unbounded.bit_length() - 1 + quantum
    if unbounded_leading > fmt.emax:
        return overflow_result(fmt, mode, sign), OVERFLOW | INEXACT
    tiny = unbounded_leading < fmt.emin

    # delivered result
    quantum = max(leading - (p - 1), fmt.quantum_min)
    significand, inexact = round_to_quantum(mode, sign, magnitude, exponent, quantum)
    if significand >> p:
        significand >>= 1
        quantum += 1

    flags = 0
    if inexact:
        flags |= INEXACT
        if tiny:
            flags |= UNDERFLOW

    if significand >> (p - 1):
        biased = quantum + fmt.fraction_bits + fmt.bias
        fraction = significand & ((1 << fmt.fraction_bits) - 1)
    else:
        biased = 0
        fraction = significand
    return fmt.pack(sign, biased, fraction), flags


def fused_multiply_add(fmt, mode, negate_product, negate_addend, a_bits, b_bits, c_bits):
    """One element: returns (result bits, 5-bit flags)."""
    a = decode(fmt, a_bits)
    b = decode(fmt, b_bits)
    c = decode(fmt, c_bits)
    product_sign = negate_product ^ a.sign ^ b.sign
    addend_sign = negate_addend ^ c.sign

    # invalid cases and NaNs
    invalid_product = (a.kind == INFINITY and b.kind == ZERO) or (a.kind == ZERO and b.kind == INFINITY)
    if SIGNALING_NAN in (a.kind, b.kind, c.kind) or invalid_product:
        return fmt.default_nan, INVALID
    if a.is_nan() or b.is_nan() or c.is_nan():
        return fmt.default_nan, 0

    # infinities
    product_infinite = INFINITY in (a.kind, b.kind)
    if product_infinite and c.kind == INFINITY and product_sign != addend_sign:
        return fmt.default_nan, INVALID
    if product_infinite:
        return fmt.pack(product_sign, fmt.exponent_all_ones, 0), 0
    if c.kind == INFINITY:
        return fmt.pack(addend_sign, fmt.exponent_all_ones, 0), 0

    # exact sum as a scaled integer
    product = a.significand * b.significand
    product_exponent = a.exponent + b.exponent
    if product == 0 and c.significand == 0:
        if product_sign == addend_sign:
            return fmt.pack(product_sign, 0, 0), 0
        return fmt.pack(1 if mode == TOWARD_MINUS else 0, 0, 0), 0
    if product == 0:
        product_exponent = c.exponent
    if c.significand == 0:
        c_exponent = product_exponent
    else:
        c_exponent = c.exponent
    exponent = min(product_exponent, c_exponent)
    total = (-product if product_sign else product) << (product_exponent - exponent)
    total += (-c.significand if addend_sign else c.significand) << (c_exponent - exponent)

    if total == 0:
        return fmt.pack(1 if mode == TOWARD_MINUS else 0, 0, 0), 0
    sign = 1 if total < 0 else 0
    return round_pack(fmt, mode, sign, abs(total), exponent)


def lane(op_format, op_round, negate_product, negate_addend, a, b, c):
    """One 64-bit lane: returns (64-bit result, 20-bit flags)."""
    if op_format not in FORMATS:
        return 0, 0
    fmt = FORMATS[op_format]
    result = 0
    flags = 0
    for element in range(fmt.elements):
        shift = element * fmt.width
        a_bits = (a >> shift) & fmt.mask
        b_bits = (b >> shift) & fmt.mask
        c_bits = (c >> shift) & fmt.mask
        element_result, element_flags = fused_multiply_add(
            fmt, op_round, negate_product, negate_addend, a_bits, b_bits, c_bits)
        result |= element_result << shift
        flags |= element_flags << (5 * element)
    return result, flags


def operation(op_format, op_round, negate_product, negate_addend, lane_mask, a, b, c):
    """One vector operation over LANES lanes: returns a list of (result, flags) per lane."""
    results = []
    for index in range(LANES):
        if op_format == RESERVED or not (lane_mask >> index) & 1:
            results.append((0, 0))
        else:
            results.append(lane(op_format, op_round, negate_product, negate_addend,
                                a[index], b[index], c[index]))
    return results
