#!/usr/bin/env python3
# Random block programs on the engine and the ISS

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests" / "engine"))
sys.path.insert(0, str(ROOT / "ucode"))

import build as ucode_build  # noqa: E402
from engine_beats import Script, run_testbench  # noqa: E402
from model import engine_isa as isa  # noqa: E402
from model import engine_iss as iss  # noqa: E402

BUILD = ROOT / "build" / "engine" / "random_run"
KEY = bytes.fromhex("2b7e151628aed2a6abf7158809cf4f3c")
KEY_WORDS = 22
ENTRIES = 4
ATTEMPTS = 50

WORD_OPS = ["PASS", "XOR", "AND", "OR", "ANDNOT", "ADD", "ROTL", "DESF", "SBOX_AES", "SBOX_AESINV",
            "SBOX_SM4", "SBOX_CAML", "SBOX_CAMR"]


def free_start(image):
    """Return the first word after the last program word of an image."""
    used = [address for address, word in enumerate(image) if word]
    return max(used) + 1


def aes_image():
    """Assemble the AES programs alone, which leaves room for a random program."""
    return ucode_build.build_program(sources=("aes.asm",)).image()


def ports_agree(fields):
    """Check that no lane reads one file at two entries."""
    for lane in range(isa.LANES):
        reads = {}
        names = []
        if fields.get("a_source", "REG") == "REG":
            if fields["x1_op"] in isa.PERM_OPS:
                names += [(f"a{j}_file", f"a{j}_entry") for j in range(4)]
            else:
                names.append((f"a{lane}_file", f"a{lane}_entry"))
        for operand in ("b", "c"):
            if fields.get(f"{operand}_source") == "REG":
                names.append((f"{operand}_file", f"{operand}_entry"))
        for file_name, entry_name in names:
            file, entry = fields[file_name], fields[entry_name]
            if reads.setdefault(file, entry) != entry:
                return False
    return True


def random_word(generator, rk_limit, recent=()):
    """Return the fields of one random word that reads entries 0 to 3 only.

    Most reads take an address that one of the last words wrote, so the forwarding paths see traffic.
    """
    def address():
        if recent and generator.random() < 0.7:
            return generator.choice(recent)
        return generator.randrange(isa.FILES), generator.randrange(ENTRIES)

    while True:
        fields = {"gap": generator.choice([0, 0, 0, 1, 2, 3])}
        op = generator.choice(WORD_OPS + ["PERM", "PERMI"])
        fields["x1_op"] = op
        if op in isa.PERM_OPS:
            fields["a_source"] = generator.choice(["REG", "REG", "BLOCK", "ZERO"])
            for j, file in enumerate(generator.sample(range(isa.FILES), 4)):
                fields[f"a{j}_file"] = file
                fields[f"a{j}_entry"] = generator.randrange(ENTRIES)
            fields["imm"] = generator.randrange(isa.PATTERNS)
            fields["dest"] = generator.choice(["VECTOR", "VECTOR", "OUTALL", "NONE"])
            fields["d_file"] = generator.choice([0, 4])
        else:
            fields["a_source"] = generator.choice(["REG", "REG", "REG", "BLOCK", "ZERO"])
            for lane in range(isa.LANES):
                fields[f"a{lane}_file"], fields[f"a{lane}_entry"] = address()
            for operand in ("b", "c"):
                fields[f"{operand}_source"] = generator.choice(["ZERO", "REG", "REG", "RK", "IMM"])
                fields[f"{operand}_file"], fields[f"{operand}_entry"] = address()
            fields["rk_half"] = generator.choice(["HI", "LO"])
            fields["rk_index"] = generator.randrange(rk_limit + 1)
            fields["x2_op"] = generator.choice(list(isa.X2_OP.values()))
            fields["imm"] = generator.getrandbits(32)
            fields["dest"] = generator.choice(["WORD", "WORD", "WORD", "OUTWORD", "SIDE", "NONE"])
            fields["d_file"] = generator.randrange(isa.FILES)
        fields["d_entry"] = generator.randrange(ENTRIES)
        if ports_agree(fields):
            return fields


def reads_of(fields):
    """Return the (file, entry) pairs that a word reads, before the swap bit."""
    reads = set()
    if fields.get("a_source") == "REG":
        for j in range(4):
            reads.add((fields[f"a{j}_file"], fields[f"a{j}_entry"]))
    for operand in ("b", "c"):
        if fields.get(f"{operand}_source") == "REG":
            reads.add((fields[f"{operand}_file"], fields[f"{operand}_entry"]))
    return reads


def writes_of(fields):
    """Return the (file, entry) pairs that a word may write, before the swap bit."""
    if fields.get("dest") in ("WORD", "SIDE"):
        return {(fields["d_file"], fields["d_entry"])}
    if fields.get("dest") == "VECTOR":
        base = fields["d_file"] & 4
        return {(base + j, fields["d_entry"]) for j in range(4)}
    return set()


def separate(previous, current):
    """Give the previous word a gap when the current one reads its result, the ISA's distance-1 hazard."""
    if previous["gap"]:
        return
    swap = 4 if previous.get("swap") else 0
    written = writes_of(previous)
    if any((file ^ swap, entry) in written for file, entry in reads_of(current)):
        previous["gap"] = 1


def random_program(generator, start):
    """Return {address: fields} of one block program entered at word 0."""
    loop_count = generator.choice([2, 3])
    loop_increment = generator.choice([0, 1, 2])
    rk_limit = KEY_WORDS - 1 - (loop_count - 1) * loop_increment
    words = []

    # Fill entries 0 to 3 of both vector sets from the input block
    for entry in range(ENTRIES):
        for vector_set in (0, 4):
            words.append({"gap": 0, "x1_op": "PERM", "a_source": "BLOCK", "imm": generator.randrange(isa.PATTERNS),
                          "dest": "VECTOR", "d_file": vector_set, "d_entry": entry})
    def add_random(count):
        for _ in range(count):
            recent = [pair for fields in words[-3:] for pair in writes_of(fields)]
            words.append(random_word(generator, rk_limit, recent))

    add_random(12)

    # Run a loop that moves the round-key base and may swap the vector sets
    words[-1]["loop_count"] = loop_count
    body = len(words)
    add_random(4)
    words[-1].update(seq="LOOP", gap=max(words[-1]["gap"], 1), rk_inc=loop_increment,
                     swap=generator.choice([0, 1]))
    add_random(12)

    # Write every output word and end
    for j in range(4):
        fields = {"gap": 0, "x1_op": "PASS", "a_source": "REG", "dest": "OUTWORD", "d_file": j}
        for lane in range(4):
            fields[f"a{lane}_file"] = generator.randrange(isa.FILES)
            fields[f"a{lane}_entry"] = generator.randrange(ENTRIES)
        words.append(fields)
    words[-1]["seq"] = "DONE"
    for previous, current in zip(words, words[1:]):
        separate(previous, current)

    # Place word 0 in the jump table and the rest behind the shipped programs
    program = {0: dict(words[0], seq="JUMP", target=start)}
    for offset, fields in enumerate(words[1:]):
        if fields.get("seq") == "LOOP":
            fields["target"] = start + body - 1
        program[start + offset] = fields
    return program


def image_with(base, program):
    image = list(base)
    for address, fields in program.items():
        image[address] = isa.encode(**fields)
    return image


def iss_results(image, patterns, blocks):
    """Run the blocks on the ISS and return their raw outputs, or None on a flagged word."""
    engine = iss.Engine(image, patterns, strict=True)
    key_lo = int.from_bytes(KEY, "big")
    engine.submit_key(0, 0, False, key_lo)
    requests = [engine.submit_block(0, 0, False, int.from_bytes(block, "big")) for block in blocks]
    try:
        engine.run(limit=20000)
    except iss.HazardError as error:
        return None, str(error)
    by_request = {id(response.request): response.data for response in engine.responses}
    return [by_request[id(request)] for request in requests], None


def main():
    parser = argparse.ArgumentParser(description="Run random block programs on the engine and compare with the ISS.")
    parser.add_argument("--programs", type=int, default=16, help="random programs in the run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--depth", type=int, default=8, help="LRF_DEPTH of the engine, even, 8 to 32")
    arguments = parser.parse_args()
    if not 1 <= arguments.programs <= 50:
        print("FAIL: --programs must be 1 to 50")
        return 2
    if not 8 <= arguments.depth <= 32 or arguments.depth % 2:
        print("FAIL: --depth must be even and 8 to 32")
        return 2
    generator = random.Random(arguments.seed)
    base = aes_image()
    pattern_lines = iss.load_hex(ROOT / "ucode/patterns.hex")
    patterns = iss.load_patterns(ROOT / "ucode/patterns.hex")
    start = free_start(base)
    if start + 48 > isa.UCODE_WORDS:
        print(f"FAIL: only {isa.UCODE_WORDS - start} free microcode words")
        return 1
    script = Script()
    script.configuration(base, pattern_lines)

    # Expand the key once with the shipped key program
    session = 0
    script.block(session, "aes128", False, 0, KEY, bytes(16), wait=True)
    session += 1

    # Load each program and run one block alone, then two in flight
    for number in range(arguments.programs):
        for attempt in range(ATTEMPTS):
            program = random_program(generator, start)
            image = image_with(base, program)
            blocks = [bytes(generator.getrandbits(8) for _ in range(16)) for _ in range(3)]
            results, flagged = iss_results(image, patterns, blocks)
            if results is not None:
                break
        else:
            print(f"FAIL: no legal program in {ATTEMPTS} attempts, last: {flagged}")
            return 1
        print(f"program {number}: {len(program)} words, attempt {attempt + 1}", flush=True)
        script.configuration(image, [], wait=True)
        for index, (block, result) in enumerate(zip(blocks, results)):
            script.block(session, "aes128", False, 0, KEY, block, wait=index == 1, result=result)
            session += 1

    passed, _ = run_testbench(script, BUILD, arguments.depth)
    print(f"random programs: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
