#!/usr/bin/env python3
# Microcode and pattern image builder

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import asm, benes  # noqa: E402
from model import engine_isa as isa  # noqa: E402
from model.ciphers import des  # noqa: E402

SOURCE_DIR = ROOT / "ucode" / "src"
UCODE_HEX = ROOT / "ucode" / "ucode.hex"
PATTERNS_HEX = ROOT / "ucode" / "patterns.hex"
SOURCES = ("aes.asm", "sm4.asm", "tdes.asm", "camellia.asm")


def des_bit(position):
    """Return the wire of DES bit `position` (1 = most significant) of a 64-bit half."""
    return 64 - position


def identity():
    return list(range(isa.BENES_WIRES))


def des_initial():
    """Return IP on bits [63:0], with L0 in word 2 and R0 in word 3."""
    selection = {}
    for output, source in enumerate(des.IP, 1):
        selection[des_bit(output)] = des_bit(source)
    for wire in range(64, 128):
        selection[wire] = wire
    return selection


def des_final():
    """Return FP on bits [63:0] of {zero, zero, R16, L16}."""
    selection = {}
    for output, source in enumerate(des.FP, 1):
        selection[des_bit(output)] = des_bit(source)
    for wire in range(64, 128):
        selection[wire] = wire
    return selection


def des_round_key(round_number):
    """Return the selection of round key `round_number` from both 64-bit key halves."""
    shift = sum(des.SHIFTS[:round_number + 1])
    selection = {}
    for output, position in enumerate(des.PC2, 1):
        rotated = position - 1
        half, offset = divmod(rotated, 28)
        source = des.PC1[28 * half + (offset + shift) % 28]
        for base in (0, 64):
            selection[base + 48 - output] = base + des_bit(source)
    return selection


# Camellia key programs, in the order of their pattern sets
CAMELLIA_KEY_PROGRAMS = (
    ("CAMELLIA256_ENCRYPT", "camellia256", False),
    ("CAMELLIA256_DECRYPT", "camellia256", True),
    ("CAMELLIA128_ENCRYPT", "camellia128", False),
    ("CAMELLIA128_DECRYPT", "camellia128", True),
)
CAMELLIA_KEY_FIRST = 32
CAMELLIA_ROTATIONS = (0, 15, 30, 45, 60, 77, 94, 111)
CAMELLIA_SOURCES = "LRAB"

# Block program layout: base, iterations and the patterns whose enable bit runs the FL layer
CAMELLIA_BLOCK = {"camellia128": (0, 6), "camellia256": (1, 8)}
CAMELLIA_FL_PATTERN = 1

# Subkeys as (source, rotation, half) of KL, KR, KA, KB in the order of RFC 3713
CAMELLIA_SCHEDULE = {
    "camellia128": {
        "kw": ("L0", "A111"),
        "k": ("A0", "L15", "A15", "L45", ("A45h", "L60l"), "A60", "L94", "A94", "L111"),
        "ke": ("A30", "L77"),
    },
    "camellia256": {
        "kw": ("L0", "B111"),
        "k": ("B0", "R15", "A15", "B30", "L45", "A45", "R60", "B60", "L77", "R94", "A94", "L111"),
        "ke": ("R30", "L60", "A77"),
    },
}


def camellia_halves(items):
    """Return (source, rotation, half) for each 64-bit subkey of a list of pairs."""
    halves = []
    for item in items:
        if isinstance(item, tuple):
            for text in item:
                halves.append((text[0], int(text[1:-1]), "hl".index(text[-1])))
        else:
            halves += [(item[0], int(item[1:]), 0), (item[0], int(item[1:]), 1)]
    return halves


def camellia_layout(name, decrypt):
    """Return {(source, rotation, half): round-key offset} of one Camellia key program."""
    schedule = CAMELLIA_SCHEDULE[name]
    kw = camellia_halves(schedule["kw"])
    k = camellia_halves(schedule["k"])
    ke = camellia_halves(schedule["ke"])
    if decrypt:
        kw, k, ke = kw[2:] + kw[:2], k[::-1], ke[::-1]
    base, iterations = CAMELLIA_BLOCK[name]

    # Place three rounds and one FL pair (or kw pair) per loop iteration
    offsets = {}
    for number, subkey in enumerate(k):
        offsets[subkey] = base + 5 * (number // 3) + number % 3
    for number, subkey in enumerate(ke):
        offsets[subkey] = base + 5 * (2 * (number // 2) + 1) + 3 + number % 2
    for number, subkey in enumerate(kw):
        offsets[subkey] = base + 5 * (iterations - 1) * (number // 2) + 3 + number % 2
    if len(set(offsets.values())) != len(k) + len(ke) + len(kw):
        raise AssertionError(f"{name} layout places two subkeys on one word")
    return offsets


def camellia_rotation(amount):
    """Return the selection that rotates a 128-bit value left by `amount`."""
    return [(wire - amount) % isa.BENES_WIRES for wire in range(isa.BENES_WIRES)]


def camellia_key_side(name, decrypt, rotation):
    """Return the side word that sends each (source, half) of one rotation to its subkey word."""
    offsets = camellia_layout(name, decrypt)
    entries = []
    for source in CAMELLIA_SOURCES:
        for half in (0, 1):
            offset = offsets.get((source, rotation, half))
            entries.append((offset is not None, offset or 0))
    return isa.side_pack(False, entries)


def camellia_fl_patterns():
    """Return the patterns whose enable bit is set for the FL layer of a block program."""
    enabled = set()
    for base, iterations in CAMELLIA_BLOCK.values():
        for iteration in range(1, iterations - 1, 2):
            enabled.add(CAMELLIA_FL_PATTERN + base + 5 * iteration)
    disabled = {CAMELLIA_FL_PATTERN + base + 5 * iteration
                for base, iterations in CAMELLIA_BLOCK.values() for iteration in range(iterations)} - enabled
    if enabled & disabled:
        raise AssertionError("Camellia FL enable bits of the two key sizes collide")
    return enabled


def pattern_table():
    """Return (name, selection, side word) for every pattern index."""
    table = [("IDENTITY", identity(), 0), ("DES_IP", des_initial(), 0), ("DES_FP", des_final(), 0)]
    while len(table) < 16:
        table.append((None, None, 0))
    for round_number in range(16):
        table.append((f"DES_KEY{round_number}", des_round_key(round_number), 0))
    for prefix, name, decrypt in CAMELLIA_KEY_PROGRAMS:
        for number, rotation in enumerate(CAMELLIA_ROTATIONS):
            table.append((f"{prefix}{number}", camellia_rotation(rotation),
                          camellia_key_side(name, decrypt, rotation)))
    if len(table) != isa.PATTERNS:
        raise AssertionError(f"{len(table)} patterns, not {isa.PATTERNS}")

    # Set the FL enable bits
    for index in camellia_fl_patterns():
        name, selection, side = table[index]
        table[index] = (name, selection, side | (1 << isa.SIDE_ENABLE_BIT))
    return table


def pattern_symbols():
    symbols = {name: index for index, (name, _, _) in enumerate(pattern_table()) if name}
    symbols["CAMELLIA_FL"] = CAMELLIA_FL_PATTERN
    return symbols


def build_patterns():
    words = []
    for name, selection, side in pattern_table():
        if selection is None:
            words.append([0] * isa.PATTERN_MACROS)
        else:
            words.append(benes.pack(benes.route(selection)))
        words[-1] = [word | extra for word, extra in zip(words[-1], isa.side_split(side))]
    return words


def build_program(sources=SOURCES, entries=isa.THREAD_ENTRIES):
    return asm.assemble_files([SOURCE_DIR / name for name in sources], pattern_symbols(), entries)


def ucode_text(program):
    lines = ["// Generated by ucode/build.py from ucode/src; one 128-bit word a line, word 0 first"]
    lines += [f"{word:032x}" for word in program.image()]
    return "\n".join(lines) + "\n"


def patterns_text(patterns):
    lines = ["// Generated by ucode/build.py; line 4p+m (after this one) is pattern p, macro m, bit 255 first"]
    for words in patterns:
        lines += [f"{word:064x}" for word in words]
    return "\n".join(lines) + "\n"


def usage(program):
    """Return the words that each source file takes, jump-table words included."""
    counts = {}
    for address, instruction in program.instructions.items():
        counts[instruction.source] = counts.get(instruction.source, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Assemble the microcode and route the Benes patterns.")
    parser.add_argument("--check", action="store_true", help="fail if the committed images differ")
    parser.add_argument("--listing", action="store_true", help="print every used word with its disassembly")
    arguments = parser.parse_args()

    # Assemble and route
    print("assembling " + ", ".join(SOURCES))
    program = build_program()
    print("routing patterns")
    patterns = build_patterns()
    ucode = ucode_text(program)
    pattern_lines = patterns_text(patterns)

    # Print the listing
    if arguments.listing:
        for address, word in enumerate(program.words):
            if word is not None:
                print(f"{address:3d} {word:032x} {asm.disassemble(word)}")

    # Report the store usage
    for source, count in usage(program).items():
        print(f"  {source:12s} {count:4d} words")
    print(f"  {'total':12s} {program.used_words():4d} of {isa.UCODE_WORDS} words, "
          f"{len(program.entries)} of {isa.ENTRY_WORDS} jump-table words")

    # Check that every jump-table word jumps or ends
    falling = [address for address in range(isa.ENTRY_WORDS)
               if program.words[address] is None or isa.decode_names(program.words[address])["seq"] == "NEXT"]
    if falling:
        print("FAIL: jump-table words that run into the next word: " + ", ".join(map(str, falling)))
        return 1
    print(f"  {len(program.filled)} unused jump-table words end at once")

    if arguments.check:
        stale = [path.name for path, text in ((UCODE_HEX, ucode), (PATTERNS_HEX, pattern_lines))
                 if not path.exists() or path.read_text() != text]
        if stale:
            print("FAIL: out of date: " + ", ".join(stale))
            return 1
        print("images up to date")
        return 0
    UCODE_HEX.write_text(ucode)
    PATTERNS_HEX.write_text(pattern_lines)
    print(f"wrote {UCODE_HEX.relative_to(ROOT)} and {PATTERNS_HEX.relative_to(ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
