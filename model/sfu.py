# Special-function unit reference model

import os
import re

# Datapath widths
SEGMENT_BITS = 6
OFFSET_BITS = 20
HIGH_OFFSET_BITS = 13
C0_BITS = 29
C1_BITS = 20
C2_BITS = 13
C1_FRACTION = 19
C2_FRACTION = 13
SLOPE_FRACTION = 21
SUM_FRACTION = 28
EXP2_FRACTION = 26
MAGNITUDE_BITS = 36

# The curvature is truncated to the slope's fraction; the sum is formed exactly and truncated once
CURVATURE_SHIFT = C2_FRACTION + SEGMENT_BITS + HIGH_OFFSET_BITS - SLOPE_FRACTION
PRODUCT_SHIFT = SLOPE_FRACTION + SEGMENT_BITS + OFFSET_BITS - SUM_FRACTION

# Tables
TABLE_RSQRT_EVEN = 0
TABLE_RSQRT_ODD = 1
TABLE_LOG2 = 2
TABLE_EXP2 = 3

# Signs in y = c0 + s1 * d * (c1 + s2 * c2 * d), with c1 and c2 stored as magnitudes
TERM_SIGNS = {
    TABLE_RSQRT_EVEN: (-1, -1),
    TABLE_RSQRT_ODD: (-1, -1),
    TABLE_LOG2: (1, -1),
    TABLE_EXP2: (1, 1),
}

QUIET_NAN = 0x7FC00000
POSITIVE_ZERO = 0x00000000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000

TABLE_PATH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "ge_sfu_table.sv")

_coefficients = None


def _load_table():
    """Read the coefficient words from the generated ROM."""
    global _coefficients
    if _coefficients is None:
        pattern = re.compile(r"8'h([0-9a-f]{2}):\s*word\s*=\s*\d+'h([0-9a-f_]+);")
        found = {}
        with open(TABLE_PATH) as source:
            for line in source:
                match = pattern.search(line)
                if match:
                    found[int(match.group(1), 16)] = int(match.group(2).replace("_", ""), 16)
        if sorted(found) != list(range(256)):
            raise RuntimeError("%s does not hold 256 coefficient words" % TABLE_PATH)
        _coefficients = []
        for address in range(256):
            word = found[address]
            c0 = word >> (C1_BITS + C2_BITS)
            c1 = (word >> C2_BITS) & ((1 << C1_BITS) - 1)
            c2 = word & ((1 << C2_BITS) - 1)
            _coefficients.append((c0, c1, c2))
    return _coefficients


def interpolate_product(table, c1, c2, offset):
    """Return s1 * d * (c1 + s2 * c2 * d) exactly, in units of 2^-(SUM_FRACTION + PRODUCT_SHIFT)."""
    sign1, sign2 = TERM_SIGNS[table]
    high = offset >> (OFFSET_BITS - HIGH_OFFSET_BITS)
    curvature = (c2 * high) >> CURVATURE_SHIFT
    slope = (c1 << (SLOPE_FRACTION - C1_FRACTION)) + sign2 * curvature
    return sign1 * slope * offset


def _pack(sign, magnitude, scale):
    """Round magnitude * 2^(scale - SUM_FRACTION) to FP32, half away from zero."""
    assert 0 < magnitude < (1 << MAGNITUDE_BITS)
    count = MAGNITUDE_BITS - magnitude.bit_length()
    normalized = magnitude << count
    fraction = (normalized >> (MAGNITUDE_BITS - 24)) & 0x7FFFFF
    round_bit = (normalized >> (MAGNITUDE_BITS - 25)) & 1
    exponent = 127 + MAGNITUDE_BITS - 1 - SUM_FRACTION - count + scale

    # exp2 of -126 reaches exponent 1 only through the rounding carry
    packed = ((exponent << 23) | fraction) + round_bit
    assert 1 <= packed >> 23 <= 254
    return (sign << 31) | packed


def _evaluate(table, segment, offset, integer, scale):
    """Interpolate one segment, add the integer part above the fraction, truncate the magnitude and pack."""
    c0, c1, c2 = _load_table()[table * 64 + segment]
    base = (integer << SUM_FRACTION) + c0
    total = (base << PRODUCT_SHIFT) + interpolate_product(table, c1, c2, offset)
    sign = 1 if total < 0 else 0
    return _pack(sign, abs(total) >> PRODUCT_SHIFT, scale)


def _fields(bits):
    return (bits >> 31) & 1, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def rsqrt(bits):
    """Reciprocal square root of an FP32 bit pattern."""
    sign, exponent, mantissa = _fields(bits)
    if exponent == 0xFF and mantissa != 0:
        return QUIET_NAN
    if exponent == 0:
        return NEGATIVE_INFINITY if sign else POSITIVE_INFINITY
    if sign:
        return QUIET_NAN
    if exponent == 0xFF:
        return POSITIVE_ZERO

    # Odd unbiased exponents use the [2, 4) table
    unbiased = exponent - 127
    table = TABLE_RSQRT_ODD if unbiased & 1 else TABLE_RSQRT_EVEN
    segment = mantissa >> 17
    offset = (mantissa & 0x1FFFF) << (OFFSET_BITS - 17)
    return _evaluate(table, segment, offset, 0, -(unbiased >> 1))


def log2(bits):
    """Base-2 logarithm of an FP32 bit pattern."""
    sign, exponent, mantissa = _fields(bits)
    if exponent == 0xFF and mantissa != 0:
        return QUIET_NAN
    if exponent == 0:
        return NEGATIVE_INFINITY
    if sign:
        return QUIET_NAN
    if exponent == 0xFF:
        return POSITIVE_INFINITY
    if exponent == 127 and mantissa == 0:
        return POSITIVE_ZERO

    segment = mantissa >> 17
    offset = (mantissa & 0x1FFFF) << (OFFSET_BITS - 17)
    return _evaluate(TABLE_LOG2, segment, offset, exponent - 127, 0)


def exp2(bits):
    """Base-2 exponential of an FP32 bit pattern."""
    sign, exponent, mantissa = _fields(bits)
    if exponent == 0xFF and mantissa != 0:
        return QUIET_NAN

    # Range limits: x >= 128 and x < -126 (infinities included)
    if not sign and exponent >= 134:
        return POSITIVE_INFINITY
    if sign and (exponent >= 134 or (exponent == 133 and mantissa > 0x7C0000)):
        return POSITIVE_ZERO

    # Fixed point with EXP2_FRACTION fraction bits; a negative operand takes the ones' complement
    significand = (1 << 23) | mantissa
    shift = 133 - exponent
    magnitude = (significand << (EXP2_FRACTION - 17)) >> shift
    fixed = -magnitude - 1 if sign else magnitude
    integer = fixed >> EXP2_FRACTION
    fraction = fixed & ((1 << EXP2_FRACTION) - 1)
    segment = fraction >> OFFSET_BITS
    offset = fraction & ((1 << OFFSET_BITS) - 1)
    return _evaluate(TABLE_EXP2, segment, offset, 0, integer)
