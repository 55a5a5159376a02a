# Medellin-GE microword assembler

FIELDS = {
    "dst": (0, 6),
    "wr": (6, 1),
    "ra": (7, 6),
    "sa": (13, 2),
    "rb": (15, 6),
    "sb": (21, 2),
    "rc": (23, 6),
    "sc": (29, 2),
    "slot": (31, 1),
    "in_beat": (32, 2),
    "in_elem": (34, 3),
    "k_row": (37, 8),
    "k_elem": (45, 2),
    "k_indexed": (47, 1),
    "mask": (48, 3),
    "sfu": (51, 2),
    "out_en": (53, 1),
    "out_word": (54, 3),
    "out_pack": (57, 1),
    "emit_en": (58, 1),
    "emit_word": (59, 3),
    "retire": (62, 1),
    "negate": (63, 1),
}

# Operand sources
SRC_REG = 0
SRC_INPUT = 1
SRC_CONST = 2
SRC_SPECIAL = 3

# Special-function operations
SFU_NONE = 0
SFU_RSQRT = 1
SFU_LOG2 = 2
SFU_EXP2 = 3

SFU_NAMES = {SFU_RSQRT: "rsqrt", SFU_LOG2: "log2", SFU_EXP2: "exp2"}

EMIT_INDEX = 5
REC_COLOR = 4
REC_CLIP = 5
ALL_LANES = 0b111
ELEMENT_NAMES = "xyzw"


class AssemblerError(ValueError):
    pass


class Operand:
    def __init__(self, source, register=0):
        self.source = source
        self.register = register

    def __repr__(self):
        if self.source == SRC_REG:
            return "r%d" % self.register
        return {SRC_INPUT: "IN", SRC_CONST: "K", SRC_SPECIAL: "SPECIAL"}[self.source]


def r(number):
    if not 0 <= number < 64:
        raise AssemblerError("register r%d out of range" % number)
    return Operand(SRC_REG, number)


IN = Operand(SRC_INPUT)
K = Operand(SRC_CONST)
ONE = Operand(SRC_SPECIAL)
ZERO = Operand(SRC_SPECIAL)


def encode(fields):
    word = 0
    for name, value in fields.items():
        if name not in FIELDS:
            raise AssemblerError("unknown field %s" % name)
        lsb, width = FIELDS[name]
        value = int(value)
        if not 0 <= value < (1 << width):
            raise AssemblerError("field %s value %d does not fit %d bits" % (name, value, width))
        word |= value << lsb
    return word


def decode(word):
    if not 0 <= word < (1 << 64):
        raise AssemblerError("microword out of range: %r" % word)
    return {name: (word >> lsb) & ((1 << width) - 1) for name, (lsb, width) in FIELDS.items()}


class Word:
    """One microword, kept as named fields until it is encoded."""

    def __init__(self, **fields):
        self.fields = dict.fromkeys(FIELDS, 0)
        for name, value in fields.items():
            if name not in FIELDS:
                raise AssemblerError("unknown field %s" % name)
            self.fields[name] = int(value)
        encode(self.fields)

    def __getitem__(self, name):
        return self.fields[name]

    def __setitem__(self, name, value):
        if name not in FIELDS:
            raise AssemblerError("unknown field %s" % name)
        self.fields[name] = int(value)
        encode(self.fields)

    def encode(self):
        return encode(self.fields)

    def __repr__(self):
        return disassemble(self.encode())


def _source_fields(operand, register_field, select_field, fields):
    if operand.source == SRC_REG:
        fields[register_field] = operand.register
    fields[select_field] = operand.source


def _record_fields(fields, slot, inp, k, indexed, mask, out, pack, emit, retire):
    fields["slot"] = slot
    if inp is not None:
        fields["in_beat"], fields["in_elem"] = inp
    if k is not None:
        fields["k_row"], fields["k_elem"] = k
    fields["k_indexed"] = int(bool(indexed))
    fields["mask"] = mask
    if out is not None and pack is not None:
        raise AssemblerError("out and pack are exclusive")
    if out is not None:
        fields["out_en"] = 1
        fields["out_word"] = out
    if pack is not None:
        fields["out_en"] = 1
        fields["out_pack"] = 1
        fields["out_word"] = pack
    if emit is not None:
        fields["emit_en"] = 1
        fields["emit_word"] = emit
    fields["retire"] = int(bool(retire))


def fma(dst, a, b, c, *, slot=0, inp=None, k=None, indexed=False, mask=ALL_LANES,
        negate=False, out=None, pack=None, emit=None, retire=False):
    """Multiply-add word: dst = (negate ? -(a*b) : a*b) + c.

    dst is a register number or None for no register write. a and b take
    r(n), IN, K or ONE; c takes r(n), IN, K or ZERO. inp is (beat, element)
    and k is (row, element). out writes a record word, pack writes a byte
    of record word 4, emit copies the input element to a record word (5
    loads the index register).
    """
    if a is ZERO or b is ZERO:
        raise AssemblerError("ZERO is a source C value, A and B take ONE")
    if c is ONE:
        raise AssemblerError("ONE is a source A or B value, C takes ZERO")
    fields = {}
    if dst is not None:
        fields["dst"] = dst
        fields["wr"] = 1
    _source_fields(a, "ra", "sa", fields)
    _source_fields(b, "rb", "sb", fields)
    _source_fields(c, "rc", "sc", fields)
    fields["negate"] = int(bool(negate))
    _record_fields(fields, slot, inp, k, indexed, mask, out, pack, emit, retire)
    return Word(**fields)


def sfu(operation, dst, a, *, slot=0, inp=None, k=None, indexed=False, mask=ALL_LANES,
        emit=None, retire=False):
    """Special-function word: dst = operation(a), written in the SFU's own slots."""
    if operation not in SFU_NAMES:
        raise AssemblerError("unknown SFU operation %r" % operation)
    if a is ZERO:
        raise AssemblerError("source A takes ONE, not ZERO")
    fields = {"sfu": operation}
    if dst is not None:
        fields["dst"] = dst
        fields["wr"] = 1
    _source_fields(a, "ra", "sa", fields)
    _record_fields(fields, slot, inp, k, indexed, mask, None, None, emit, retire)
    return Word(**fields)


def nop(*, slot=0, inp=None, mask=0, emit=None, retire=False):
    """Word with no register write, for an emit, an index load or a retire alone.

    Its multiply-add computes 1.0 * 1.0 + 0.0, so it reads no register.
    """
    fields = {"sa": SRC_SPECIAL, "sb": SRC_SPECIAL, "sc": SRC_SPECIAL}
    _record_fields(fields, slot, inp, None, False, mask, None, None, emit, retire)
    return Word(**fields)


def _describe_source(select, register, special, f):
    if select == SRC_REG:
        return "r%d" % register
    if select == SRC_INPUT:
        return "in[%d].%s" % (f["in_beat"], "xyzwabcd"[f["in_elem"]])
    if select == SRC_CONST:
        row = "%d%s" % (f["k_row"], "+i" if f["k_indexed"] else "")
        return "k[%s].%s" % (row, ELEMENT_NAMES[f["k_elem"]])
    return special


def disassemble(word):
    if word == 0:
        return "nop"
    f = decode(word)
    a = _describe_source(f["sa"], f["ra"], "1.0", f)
    text = "s%d m%d%d%d " % (f["slot"], f["mask"] >> 2 & 1, f["mask"] >> 1 & 1, f["mask"] & 1)
    target = "r%d" % f["dst"] if f["wr"] else "-"
    if f["sfu"]:
        text += "%s = %s(%s)" % (target, SFU_NAMES[f["sfu"]], a)
    else:
        b = _describe_source(f["sb"], f["rb"], "1.0", f)
        c = _describe_source(f["sc"], f["rc"], "0.0", f)
        text += "%s = %s%s * %s + %s" % (target, "-" if f["negate"] else "", a, b, c)
        if f["out_en"] and f["out_pack"]:
            text += " | pack byte %d" % (f["out_word"] & 3)
        elif f["out_en"]:
            text += " | out %d" % f["out_word"]
    if f["emit_en"]:
        source = "in[%d].%s" % (f["in_beat"], "xyzwabcd"[f["in_elem"]])
        if f["emit_word"] == EMIT_INDEX:
            text += " | index = %s" % source
        else:
            text += " | emit %s to %d" % (source, f["emit_word"])
    if f["retire"]:
        text += " | retire"
    return text
