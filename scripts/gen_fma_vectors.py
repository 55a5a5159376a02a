#!/usr/bin/env python3
# Multiply-add test vectors

import argparse
import random
import struct
import sys

QUIET_NAN = 0x7FC00000
SIGN = 0x80000000


def fields(word):
    return word >> 31, (word >> 23) & 0xFF, word & 0x7FFFFF


def is_nan(word):
    sign, exponent, fraction = fields(word)
    return exponent == 0xFF and fraction != 0


def is_inf(word):
    sign, exponent, fraction = fields(word)
    return exponent == 0xFF and fraction == 0


def is_zero(word):
    # Subnormal inputs count as zero
    return fields(word)[1] == 0


def scaled(word):
    # Return the finite value times 2**150 as an integer
    sign, exponent, fraction = fields(word)
    if exponent == 0:
        return 0
    magnitude = ((1 << 23) | fraction) << exponent
    return -magnitude if sign else magnitude


def fma(a, b, c, negate):
    product_sign = (a >> 31) ^ (b >> 31) ^ negate
    addend_sign = c >> 31

    # Specials
    if is_nan(a) or is_nan(b) or is_nan(c):
        return QUIET_NAN
    product_inf = is_inf(a) or is_inf(b)
    product_zero = is_zero(a) or is_zero(b)
    if product_inf and product_zero:
        return QUIET_NAN
    if product_inf:
        if is_inf(c) and addend_sign != product_sign:
            return QUIET_NAN
        return (product_sign << 31) | 0x7F800000
    if is_inf(c):
        return c

    # Exact sum, scaled by 2**300
    product = scaled(a) * scaled(b)
    if negate:
        product = -product
    exact = product + (scaled(c) << 150)
    if exact == 0:
        if product_zero and is_zero(c):
            return SIGN if (product_sign and addend_sign) else 0
        return 0

    # Round to 24 bits with an unbounded exponent
    sign = 1 if exact < 0 else 0
    magnitude = abs(exact)
    top = magnitude.bit_length() - 1
    drop = top - 23
    if drop > 0:
        mantissa = magnitude >> drop
        remainder = magnitude - (mantissa << drop)
        half = 1 << (drop - 1)
        if remainder > half or (remainder == half and mantissa & 1):
            mantissa += 1
    else:
        mantissa = magnitude << -drop
    if mantissa == 1 << 24:
        mantissa >>= 1
        top += 1
    biased = top - 300 + 127

    # Overflow and flush to zero after rounding
    if biased >= 255:
        return (sign << 31) | 0x7F800000
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | (mantissa & 0x7FFFFF)


def pack(sign, biased, fraction):
    return (sign << 31) | ((biased & 0xFF) << 23) | (fraction & 0x7FFFFF)


def from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def directed_specials(rng):
    values = [
        0x00000000, 0x80000000, 0x00000001, 0x807FFFFF,
        0x3F800000, 0xBFC00000, 0x00800000, 0x7F7FFFFF,
        0x7F800000, 0xFF800000, 0x7FC00000, 0xFF800001,
    ]
    cases = []
    for a in values:
        for b in values:
            for c in values:
                cases.append((a, b, c, rng.getrandbits(1)))
    return cases


def signed_zeros():
    # Every sign combination of a zero product and a zero addend
    cases = []
    zeros = [0x00000000, 0x80000000, 0x00400000, 0x80000010]
    for a in zeros:
        for b in [0x3F800000, 0xBF800000]:
            for c in zeros:
                for negate in (0, 1):
                    cases.append((a, b, c, negate))
                    cases.append((b, a, c, negate))
    return cases


def random_normal(rng, low=1, high=254):
    return pack(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def cancellation(rng, count):
    cases = []
    for index in range(count):
        a = random_normal(rng, 100, 154)
        b = random_normal(rng, 100, 154)
        negate = rng.getrandbits(1)
        nearest = fma(a, b, 0, negate)
        if nearest in (0, SIGN) or is_inf(nearest):
            continue

        # Subtract the rounded product, give or take a few units
        offset = rng.choice([0, 0, 1, -1, 2, -2, 1 << rng.randint(2, 22)])
        c = (nearest ^ SIGN) + offset
        if is_nan(c) or is_inf(c) or is_zero(c):
            continue
        cases.append((a, b, c, negate))
    return cases


def exact_cancellation(rng, count):
    # Products with at most 24 significant bits, cancelled exactly
    cases = []
    for index in range(count):
        a = pack(rng.getrandbits(1), rng.randint(60, 190), rng.getrandbits(11) << 12)
        b = pack(rng.getrandbits(1), rng.randint(60, 190), rng.getrandbits(11) << 12)
        negate = rng.getrandbits(1)
        product = fma(a, b, 0, negate)
        if product in (0, SIGN) or is_inf(product):
            continue
        cases.append((a, b, product ^ SIGN, negate))
    return cases


def alignment(rng, count):
    # Addend placed at every distance around the product
    cases = []
    for index in range(count):
        a = random_normal(rng, 110, 144)
        b = random_normal(rng, 110, 144)
        product_exponent = fields(a)[1] + fields(b)[1] - 127
        distance = rng.randint(-30, 80)
        exponent = product_exponent - distance + 1
        if not 1 <= exponent <= 254:
            continue
        fraction = rng.choice([0, 1, 0x7FFFFF, rng.getrandbits(23)])
        c = pack(rng.getrandbits(1), exponent, fraction)
        cases.append((a, b, c, rng.getrandbits(1)))
    return cases


def ties(rng, count):
    cases = []
    for index in range(count):
        # Product with exactly 25 significant bits and a final one
        while True:
            left = (1 << 12) | rng.getrandbits(12)
            right = (1 << 12) | rng.getrandbits(12)
            product = left * right
            if product & 1 and product.bit_length() == 25:
                break
        if rng.getrandbits(1):
            left, right = right, left
        a = pack(rng.getrandbits(1), rng.randint(100, 150), (left << 11) & 0x7FFFFF)
        b = pack(rng.getrandbits(1), rng.randint(100, 150), (right << 11) & 0x7FFFFF)
        cases.append((a, b, 0, rng.getrandbits(1)))

        # Addend that leaves a half-unit product below its last place
        c_exponent = rng.randint(30, 220)
        one = from_float(1.0)
        half_unit = pack(0, c_exponent - 24, 0)
        c = pack(rng.getrandbits(1), c_exponent, rng.getrandbits(23))
        cases.append((half_unit, one, c, rng.getrandbits(1)))
    return cases


def product_near_power(rng, power):
    # Product between 2**(power - 1) and 2**(power + 1)
    exponent_sum = power + 254 - rng.randint(0, 1)
    low = max(1, exponent_sum - 254)
    high = min(254, exponent_sum - 1)
    exponent = rng.randint(low, high)
    fraction = rng.choice([0x7FFFFF, 0x7FFFFE, rng.getrandbits(23)])
    a = pack(rng.getrandbits(1), exponent, fraction)
    b = pack(rng.getrandbits(1), exponent_sum - exponent, rng.choice([0x7FFFFF, rng.getrandbits(23)]))
    return a, b


def small_addend(rng, count):
    # Ties and exact products moved by an addend far below their last place,
    # so that the addend bits shifted out of the window decide the rounding
    cases = []
    for index in range(count):
        width = rng.choice([12, 13])
        while True:
            left = (1 << width) | rng.getrandbits(width)
            right = (1 << 12) | rng.getrandbits(12)
            if width == 12 or left * right & 1:
                break
        exponent_a = rng.randint(100, 150)
        exponent_b = rng.randint(100, 150)
        a = pack(rng.getrandbits(1), exponent_a, (left << (23 - width)) & 0x7FFFFF)
        b = pack(rng.getrandbits(1), exponent_b, (right << 11) & 0x7FFFFF)
        product_exponent = exponent_a + exponent_b - 127
        exponent_c = product_exponent - rng.randint(22, 80)
        if exponent_c < 1:
            continue
        fraction = rng.choice([0, 1, 0x400000, 0x7FFFFF, rng.getrandbits(23)])
        c = pack(rng.getrandbits(1), exponent_c, fraction)
        cases.append((a, b, c, rng.getrandbits(1)))
    return cases


def boundary_sums(rng, count):
    # Products whose low bits are solved for, so that the product plus the
    # aligned addend lands within one unit of a rounding boundary of the window
    cases = []
    while len(cases) < count:
        mantissa_a = (1 << 23) | rng.getrandbits(23) | 1
        exponent_a = rng.randint(100, 150)
        exponent_b = rng.randint(100, 150)
        distance = rng.randint(44, 80)
        exponent_c = exponent_a + exponent_b - 100 - distance
        trailing = rng.randint(0, 23)
        mantissa_c = (1 << 23) | (rng.getrandbits(23) >> trailing << trailing)
        subtract = rng.getrandbits(1)

        # Addend in units of window bit 0, rounded down
        if distance <= 50:
            whole = mantissa_c << (50 - distance)
        else:
            whole = mantissa_c >> (distance - 50)
        addend = -whole if subtract else whole
        target = (rng.randint(-1, 1) - addend) % (1 << 22)
        mantissa_b = target * pow(mantissa_a, -1, 1 << 22) % (1 << 22) + (rng.randint(2, 3) << 22)
        if mantissa_a * mantissa_b >= 1 << 47:
            continue

        sign_a = rng.getrandbits(1)
        sign_b = rng.getrandbits(1)
        negate = rng.getrandbits(1)
        sign_c = sign_a ^ sign_b ^ negate ^ subtract
        a = pack(sign_a, exponent_a, mantissa_a)
        b = pack(sign_b, exponent_b, mantissa_b)
        c = pack(sign_c, exponent_c, mantissa_c)
        cases.append((a, b, c, negate))
    return cases


def range_limits(rng, count):
    cases = []
    largest = 0x7F7FFFFF
    smallest = 0x00800000
    one = from_float(1.0)
    for index in range(count):
        sign = rng.getrandbits(1)

        # Largest value plus half a unit, less or more
        cases.append((largest | (sign << 31), one, pack(sign, 230, 0), 0))
        cases.append((largest | (sign << 31), one, pack(sign, 229, rng.getrandbits(23)), 0))
        cases.append((largest | (sign << 31), one, pack(sign, 230, rng.getrandbits(23)), 0))
        cases.append((largest | (sign << 31), one, pack(sign ^ 1, rng.randint(200, 232), rng.getrandbits(23)), 0))

        # Products either side of 2**128 and 2**-126, alone or with a small addend
        for power in (127, -126):
            a, b = product_near_power(rng, power)
            c = rng.choice([0, pack(rng.getrandbits(1), max(1, power + 127 - rng.randint(20, 26)), rng.getrandbits(23))])
            cases.append((a, b, c, rng.getrandbits(1)))

        # Smallest normal less half a unit, exactly and either side
        tiny = pack(0, rng.randint(40, 60), 0)
        partner = pack(0, 103 - fields(tiny)[1], rng.choice([0, 0, 1, 0x400000]))
        cases.append((tiny, partner, smallest | (sign << 31), 1 ^ sign))

        # Addend at the smallest normal minus a product
        a = pack(0, rng.randint(1, 30), rng.getrandbits(23))
        b = pack(0, rng.randint(100, 126), rng.getrandbits(23))
        cases.append((a, b, pack(sign, 1, rng.getrandbits(23)), 1))
    return cases


def random_bits(rng, count):
    return [(rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(1)) for index in range(count)]


def random_near(rng, count):
    cases = []
    for index in range(count):
        a = random_normal(rng, 100, 154)
        b = random_normal(rng, 100, 154)
        exponent = min(254, max(1, fields(a)[1] + fields(b)[1] - 127 + rng.randint(-4, 4)))
        c = pack(rng.getrandbits(1), exponent, rng.getrandbits(23))
        cases.append((a, b, c, rng.getrandbits(1)))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases/fma_vectors.hex")
    parser.add_argument("--seed", type=int, default=20)
    options = parser.parse_args()
    rng = random.Random(options.seed)

    # Build every group
    groups = [
        ("Specials", directed_specials(rng)),
        ("Signed zeros", signed_zeros()),
        ("Cancellation", cancellation(rng, 400)),
        ("Exact cancellation", exact_cancellation(rng, 100)),
        ("Alignment", alignment(rng, 500)),
        ("Ties", ties(rng, 150)),
        ("Ties with a small addend", small_addend(rng, 400)),
        ("Sums at rounding boundaries", boundary_sums(rng, 400)),
        ("Overflow and underflow", range_limits(rng, 40)),
        ("Random bits", random_bits(rng, 300)),
        ("Random near exponents", random_near(rng, 500)),
    ]

    # Write the vectors after a word that holds their count
    total = sum(len(cases) for name, cases in groups)
    with open(options.out, "w") as out:
        out.write("// Generated by scripts/gen_fma_vectors.py (make fma-vectors); do not edit by hand.\n")
        out.write("// Each word: negate (4 bits), operand a, operand b, operand c, expected result.\n")
        out.write("// Vector count, marked by c in the negate field\n")
        out.write("c_00000000_00000000_00000000_%08x\n" % total)
        for name, cases in groups:
            out.write("// %s\n" % name)
            for a, b, c, negate in cases:
                result = fma(a, b, c, negate)
                out.write("%x_%08x_%08x_%08x_%08x\n" % (negate, a, b, c, result))
            print("%-24s %5d vectors" % (name, len(cases)))
    print("wrote %d vectors to %s" % (total, options.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
