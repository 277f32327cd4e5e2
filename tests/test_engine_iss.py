# Cipher engine microcode tests

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import asm, benes, ciphers  # noqa: E402
from model import engine_isa as isa  # noqa: E402
from model import engine_iss as iss  # noqa: E402
from ucode import build  # noqa: E402

CASES = Path(__file__).resolve().parent / "cases"
PROGRAM_CIPHERS = ("aes128", "aes256", "sm4", "camellia128", "camellia256", "tdes")
CAMELLIA_CIPHERS = ("camellia128", "camellia256")


@pytest.fixture(scope="module")
def images():
    program = build.build_program()
    patterns = build.build_patterns()
    return program, patterns


def key_beats(name, key):
    """Return (key [127:0], key [255:128]) as the KEY beats carry them."""
    if len(key) == 16:
        return int.from_bytes(key, "big"), 0
    if name == "tdes":
        return int.from_bytes(key[8:], "big"), int.from_bytes(key[:8], "big")
    return int.from_bytes(key[16:], "big"), int.from_bytes(key[:16], "big")


def new_engine(images, strict=True):
    program, patterns = images
    return iss.Engine(program.image(), patterns, strict=strict)


def expand(engine, name, decrypt, key, slot=0):
    low, high = key_beats(name, key)
    engine.submit_key(slot, isa.CIPHER_NUMBERS[name], decrypt, low, high)
    return engine.run()


def crypt_blocks(engine, name, decrypt, blocks, slot=0):
    first = len(engine.responses)
    for block in blocks:
        engine.submit_block(slot, isa.CIPHER_NUMBERS[name], decrypt, int.from_bytes(block, "big"))
    engine.run()
    size = ciphers.BLOCK_BYTES[name]
    results = []
    for response in engine.responses[first:]:
        data = response.data.to_bytes(16, "big")
        if size == 8:
            assert data[:8] == bytes(8), "triple-DES result has bits [127:64] set"
        results.append(data[-size:])
    return results


def read_vectors(name):
    vectors = []
    for path in CASES.glob("kat_*.txt"):
        for line in path.read_text().splitlines():
            fields = line.split("#", 1)[0].split()
            if len(fields) != 7 or fields[0] != name or fields[1] != "ecb":
                continue
            vectors.append((fields[2] == "dec", bytes.fromhex(fields[3]),
                            bytes.fromhex(fields[5]), bytes.fromhex(fields[6])))
    return vectors


# Instruction word

def test_fields_cover_the_word():
    assert sum(field.width for field in isa.FIELDS) == isa.WORD_BITS
    word = isa.encode(gap=3, seq="LOOP", target=200, rk_inc=-5, x1_op="PERMI", a_source="KEYHI",
                      dest="RK_CY", imm=0x89ABCDEF, a3_entry=15)
    fields = isa.decode_names(word)
    assert (fields["gap"], fields["seq"], fields["target"], fields["rk_inc"]) == (3, "LOOP", 200, -5)
    assert (fields["x1_op"], fields["a_source"], fields["dest"], fields["imm"]) == ("PERMI", "KEYHI", "RK_CY", 0x89ABCDEF)
    assert fields["a3_entry"] == 15


def test_encode_rejects_out_of_range():
    with pytest.raises(ValueError):
        isa.encode(target=256)
    with pytest.raises(ValueError):
        isa.encode(rk_inc=16)
    with pytest.raises(ValueError):
        isa.encode(x2_op="NOSUCH")


# Benes network

def test_benes_routes_random_permutations():
    assert benes.self_check(count=60, seed=7) == 60


def test_benes_detects_a_wrong_control_bit():
    generator = random.Random(3)
    permutation = list(range(isa.BENES_WIRES))
    generator.shuffle(permutation)
    controls = benes.route(permutation)
    assert benes.wire_map(controls) == permutation
    controls[5][17] ^= 1
    assert benes.wire_map(controls) != permutation


def test_benes_control_bit_order():
    controls = [[0] * isa.BENES_SWITCHES for _ in range(isa.BENES_STAGES)]
    controls[12][63] = 1
    controls[0][0] = 1
    words = benes.pack(controls)
    assert words == [1, 0, 0, 1 << 207]
    assert benes.unpack(words) == controls


# Assembler checks

GOOD_SOURCE = """
.entry block aes128 encrypt
    xor blk.0, rk0.hi -> f0.0 ; gap 3 ; jump body
body:
    pass f0.0 ^ rk0.lo -> out0 ; done
"""


def test_assembler_accepts_a_good_program():
    program = asm.assemble_text(GOOD_SOURCE)
    assert program.used_words() == 2 + 1


@pytest.mark.parametrize("source, message", [
    (GOOD_SOURCE.replace("gap 3 ; ", ""), "distance 1"),
    (".entry block sm4 encrypt\n xor f0.0, f0.1 -> f1.0 ; done\n", "one port"),
    (".entry block sm4 encrypt\n xor f0.9, 0 -> f1.0 ; done\n", "entry 9 out of range"),
    (".entry block sm4 encrypt\n pass f0.0 ^ rk1.lo -> f1.0 ; gap 4 ; done\n", "gap 4"),
    (".entry block sm4 encrypt\n rotl f0.0 -> f1.0 ; rot 3 ; imm 5 ; done\n", "share imm"),
    (".entry block sm4 encrypt\n xor f0.0, rk1.hi ^ rk2.lo -> f1.0 ; done\n", "one round-key word"),
    (".entry block sm4 encrypt\n perm f(0.0,0.1,1.0,2.0) -> v1.0 ; pat 0 ; done\n", "different files"),
    (".entry block sm4 encrypt\n xor f0.0, 0 -> f1.0\n", "must JUMP"),
    ("x: xor f0.0, 0 -> f1.0 ; loop nowhere ; done\n", "two sequencer"),
    (".entry block sm4 encrypt\n pass f0.0 -> out1 ; side ; pat 6 ; done\n", "side needs"),
    (".entry block sm4 encrypt\n permi blk -> rk9.hi ; side ; pat 48 ; done\n", "side entry 9"),
    (".entry block sm4 encrypt\n and f0.0, rk3.hi -> f1.0 ; side ; done\n", "needs a pat clause"),
])
def test_assembler_rejects(source, message):
    with pytest.raises(asm.AsmError, match=message):
        asm.assemble_text(source)


EARLY_DONE = (CASES / "asm_done_early.asm").read_text()

LOOP_SOURCE = """
.entry block sm4 encrypt
    pass blk.0 -> f0.0 ; count COUNT ; jump wait
wait:
    nop ; loop wait
    pass f0.0 -> out0 ; done
"""


def test_assembler_rejects_a_done_before_the_fifth_cycle():
    with pytest.raises(asm.AsmError, match="DONE issues 3 cycles after the first word of block program 4"):
        asm.assemble_text(EARLY_DONE)


@pytest.mark.parametrize("source, accepted", [
    (EARLY_DONE.replace("count 2 ;", "gap 1 ;"), True),
    (EARLY_DONE.replace("gap 1 ; jump round", "gap 2 ; jump round"), True),
    (LOOP_SOURCE.replace("COUNT", "2"), False),
    (LOOP_SOURCE.replace("COUNT", "3"), True),
    (EARLY_DONE.replace(".entry block sm4 encrypt", ".entry key sm4 encrypt"), True),
])
def test_assembler_times_the_done_of_a_block_program(source, accepted):
    if accepted:
        asm.assemble_text(source)
    else:
        with pytest.raises(asm.AsmError, match="must issue for five cycles"):
            asm.assemble_text(source)


def test_model_depth_matches_the_engine():
    source = (Path(__file__).resolve().parent.parent / "rtl" / "engine" / "cipher_engine.sv").read_text()
    assert f"parameter int LRF_DEPTH = {isa.LRF_DEPTH}" in source


def test_assembler_rejects_an_entry_beyond_the_shipped_depth():
    assert asm.encode_line("pass zero ^ 1 -> f0.3")
    with pytest.raises(asm.AsmError, match="entry 4 out of range 0..3"):
        asm.encode_line("pass zero ^ 1 -> f0.4")


def test_unused_jump_table_words_end_at_once():
    program = asm.assemble_text(GOOD_SOURCE)
    assert program.filled == list(range(1, isa.ENTRY_WORDS))
    for address in program.filled:
        fields = isa.decode_names(program.words[address])
        assert (fields["seq"], fields["gap"]) == ("JUMP", 3)
        assert isa.decode_names(program.words[fields["target"]])["seq"] == "DONE"


def test_iss_flags_a_distance_one_read(images):
    program, patterns = images
    words = [0] * isa.UCODE_WORDS
    entry = isa.entry_word(False, 0, False)
    words[entry] = isa.encode(seq="JUMP", target=40, x1_op="XOR", a_source="BLOCK", dest="WORD", d_file=1)
    words[40] = isa.encode(seq="DONE", x1_op="PASS", a0_file=1, a1_file=1, a2_file=1, a3_file=1, dest="OUTWORD")
    engine = iss.Engine(words, patterns, strict=False)
    engine.ready[0] = True
    engine.submit_block(0, 0, False, 0)
    engine.run()
    assert any("one cycle before" in message for _, message in engine.hazards)


SIDE_SOURCE = """
.entry block aes128 encrypt
    pass zero ^ 0x11111111 -> f1.0 ; gap 1 ; jump body
body:
    pass blk.0 -> f1.0 ; side ; pat PATTERN ; gap 1
    pass f1.0 -> out0 ; done
"""


@pytest.mark.parametrize("pattern, written", [(6, True), (8, False)])
def test_side_enable_bit_controls_a_word_write(images, pattern, written):
    _, patterns = images
    assert bool(isa.side_word(patterns[pattern]) & 1) == written
    program = asm.assemble_text(SIDE_SOURCE.replace("PATTERN", str(pattern)))
    engine = iss.Engine(program.image(), patterns)
    engine.ready[0] = True
    engine.submit_block(0, 0, False, 0xA5A5A5A5 << 96)
    engine.run()
    assert engine.responses[0].data >> 96 == (0xA5A5A5A5 if written else 0x11111111)


def test_iss_flags_a_block_program_side_write(images):
    _, patterns = images
    source = ".entry block aes128 encrypt\n permi blk -> rk0.hi ; side ; pat 48 ; gap 3 ; jump end\nend:\n nop ; done\n"
    engine = iss.Engine(asm.assemble_text(source).image(), patterns, strict=False)
    engine.ready[0] = True
    engine.submit_block(0, 0, False, 0)
    engine.run()
    assert any("writes the round-key store" in message for _, message in engine.hazards)


def test_disassembly_reassembles(images):
    program, _ = images
    for address, word in enumerate(program.words):
        if word is None:
            continue
        text = asm.disassemble(word)
        assert asm.encode_line(text) == word, text


# Generated images

def test_images_are_current(images):
    program, patterns = images
    ucode = build.ucode_text(program)
    pattern_lines = build.patterns_text(patterns)
    assert build.UCODE_HEX.read_text() == ucode, "run ucode/build.py"
    assert build.PATTERNS_HEX.read_text() == pattern_lines, "run ucode/build.py"
    assert ucode.splitlines()[0].startswith("// Generated by ucode/build.py")
    assert len(ucode.splitlines()) == 1 + isa.UCODE_WORDS
    assert len(pattern_lines.splitlines()) == 1 + isa.PATTERNS * isa.PATTERN_MACROS
    assert iss.load_hex(build.UCODE_HEX) == program.image()
    assert iss.load_patterns(build.PATTERNS_HEX) == patterns


def test_programs_fit_the_smallest_register_files(images):
    _, patterns = images
    program = build.build_program(entries=4)
    engine = iss.Engine(program.image(), patterns, entries=4)
    key = bytes(range(32))
    expand(engine, "aes256", True, key)
    block = bytes(16)
    assert crypt_blocks(engine, "aes256", True, [block]) == [ciphers.new("aes256", key).decrypt(block)]
    with pytest.raises(asm.AsmError, match="out of range"):
        build.build_program(entries=2)


def test_store_usage(images):
    program, _ = images
    print(f"\nmicrocode words used: {program.used_words()} of {isa.UCODE_WORDS}")
    for source, count in build.usage(program).items():
        print(f"  {source}: {count} words")
    for name in PROGRAM_CIPHERS:
        for is_key in (False, True):
            for decrypt in (False, True):
                assert isa.entry_word(is_key, isa.CIPHER_NUMBERS[name], decrypt) in program.entries
    assert program.used_words() <= isa.UCODE_WORDS


# Programs against the reference model

@pytest.mark.parametrize("name", PROGRAM_CIPHERS)
def test_known_answers(images, name):
    vectors = read_vectors(name)
    assert vectors, f"no known-answer vectors for {name}"
    size = ciphers.BLOCK_BYTES[name]
    for decrypt, key, plain, cipher_text in vectors:
        engine = new_engine(images)
        expand(engine, name, decrypt, key)
        source, expected = (cipher_text, plain) if decrypt else (plain, cipher_text)
        blocks = [source[i:i + size] for i in range(0, len(source), size)]
        assert b"".join(crypt_blocks(engine, name, decrypt, blocks)) == expected
        assert not engine.hazards


@pytest.mark.parametrize("decrypt", (False, True))
@pytest.mark.parametrize("name", PROGRAM_CIPHERS)
def test_random_keys_and_blocks(images, name, decrypt):
    generator = random.Random(f"{name}{decrypt}")
    size = ciphers.BLOCK_BYTES[name]
    engine = new_engine(images)
    for slot in (0, 2, 6):
        key = bytes(generator.randrange(256) for _ in range(ciphers.KEY_BYTES[name]))
        reference = ciphers.new(name, key)
        expand(engine, name, decrypt, key, slot)
        blocks = [bytes(generator.randrange(256) for _ in range(size)) for _ in range(3)]
        expected = [reference.decrypt(b) if decrypt else reference.encrypt(b) for b in blocks]
        assert crypt_blocks(engine, name, decrypt, blocks, slot) == expected
    assert not engine.hazards


def test_mixed_ciphers_share_the_engine(images):
    generator = random.Random(5)
    engine = new_engine(images)
    sessions = []
    for slot, name in ((0, "aes128"), (1, "sm4"), (2, "tdes"), (4, "aes256"), (5, "aes128")):
        key = bytes(generator.randrange(256) for _ in range(ciphers.KEY_BYTES[name]))
        decrypt = bool(generator.randrange(2))
        expand(engine, name, decrypt, key, slot)
        sessions.append((slot, name, decrypt, ciphers.new(name, key)))
    expected = {}
    for _ in range(40):
        slot, name, decrypt, reference = generator.choice(sessions)
        block = bytes(generator.randrange(256) for _ in range(ciphers.BLOCK_BYTES[name]))
        request = engine.submit_block(slot, isa.CIPHER_NUMBERS[name], decrypt, int.from_bytes(block, "big"))
        expected[id(request)] = reference.decrypt(block) if decrypt else reference.encrypt(block)
    engine.run()
    assert len(engine.responses) == len(expected)
    for response in engine.responses:
        result = expected[id(response.request)]
        assert response.data == int.from_bytes(result, "big")
    assert not engine.hazards


def test_camellia_mixed_with_aes(images):
    generator = random.Random(9)
    engine = new_engine(images)
    sessions = []
    for slot, name, decrypt in ((0, "camellia128", False), (1, "camellia128", True), (2, "camellia256", True),
                                (4, "aes128", False), (6, "camellia256", False)):
        key = bytes(generator.randrange(256) for _ in range(ciphers.KEY_BYTES[name]))
        expand(engine, name, decrypt, key, slot)
        sessions.append((slot, name, decrypt, ciphers.new(name, key)))
    expected = {}
    for _ in range(30):
        slot, name, decrypt, reference = generator.choice(sessions)
        block = bytes(generator.randrange(256) for _ in range(16))
        request = engine.submit_block(slot, isa.CIPHER_NUMBERS[name], decrypt, int.from_bytes(block, "big"))
        expected[id(request)] = reference.decrypt(block) if decrypt else reference.encrypt(block)
    engine.run()
    assert len(engine.responses) == len(expected)
    for response in engine.responses:
        assert response.data == int.from_bytes(expected[id(response.request)], "big")
    assert not engine.hazards


@pytest.mark.parametrize("decrypt", (False, True))
@pytest.mark.parametrize("name", CAMELLIA_CIPHERS)
def test_camellia_subkey_words(images, name, decrypt):
    engine = new_engine(images)
    key = bytes(range(100, 100 + ciphers.KEY_BYTES[name]))
    slot = 4
    expand(engine, name, decrypt, key, slot)
    subkeys = ciphers.camellia.expand_key(key)
    kw, k, ke = subkeys.kw, subkeys.k, subkeys.ke
    if decrypt:
        kw, k, ke = kw[2:] + kw[:2], k[::-1], ke[::-1]
    base, iterations = build.CAMELLIA_BLOCK[name]
    words = {base + 3: kw[0], base + 4: kw[1], base + 5 * (iterations - 1) + 3: kw[2],
             base + 5 * (iterations - 1) + 4: kw[3]}
    for number, value in enumerate(k):
        words[base + 5 * (number // 3) + number % 3] = value
    for number, value in enumerate(ke):
        words[base + 5 * (2 * (number // 2) + 1) + 3 + number % 2] = value
    for offset, value in words.items():
        assert engine.round_keys[32 * slot + offset] == value, f"{name} word {offset}"
    assert not engine.hazards


def test_key_schedule_words(images):
    engine = new_engine(images)
    key = bytes.fromhex("2b7e151628aed2a6abf7158809cf4f3c")
    expand(engine, "aes128", False, key)
    words = ciphers.aes.expand_key(key)
    assert engine.round_keys[20] == (words[40] << 32) | words[41]
    assert engine.round_keys[21] == (words[42] << 32) | words[43]
    key = bytes.fromhex("0123456789abcdeffedcba9876543210")
    expand(engine, "sm4", False, key, slot=1)
    round_keys = ciphers.sm4.expand_key(key)
    assert engine.round_keys[32 + 1] >> 32 == round_keys[0]
    assert engine.round_keys[32 + 16] & 0xFFFFFFFF == round_keys[31]


def test_operand_and_chain_extra(images):
    engine = new_engine(images)
    key = bytes(range(16))
    reference = ciphers.new("aes128", key)
    expand(engine, "aes128", False, key)
    block = bytes(range(16, 32))
    operand = 0x0F0E0D0C0B0A09080706050403020100
    engine.submit_block(0, 0, False, int.from_bytes(block, "big"), operand=operand, chain_extra=True)
    engine.run()
    raw = int.from_bytes(reference.encrypt(block), "big")
    assert [(r.data, r.chain_only) for r in engine.responses] == [(raw ^ operand, False), (raw, True)]
    assert engine.responses[1].cycle == engine.responses[0].cycle + 1


# Cycle figures

def test_aes128_single_block_latency(images):
    engine = new_engine(images)
    expand(engine, "aes128", False, bytes(16))
    engine.submit_block(0, 0, False, 0)
    engine.run()
    response = engine.responses[0]
    latency = response.cycle - response.request.start_cycle
    print(f"\nFIGURE aes128_single_block_cycles {latency}")
    assert latency <= 64


@pytest.mark.parametrize("decrypt", (False, True))
def test_aes128_interleaved_throughput(images, decrypt):
    engine = new_engine(images)
    generator = random.Random(11)
    keys = [bytes(generator.randrange(256) for _ in range(16)) for _ in range(2)]
    for slot, key in enumerate(keys):
        expand(engine, "aes128", decrypt, key, slot)
    blocks = [bytes(generator.randrange(256) for _ in range(16)) for _ in range(24)]
    for index, block in enumerate(blocks):
        engine.submit_block(index % 2, 0, decrypt, int.from_bytes(block, "big"))
    engine.run()
    for index, (response, block) in enumerate(zip(engine.responses, blocks)):
        reference = ciphers.new("aes128", keys[index % 2])
        expected = reference.decrypt(block) if decrypt else reference.encrypt(block)
        assert response.data.to_bytes(16, "big") == expected
    cycles = [response.cycle for response in engine.responses]
    average = (cycles[-1] - cycles[3]) / (len(cycles) - 4)
    in_flight = [response.cycle - response.request.start_cycle for response in engine.responses[4:]]
    direction = "decrypt" if decrypt else "encrypt"
    print(f"\nFIGURE aes128_{direction}_interleaved_cycles_per_block {average:.2f} "
          f"(each block {min(in_flight)} to {max(in_flight)} cycles)")
    assert average == 40


def test_key_expansion_cycles(images):
    print()
    for name in PROGRAM_CIPHERS:
        for decrypt in (False, True):
            engine = new_engine(images)
            key = bytes(range(ciphers.KEY_BYTES[name]))
            cycles = expand(engine, name, decrypt, key)
            direction = "decrypt" if decrypt else "encrypt"
            print(f"FIGURE {name}_{direction}_key_expansion_cycles {cycles}")
            assert cycles < 200


def test_block_latency_per_cipher(images):
    print()
    for name in PROGRAM_CIPHERS:
        for decrypt in (False, True):
            engine = new_engine(images)
            expand(engine, name, decrypt, bytes(range(ciphers.KEY_BYTES[name])))
            engine.submit_block(0, isa.CIPHER_NUMBERS[name], decrypt, 0)
            engine.submit_block(0, isa.CIPHER_NUMBERS[name], decrypt, 1)
            engine.submit_block(0, isa.CIPHER_NUMBERS[name], decrypt, 2)
            engine.run()
            first = engine.responses[0]
            pair = (engine.responses[2].cycle - engine.responses[1].cycle)
            direction = "decrypt" if decrypt else "encrypt"
            print(f"FIGURE {name}_{direction}_block_cycles {first.cycle - first.request.start_cycle} "
                  f"(next result {pair} cycles later with two in flight)")
