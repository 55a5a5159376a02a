#!/usr/bin/env python3
# Reference model self-test

import math
import os
import random
import struct
import sys
from fractions import Fraction

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "scripts"))

import engine  # noqa: E402
import programs  # noqa: E402
from assembler import ALL_LANES, IN, K, ONE, ZERO, decode, fma, nop, r  # noqa: E402
from engine import clip_codes, unorm8  # noqa: E402

QNAN = 0x7FC00000
PINF = 0x7F800000
NINF = 0xFF800000
NEG_ZERO = 0x80000000


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, what, got, wanted):
        if got == wanted:
            self.passed += 1
        else:
            self.failed += 1
            if self.failed <= 20:
                print("  FAIL %s: got %s, expected %s" % (what, _show(got), _show(wanted)))

    def group(self, name):
        print("%s (%d passed so far)" % (name, self.passed))


def _show(value):
    if isinstance(value, int) and value >= 0:
        return "0x%08x" % value
    return repr(value)


def f2b(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def b2f(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


# Independent FMA reference on fractions

def _exact(bits):
    exponent = (bits >> 23) & 0xFF
    if exponent == 0:
        return Fraction(0)
    value = Fraction((bits & 0x7FFFFF) | 0x800000) * Fraction(2) ** (exponent - 150)
    return -value if bits >> 31 else value


def reference_round(value):
    """Round a nonzero fraction to FP32 with an unbounded exponent, then apply the limits."""
    sign = value < 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while magnitude >= Fraction(2) ** (exponent + 1):
        exponent += 1
    while magnitude < Fraction(2) ** exponent:
        exponent -= 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    rounded = whole * Fraction(2) ** (exponent - 23)
    if rounded >= Fraction(2) ** 128:
        return (sign << 31) | PINF
    if rounded < Fraction(2) ** -126:
        return sign << 31
    return f2b(float(-rounded if sign else rounded))


def reference_fma(a, b, c, negate):
    def kind(bits):
        exponent = (bits >> 23) & 0xFF
        if exponent == 0xFF:
            return "nan" if bits & 0x7FFFFF else "inf"
        return "zero" if exponent == 0 else "normal"
    ka, kb, kc = kind(a), kind(b), kind(c)
    if "nan" in (ka, kb, kc):
        return QNAN
    product_sign = (a >> 31) ^ (b >> 31) ^ int(negate)
    if "inf" in (ka, kb):
        if "zero" in (ka, kb):
            return QNAN
        if kc == "inf" and c >> 31 != product_sign:
            return QNAN
        return (product_sign << 31) | PINF
    if kc == "inf":
        return c
    product = _exact(a) * _exact(b)
    if negate:
        product = -product
    total = product + _exact(c)
    if total == 0:
        if product == 0 and _exact(c) == 0:
            return (product_sign & (c >> 31)) << 31
        return 0
    return reference_round(total)


def random_operand(rng):
    choice = rng.random()
    if choice < 0.08:
        return rng.choice([0, NEG_ZERO, PINF, NINF, QNAN, 0x7F800001, 0x00000001, 0x807FFFFF,
                           0x00800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x3F800000, 0xBF800000])
    sign = rng.getrandbits(1)
    if choice < 0.5:
        exponent = rng.randint(100, 154)
    elif choice < 0.7:
        exponent = rng.choice([rng.randint(1, 20), rng.randint(235, 254)])
    else:
        exponent = rng.randint(1, 254)
    fraction = rng.getrandbits(23)
    if rng.random() < 0.3:
        fraction &= ~((1 << rng.randint(10, 23)) - 1)
    return (sign << 31) | (exponent << 23) | fraction


def test_fma(checks):
    checks.group("multiply-add, hand-worked cases")
    one, two, three = f2b(1.0), f2b(2.0), f2b(3.0)
    cases = [
        ("1*2+3", (one, two, three, 0), f2b(5.0)),
        ("-(1*2)+3", (one, two, three, 1), f2b(1.0)),
        ("NaN input", (QNAN, one, one, 0), QNAN),
        ("signalling NaN input", (one, 0xFF800001, one, 0), QNAN),
        ("inf*0", (PINF, 0, one, 0), QNAN),
        ("inf*subnormal", (PINF, 0x00000001, one, 0), QNAN),
        ("inf-inf", (PINF, one, NINF, 0), QNAN),
        ("inf+finite", (PINF, two, three, 0), PINF),
        ("negated inf+finite", (PINF, two, three, 1), NINF),
        ("finite+inf", (one, two, NINF, 0), NINF),
        ("inf+inf", (NINF, one, NINF, 0), NINF),
        ("+0*1 + -0", (0, one, NEG_ZERO, 0), 0),
        ("-0*1 + -0", (NEG_ZERO, one, NEG_ZERO, 0), NEG_ZERO),
        ("+0*-1 + -0", (0, f2b(-1.0), NEG_ZERO, 0), NEG_ZERO),
        ("negated +0*1 + -0", (0, one, NEG_ZERO, 1), NEG_ZERO),
        ("negated -0*1 + +0", (NEG_ZERO, one, 0, 1), 0),
        ("cancellation", (one, one, f2b(-1.0), 0), 0),
        ("negated cancellation", (one, one, one, 1), 0),
        ("subnormal A", (0x00000001, one, one, 0), one),
        ("subnormal C", (one, one, 0x80000001, 0), one),
        ("zero product keeps C", (0, three, f2b(-7.5), 0), f2b(-7.5)),
        ("overflow", (0x7F7FFFFF, two, 0, 0), PINF),
        ("negative overflow", (0x7F7FFFFF, two, 0, 1), NINF),
        ("max + half ulp rounds to inf", (0x7F7FFFFF, one, 0x73000000, 0), PINF),
        ("max + below half ulp", (0x7F7FFFFF, one, 0x72FFFFFF, 0), 0x7F7FFFFF),
        ("underflow to +0", (0x00800000, f2b(0.5), 0, 0), 0),
        ("underflow to -0", (0x00800000, f2b(-0.5), 0, 0), NEG_ZERO),
        ("round up into 2^-126", (0x327FFFFE, 0x0D800001, 0, 0), 0x00800000),
        ("just below 2^-126", (0x00FFFFFF, f2b(0.5), 0, 0), 0),
        ("2^-126 exactly", (0x01000000, f2b(0.5), 0, 0), 0x00800000),
        ("tie to even, down", (0x3F800001, 0x3F800001, f2b(-1.0), 0), 0x34800000),
        ("tie to even, up", (one, 0x3F800001, 0x33800000, 0), 0x3F800002),
        ("tie to even, stays", (one, one, 0x33800000, 0), one),
        ("sticky below the tie", (one, one, 0x33800001, 0), 0x3F800001),
    ]
    for name, (a, b, c, negate), wanted in cases:
        checks.expect(name, engine.fma(a, b, c, negate), wanted)
        checks.expect(name + " (fractions)", reference_fma(a, b, c, negate), wanted)

    checks.group("multiply-add against Python floats, exactly representable sums")
    rng = random.Random(7)
    compared = 0
    while compared < 3000:
        a = f2b(rng.randint(-4096, 4096) * 2.0 ** rng.randint(-20, 20))
        b = f2b(rng.randint(-4096, 4096) * 2.0 ** rng.randint(-20, 20))
        c = f2b(rng.randint(-(1 << 24), 1 << 24) * 2.0 ** rng.randint(-30, 10))
        negate = rng.getrandbits(1)
        exact = (-1 if negate else 1) * b2f(a) * b2f(b) + b2f(c)
        fraction = (-1 if negate else 1) * Fraction(b2f(a)) * Fraction(b2f(b)) + Fraction(b2f(c))
        if Fraction(exact) != fraction:
            continue
        if exact == 0 or not 2.0 ** -125 < abs(exact) < 2.0 ** 127:
            continue
        compared += 1
        checks.expect("float %08x %08x %08x %d" % (a, b, c, negate),
                      engine.fma(a, b, c, negate), f2b(exact))

    checks.group("multiply-add against the fractions reference, random operands")
    for _ in range(20000):
        a, b, c = random_operand(rng), random_operand(rng), random_operand(rng)
        negate = rng.getrandbits(1)
        checks.expect("fractions %08x %08x %08x %d" % (a, b, c, negate),
                      engine.fma(a, b, c, negate), reference_fma(a, b, c, negate))


def test_unorm8_and_clip(checks):
    checks.group("unorm8")
    hand = [(QNAN, 0), (NEG_ZERO, 0), (0, 0), (0x00000001, 0), (f2b(0.5), 128),
            (f2b(1.0), 255), (f2b(1.5), 255), (f2b(-0.5), 0), (PINF, 255), (NINF, 0),
            (f2b(1 / 255), 1), (0x3B008080, 0), (0x3B008081, 1), (f2b(1.5 / 255), 2), (f2b(2.5 / 255), 3)]
    for bits, wanted in hand:
        checks.expect("unorm8 %08x" % bits, unorm8(bits), wanted)
    rng = random.Random(8)
    for _ in range(5000):
        bits = f2b(rng.uniform(-0.1, 1.1)) if rng.random() < 0.8 else rng.getrandbits(32)
        exponent = (bits >> 23) & 0xFF
        if exponent == 0xFF and bits & 0x7FFFFF:
            wanted = 0
        else:
            value = Fraction(b2f(bits)) if exponent not in (0, 0xFF) else \
                (Fraction(0) if exponent == 0 else Fraction(-1 if bits >> 31 else 2))
            wanted = round(min(max(value, Fraction(0)), Fraction(1)) * 255)
        checks.expect("unorm8 %08x" % bits, unorm8(bits), wanted)

    checks.group("clip codes")
    one, half = f2b(1.0), f2b(0.5)
    hand = [
        ("inside", (half, half, half, one), 0),
        ("x beyond w", (f2b(1.5), 0, 0, one), 0b000010),
        ("x below -w", (f2b(-1.5), 0, 0, one), 0b000001),
        ("y and z out", (0, f2b(2.0), f2b(-2.0), one), 0b011000),
        ("on the planes", (one, f2b(-1.0), one, one), 0),
        ("NaN x", (QNAN, 0, 0, one), 0b000011),
        ("NaN z", (0, 0, 0x7F800001, one), 0b110000),
        ("NaN w", (0, 0, 0, QNAN), 0b111111),
        ("signed zeros", (NEG_ZERO, 0, NEG_ZERO, 0), 0),
        ("subnormal w", (0x00000001, 0x80000001, 0, 0x00000003), 0),
        ("negative w", (0, 0, 0, f2b(-1.0)), 0b111111),
        ("infinite w", (PINF, NINF, one, PINF), 0),
    ]
    for name, (x, y, z, w), wanted in hand:
        checks.expect("clip " + name, clip_codes(x, y, z, w), wanted)


def beat(elements):
    data = 0
    for i, element in enumerate(elements):
        data |= element << (32 * i)
    return data


def record_words(data):
    return [(data >> (32 * k)) & 0xFFFFFFFF for k in range(8)]


def test_programs(checks):
    checks.group("static check of the test programs")
    for lanes in (1, 2, 3):
        for name, builder in programs.BUILDERS.items():
            program = builder(lanes)
            found = programs.lint(program.words, lanes, program.stride)
            checks.expect("lint %s LANES %d" % (name, lanes), found, program.expected)
        checks.expect("forwarding scenarios left out at LANES %d" % lanes,
                      len(programs.forwarding(lanes).omitted) == 0, lanes <= 2)

    program = programs.throughput(2)
    nearest = None
    for q, word in enumerate(program.words):
        f = decode(word)
        for select, register in ((f["sa"], f["ra"]), (f["sb"], f["rb"]), (f["sc"], f["rc"])):
            if select != 0:
                continue
            producers = [p for p in range(q) if decode(program.words[p])["wr"]
                         and decode(program.words[p])["dst"] == register]
            distance = q - producers[-1]
            nearest = distance if nearest is None else min(nearest, distance)
    checks.expect("throughput program, nearest dependence", nearest, 8)
    checks.expect("throughput program, words", len(program.words), 32)

    # A step moved three words earlier must be caught
    broken = list(program.words)
    broken[5], broken[8] = broken[8], broken[5]
    checks.expect("lint finds a dependence at distance 5",
                  ("short dependence", 5) in programs.lint(broken, 2, 1), True)


def run_words(words, lanes, stride, transfers, start=0):
    body = programs.Program("test", words, stride, lanes)
    image, loop_start, loop_end = body.image(start)
    return engine.run_case(lanes, stride, image, loop_start, loop_end, transfers)


def test_engine(checks):
    checks.group("hand-worked vertices through the throughput program")
    identity = [[1.0 if i == j else 0.0 for j in range(4)] for i in range(4)]
    state = []
    for i, values in enumerate(identity):
        data = beat([f2b(v) for v in values])
        state.append(("st", i, data, i == 3))
    vertices = [
        ([1.0, 2.0, 3.0], 0xAABBCCDD, [1.0, 2.0, 3.0, 1.0], 0b101000),
        ([0.5, -0.5, 0.25], 0x01020304, [0.5, -0.5, 0.25, 1.0], 0),
        ([-3.0, 0.0, -1.0], 0xFFFFFFFF, [-3.0, 0.0, -1.0, 1.0], 0b000001),
    ]
    program = programs.throughput(2)
    transfers = list(state)
    for i, (position, color, _, _) in enumerate(vertices):
        elements = [f2b(v) for v in position] + [f2b(1.0), color, 0, 0, 0]
        transfers.append(("vtx", beat(elements), i == len(vertices) - 1))
    for start in (0, 1000):
        result = run_words(program.words, 2, 1, transfers, start)
        checks.expect("vertex count", len(result.outputs), 3)
        for i, (_, color, clip, codes) in enumerate(vertices):
            data, last = result.outputs[i]
            wanted = [f2b(v) for v in clip] + [color, codes, 0, 0]
            checks.expect("vertex %d record, body at %d" % (i, start), record_words(data), wanted)
            checks.expect("vertex %d out_last" % i, last, i == 2)
        checks.expect("sticky bits", result.sticky, 1 << 16)

    checks.group("projection matrix, worked by hand")
    projection = [[2.0, 0.0, 0.0, 0.0], [0.0, 2.0, 0.0, 0.0], [0.0, 0.0, -1.0, -0.5],
                  [0.0, 0.0, -1.0, 0.0]]
    transfers = [("st", i, beat([f2b(v) for v in values]), i == 3)
                 for i, values in enumerate(projection)]
    transfers.append(("vtx", beat([f2b(0.25), f2b(-1.25), f2b(-2.0), f2b(1.0), 7]), True))
    result = run_words(program.words, 1, 1, transfers)
    data, last = result.outputs[0]
    checks.expect("projected vertex", record_words(data),
                  [f2b(0.5), f2b(-2.5), f2b(1.5), f2b(2.0), 7, 0b000100, 0, 0])

    checks.group("masked forwarding at distances 6, 7 and 8")
    # r5 written in both lanes at word 0, lane 0 at word 2, lane 1 at word 4;
    # word 10 reads it at distance 8 for lane 0 and 6 for lane 1
    words = [0] * 16
    words[0] = fma(5, IN, ONE, ZERO, inp=(0, 0))
    words[2] = fma(5, IN, ONE, ZERO, inp=(0, 1), mask=0b001)
    words[4] = fma(5, IN, ONE, ZERO, inp=(0, 2), mask=0b010)
    words[3] = fma(6, IN, ONE, ZERO, inp=(0, 0))
    words[5] = fma(6, IN, ONE, ZERO, inp=(0, 3), mask=0b010)
    words[10] = fma(None, r(5), ONE, ZERO, out=0)
    words[11] = fma(None, r(6), ONE, ZERO, out=1)
    words[12] = fma(None, r(5), ONE, ZERO, out=2, mask=0b001)
    words[13] = nop(mask=ALL_LANES, retire=True)
    words[14] = nop(slot=1, mask=ALL_LANES, retire=True)
    values = [[f2b(10.0 * lane + i) for i in range(8)] for lane in range(2)]
    transfers = [("vtx", beat(values[0]), False), ("vtx", beat(values[1]), True)]
    result = run_words(words, 2, 1, transfers)
    lane0 = record_words(result.outputs[0][0])
    lane1 = record_words(result.outputs[1][0])
    checks.expect("lane 0 at distance 8", lane0[0], f2b(1.0))
    checks.expect("lane 1 at distance 6", lane1[0], f2b(12.0))
    checks.expect("lane 0 older value, lane 1 masked at distance 6", lane0[1], f2b(0.0))
    checks.expect("lane 1 at distance 6 (word 5)", lane1[1], f2b(13.0))
    checks.expect("masked reader", lane1[2], 0)

    checks.group("write conflict and SFU overlap")
    program = programs.conflict(2)
    elements = [f2b(v) for v in (1.5, 2.5, 4.0, 3.5, 0.75, 5.5, 6.5, 7.5)]
    transfers = [("st", 0, beat([f2b(2.0), f2b(3.0), f2b(4.0), f2b(5.0)]), True),
                 ("vtx", beat(elements), False), ("vtx", beat(elements), True)]
    result = run_words(program.words, 2, 1, transfers)
    lane0 = record_words(result.outputs[0][0])
    lane1 = record_words(result.outputs[1][0])
    checks.expect("sticky bits", result.sticky, (1 << 8) | (1 << 9) | (1 << 16))
    checks.expect("lane 0 rsqrt dropped", lane0[0], f2b(1.5))
    checks.expect("lane 1 rsqrt written", lane1[0], f2b(0.5))
    checks.expect("log2 written", lane0[1], f2b(2.0))
    checks.expect("overlapping exp2 dropped", lane1[2], f2b(3.5))
    checks.expect("lane 1 rsqrt dropped by a lane 0 write", lane1[3], f2b(5.5))
    checks.expect("record-only word", lane0[6], f2b(0.75 * 3.0))
    checks.expect("conflict words", result.conflict_words, [10, 20])

    checks.group("index registers and the lowest lane of the mask")
    words = [0] * 16
    words[0] = nop(inp=(0, 0), mask=ALL_LANES, emit=5)
    words[2] = fma(None, K, ONE, ZERO, k=(10, 0), indexed=True, mask=0b010, out=0)
    words[3] = fma(None, K, ONE, ZERO, k=(10, 0), indexed=True, mask=0b011, out=1)
    words[4] = nop(inp=(0, 1), mask=ALL_LANES, emit=5)
    words[5] = fma(None, K, ONE, ZERO, k=(10, 1), indexed=True, mask=0b010, out=2)
    words[6] = fma(None, K, ONE, ZERO, k=(10, 1), indexed=True, mask=0b001, out=3)
    words[7] = fma(None, K, ONE, ZERO, k=(10, 1), indexed=True, mask=0b110, out=6)
    words[8] = nop(mask=ALL_LANES, retire=True)
    words[9] = nop(slot=1, mask=ALL_LANES, retire=True)
    rows = {(10 + n) % 256: [f2b(n + 0.25 * e) for e in range(4)] for n in range(256)}
    transfers = [("st", row, beat(value), row == 255) for row, value in sorted(rows.items())]
    transfers += [("vtx", beat([0x1234_5603, 0x200 + 250]), False),
                  ("vtx", beat([0x7, 0x9]), True)]
    result = run_words(words, 2, 1, transfers)
    lane0 = record_words(result.outputs[0][0])
    lane1 = record_words(result.outputs[1][0])
    checks.expect("one-lane indexed read", lane1[0], f2b(7.0))
    checks.expect("lowest mask lane gives the row, lane 0", lane0[1], f2b(3.0))
    checks.expect("lowest mask lane gives the row, lane 1", lane1[1], f2b(3.0))
    checks.expect("load not seen one word later", lane1[2], f2b(7.25))
    checks.expect("row wraps modulo 256", lane0[3], f2b(250.25))
    checks.expect("mask 110 uses the index of lane 1", lane1[6], f2b(9.25))
    checks.expect("lane 0 outside mask 110", lane0[6], 0)

    checks.group("constant commits follow the port order")
    program = programs.throughput(1)

    def matrix_state(scale, rows=range(4)):
        return [("st", i, beat([f2b(scale if i == j else 0.0) for j in range(4)]),
                 i == rows[-1]) for i in rows]

    def vertex(value, last):
        return ("vtx", beat([f2b(value), f2b(value), f2b(value), f2b(1.0), 0]), last)

    transfers = matrix_state(1.0) + matrix_state(2.0)
    transfers += [vertex(1.0, False), vertex(1.0, True)]
    transfers += [vertex(1.0, False)]
    transfers += matrix_state(3.0, range(3))
    transfers += [vertex(1.0, True), vertex(1.0, True)]
    result = run_words(program.words, 1, 1, transfers)
    firsts = [b2f(record_words(data)[0]) for data, _ in result.outputs]
    checks.expect("x of each vertex", firsts, [2.0, 2.0, 2.0, 2.0, 3.0])
    checks.expect("w of the last vertex, row from two commits earlier",
                  b2f(record_words(result.outputs[-1][0])[3]), 1.0)

    for name, transfers in (
            ("state beat before the committed draw starts",
             [vertex(1.0, True)] + matrix_state(1.0) + matrix_state(2.0) + [vertex(1.0, True)]),
            ("unknown constant row reaches a record",
             matrix_state(1.0, range(3)) + [vertex(1.0, True)])):
        try:
            run_words(program.words, 1, 1, transfers)
            checks.expect(name, "no error", "ModelError")
        except engine.ModelError:
            checks.expect(name, "ModelError", "ModelError")


def _double(bits):
    return b2f(bits)


def test_programs_numerically(checks):
    checks.group("throughput, lighting and skinning cases against double-precision arithmetic")
    import gen_cases
    for case in (gen_cases.case_strides(2, 4), gen_cases.case_lighting(2),
                 gen_cases.case_skinning(2)):
        program = case.program
        image, loop_start, loop_end = program.image(case.start)
        result = engine.run_case(2, program.stride, image, loop_start, loop_end, case.transfers)
        constants = {}
        vertices = []
        draw_index = []
        count = 0
        for transfer in case.transfers:
            if transfer[0] == "st":
                constants[transfer[1]] = [_double((transfer[2] >> (32 * e)) & 0xFFFFFFFF)
                                          for e in range(4)]
            else:
                vertices.append(transfer[1])
                if len(vertices) % program.stride == 0:
                    draw_index.append(count)
                    count += 1
                if transfer[2]:
                    count = 0
        stride = program.stride
        worst_position = 0.0
        worst_color = 0
        for index, (data, _) in enumerate(result.outputs):
            beats = vertices[index * stride:(index + 1) * stride]
            words = record_words(data)
            element = [[_double((b >> (32 * e)) & 0xFFFFFFFF) for e in range(8)] for b in beats]
            if case.name == "lighting":
                position = element[0][:3]
                matrix = [constants[programs.LIGHT_MATRIX + i] for i in range(4)]
                normal_matrix = [constants[programs.LIGHT_NORMAL_MATRIX + i] for i in range(3)]
                normal = [sum(normal_matrix[i][j] * element[1][j] for j in range(3))
                          for i in range(3)]
                length = math.sqrt(sum(n * n for n in normal))
                n_dot_l = sum(normal[i] * constants[programs.LIGHT_DIRECTION][i]
                              for i in range(3)) / length
                n_dot_h = sum(normal[i] * constants[programs.LIGHT_HALF_VECTOR][i]
                              for i in range(3)) / length
                shininess = constants[programs.LIGHT_HALF_VECTOR][3]
                specular = n_dot_h ** shininess if n_dot_h > 0 else None
                for channel in range(3):
                    if specular is None:
                        continue
                    color = (constants[programs.LIGHT_AMBIENT][channel] +
                             constants[programs.LIGHT_DIFFUSE][channel] * n_dot_l +
                             constants[programs.LIGHT_SPECULAR][channel] * specular)
                    wanted = round(min(max(color, 0.0), 1.0) * 255)
                    got = (words[4] >> (8 * channel)) & 0xFF
                    worst_color = max(worst_color, abs(got - wanted))
                alpha = round(min(max(constants[programs.LIGHT_DIFFUSE][3], 0), 1) * 255)
                checks.expect("lighting alpha %d" % index, words[4] >> 24, alpha)
            elif case.name.startswith("strides"):
                position = element[stride - 1][:3]
                matrix = [constants[i] for i in range(4)]
                checks.expect("throughput color %d" % index, words[4],
                              (beats[stride - 1] >> (32 * 4)) & 0xFFFFFFFF)
            else:
                position = [0.0, 0.0, 0.0]
                for bone_slot in range(2):
                    bone = (beats[2] >> (32 * bone_slot)) & 0xFF
                    weight = element[2][2 + bone_slot]
                    for r_index in range(3):
                        row = constants[(programs.SKIN_PALETTE + r_index + bone) % 256]
                        value = sum(row[j] * element[0][j] for j in range(3)) + row[3]
                        position[r_index] += weight * value
                matrix = [constants[programs.SKIN_MATRIX + i] for i in range(4)]
                checks.expect("skinning color %d" % index, words[4],
                              (beats[2] >> (32 * 4)) & 0xFFFFFFFF)
                lane = draw_index[index] % 2
                lowest_bone = (vertices[(index - lane) * stride + 2] >> 32) & 0xFF
                wanted_word6 = f2b(constants[(programs.SKIN_PALETTE + 1 + lowest_bone) % 256][2])
                checks.expect("skinning lane 0 index in word 6, vertex %d" % index, words[6],
                              wanted_word6)
            clip = [sum(matrix[i][j] * position[j] for j in range(3)) + matrix[i][3]
                    for i in range(4)]
            for i in range(4):
                got = b2f(words[i])
                worst_position = max(worst_position, abs(got - clip[i]) / max(1.0, abs(clip[i])))
        print("  %s: worst position error %.2e, worst color error %d"
              % (case.name, worst_position, worst_color))
        checks.expect("%s position within 1e-5" % case.name, worst_position < 1e-5, True)
        checks.expect("%s color within 2 steps" % case.name, worst_color <= 2, True)


def main():
    checks = Checks()
    test_fma(checks)
    test_unorm8_and_clip(checks)
    test_programs(checks)
    test_engine(checks)
    test_programs_numerically(checks)
    print("%d passed, %d failed" % (checks.passed, checks.failed))
    if checks.failed:
        print("MODEL TEST FAIL")
        return 1
    print("MODEL TEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
