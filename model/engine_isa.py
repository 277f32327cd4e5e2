# Cipher engine instruction word

from dataclasses import dataclass

WORD_BITS = 128
UCODE_WORDS = 256
ENTRY_WORDS = 32
PATTERNS = 64
PATTERN_MACROS = 4
PATTERN_MACRO_BITS = 256
BENES_WIRES = 128
BENES_STAGES = 13
BENES_SWITCHES = 64
BENES_CONTROL_BITS = BENES_STAGES * BENES_SWITCHES
SWITCHES_PER_MACRO = BENES_SWITCHES // PATTERN_MACROS
ROUND_KEY_WORDS = 256
SLOT_WORDS = 32
LANES = 4
FILES = 8
LRF_DEPTH = 8
THREAD_ENTRIES = LRF_DEPTH // 2

# Cipher numbers of the mode word
CIPHER_NUMBERS = {"aes128": 0, "aes256": 1, "sm4": 2, "camellia128": 3, "camellia256": 4, "tdes": 5}

# Sequencer operations
SEQ = {0: "NEXT", 1: "JUMP", 2: "LOOP", 3: "DONE"}

# Operand A sources
A_SOURCE = {0: "REG", 1: "BLOCK", 2: "KEYHI", 3: "ZERO"}

# Operand B sources
B_SOURCE = {0: "ZERO", 1: "REG", 2: "RK", 3: "IMM"}

# Operand C sources
C_SOURCE = {0: "ZERO", 1: "REG", 2: "RK", 3: "IMM"}

# Round-key half taken by B
RK_HALF = {0: "HI", 1: "LO"}

# First execute stage operations
X1_OP = {
    0: "PASS",
    1: "XOR",
    2: "AND",
    3: "OR",
    4: "ANDNOT",
    5: "ADD",
    6: "ROTL",
    7: "DESF",
    8: "SBOX_AES",
    9: "SBOX_AESINV",
    10: "SBOX_SM4",
    11: "SBOX_CAML",
    12: "SBOX_CAMR",
    13: "PERM",
    14: "PERMI",
}

# Second execute stage operations
X2_OP = {
    0: "PASS",
    1: "MIXCOL",
    2: "INVMIXCOL",
    3: "SM4_L",
    4: "SM4_LKEY",
    5: "ROTL",
    6: "GFMUL",
    7: "CAM_LL",
    8: "CAM_LR",
    9: "CAM_RL",
    10: "XINVMIXCOL",
}

# Write-back destinations
DEST = {
    0: "NONE",
    1: "WORD",
    2: "VECTOR",
    3: "OUTWORD",
    4: "OUTALL",
    5: "RK_YC",
    6: "RK_CY",
    7: "SIDE",
}

# Per-lane S-box kinds of each S-box operation, lane 0 first
SBOX_LANES = {
    "SBOX_AES": ("AES", "AES", "AES", "AES"),
    "SBOX_AESINV": ("AES_INV", "AES_INV", "AES_INV", "AES_INV"),
    "SBOX_SM4": ("SM4", "SM4", "SM4", "SM4"),
    "SBOX_CAML": ("CAM1", "CAM2", "CAM3", "CAM4"),
    "SBOX_CAMR": ("CAM2", "CAM3", "CAM4", "CAM1"),
}

PERM_OPS = ("PERM", "PERMI")

# Side table in the spare bits [255:208] of pattern macros 0 and 1
SIDE_FIELD_LSB = BENES_STAGES * SWITCHES_PER_MACRO
SIDE_FIELD_BITS = PATTERN_MACRO_BITS - SIDE_FIELD_LSB
SIDE_MACROS = 2
SIDE_ENABLE_BIT = 0
SIDE_ENTRIES = 8
SIDE_ENTRY_BITS = 7
SIDE_ENTRY_LSB = 1


@dataclass(frozen=True)
class Field:
    name: str
    lsb: int
    width: int
    meaning: str
    values: dict = None

    @property
    def msb(self):
        return self.lsb + self.width - 1

    @property
    def mask(self):
        return (1 << self.width) - 1


def _lane_fields():
    fields = []
    for lane in range(LANES):
        lsb = 92 - 7 * lane
        fields.append(Field(f"a{lane}_file", lsb + 4, 3,
                            f"lane {lane} operand A file; word number of BLOCK and KEYHI in bits [1:0]; "
                            f"file of word {lane} of a PERM source"))
        fields.append(Field(f"a{lane}_entry", lsb, 4,
                            f"lane {lane} operand A entry; entry of word {lane} of a PERM source"))
    return fields


FIELDS = (
    Field("gap", 126, 2, "cycles the thread leaves empty before its next word"),
    Field("seq", 124, 2, "sequencer operation", SEQ),
    Field("target", 116, 8, "JUMP and LOOP target word"),
    Field("loop_count", 111, 5, "loads the loop counter when not zero"),
    Field("rk_inc", 106, 5, "signed increment of the round-key base, unless the word is a LOOP that falls through"),
    Field("swap", 105, 1, "toggles the file-set swap bit, unless the word is a LOOP that falls through"),
    Field("x1_op", 101, 4, "first execute stage operation", X1_OP),
    Field("a_source", 99, 2, "operand A source", A_SOURCE),
    *_lane_fields(),
    Field("b_source", 69, 2, "operand B source", B_SOURCE),
    Field("b_file", 66, 3, "operand B file"),
    Field("b_entry", 62, 4, "operand B entry"),
    Field("rk_half", 61, 1, "round-key half taken by B; C takes the other half", RK_HALF),
    Field("rk_index", 55, 6, "round-key word index, added to the round-key base"),
    Field("x2_op", 51, 4, "second execute stage operation", X2_OP),
    Field("c_source", 49, 2, "operand C source", C_SOURCE),
    Field("c_file", 46, 3, "operand C file"),
    Field("c_entry", 42, 4, "operand C entry"),
    Field("dest", 39, 3, "write-back destination; SIDE takes enable and round-key offset from the side table", DEST),
    Field("d_file", 36, 3, "destination file, set in bit 2 for VECTOR, output word in bits [1:0] for OUTWORD"),
    Field("d_entry", 32, 4, "destination entry"),
    Field("imm", 0, 32, "immediate; GFMUL constants; ROTL amount in [4:0]; pattern index in [5:0]"),
)

FIELD = {field.name: field for field in FIELDS}

# Values that name an entry of a value table
_NAMED = {field.name: {name: value for value, name in field.values.items()}
          for field in FIELDS if field.values}


def _check_layout():
    used = 0
    for field in FIELDS:
        bits = field.mask << field.lsb
        if used & bits:
            raise AssertionError(f"field {field.name} overlaps another field")
        used |= bits
    if used != (1 << WORD_BITS) - 1:
        raise AssertionError("fields do not cover the word")


_check_layout()


def field_value(name, value):
    """Return the number of a field value given by number or by name."""
    if isinstance(value, str):
        table = _NAMED.get(name)
        if table is None or value not in table:
            raise ValueError(f"field {name} has no value {value!r}")
        return table[value]
    return int(value)


def encode(**values):
    """Return the 128-bit word with the given fields; missing fields are zero."""
    word = 0
    for name, value in values.items():
        if name not in FIELD:
            raise ValueError(f"unknown field {name}")
        field = FIELD[name]
        number = field_value(name, value)
        if name == "rk_inc":
            if not -16 <= number <= 15:
                raise ValueError(f"rk_inc {number} out of range -16..15")
            number &= field.mask
        if not 0 <= number <= field.mask:
            raise ValueError(f"field {name} value {number} does not fit {field.width} bits")
        word |= number << field.lsb
    return word


def decode(word):
    """Return every field of a word as a number (rk_inc sign-extended)."""
    fields = {}
    for field in FIELDS:
        number = (word >> field.lsb) & field.mask
        if field.name == "rk_inc" and number >= 16:
            number -= 32
        fields[field.name] = number
    return fields


def decode_names(word):
    """Return every field of a word, with table fields given by name."""
    fields = decode(word)
    for field in FIELDS:
        if field.values:
            fields[field.name] = field.values.get(fields[field.name], f"RESERVED{fields[field.name]}")
    return fields


def entry_word(is_key, cipher, decrypt):
    """Return the jump-table word at which a program starts."""
    return (int(is_key) << 4) | (cipher << 1) | int(decrypt)


def benes_stage_bit(stage):
    """Return the wire-index bit that the switches of a Benes stage exchange."""
    half = BENES_STAGES // 2
    return abs(half - stage)


def benes_switch_wires(stage, switch):
    """Return the two wires of one switch: the lower wire and its partner."""
    bit = benes_stage_bit(stage)
    low = ((switch >> bit) << (bit + 1)) | (switch & ((1 << bit) - 1))
    return low, low | (1 << bit)


def control_location(stage, switch):
    """Return (macro, bit) of the pattern word that holds one switch control."""
    macro = switch // SWITCHES_PER_MACRO
    return macro, stage * SWITCHES_PER_MACRO + switch % SWITCHES_PER_MACRO


def side_word(pattern_words):
    """Return the side word of one pattern: bits [255:208] of macro 1, then of macro 0."""
    word = 0
    for macro in reversed(range(SIDE_MACROS)):
        word = (word << SIDE_FIELD_BITS) | (pattern_words[macro] >> SIDE_FIELD_LSB)
    return word


def side_entry(side, number):
    """Return (valid, round-key offset) of side entry `number`."""
    value = (side >> (SIDE_ENTRY_LSB + SIDE_ENTRY_BITS * number)) & ((1 << SIDE_ENTRY_BITS) - 1)
    return bool(value >> 6), value & 63


def side_pack(enable, entries):
    """Return the side word of an enable bit and up to eight (valid, offset) entries."""
    word = int(bool(enable)) << SIDE_ENABLE_BIT
    for number, (valid, offset) in enumerate(entries):
        word |= ((int(bool(valid)) << 6) | offset) << (SIDE_ENTRY_LSB + SIDE_ENTRY_BITS * number)
    return word


def side_split(side):
    """Return the spare-bit contribution of a side word to each pattern macro."""
    mask = (1 << SIDE_FIELD_BITS) - 1
    return [((side >> (SIDE_FIELD_BITS * macro)) & mask) << SIDE_FIELD_LSB if macro < SIDE_MACROS else 0
            for macro in range(PATTERN_MACROS)]
