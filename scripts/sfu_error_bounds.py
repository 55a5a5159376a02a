#!/usr/bin/env python3
# SFU error bounds

import math
import os
import struct
import sys
import time
from multiprocessing import Pool

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import sfu

# Bounds from the specification: ulp of the result, and absolute for log2 near 1
BOUND_ULP = float(os.environ.get("SFU_BOUND_ULP", "2.0"))
BOUND_LOG2_ABS = float(os.environ.get("SFU_BOUND_LOG2_ABS", "1.0"))

def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]

def ulp_error(result_bits, exact):
    r = to_float(result_bits)
    m, ex = math.frexp(abs(exact))
    return abs(r - exact) / math.ldexp(1.0, ex - 24)

def job(args):
    func, sign, exponent, first, last, step = args
    worst = 0.0
    worst_in = None
    worst_abs = 0.0
    worst_abs_in = None
    bad = []
    for mantissa in range(first, last, step):
        bits = (sign << 31) | (exponent << 23) | mantissa
        x = to_float(bits)
        if x != x:
            continue
        if func == "rsqrt":
            out = sfu.rsqrt(bits)
            exact = 1.0 / math.sqrt(x)
        elif func == "log2":
            out = sfu.log2(bits)
            exact = math.log2(x)
            if exact == 0.0:
                if out != 0:
                    bad.append((bits, out))
                continue
            r = to_float(out)
            if (r < 0) != (exact < 0) and r != 0:
                bad.append((bits, out))
            if 0.5 <= x < 2.0:
                e = abs(r - exact) / 2.0 ** -21
                if e > worst_abs:
                    worst_abs, worst_abs_in = e, bits
                continue
        else:
            out = sfu.exp2(bits)
            exact = 2.0 ** x if x < 1024.0 else math.inf
            if exact < 2.0 ** -126 or exact >= 2.0 ** 128:
                want = 0 if exact < 1 else 0x7F800000
                if out != want:
                    bad.append((bits, out))
                continue
        e = ulp_error(out, exact)
        if e > worst:
            worst, worst_in = e, bits
    return func, worst, worst_in, worst_abs, worst_abs_in, bad

def tasks(func, sign, exponent, step=1, chunks=16):
    size = (1 << 23) // chunks
    return [(func, sign, exponent, k * size, (k + 1) * size, step) for k in range(chunks)]

def main():
    mode = sys.argv[1] if len(sys.argv) > 1 else "quick"
    work = []
    if mode == "quick":
        step = 97
        for e in (127, 128):
            work += tasks("rsqrt", 0, e, step)
        for e in range(124, 131):
            work += tasks("log2", 0, e, step)
        for s in (0, 1):
            for e in (100, 103, 104, 105, 110, 120, 124, 125, 126, 127, 132, 133):
                work += tasks("exp2", s, e, step)
    else:
        funcs = mode.split(",")
        if "rsqrt" in funcs:
            for e in (127, 128):
                work += tasks("rsqrt", 0, e)
            for e in list(range(1, 255, 7)):
                work += tasks("rsqrt", 0, e, 4099, 1)
        if "log2" in funcs:
            for e in range(1, 255):
                if 120 <= e <= 134:
                    work += tasks("log2", 0, e)
                else:
                    work += tasks("log2", 0, e, 257, 1)
        if "exp2" in funcs:
            for s in (0, 1):
                for e in range(0, 256):
                    if 120 <= e <= 133:
                        work += tasks("exp2", s, e)
                    else:
                        work += tasks("exp2", s, e, 257, 1)
    start = time.time()
    results = {}
    with Pool(int(os.environ.get("WORKERS", "4"))) as pool:
        for n, r in enumerate(pool.imap_unordered(job, work)):
            func, worst, wi, wa, wai, bad = r
            cur = results.setdefault(func, [0.0, None, 0.0, None, []])
            if worst > cur[0]:
                cur[0], cur[1] = worst, wi
            if wa > cur[2]:
                cur[2], cur[3] = wa, wai
            cur[4] += bad
            if n % 32 == 0:
                print("measure: %d/%d jobs, %.0f s" % (n, len(work), time.time() - start), flush=True)
    failures = 0
    if not results:
        print("measure: no function measured")
        failures += 1
    for func, (w, wi, wa, wai, bad) in sorted(results.items()):
        print("%s: max %.4f ulp at 0x%08x (%r)" % (func, w, wi or 0, to_float(wi or 0)))
        if w > BOUND_ULP:
            print("%s: FAIL, over %.2f ulp" % (func, BOUND_ULP))
            failures += 1
        if func == "log2":
            print("%s: max abs error in [0.5, 2) %.4f x 2^-21 at 0x%08x (%r)" % (func, wa, wai or 0, to_float(wai or 0)))
            if wa > BOUND_LOG2_ABS:
                print("%s: FAIL, over %.2f x 2^-21" % (func, BOUND_LOG2_ABS))
                failures += 1
        print("%s: %d sign or zero faults %s" % (func, len(bad), [hex(b) for b, _ in bad[:5]]))
        failures += len(bad)
    print("SFU BOUNDS %s" % ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)

if __name__ == "__main__":
    main()
