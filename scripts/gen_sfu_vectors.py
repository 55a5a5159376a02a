#!/usr/bin/env python3
# Special-function unit test vectors

import argparse
import os
import random
import struct
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import sfu  # noqa: E402

RSQRT = 1
LOG2 = 2
EXP2 = 3
FUNCTIONS = {RSQRT: sfu.rsqrt, LOG2: sfu.log2, EXP2: sfu.exp2}
NAMES = {RSQRT: "rsqrt", LOG2: "log2", EXP2: "exp2"}

NAN = 0x7FC00000
PLUS_ZERO = 0x00000000
PLUS_INFINITY = 0x7F800000
MINUS_INFINITY = 0xFF800000
ONE = 0x3F800000


def bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def pattern(sign, exponent, mantissa):
    return (sign << 31) | (exponent << 23) | mantissa


NANS = [0x7FC00000, 0x7F800001, 0x7FFFFFFF, 0xFFC00000, 0xFF800001]
SUBNORMALS = [0x00000001, 0x007FFFFF]


def exact_cases():
    """Results that the specification fixes exactly, as (operation, operand, result)."""
    cases = []
    for operation in (RSQRT, LOG2, EXP2):
        cases += [(operation, value, NAN) for value in NANS]

    # rsqrt: zeros, negatives, infinity and even powers of two
    cases += [(RSQRT, PLUS_ZERO, PLUS_INFINITY), (RSQRT, 0x80000000, MINUS_INFINITY)]
    cases += [(RSQRT, value, PLUS_INFINITY) for value in SUBNORMALS]
    cases += [(RSQRT, value | 0x80000000, MINUS_INFINITY) for value in SUBNORMALS]
    cases += [(RSQRT, value, NAN) for value in (bits(-1.0), 0xFF800000, 0xFF7FFFFF, 0x80800000)]
    cases += [(RSQRT, PLUS_INFINITY, PLUS_ZERO)]
    cases += [(RSQRT, pattern(0, 127 + 2 * k, 0), pattern(0, 127 - k, 0)) for k in range(-63, 64)]

    # log2: zeros, negatives, infinity and every power of two
    cases += [(LOG2, value, MINUS_INFINITY) for value in [PLUS_ZERO, 0x80000000] + SUBNORMALS]
    cases += [(LOG2, value | 0x80000000, MINUS_INFINITY) for value in SUBNORMALS]
    cases += [(LOG2, value, NAN) for value in (bits(-1.0), 0xFF800000, 0xFF7FFFFF, 0x80800000)]
    cases += [(LOG2, PLUS_INFINITY, PLUS_INFINITY), (LOG2, ONE, PLUS_ZERO)]
    cases += [(LOG2, pattern(0, 127 + k, 0), bits(float(k))) for k in range(-126, 128)]

    # exp2: zeros, infinities, every integer in range and the range limits
    cases += [(EXP2, value, ONE) for value in [PLUS_ZERO, 0x80000000] + SUBNORMALS]
    cases += [(EXP2, value | 0x80000000, ONE) for value in SUBNORMALS]
    cases += [(EXP2, MINUS_INFINITY, PLUS_ZERO), (EXP2, PLUS_INFINITY, PLUS_INFINITY)]
    cases += [(EXP2, bits(float(k)), pattern(0, 127 + k, 0)) for k in range(-126, 128)]
    cases += [(EXP2, value, PLUS_INFINITY) for value in (bits(128.0), bits(128.0) + 1, bits(1e30), 0x7F7FFFFF)]
    cases += [(EXP2, value, PLUS_ZERO) for value in (bits(-126.0) + 1, bits(-127.0), bits(-1e30), 0xFF7FFFFF)]
    return cases


def segment_points(table, segment, generator):
    """Operands whose offset falls at the start, middle and end of one ROM segment."""
    operands = []
    ends = [0, 1 << 16, (1 << 17) - 1, generator.getrandbits(17)]
    if table == sfu.TABLE_EXP2:
        # Operands in [1, 2) and (-2, -1] whose fraction lies in the segment
        for low in ends:
            fraction = (segment << 17) | low
            operands.append((EXP2, bits(1.0 + fraction / float(1 << 23))))
            operands.append((EXP2, bits(-(2.0 - fraction / float(1 << 23)))))
        return operands
    operation = LOG2 if table == sfu.TABLE_LOG2 else RSQRT
    exponent = 127 if table != sfu.TABLE_RSQRT_ODD else 128
    for low in ends:
        operands.append((operation, pattern(0, exponent, (segment << 17) | low)))
    return operands


def main():
    parser = argparse.ArgumentParser(description="Write the SFU unit test vectors")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases", "sfu_vectors.hex"))
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--random", type=int, default=300, help="random operands per function and kind")
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)

    # Check the model against the exact results first
    cases = exact_cases()
    wrong = 0
    for operation, operand, result in cases:
        got = FUNCTIONS[operation](operand)
        if got != result:
            wrong += 1
            print("gen_sfu_vectors: %s(%08x) gives %08x, the specification gives %08x"
                  % (NAMES[operation], operand, got, result))
    print("gen_sfu_vectors: %d exact cases, %d wrong" % (len(cases), wrong))
    if wrong:
        sys.exit(1)
    operands = [(operation, operand) for operation, operand, _ in cases]

    # Every ROM segment at both ends and in the middle
    for table in range(4):
        for segment in range(64):
            operands += segment_points(table, segment, generator)

    # Steps next to 1 and 4, where the pinned segments are
    for step in range(1, 17):
        operands.append((RSQRT, ONE + step))
        operands.append((RSQRT, ONE - step))
        operands.append((RSQRT, bits(4.0) - step))
        operands.append((LOG2, ONE + step))
        operands.append((LOG2, ONE - step))
        operands.append((EXP2, bits(1.0) - step))
        operands.append((EXP2, bits(-126.0) - step))

    # exp2 of small operands of both signs
    for exponent in range(90, 127):
        operands.append((EXP2, pattern(0, exponent, generator.getrandbits(23))))
        operands.append((EXP2, pattern(1, exponent, generator.getrandbits(23))))

    # Random operands: any pattern, and the ranges each function uses most
    for operation in (RSQRT, LOG2, EXP2):
        for _ in range(arguments.random):
            operands.append((operation, generator.getrandbits(32)))
    for _ in range(arguments.random):
        operands.append((RSQRT, pattern(0, generator.randint(1, 254), generator.getrandbits(23))))
        operands.append((LOG2, pattern(0, generator.randint(125, 129), generator.getrandbits(23))))
        operands.append((EXP2, bits(generator.uniform(-126.0, 128.0))))

    with open(arguments.out, "w") as target:
        target.write("// Special-function unit test vectors: operation, operand, expected result\n")
        target.write("// Generated by scripts/gen_sfu_vectors.py from model/sfu.py. Do not edit.\n")
        for operation, operand in operands:
            target.write("%x %08x %08x\n" % (operation, operand, FUNCTIONS[operation](operand)))
    print("gen_sfu_vectors: wrote %d vectors to %s" % (len(operands), os.path.relpath(arguments.out, ROOT)))


if __name__ == "__main__":
    main()
