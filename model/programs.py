# Medellin-GE test microcode

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from assembler import (  # noqa: E402
    ALL_LANES, FIELDS, IN, K, ONE, ZERO, SFU_EXP2, SFU_LOG2, SFU_RSQRT, EMIT_INDEX, REC_COLOR,
    decode, encode, fma, nop, r, sfu)

FMA_DISTANCE = 6
SFU_DISTANCE = 10
INDEX_DISTANCE = 2
RECORD_WORDS = (0, 1, 2, 3, 6, 7)


class ProgramError(Exception):
    pass


class Program:
    def __init__(self, name, words, stride, lanes, expected=()):
        self.name = name
        self.words = [word.encode() if hasattr(word, "encode") else word for word in words]
        self.stride = stride
        self.lanes = lanes
        self.expected = sorted(expected)
        self.plain_words = None
        if not 1 <= len(self.words) <= 1024:
            raise ProgramError("%s: body of %d words" % (name, len(self.words)))

    def image(self, start):
        """Microcode image of 1,024 words with the body at start, which may wrap."""
        image = [0] * 1024
        for i, word in enumerate(self.words):
            image[(start + i) % 1024] = word
        return image, start, (start + len(self.words) - 1) % 1024

    def check(self):
        found = lint(self.words, self.lanes, self.stride)
        if found != self.expected:
            raise ProgramError("%s: static check found %s, expected %s" %
                               (self.name, found, self.expected))
        return found


# Don't-care fields

def randomize_unused(program, seed):
    """Fill the fields that a word's other fields leave unused with random bits.

    The specification fixes what such a word does, so the outputs must not
    change, and the case generator checks that they don't. A word with no
    active lane does nothing, so all of it except the lane mask is random.
    Lint findings that the random fields cause (out_en on an SFU word) are
    added to the program's expected findings.
    """
    rng = random.Random(seed)
    lane_bits = (1 << program.lanes) - 1

    def bits(name):
        return rng.getrandbits(FIELDS[name][1])

    words = []
    for word in program.words:
        f = decode(word)
        if not f["mask"] & lane_bits:
            g = {name: bits(name) for name in FIELDS}
            g["mask"] &= ~lane_bits
            words.append(encode(g))
            continue
        is_sfu = f["sfu"] != 0
        sources = [("sa", "ra")] + ([] if is_sfu else [("sb", "rb"), ("sc", "rc")])
        used = [f[select] for select, _ in sources]
        for select, register in sources:
            if f[select] != 0:
                f[register] = bits(register)
        if is_sfu:
            for name in ("sb", "rb", "sc", "rc", "negate", "out_en", "out_word", "out_pack"):
                f[name] = bits(name)
        elif not f["out_en"]:
            f["out_word"] = bits("out_word")
            f["out_pack"] = bits("out_pack")
        elif f["out_pack"]:
            f["out_word"] = (f["out_word"] & 3) | (rng.getrandbits(1) << 2)
        if 1 not in used and not f["emit_en"]:
            f["in_beat"] = bits("in_beat")
            f["in_elem"] = bits("in_elem")
        if 2 not in used:
            f["k_row"] = bits("k_row")
            f["k_elem"] = bits("k_elem")
            f["k_indexed"] = bits("k_indexed")
        if not f["wr"]:
            f["dst"] = bits("dst")
        if not f["emit_en"]:
            f["emit_word"] = bits("emit_word")
        f["mask"] = (f["mask"] & lane_bits) | (bits("mask") & ~lane_bits)
        words.append(encode(f))

    extra = []
    for q, word in enumerate(words):
        f = decode(word)
        if f["sfu"] and f["out_en"] and f["mask"] & lane_bits:
            extra.append(("out_en on SFU word", q))
    result = Program(program.name, words, program.stride, program.lanes,
                     sorted(set(program.expected) | set(extra)))
    result.plain_words = list(program.words)
    return result


# Static check

class _Effects:
    def __init__(self, word, lanes):
        f = decode(word)
        self.fields = f
        self.lanes = [lane for lane in range(lanes) if f["mask"] >> lane & 1]
        self.is_sfu = f["sfu"] != 0
        sources = [(f["sa"], f["ra"])]
        if not self.is_sfu:
            sources += [(f["sb"], f["rb"]), (f["sc"], f["rc"])]
        self.reads = [register for select, register in sources if select == 0]
        self.uses_input = any(select == 1 for select, _ in sources) or bool(f["emit_en"])
        self.uses_constant = any(select == 2 for select, _ in sources)
        self.writes = f["dst"] if f["wr"] else None
        self.index_load = bool(f["emit_en"]) and f["emit_word"] == EMIT_INDEX
        self.index_lane = None
        if f["k_indexed"] and self.uses_constant and self.lanes:
            self.index_lane = self.lanes[0]
        self.record_write = ((f["out_en"] and not self.is_sfu) or
                             (f["emit_en"] and f["emit_word"] != EMIT_INDEX))
        self.retire = bool(f["retire"])
        self.slot = f["slot"]


def lint(words, lanes, stride):
    """Static check of a loop body. Returns sorted (kind, word) pairs."""
    found = set()
    length = len(words)
    effects = [_Effects(word, lanes) for word in words]
    all_lanes = list(range(lanes))

    def latest(before, test):
        for p in range(before - 1, -1, -1):
            if test(effects[p]):
                return p
        return None

    for q, e in enumerate(effects):
        if not e.lanes:
            continue

        # Register dependences within the iteration
        for register in e.reads:
            for lane in e.lanes:
                p = latest(q, lambda x: x.writes == register and lane in x.lanes)
                if p is None:
                    found.add(("read before write", q))
                elif effects[p].is_sfu:
                    if q - p < SFU_DISTANCE + lane:
                        found.add(("short SFU dependence", q))
                elif q - p < FMA_DISTANCE:
                    found.add(("short dependence", q))

        if e.uses_input and e.fields["in_beat"] >= stride:
            found.add(("input beat beyond stride", q))
        if e.index_lane is not None:
            p = latest(q - 1, lambda x, lane=e.index_lane: x.index_load and lane in x.lanes)
            if p is None:
                found.add(("index not loaded", q))
        if e.is_sfu and e.fields["out_en"]:
            found.add(("out_en on SFU word", q))

    # SFU spacing, write slots and write order, around the loop
    sfu_words = [n for n, e in enumerate(effects) if e.is_sfu and e.lanes]
    for i, n in enumerate(sfu_words):
        previous = sfu_words[i - 1] if i else sfu_words[-1] - length
        if len(sfu_words) > 1 or length < lanes:
            if n - previous < lanes:
                found.add(("SFU overlap", n))
        if effects[n].writes is not None:
            for lane in effects[n].lanes:
                slot = (n + 2 + lane) % length
                if not effects[slot].is_sfu and effects[slot].writes is not None \
                        and effects[slot].lanes:
                    found.add(("write conflict", slot))
                for p in range(n + 1, n + 3 + lane):
                    x = effects[p % length]
                    if not x.is_sfu and x.writes == effects[n].writes and lane in x.lanes:
                        found.add(("write order", p % length))

    # Records: every slot retires once, after its record writes, slot 0 first
    retire_words = {}
    for slot in (0, 1):
        retires = [q for q, e in enumerate(effects) if e.retire and e.slot == slot and e.lanes]
        if len(retires) != 1:
            found.add(("retire count", slot))
            continue
        q = retires[0]
        retire_words[slot] = q
        if effects[q].lanes != all_lanes:
            found.add(("retire mask", q))
        for p in range(q + 1, length):
            if effects[p].record_write and effects[p].slot == slot and effects[p].lanes:
                found.add(("record write after retire", p))
    if len(retire_words) == 2 and retire_words[1] < retire_words[0]:
        found.add(("retire order", retire_words[1]))
    return sorted(found)


# List scheduler

class _Op:
    def __init__(self, word, position):
        self.word = word
        self.position = position
        self.dependences = []
        self.successors = []
        self.height = 0
        self.placed = None


class Schedule:
    """Ops listed in dataflow order, placed by a list scheduler.

    Dependences come from the listing order: register and index-register
    reads and writes per lane, record writes before their slot's retire,
    and retires in listing order. Resources are the SFU spacing of LANES
    words and its register-file write slots.
    """

    def __init__(self, lanes):
        self.lanes = lanes
        self.ops = []

    def add(self, word):
        self.ops.append(_Op(word, len(self.ops)))
        return word

    def _dependences(self):
        last_writer = {}
        readers = {}
        last_load = {}
        index_readers = {}
        record_writers = {}
        last_retire = None
        for op in self.ops:
            e = _Effects(op.word.encode(), self.lanes)
            op.effects = e

            def need(other, distance):
                if other is not None and other is not op:
                    op.dependences.append((other, distance))

            for lane in e.lanes:
                for register in e.reads:
                    writer = last_writer.get((register, lane))
                    if writer is not None:
                        need(writer, SFU_DISTANCE + lane if writer.effects.is_sfu else FMA_DISTANCE)
                    readers.setdefault((register, lane), []).append(op)
            if e.writes is not None:
                for lane in e.lanes:
                    key = (e.writes, lane)
                    writer = last_writer.get(key)
                    if writer is not None:
                        need(writer, 3 + lane if writer.effects.is_sfu and not e.is_sfu else 1)
                    for reader in readers.pop(key, []):
                        need(reader, 1)
                    last_writer[key] = op
            if e.index_lane is not None:
                need(last_load.get(e.index_lane), INDEX_DISTANCE)
                index_readers.setdefault(e.index_lane, []).append(op)
            if e.index_load:
                for lane in e.lanes:
                    need(last_load.get(lane), 1)
                    for reader in index_readers.pop(lane, []):
                        need(reader, 1)
                    last_load[lane] = op
            if e.record_write or e.retire:
                if e.retire:
                    for writer in record_writers.pop(e.slot, []):
                        need(writer, 1)
                    need(last_retire, 1)
                    last_retire = op
                elif e.record_write:
                    record_writers.setdefault(e.slot, []).append(op)
        for op in self.ops:
            for other, distance in op.dependences:
                other.successors.append((op, distance))
        for op in reversed(self.ops):
            op.height = max([distance + succ.height for succ, distance in op.successors],
                            default=0)

    def place(self):
        self._dependences()
        waiting = list(self.ops)
        words = []
        reserved = set()
        last_sfu = None
        t = 0
        while waiting:
            chosen = None
            for op in sorted(waiting, key=lambda o: (-o.height, o.position)):
                if any(other.placed is None or t < other.placed + distance
                       for other, distance in op.dependences):
                    continue
                e = op.effects
                if e.is_sfu and e.lanes and last_sfu is not None and t - last_sfu < self.lanes:
                    continue
                if not e.is_sfu and e.writes is not None and t in reserved:
                    continue
                chosen = op
                break
            if chosen is None:
                words.append(0)
            else:
                chosen.placed = t
                waiting.remove(chosen)
                words.append(chosen.word.encode())
                e = chosen.effects
                if e.is_sfu and e.lanes:
                    last_sfu = t
                    if e.writes is not None:
                        reserved.update(t + 2 + lane for lane in e.lanes)
            t += 1

        # Pad until the SFU slots and spacing hold around the loop
        while True:
            length = len(words)
            trouble = [item for item in lint(words, self.lanes, 4)
                       if item[0] in ("write conflict", "SFU overlap", "write order")]
            if not trouble:
                return words
            words.append(0)
            if length > 1024:
                raise ProgramError("no legal loop length found")


# Programs

def throughput(lanes, base=0, beat=0, matrix=0, stride=1, name="throughput"):
    """Position transform with clip test: 32 words for two vertices per lane.

    Chain c (slot c // 4, component c % 4) does step s in word 8s + c, so
    every dependence is 8 words apart. The w step multiplies by 1.0, which
    frees its input read for the color in element 4 of the position's beat.
    """
    words = []
    for step in range(4):
        for chain in range(8):
            slot, component = divmod(chain, 4)
            register = base + chain
            row = (matrix + component, step)
            accumulate = ZERO if step == 0 else r(register)
            if step < 3:
                word = fma(register, K, IN, accumulate, slot=slot, inp=(beat, step), k=row)
            else:
                word = fma(None, K, ONE, accumulate, slot=slot, k=row, out=component,
                           retire=component == 3)
                if component == 0:
                    word["in_beat"] = beat
                    word["in_elem"] = 4
                    word["emit_en"] = 1
                    word["emit_word"] = REC_COLOR
            words.append(word)
    return Program(name, words, stride, lanes)


class _Registers:
    def __init__(self, first, last):
        self.next = first
        self.last = last

    def __call__(self):
        if self.next > self.last:
            raise ProgramError("out of registers")
        self.next += 1
        return self.next - 1


# Constant rows of the lighting program
LIGHT_MATRIX = 0
LIGHT_NORMAL_MATRIX = 4
LIGHT_DIRECTION = 7
LIGHT_HALF_VECTOR = 8
LIGHT_DIFFUSE = 9
LIGHT_AMBIENT = 10
LIGHT_SPECULAR = 11
LIGHT_ROWS = 12


def lighting(lanes):
    """Clip transform, normal transform, diffuse and specular light, packed color.

    Stride 2: position in beat 0, normal in beat 1. Specular is
    exp2(shininess * log2(N.H)), with N normalised by rsqrt(N.N).
    """
    schedule = Schedule(lanes)
    add = schedule.add
    for slot in (0, 1):
        reg = _Registers(2 + 28 * slot, 29 + 28 * slot)

        # Clip-space position
        position = [reg() for _ in range(4)]
        for step in range(4):
            for i in range(4):
                row = (LIGHT_MATRIX + i, step)
                accumulate = ZERO if step == 0 else r(position[i])
                if step < 3:
                    add(fma(position[i], K, IN, accumulate, slot=slot, inp=(0, step), k=row))
                else:
                    add(fma(None, K, ONE, accumulate, slot=slot, k=row, out=i))

        # Normal, its length and the two dot products
        normal = [reg() for _ in range(3)]
        for step in range(3):
            for i in range(3):
                accumulate = ZERO if step == 0 else r(normal[i])
                add(fma(normal[i], K, IN, accumulate, slot=slot, inp=(1, step),
                        k=(LIGHT_NORMAL_MATRIX + i, step)))
        length = reg()
        for i in range(3):
            add(fma(length, r(normal[i]), r(normal[i]), ZERO if i == 0 else r(length), slot=slot))
        diffuse_dot, half_dot = reg(), reg()
        for target, row in ((diffuse_dot, LIGHT_DIRECTION), (half_dot, LIGHT_HALF_VECTOR)):
            for i in range(3):
                add(fma(target, K, r(normal[i]), ZERO if i == 0 else r(target), slot=slot,
                        k=(row, i)))

        # Normalise, then x^y through log2 and exp2
        inverse_length = reg()
        add(sfu(SFU_RSQRT, inverse_length, r(length), slot=slot))
        n_dot_l, n_dot_h = reg(), reg()
        add(fma(n_dot_l, r(diffuse_dot), r(inverse_length), ZERO, slot=slot))
        add(fma(n_dot_h, r(half_dot), r(inverse_length), ZERO, slot=slot))
        logarithm = reg()
        add(sfu(SFU_LOG2, logarithm, r(n_dot_h), slot=slot))
        exponent = reg()
        add(fma(exponent, K, r(logarithm), ZERO, slot=slot, k=(LIGHT_HALF_VECTOR, 3)))
        specular = reg()
        add(sfu(SFU_EXP2, specular, r(exponent), slot=slot))

        # Color channels: ambient, diffuse, specular, packed
        for channel in range(3):
            color = reg()
            add(fma(color, K, ONE, ZERO, slot=slot, k=(LIGHT_AMBIENT, channel)))
            add(fma(color, K, r(n_dot_l), r(color), slot=slot, k=(LIGHT_DIFFUSE, channel)))
            add(fma(None, K, r(specular), r(color), slot=slot, k=(LIGHT_SPECULAR, channel),
                    pack=channel))
        add(fma(None, K, ONE, ZERO, slot=slot, k=(LIGHT_DIFFUSE, 3), pack=3, retire=True))
    return randomize_unused(Program("lighting", schedule.place(), 2, lanes), 2102)


# Constant rows of the skinning program
SKIN_MATRIX = 100
SKIN_PALETTE = 200
SKIN_BONES = 20


def skinning(lanes):
    """Two-bone skinning, then clip transform.

    Stride 3: position in beat 0, and in beat 2 the bone indices (elements 0
    and 1, as integers 3 * bone), weights (2, 3) and color (4). Bone b is
    rows SKIN_PALETTE + 3b to + 3b + 2, modulo 256. Palette reads go once
    per lane with a one-lane mask, because the bank has one read port.
    Record word 6 holds a palette element read under the full mask, which
    takes the index of lane 0.
    """
    schedule = Schedule(lanes)
    add = schedule.add
    for slot in (0, 1):
        reg = _Registers(1 + 31 * slot, 31 + 31 * slot)
        bones = []
        for bone in range(2):
            add(nop(slot=slot, inp=(2, bone), mask=ALL_LANES, emit=EMIT_INDEX))
            rows = [reg() for _ in range(3)]
            for lane in range(lanes):
                for step in range(4):
                    for row in range(3):
                        constant = (SKIN_PALETTE + row, step)
                        accumulate = ZERO if step == 0 else r(rows[row])
                        source = IN if step < 3 else ONE
                        add(fma(rows[row], K, source, accumulate, slot=slot,
                                inp=(0, step) if step < 3 else None, k=constant,
                                indexed=True, mask=1 << lane))
            if bone == 1:
                add(fma(None, K, ONE, ZERO, slot=slot, k=(SKIN_PALETTE + 1, 2), indexed=True,
                        out=6))
            bones.append(rows)

        # Blend by the weights
        blended = [reg() for _ in range(3)]
        for row in range(3):
            add(fma(blended[row], r(bones[0][row]), IN, ZERO, slot=slot, inp=(2, 2)))
            add(fma(blended[row], r(bones[1][row]), IN, r(blended[row]), slot=slot, inp=(2, 3)))

        # Clip transform, color from beat 2
        position = [reg() for _ in range(4)]
        for step in range(4):
            for i in range(4):
                row = (SKIN_MATRIX + i, step)
                accumulate = ZERO if step == 0 else r(position[i])
                if step < 3:
                    add(fma(position[i], K, r(blended[step]), accumulate, slot=slot, k=row))
                elif i == 0:
                    add(fma(None, K, ONE, accumulate, slot=slot, k=row, out=i, inp=(2, 4),
                            emit=REC_COLOR))
                else:
                    add(fma(None, K, ONE, accumulate, slot=slot, k=row, out=i, retire=i == 3))
    return Program("skinning", schedule.place(), 3, lanes)


def _forwarding_scenarios(lanes):
    """Scenarios as lists of (mask, distance), two-producer ones first, by priority."""
    everyone = ALL_LANES
    pairs = []
    for near, far in ((6, 8), (6, 7), (7, 8)):
        if lanes > 1:
            for lane in range(lanes):
                pairs.append([(1 << lane, far), (1 << ((lane + 1) % lanes), near)])
        for lane in range(lanes):
            bit = 1 << lane
            nearer = {(6, 8): [(everyone, 7), (bit, 6)],
                      (6, 7): [(bit, 7), (everyone, 6)],
                      (7, 8): [(everyone, 8), (bit, 7)]}[(near, far)]
            pairs.append(nearer)
    singles = []
    for distance in (7, 6, 8, 5):
        for lane in range(lanes):
            singles.append([(1 << lane, distance)])
    return pairs, singles


def forwarding(lanes):
    """Masked producers at issue distances 5 to 8 ahead of a reader in every lane.

    Each scenario has its own register, written first under the full mask 9
    to 11 words ahead of the reader, then under the scenario's masks. A
    reader word combines up to three scenarios as A * B + C and writes the
    result to a record word, so two records hold 12 readers. Distance 5
    reads the value from before the write, which the static check lists as
    a short dependence. Scenarios that do not fit are left out and listed in
    the program's omitted attribute (none for LANES up to 2).
    """
    limit = 2 * len(RECORD_WORDS)
    pairs, singles = _forwarding_scenarios(lanes)
    windows = []
    omitted = []
    for scenario in pairs:
        if len(windows) < limit:
            windows.append([scenario])
        else:
            omitted.append(scenario)
    for scenario in singles:
        distance = scenario[0][1]
        for window in windows:
            used = {d for s in window for _, d in s}
            if len(window) < 3 and distance not in used:
                window.append(scenario)
                break
        else:
            if len(windows) < limit:
                windows.append([scenario])
            else:
                omitted.append(scenario)

    span = 12
    words = [0] * (span * len(windows))
    producer = [0]
    next_register = [0]

    def produce(position, register, mask, slot):
        j = producer[0]
        producer[0] += 1
        if words[position]:
            raise ProgramError("forwarding: word %d used twice" % position)
        words[position] = fma(register, IN, K, ZERO, slot=slot, inp=(0, j % 8),
                              k=(j // 4 % 64, j % 4), mask=mask).encode()

    expected = []
    per_slot = [windows[:len(RECORD_WORDS)], windows[len(RECORD_WORDS):]]
    if not per_slot[1]:
        per_slot = [windows[:-1], windows[-1:]]
    position = 0
    for slot, slot_windows in enumerate(per_slot):
        for number, window in enumerate(slot_windows):
            reader = position + span - 1
            sources = []
            for which, scenario in enumerate(window):
                register = (7 * next_register[0] + 3) % 64
                next_register[0] += 1
                produce(reader - 9 - which, register, ALL_LANES, slot)
                for mask, distance in sorted(scenario, key=lambda item: -item[1]):
                    produce(reader - distance, register, mask, slot)
                    if distance < FMA_DISTANCE:
                        expected.append(("short dependence", reader))
                sources.append(r(register))
            a = sources[0] if len(sources) > 0 else ONE
            b = sources[1] if len(sources) > 1 else ONE
            c = sources[2] if len(sources) > 2 else ZERO
            last = number == len(slot_windows) - 1
            words[reader] = fma(None, a, b, c, slot=slot, out=RECORD_WORDS[number],
                                retire=last).encode()
            position += span
    program = Program("forwarding", words, 1, lanes, sorted(set(expected)))
    program.omitted = omitted
    return program


def conflict(lanes):
    """Deliberate write-port conflicts and an SFU overlap.

    Word 12 writes the register file in lane 0's write slot of the rsqrt at
    word 10, so that lane's result is dropped. The exp2 at word 15 follows
    the log2 at word 14 by one word and is dropped whole when LANES > 1. The
    lane-1 rsqrt at word 20 meets a lane-0 write at word 23, which still
    conflicts, while the lane-0 write at word 22 and the record-only word 13
    do not.
    """
    words = [0] * 48
    words[0] = fma(10, IN, ONE, ZERO, inp=(0, 0))
    words[1] = fma(11, IN, ONE, ZERO, inp=(0, 1))
    words[2] = fma(12, IN, ONE, ZERO, inp=(0, 2))
    words[3] = fma(14, IN, ONE, ZERO, inp=(0, 3))
    words[4] = fma(15, IN, ONE, ZERO, inp=(0, 5))
    words[5] = fma(13, IN, ONE, ZERO, inp=(0, 6))
    words[10] = sfu(SFU_RSQRT, 10, r(12))
    words[12] = fma(13, IN, K, ZERO, inp=(0, 4), k=(0, 0))
    words[13] = fma(None, IN, K, ZERO, inp=(0, 4), k=(0, 1), out=6)
    words[14] = sfu(SFU_LOG2, 11, r(12))
    words[15] = sfu(SFU_EXP2, 14, r(12))
    words[20] = sfu(SFU_RSQRT, 15, r(12), mask=0b010)
    words[22] = fma(16, IN, ONE, ZERO, inp=(0, 7), mask=0b001)
    words[23] = fma(17, IN, K, ZERO, inp=(0, 7), k=(0, 2), mask=0b001)
    words[40] = fma(None, r(10), ONE, ZERO, out=0)
    words[41] = fma(None, r(11), ONE, ZERO, out=1)
    words[42] = fma(None, r(14), ONE, ZERO, out=2)
    words[43] = fma(None, r(15), ONE, ZERO, out=3)
    words[44] = fma(None, r(13), ONE, ZERO, out=7, retire=True)
    words[46] = nop(slot=1, inp=(0, 0), mask=ALL_LANES, emit=6, retire=True)
    expected = [("write conflict", 12)]
    if lanes > 1:
        expected += [("SFU overlap", 15), ("write conflict", 23)]
    return Program("conflict", words, 1, lanes, expected)


def specials(lanes):
    """Clip transform with the w element read from the input, and four packed bytes.

    Built for special values in the data: each operand source is used on
    each multiply-add input, the y chain is negated, and the packed bytes
    pass elements 4 to 7 through unorm8. Constant row 4 holds 0.0, -0.0,
    -1.0 and 1.0.
    """
    schedule = Schedule(lanes)
    add = schedule.add
    for slot in (0, 1):
        reg = _Registers(40 + 8 * slot, 47 + 8 * slot)
        position = [reg() for _ in range(4)]
        for step in range(4):
            for i in range(4):
                row = (i, step)
                accumulate = ZERO if step == 0 else r(position[i])
                last = step == 3
                target = None if last else position[i]
                out = i if last else None
                if i == 2:
                    add(fma(target, IN, K, accumulate, slot=slot, inp=(0, step), k=row, out=out))
                else:
                    add(fma(target, K, IN, accumulate, slot=slot, inp=(0, step), k=row,
                            out=out, negate=i == 1))
        add(fma(None, ONE, IN, ZERO, slot=slot, inp=(0, 4), pack=0))
        add(fma(None, K, ONE, IN, slot=slot, inp=(0, 5), k=(4, 0), pack=1))
        add(fma(None, IN, ONE, K, slot=slot, inp=(0, 6), k=(4, 1), pack=2))
        add(fma(None, IN, K, ZERO, slot=slot, inp=(0, 7), k=(4, 2), negate=True, pack=3,
                retire=True))
    return randomize_unused(Program("specials", schedule.place(), 1, lanes), 2103)


# Input elements of the arithmetic program, numbered 8 * beat + element
ARITH_GENERAL = (
    # (A, B, C, negate): where each source comes from, and its element
    (("reg", 0), ("reg", 9), ("in", 18), False),
    (("in", 27), ("reg", 4), ("reg", 13), True),
    (("reg", 22), ("in", 31), ("reg", 1), False),
)
ARITH_CONSTANT = (("in", 10), ("reg", 19), True)
ARITH_RSQRT = 28
ARITH_LOG2 = 5
ARITH_EXP2 = 14
ARITH_MASKED = 23
ARITH_ROW = 0
ARITH_NEGATIVE_ZERO = 0


def _element(number):
    return divmod(number, 8)


def arithmetic(lanes):
    """Multiply-adds and SFU functions on operands that each vertex carries.

    Stride 4, 32 input elements a vertex. Per slot, three multiply-adds take
    their operands from registers and input elements (record words 0 to 2),
    one takes source A from constant row 0, element 1 + slot (word 3), and
    rsqrt, log2 and exp2 results are copied into words 4, 6 and 7. Copies
    add -0.0 from row 0 element 0, which keeps every value and sign. With
    more than one lane, the last lane alone overwrites word 0 with
    -(word 0) + element 23, while the other lanes keep word 0.
    """
    schedule = Schedule(lanes)
    add = schedule.add
    negative_zero = (ARITH_ROW, ARITH_NEGATIVE_ZERO)
    for slot in (0, 1):
        reg = _Registers(1 + 31 * slot, 31 + 31 * slot)

        def load(number):
            register = reg()
            add(fma(register, IN, ONE, K, slot=slot, inp=_element(number), k=negative_zero))
            return r(register)

        def source(kind, number):
            return load(number) if kind == "reg" else IN

        # Multiply-adds with register and input sources
        first = None
        for word, (a, b, c, negate) in enumerate(ARITH_GENERAL):
            operands = [source(*a), source(*b), source(*c)]
            element = [number for kind, number in (a, b, c) if kind == "in"][0]
            target = reg() if word == 0 else None
            add(fma(target, *operands, slot=slot, inp=_element(element), negate=negate,
                    out=word))
            if word == 0:
                first = target

        # Source A from the constant bank
        (_, b_number), (_, c_number), negate = ARITH_CONSTANT
        add(fma(None, K, IN, load(c_number), slot=slot, inp=_element(b_number),
                k=(ARITH_ROW, 1 + slot), negate=negate, out=3))

        # Special functions, copied into the record
        results = []
        for operation, number, from_input in ((SFU_RSQRT, ARITH_RSQRT, True),
                                              (SFU_LOG2, ARITH_LOG2, False),
                                              (SFU_EXP2, ARITH_EXP2, True)):
            target = reg()
            if from_input:
                add(sfu(operation, target, IN, slot=slot, inp=_element(number)))
            else:
                add(sfu(operation, target, load(number), slot=slot))
            results.append(target)
        for word, register in zip((4, 6, 7), results):
            add(fma(None, r(register), ONE, K, slot=slot, k=negative_zero, out=word))

        # A write that only the last lane makes
        if lanes > 1:
            add(fma(None, r(first), ONE, IN, slot=slot, inp=_element(ARITH_MASKED), negate=True,
                    mask=1 << (lanes - 1), out=0))
        add(nop(slot=slot, mask=ALL_LANES, retire=True))
    return randomize_unused(Program("arith", schedule.place(), 4, lanes), 2101)


BUILDERS = {
    "throughput": throughput,
    "lighting": lighting,
    "skinning": skinning,
    "forwarding": forwarding,
    "conflict": conflict,
    "specials": specials,
    "arith": arithmetic,
}
