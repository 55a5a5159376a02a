#!/usr/bin/env python3
# Special-function unit coefficient tables

import argparse
import math
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import sfu  # noqa: E402

SEGMENTS = 1 << sfu.SEGMENT_BITS
WIDTH = 1.0 / SEGMENTS

FUNCTIONS = {
    sfu.TABLE_RSQRT_EVEN: lambda u: 1.0 / math.sqrt(1.0 + u),
    sfu.TABLE_RSQRT_ODD: lambda u: 1.0 / math.sqrt(2.0 * (1.0 + u)),
    sfu.TABLE_LOG2: lambda u: math.log2(1.0 + u),
    sfu.TABLE_EXP2: lambda u: 2.0 ** u,
}

NAMES = {
    sfu.TABLE_RSQRT_EVEN: "rsqrt, even exponent, 1/sqrt(1+u)",
    sfu.TABLE_RSQRT_ODD: "rsqrt, odd exponent, 1/sqrt(2(1+u))",
    sfu.TABLE_LOG2: "log2(1+u)",
    sfu.TABLE_EXP2: "2^u",
}

# Segments whose polynomial must hit an exact value at one end
PINNED_START = {
    (sfu.TABLE_RSQRT_EVEN, 0): 1,
    (sfu.TABLE_LOG2, 0): 0,
    (sfu.TABLE_EXP2, 0): 1,
}
PINNED_END = {
    (sfu.TABLE_LOG2, SEGMENTS - 1): 1,
    (sfu.TABLE_EXP2, SEGMENTS - 1): 2,
}

# Offsets at which a segment's error is sampled, and how far c1 and c2 may move from rounding
SAMPLES = 1024
SEARCH = 2


def nodes(pinned_start, pinned_end):
    """Zeros of the degree-3 Chebyshev polynomial mapped onto the segment."""
    zeros = [math.cos((2 * k + 1) * math.pi / 6) for k in (2, 1, 0)]
    if pinned_start:
        # Stretch [-1, 1] so that the lowest zero lands on the segment start
        low = zeros[0]
        return [(z - low) / (1.0 - low) * WIDTH for z in zeros]
    if pinned_end:
        high = zeros[2]
        return [(z + 1.0) / (high + 1.0) * WIDTH for z in zeros]
    return [(z + 1.0) / 2.0 * WIDTH for z in zeros]


def interpolate(function, start, points):
    """Quadratic through three points, as c0 + c1 d + c2 d^2."""
    values = [function(start + x) for x in points]
    x0, x1, x2 = points
    y0, y1, y2 = values
    slope01 = (y1 - y0) / (x1 - x0)
    slope12 = (y2 - y1) / (x2 - x1)
    c2 = (slope12 - slope01) / (x2 - x0)
    c1 = slope01 - c2 * (x0 + x1)
    c0 = y0 - c1 * x0 - c2 * x0 * x0
    return c0, c1, c2


def offsets(table):
    """Offsets within a segment that the datapath can see."""
    step = 8 if table != sfu.TABLE_EXP2 else 1
    last = (1 << sfu.OFFSET_BITS) - step
    picks = {(k * last // SAMPLES) // step * step for k in range(SAMPLES + 1)}
    return sorted(picks)


def place_c0(table, q1, q2, errors, pin_start, pin_end):
    """Choose c0 for quantized c1 and c2, and return it with the largest error left."""
    unit = 1 << sfu.SUM_FRACTION
    sign1, sign2 = sfu.TERM_SIGNS[table]
    if pin_start is not None:
        q0 = pin_start * unit
    elif pin_end is not None:
        # Exact where the offset would reach the segment width
        scale1 = 1 << (sfu.SUM_FRACTION - sfu.C1_FRACTION - sfu.SEGMENT_BITS)
        scale2 = 1 << (sfu.SUM_FRACTION - sfu.C2_FRACTION - 2 * sfu.SEGMENT_BITS)
        q0 = pin_end * unit - sign1 * (q1 * scale1 + sign2 * q2 * scale2)
    else:
        q0 = round((min(errors) + max(errors)) / 2.0)
    return q0, max(abs(error - q0) for error in errors)


def segment_words(table, segment):
    function = FUNCTIONS[table]
    start = segment * WIDTH
    pin_start = PINNED_START.get((table, segment))
    pin_end = PINNED_END.get((table, segment))
    c0, c1, c2 = interpolate(function, start, nodes(pin_start is not None, pin_end is not None))

    sign1, sign2 = sfu.TERM_SIGNS[table]
    if c1 * sign1 <= 0 or c2 * sign1 * sign2 <= 0:
        raise RuntimeError("table %d segment %d: coefficient sign differs from the datapath's" % (table, segment))

    # Exact values at the sampled offsets, in units of the sum
    unit = 1 << sfu.SUM_FRACTION
    points = offsets(table)
    exact = [function(start + offset / float(1 << (sfu.SEGMENT_BITS + sfu.OFFSET_BITS))) * unit for offset in points]

    # Round c1 and c2, then try their neighbours for the smallest maximum error
    round1 = round(abs(c1) * (1 << sfu.C1_FRACTION))
    round2 = round(abs(c2) * (1 << sfu.C2_FRACTION))
    best = None
    for q1 in range(round1 - SEARCH, round1 + SEARCH + 1):
        for q2 in range(round2 - SEARCH, round2 + SEARCH + 1):
            errors = [value - (sfu.interpolate_product(table, q1, q2, offset) >> sfu.PRODUCT_SHIFT)
                      for value, offset in zip(exact, points)]
            q0, worst = place_c0(table, q1, q2, errors, pin_start, pin_end)
            if best is None or worst < best[0]:
                best = (worst, q0, q1, q2)
    worst, q0, q1, q2 = best

    for value, bits in ((q0, sfu.C0_BITS), (q1, sfu.C1_BITS), (q2, sfu.C2_BITS)):
        if not 0 <= value < (1 << bits):
            raise RuntimeError("table %d segment %d: coefficient %d exceeds %d bits" % (table, segment, value, bits))
    if table == sfu.TABLE_LOG2 and q0 >= unit:
        raise RuntimeError("log2 segment %d: c0 must stay below 1" % segment)
    return q0, q1, q2, worst


def main():
    parser = argparse.ArgumentParser(description="Write the SFU coefficient ROM")
    parser.add_argument("--output", default=os.path.join(ROOT, "rtl", "ge_sfu_table.sv"))
    arguments = parser.parse_args()

    word_bits = sfu.C0_BITS + sfu.C1_BITS + sfu.C2_BITS
    digits = (word_bits + 3) // 4
    lines = []
    for table in range(4):
        print("gen_sfu_tables: table %d, %s" % (table, NAMES[table]), flush=True)
        lines.append("      // %s" % NAMES[table])
        table_worst = 0.0
        for segment in range(SEGMENTS):
            q0, q1, q2, worst = segment_words(table, segment)
            table_worst = max(table_worst, worst)
            word = (q0 << (sfu.C1_BITS + sfu.C2_BITS)) | (q1 << sfu.C2_BITS) | q2
            address = table * SEGMENTS + segment
            lines.append("      8'h%02x: word = %d'h%0*x;" % (address, word_bits, digits, word))
        print("gen_sfu_tables: largest sampled error %.2f x 2^-%d" % (table_worst, sfu.SUM_FRACTION), flush=True)

    with open(arguments.output, "w") as target:
        target.write("// Special-function unit coefficient ROM\n")
        target.write("// Generated by scripts/gen_sfu_tables.py from the model's widths. Do not edit.\n")
        target.write("\n")
        target.write("module ge_sfu_table (\n")
        target.write("  input  logic [7:0]  address,\n")
        target.write("  output logic [%d:0] c0,\n" % (sfu.C0_BITS - 1))
        target.write("  output logic [%d:0] c1,\n" % (sfu.C1_BITS - 1))
        target.write("  output logic [%d:0] c2\n" % (sfu.C2_BITS - 1))
        target.write(");\n")
        target.write("\n")
        target.write("  logic [%d:0] word;\n" % (word_bits - 1))
        target.write("\n")
        target.write("  always_comb begin\n")
        target.write("    case (address)\n")
        target.write("\n".join(lines) + "\n")
        target.write("    endcase\n")
        target.write("  end\n")
        target.write("\n")
        target.write("  assign c0 = word[%d:%d];\n" % (word_bits - 1, sfu.C1_BITS + sfu.C2_BITS))
        target.write("  assign c1 = word[%d:%d];\n" % (sfu.C1_BITS + sfu.C2_BITS - 1, sfu.C2_BITS))
        target.write("  assign c2 = word[%d:0];\n" % (sfu.C2_BITS - 1))
        target.write("\n")
        target.write("endmodule\n")
    print("gen_sfu_tables: wrote %s" % os.path.relpath(arguments.output, ROOT), flush=True)


if __name__ == "__main__":
    main()
