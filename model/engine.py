# Medellin-GE reference model

import os
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from assembler import decode  # noqa: E402

QUIET_NAN = 0x7FC00000
FP_ONE = 0x3F800000
POSITIVE_INFINITY = 0x7F800000

QUOTA = {1: 64, 2: 32, 3: 20, 4: 16}

FMA_DISTANCE = 6
SFU_DISTANCE = 10
INDEX_DISTANCE = 2


class ModelError(Exception):
    pass


# FP32 arithmetic

def _unpack(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0:
        return sign, "zero", 0, 0
    if exponent == 0xFF:
        return sign, ("inf" if fraction == 0 else "nan"), 0, 0
    return sign, "normal", fraction | 0x800000, exponent - 150


def _infinity(sign):
    return (sign << 31) | POSITIVE_INFINITY


def round_to_fp32(sign, magnitude, exponent):
    """Round sign * magnitude * 2**exponent to FP32, nearest even, with flush to zero."""
    if magnitude == 0:
        return 0
    width = magnitude.bit_length()
    if width > 24:
        shift = width - 24
        quotient = magnitude >> shift
        remainder = magnitude - (quotient << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
        if quotient == 1 << 24:
            quotient >>= 1
            shift += 1
        exponent += shift
    else:
        quotient = magnitude << (24 - width)
        exponent -= 24 - width
    biased = exponent + 150
    if biased >= 0xFF:
        return _infinity(sign)
    if biased < 1:
        return sign << 31
    return (sign << 31) | (biased << 23) | (quotient & 0x7FFFFF)


def fma(a, b, c, negate=False):
    """Fused multiply-add (negate ? -(a*b) : a*b) + c on FP32 bit patterns."""
    sign_a, kind_a, mant_a, exp_a = _unpack(a)
    sign_b, kind_b, mant_b, exp_b = _unpack(b)
    sign_c, kind_c, mant_c, exp_c = _unpack(c)
    if "nan" in (kind_a, kind_b, kind_c):
        return QUIET_NAN
    sign_p = sign_a ^ sign_b ^ int(bool(negate))

    # Infinite operands
    if kind_a == "inf" or kind_b == "inf":
        if kind_a == "zero" or kind_b == "zero":
            return QUIET_NAN
        if kind_c == "inf" and sign_c != sign_p:
            return QUIET_NAN
        return _infinity(sign_p)
    if kind_c == "inf":
        return _infinity(sign_c)

    # Zero product or zero addend
    if kind_a == "zero" or kind_b == "zero":
        if kind_c == "zero":
            return (sign_p & sign_c) << 31
        return c
    mant_p = mant_a * mant_b
    exp_p = exp_a + exp_b
    if kind_c == "zero":
        return round_to_fp32(sign_p, mant_p, exp_p)

    # Exact sum, then one rounding
    exponent = min(exp_p, exp_c)
    product = mant_p << (exp_p - exponent)
    addend = mant_c << (exp_c - exponent)
    total = (-product if sign_p else product) + (-addend if sign_c else addend)
    if total == 0:
        return 0
    return round_to_fp32(int(total < 0), abs(total), exponent)


def unorm8(bits):
    sign, kind, mantissa, exponent = _unpack(bits)
    if kind == "nan" or kind == "zero" or sign:
        return 0
    if kind == "inf" or exponent >= 0 or mantissa >= 1 << -exponent:
        return 255
    scaled = mantissa * 255
    shift = -exponent
    quotient = scaled >> shift
    remainder = scaled - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def to_float(bits):
    """Python float of an FP32 pattern, with subnormals read as zero."""
    if (bits >> 23) & 0xFF == 0:
        return -0.0 if bits >> 31 else 0.0
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def clip_codes(x, y, z, w):
    w_value = to_float(w)
    negative_w = -w_value
    codes = 0
    for axis, bits in enumerate((x, y, z)):
        value = to_float(bits)
        if not value >= negative_w:
            codes |= 1 << (2 * axis)
        if not value <= w_value:
            codes |= 2 << (2 * axis)
    return codes


# Engine

class _Word:
    __slots__ = tuple(decode(0)) + ("index",)

    def __init__(self, word, index):
        for name, value in decode(word).items():
            setattr(self, name, value)
        self.index = index


class Result:
    def __init__(self):
        self.outputs = []
        self.write_conflict = False
        self.sfu_overlap = False
        self.draw_done = False
        self.words_issued = 0
        self.batches = 0
        self.draws = 0
        self.conflict_words = []
        self.overlap_words = []

    @property
    def sticky(self):
        return (self.write_conflict << 8) | (self.sfu_overlap << 9) | (self.draw_done << 16)


class _Batch:
    def __init__(self, vertices, lanes, bank, closed_by_last):
        self.vertices = vertices
        self.lane_vertices = [vertices[lane::lanes] for lane in range(lanes)]
        self.bank = bank
        self.closed_by_last = closed_by_last
        self.records = [[None] * len(self.lane_vertices[lane]) for lane in range(lanes)]
        self.iterations = (len(self.lane_vertices[0]) + 1) // 2


class Engine:
    """Runs a loop body on the port transfers of one case.

    The engine counts issue distance in issued words, as the hardware does
    across waits, and issues consecutive batches back to back unless
    flush_iterations asks for flush iterations between them. Legal microcode
    gives the same outputs either way, which the case generator checks.

    It leaves out what only illegal microcode or the port timing can show:
    the number of flush iterations that a wait costs, a vtx_last inside a
    vertex, a read of an input beat beyond STRIDE, STRIDE changes between
    draws, CTRL.RUN cleared during a draw, resets, and st_last accepted on
    the same edge as a draw's first vertex beat.

    Register-file contents, index registers and constant rows never written
    are None. They pass through the arithmetic, and ModelError is raised when
    one reaches an output record. ModelError is also raised for a port order
    that can deadlock on st_ready.
    """

    def __init__(self, lanes, stride, microcode, loop_start, loop_end, sfu=None,
                 flush_iterations=0, log=None):
        if lanes not in (1, 2, 3):
            raise ModelError("LANES must be 1 to 3")
        if stride not in QUOTA:
            raise ModelError("STRIDE must be 1 to 4")
        if len(microcode) != 1024:
            raise ModelError("the microcode image must hold 1,024 words")
        self.lanes = lanes
        self.stride = stride
        self.lane_mask = (1 << lanes) - 1
        length = (loop_end - loop_start) % 1024 + 1
        self.body = [_Word(microcode[(loop_start + i) % 1024], (loop_start + i) % 1024)
                     for i in range(length)]
        if sfu is None:
            import sfu as sfu_module
            sfu = sfu_module
        self.sfu_functions = {1: sfu.rsqrt, 2: sfu.log2, 3: sfu.exp2}
        self.flush_iterations = flush_iterations
        self.log = log

    # Port order to draws

    def _draws(self, transfers):
        banks = [[None] * 256, [None] * 256]
        active = 0
        pending_commit = False
        guard = None
        beats_accepted = 0
        draws = []
        current = None
        batch_beats = QUOTA[self.stride] * self.lanes * self.stride
        for transfer in transfers:
            if transfer[0] == "st":
                _, address, data, last = transfer
                if pending_commit:
                    raise ModelError("state beat after a commit but before its draw starts: "
                                     "st_ready stays low and the ports deadlock")
                if guard is not None:
                    first_closed = guard["ended"] or len(guard["beats"]) >= batch_beats
                    if not first_closed:
                        raise ModelError("state beat before the first batch of the committed "
                                         "draw closes: the ports can deadlock")
                    guard = None
                banks[1 - active][address] = data
                if last:
                    if beats_accepted == 0:
                        active = 1 - active
                    else:
                        pending_commit = True
            elif transfer[0] == "vtx":
                _, data, last = transfer
                if current is None:
                    if pending_commit:
                        active = 1 - active
                        pending_commit = False
                        current = {"beats": [], "bank": list(banks[active]), "ended": False}
                        guard = current
                    else:
                        current = {"beats": [], "bank": list(banks[active]), "ended": False}
                    draws.append(current)
                current["beats"].append(data)
                beats_accepted += 1
                if last:
                    current["ended"] = True
                    current = None
            else:
                raise ModelError("unknown transfer %r" % (transfer[0],))
        if current is not None:
            raise ModelError("the last draw has no vtx_last, so its last batch never closes")
        return draws

    # Issue stream

    def run(self, transfers):
        self.result = Result()
        self.issued = 0
        self.register_file = [[None] * self.lanes for _ in range(64)]
        self.pending_writes = {}
        self.applied_edge = -1
        self.history = {}
        self.index_registers = [None] * self.lanes
        self.pending_loads = []
        self.last_sfu = None
        self.records = [[[0] * 8 for _ in range(2)] for _ in range(self.lanes)]

        quota = QUOTA[self.stride]
        for draw in self._draws(transfers):
            self.result.draws += 1
            beats = draw["beats"]
            if len(beats) % self.stride:
                raise ModelError("vtx_last inside a vertex is not modelled")
            vertices = [beats[i:i + self.stride] for i in range(0, len(beats), self.stride)]
            size = quota * self.lanes
            for start in range(0, len(vertices), size):
                batch = _Batch(vertices[start:start + size], self.lanes, draw["bank"],
                               start + size >= len(vertices))
                self._run_batch(batch)
        self._drain()
        return self.result

    def _run_batch(self, batch):
        self.result.batches += 1
        for iteration in range(batch.iterations):
            for word in self.body:
                self._issue(word, batch, iteration)
        for _ in range(self.flush_iterations):
            for word in self.body:
                self._issue(word, None, 0)
        count = len(batch.vertices)
        for vertex in range(count):
            record = batch.records[vertex % self.lanes][vertex // self.lanes]
            if record is None:
                raise ModelError("vertex %d of a batch was never retired" % vertex)
            data = 0
            for k, value in enumerate(record):
                data |= value << (32 * k)
            last = batch.closed_by_last and vertex == count - 1
            self.result.outputs.append((data, last))
            if last:
                self.result.draw_done = True
        if self.log:
            self.log("batch %d: %d vertices, %d iterations" %
                     (self.result.batches, count, batch.iterations))

    def _drain(self):
        end = max(self.pending_writes, default=-1)
        self._apply_writes(end)

    def _apply_writes(self, last_edge):
        for edge in range(self.applied_edge + 1, last_edge + 1):
            writes = self.pending_writes.pop(edge, None)
            if not writes:
                continue
            from_w = [item for item in writes if item[0] == "w"]
            from_sfu = [item for item in writes if item[0] == "sfu"]
            if from_w and from_sfu:
                self.result.write_conflict = True
                self.result.conflict_words.append(from_sfu[0][4])
                from_sfu = []
            for _, lane, register, value, _word in from_w + from_sfu:
                self.register_file[register][lane] = value
        self.applied_edge = max(self.applied_edge, last_edge)

    def _read_register(self, register, lane):
        for distance in (FMA_DISTANCE, FMA_DISTANCE + 1):
            entry = self.history.get(self.issued - distance)
            if entry is not None and entry[0] == register and lane in entry[1]:
                return entry[1][lane]
        return self.register_file[register][lane]

    def _issue(self, word, batch, iteration):
        m = self.issued
        self._apply_writes(m)
        while self.pending_loads and self.pending_loads[0][0] <= m - INDEX_DISTANCE:
            _, lane, value = self.pending_loads.pop(0)
            self.index_registers[lane] = value

        active = []
        if batch is not None:
            for lane in range(self.lanes):
                place = 2 * iteration + word.slot
                if word.mask >> lane & 1 and place < len(batch.lane_vertices[lane]):
                    active.append(lane)

        results = {}
        inputs = {}
        for lane in active:
            vertex = batch.lane_vertices[lane][2 * iteration + word.slot]
            element = None
            if word.in_beat < len(vertex):
                element = (vertex[word.in_beat] >> (32 * word.in_elem)) & 0xFFFFFFFF
            inputs[lane] = element

            def operand(select, register, special):
                if select == 0:
                    return self._read_register(register, lane)
                if select == 1:
                    return element
                if select == 3:
                    return special
                row = word.k_row
                if word.k_indexed:
                    lanes_in_mask = word.mask & self.lane_mask
                    lowest = (lanes_in_mask & -lanes_in_mask).bit_length() - 1
                    index = self.index_registers[lowest]
                    if index is None:
                        return None
                    row = (row + index) % 256
                data = batch.bank[row]
                if data is None:
                    return None
                return (data >> (32 * word.k_elem)) & 0xFFFFFFFF

            a = operand(word.sa, word.ra, FP_ONE)
            if word.sfu:
                results[lane] = a
            else:
                b = operand(word.sb, word.rb, FP_ONE)
                c = operand(word.sc, word.rc, 0)
                if None in (a, b, c):
                    results[lane] = None
                else:
                    results[lane] = fma(a, b, c, word.negate)

        # Register writes
        if not word.sfu:
            if word.wr and active:
                values = {lane: results[lane] for lane in active}
                self.history[m] = (word.dst, values)
                edge = m + 8
                for lane in active:
                    self.pending_writes.setdefault(edge, []).append(
                        ("w", lane, word.dst, values[lane], m))
        elif active:
            if self.last_sfu is not None and m - self.last_sfu < self.lanes:
                self.result.sfu_overlap = True
                self.result.overlap_words.append(m)
            else:
                self.last_sfu = m
                function = self.sfu_functions[word.sfu]
                if word.wr:
                    for lane in active:
                        edge = m + SFU_DISTANCE + lane
                        operand = results[lane]
                        value = None if operand is None else function(operand)
                        self.pending_writes.setdefault(edge, []).append(
                            ("sfu", lane, word.dst, value, m))
        self.history.pop(m - FMA_DISTANCE - 1, None)

        # Record writes: emit, then out or pack, then retire
        for lane in active:
            record = self.records[lane][word.slot]

            def known(value, what):
                if value is None:
                    raise ModelError("word %d (address %d), lane %d: %s is unknown"
                                     % (m, word.index, lane, what))
                return value

            if word.emit_en:
                element = inputs[lane]
                if word.emit_word == 5:
                    index = None if element is None else element & 0xFF
                    self.pending_loads.append((m, lane, index))
                else:
                    record[word.emit_word] = known(element, "the emitted input element")
            if word.out_en and not word.sfu:
                result = known(results[lane], "the record write")
                if word.out_pack:
                    shift = 8 * (word.out_word & 3)
                    record[4] = (record[4] & ~(0xFF << shift)) | (unorm8(result) << shift)
                else:
                    record[word.out_word] = result
            if word.retire:
                record[5] = clip_codes(*record[0:4])
                place = 2 * iteration + word.slot
                if batch.records[lane][place] is not None:
                    raise ModelError("word %d (address %d), lane %d: vertex retired twice"
                                     % (m, word.index, lane))
                batch.records[lane][place] = list(record)
                self.records[lane][word.slot] = [0] * 8

        self.issued += 1
        self.result.words_issued += 1


def run_case(lanes, stride, microcode, loop_start, loop_end, transfers, **options):
    return Engine(lanes, stride, microcode, loop_start, loop_end, **options).run(transfers)
