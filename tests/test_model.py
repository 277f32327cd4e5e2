# Reference model tests

import random
import re
from pathlib import Path

import pytest

from model import ciphers, modes
from model.ciphers import aes, camellia, des, sm4
from model.tile import (
    CHAIN,
    DATA,
    KEY_HI,
    KEY_LO,
    MODE,
    PATTERN,
    UCODE,
    Beat,
    Tile,
    context_beats,
    data_beats,
    mode_word,
)

CASES = Path(__file__).parent / "cases"

VECTOR_FILES = (
    "kat_aes.txt",
    "kat_sm4.txt",
    "kat_camellia.txt",
    "kat_tdes.txt",
    "kat_modes_aes128.txt",
)


def parse_vector(line):
    fields = line.split()
    if len(fields) != 7:
        raise ValueError(f"expected 7 fields, got {len(fields)}: {line!r}")
    cipher, mode, direction, key, iv, plaintext, ciphertext = fields
    if cipher not in ciphers.CIPHERS or mode not in modes.MODES or direction not in ("enc", "dec"):
        raise ValueError(f"unknown cipher, mode or direction: {line!r}")
    if (iv == "-") != (mode == "ecb"):
        raise ValueError(f"iv field does not fit mode {mode}: {line!r}")
    return (
        cipher,
        mode,
        direction,
        bytes.fromhex(key),
        b"" if iv == "-" else bytes.fromhex(iv),
        bytes.fromhex(plaintext),
        bytes.fromhex(ciphertext),
    )


def read_lines(name):
    lines = []
    for number, line in enumerate((CASES / name).read_text().splitlines(), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            lines.append((f"{name}:{number}", line))
    if not lines:
        raise ValueError(f"{name} holds no vectors")
    return lines


def load_vectors():
    return [(where, parse_vector(line)) for name in VECTOR_FILES for where, line in read_lines(name)]


VECTORS = load_vectors()


def vector_holds(vector):
    cipher, mode, direction, key, iv, plaintext, ciphertext = vector
    engine = ciphers.new(cipher, key)
    if direction == "enc":
        return modes.encrypt(engine, mode, iv, plaintext) == ciphertext
    return modes.decrypt(engine, mode, iv, ciphertext) == plaintext


def flip_bit(data, bit):
    changed = bytearray(data)
    changed[bit // 8] ^= 0x80 >> (bit % 8)
    return bytes(changed)


# known-answer vectors

def test_vector_count():
    ciphers_seen = {vector[0] for _, vector in VECTORS}
    modes_seen = {(vector[1], vector[2]) for _, vector in VECTORS}
    assert ciphers_seen == set(ciphers.CIPHERS)
    assert modes_seen == {(mode, direction) for mode in modes.MODES for direction in ("enc", "dec")}


@pytest.mark.parametrize("where, vector", VECTORS, ids=[where for where, _ in VECTORS])
def test_known_answer(where, vector):
    assert vector_holds(vector), where


@pytest.mark.parametrize("where, vector", VECTORS, ids=[where for where, _ in VECTORS])
def test_known_answer_rejects_changed_vector(where, vector):
    cipher, mode, direction, key, iv, plaintext, ciphertext = vector
    bit = random.Random(where).randrange(8 * len(ciphertext))
    assert not vector_holds((cipher, mode, direction, key, iv, plaintext, flip_bit(ciphertext, bit)))
    assert not vector_holds((cipher, mode, direction, key, iv, flip_bit(plaintext, bit), ciphertext))


def test_parser_rejects_bad_lines():
    good = "aes128 ecb enc 000102030405060708090a0b0c0d0e0f - 00112233445566778899aabbccddeeff 69c4e0d86a7b0430d8cdb78070b4c55a"
    parse_vector(good)
    for bad in (
        good.replace("ecb enc", "ecb"),
        good.replace("aes128", "aes192"),
        good.replace(" - ", " 00 "),
        good.replace("69c4", "69cx"),
    ):
        with pytest.raises(ValueError):
            parse_vector(bad)


def schedule_words(cipher, key):
    if cipher in ("aes128", "aes256"):
        return aes.expand_key(key)
    if cipher == "sm4":
        return sm4.expand_key(key)
    raise ValueError(f"no word schedule for {cipher}")


def test_key_schedule_words():
    lines = read_lines("kat_key_schedule.txt")
    for where, line in lines:
        cipher, key, first, *words = line.split()
        expected = [int(word, 16) for word in words]
        schedule = schedule_words(cipher, bytes.fromhex(key))
        assert schedule[int(first):int(first) + len(expected)] == expected, where
    assert len(lines) == 4


# building blocks

def test_sbox_tables():
    assert sorted(aes.SBOX) == list(range(256))
    assert all(aes.INV_SBOX[aes.SBOX[x]] == x for x in range(256))
    assert (aes.SBOX[0x00], aes.SBOX[0x53]) == (0x63, 0xED)
    assert sorted(sm4.SBOX) == list(range(256))
    assert sorted(camellia.SBOX1) == list(range(256))
    for function in (camellia.s2, camellia.s3, camellia.s4):
        assert sorted(function(x) for x in range(256)) == list(range(256))
    for box in des.SBOXES:
        assert all(sorted(row) == list(range(16)) for row in box)


def test_gf_multiply():
    assert aes.xtime(0x57) == 0xAE
    assert aes.xtime(0x80) == 0x1B
    assert aes.gmul(0x57, 0x83) == 0xC1
    assert aes.gmul(0x57, 0x13) == 0xFE


def test_des_tables():
    assert all(des.FP[des.IP[i] - 1] == i + 1 for i in range(64))
    assert sorted(des.P) == list(range(1, 33))
    assert len(set(des.PC1)) == 56 and len(set(des.PC2)) == 48
    assert sum(des.SHIFTS) == 28


def test_subkey_counts():
    key = bytes(range(32))
    assert len(sm4.expand_key(key[:16])) == 32
    assert [len(part) for part in camellia.expand_key(key[:16])] == [4, 18, 4]
    assert [len(part) for part in camellia.expand_key(key)] == [4, 24, 6]
    subkeys = des.expand_key(bytes.fromhex("133457799bbcdff1"))
    assert len(subkeys) == 16 and all(subkey < (1 << 48) for subkey in subkeys)

    # compare K1 and K16 with The DES Algorithm Illustrated
    assert (subkeys[0], subkeys[15]) == (0x1B02EFFC7072, 0xCB3D8B0E17F5)


# round trips

ROUND_TRIP = [(cipher, mode) for cipher in ciphers.CIPHERS for mode in modes.MODES]


@pytest.mark.parametrize("cipher, mode", ROUND_TRIP)
def test_round_trip(cipher, mode):
    generator = random.Random(f"{cipher}-{mode}")
    size = ciphers.BLOCK_BYTES[cipher]
    key = generator.randbytes(ciphers.KEY_BYTES[cipher])
    chain = b"" if mode == "ecb" else generator.randbytes(size)
    data = generator.randbytes(4 * size)
    engine = ciphers.new(cipher, key)

    # encrypt then decrypt, and decrypt then encrypt
    ciphertext = modes.encrypt(engine, mode, chain, data)
    assert ciphertext != data
    assert modes.decrypt(engine, mode, chain, ciphertext) == data
    assert modes.encrypt(engine, mode, chain, modes.decrypt(engine, mode, chain, data)) == data

    # split the stream and carry the chaining value across
    first, middle = modes.process(engine, mode, False, chain, data[:size])
    rest, _ = modes.process(engine, mode, False, middle, data[size:])
    assert first + rest == ciphertext


@pytest.mark.parametrize("cipher", ["aes128", "tdes"])
def test_counter_wraps(cipher):
    size = ciphers.BLOCK_BYTES[cipher]
    engine = ciphers.new(cipher, bytes(ciphers.KEY_BYTES[cipher]))
    _, chain = modes.process(engine, "ctr", False, b"\xff" * size, bytes(2 * size))
    assert chain == (1).to_bytes(size, "big")


def test_stream_modes_use_forward_cipher():
    engine = ciphers.new("aes128", bytes(range(16)))
    chain = bytes(16)
    keystream = engine.encrypt(chain)
    for mode in ("cfb", "ofb", "ctr"):
        assert modes.step(engine, mode, True, chain, bytes(16))[0] == keystream
    assert modes.step(engine, "ofb", False, chain, bytes(range(16)))[1] == keystream
    assert modes.step(engine, "cfb", True, chain, bytes(range(16)))[1] == bytes(range(16))


def test_wrong_sizes_raise():
    with pytest.raises(ValueError):
        ciphers.new("aes128", bytes(24))
    engine = ciphers.new("tdes", bytes(24))
    with pytest.raises(ValueError):
        modes.encrypt(engine, "cbc", bytes(8), bytes(12))
    with pytest.raises(ValueError):
        modes.encrypt(engine, "cbc", bytes(16), bytes(8))


# tile model

SP800_38A_KEY = bytes.fromhex("2b7e151628aed2a6abf7158809cf4f3c")
SP800_38A_IV = bytes.fromhex("000102030405060708090a0b0c0d0e0f")
SP800_38A_PLAINTEXT = bytes.fromhex(
    "6bc1bee22e409f96e93d7e117393172aae2d8a571e03ac9c9eb76fac45af8e51"
    "30c81c46a35ce411e5fbc1191a0a52eff69f2445df4f9b17ad2b417be66c3710"
)
SP800_38A_CBC = bytes.fromhex(
    "7649abac8119b246cee98e9b12e9197d5086cb9b507219ee95db113a917678b2"
    "73bed6b8e3c1743b7116e69e222295163ff1caa1681fac09120eca307586e1a7"
)


def block_int(data):
    return int.from_bytes(data, "big")


def test_tile_cbc_vector():
    beats = [
        Beat(block_int(SP800_38A_KEY), 9, KEY_LO, 0),
        Beat(block_int(SP800_38A_IV), 9, CHAIN, 0),
        Beat(0x010, 9, MODE, 0),
    ]
    beats += data_beats(9, "aes128", SP800_38A_PLAINTEXT)
    results = Tile().run(beats)
    assert list(results) == [9]
    assert [beat.data for beat in results[9]] == [block_int(SP800_38A_CBC[i:i + 16]) for i in range(0, 64, 16)]
    assert [beat.last for beat in results[9]] == [0, 0, 0, 1]
    assert all(beat.type == 0 and beat.session == 9 for beat in results[9])


def test_tile_wide_key_layout():
    plaintext = block_int(bytes.fromhex("0123456789abcdeffedcba9876543210"))

    # AES-256 and Camellia-256 take their first 16 key bytes from KEY_HI
    aes_key = bytes(range(32))
    camellia_key = bytes.fromhex("0123456789abcdeffedcba987654321000112233445566778899aabbccddeeff")
    tdes_key = bytes.fromhex("0123456789abcdef23456789abcdef01456789abcdef0123")
    beats = [
        Beat(block_int(aes_key[16:]), 1, KEY_LO, 0),
        Beat(block_int(aes_key[:16]), 1, KEY_HI, 0),
        Beat(mode_word("aes256", "ecb", False), 1, MODE, 0),
        Beat(block_int(bytes.fromhex("00112233445566778899aabbccddeeff")), 1, DATA, 1),
        Beat(block_int(camellia_key[16:]), 2, KEY_LO, 0),
        Beat(block_int(camellia_key[:16]), 2, KEY_HI, 0),
        Beat(0x004, 2, MODE, 0),
        Beat(plaintext, 2, DATA, 1),
    ]

    # triple DES takes K1 from KEY_HI [63:0] and K2, K3 from KEY_LO
    beats += [
        Beat(block_int(tdes_key[8:]), 3, KEY_LO, 0),
        Beat(block_int(b"\xaa" * 8 + tdes_key[:8]), 3, KEY_HI, 0),
        Beat(0x005, 3, MODE, 0),
        Beat(block_int(b"The qufc"), 3, DATA, 0),
        Beat(block_int(b"k brown "), 3, DATA, 1),
    ]
    results = Tile().run(beats)
    assert results[1][0].data == 0x8EA2B7CA516745BFEAFC49904B496089
    assert results[2][0].data == 0x9ACC237DFF16D76C20EF7C919E3A7509
    assert [beat.data for beat in results[3]] == [0xA826FD8CE53B855F, 0xCCE21C8112256FE6]


def test_tile_interleaved_sessions():
    generator = random.Random("interleave")
    streams = {}
    setup = []
    for session, cipher, mode, decrypt in (
        (0, "aes128", "cbc", False),
        (17, "sm4", "ctr", False),
        (42, "camellia256", "cfb", True),
        (200, "aes256", "ofb", False),
        (255, "camellia128", "cbc", True),
        (3, "tdes", "ecb", True),
    ):
        size = ciphers.BLOCK_BYTES[cipher]
        key = generator.randbytes(ciphers.KEY_BYTES[cipher])
        chain = None if mode == "ecb" else generator.randbytes(size)
        data = generator.randbytes(5 * size)
        setup += context_beats(session, cipher, mode, decrypt, key, chain)
        expected, _ = modes.process(ciphers.new(cipher, key), mode, decrypt, chain or b"", data)
        streams[session] = (data_beats(session, cipher, data), expected, size)

    # deal the data beats out in a random interleave with configuration beats
    pending = {session: list(stream[0]) for session, stream in streams.items()}
    beats = list(setup)
    while any(pending.values()):
        session = generator.choice([s for s, queue in pending.items() if queue])
        beats.append(pending[session].pop(0))
        if generator.random() < 0.2:
            beats.append(Beat(generator.getrandbits(128), generator.randrange(256), generator.choice([UCODE, PATTERN, 7, 15]), 0))

    results = Tile().run(beats)
    assert sorted(results) == sorted(streams)
    for session, (_, expected, size) in streams.items():
        blocks = [block_int(expected[i:i + size]) for i in range(0, len(expected), size)]
        assert [beat.data for beat in results[session]] == blocks, session
        assert [beat.last for beat in results[session]] == [0, 0, 0, 0, 1]


def test_tile_context_rewrite_between_blocks():
    generator = random.Random("rewrite")
    first_key = generator.randbytes(16)
    second_key = generator.randbytes(32)
    first_counter = b"\xff" * 16
    second_iv = generator.randbytes(16)
    data = generator.randbytes(64)

    # CTR with one key, then a new key, mode and IV for the same session
    beats = context_beats(5, "aes128", "ctr", False, first_key, first_counter)
    beats += data_beats(5, "aes128", data[:32], last=False)
    beats += context_beats(5, "aes256", "cbc", False, second_key, second_iv)
    beats += data_beats(5, "aes256", data[32:])

    first, counter = modes.process(ciphers.new("aes128", first_key), "ctr", False, first_counter, data[:32])
    second, _ = modes.process(ciphers.new("aes256", second_key), "cbc", False, second_iv, data[32:])
    expected = first + second
    assert counter == (1).to_bytes(16, "big")
    results = Tile().run(beats)
    assert [beat.data for beat in results[5]] == [block_int(expected[i:i + 16]) for i in range(0, 64, 16)]

    # a CHAIN beat alone restarts the counter and keeps the key
    tile = Tile()
    tile.run(context_beats(6, "sm4", "ctr", False, first_key, bytes(16)))
    one = tile.push(Beat(0, 6, DATA, 0)).data
    tile.push(Beat(0, 6, CHAIN, 0))
    assert tile.push(Beat(0, 6, DATA, 1)).data == one


def test_tile_tdes_cbc():
    key = bytes.fromhex("0123456789abcdef23456789abcdef01456789abcdef0123")
    iv = bytes.fromhex("1234567890abcdef")
    data = b"The qufck brown fox jump"
    engine = ciphers.new("tdes", key)
    expected_encrypt, _ = modes.process(engine, "cbc", False, iv, data)

    # check the first block against the cipher directly
    first = des.tdes_encrypt_block(des.tdes_expand_key(key), modes.xor_bytes(data[:8], iv))
    assert expected_encrypt[:8] == first

    beats = context_beats(77, "tdes", "cbc", False, key, iv) + data_beats(77, "tdes", data)
    beats += context_beats(78, "tdes", "cbc", True, key, iv) + data_beats(78, "tdes", expected_encrypt)
    results = Tile().run(beats)
    assert [beat.data for beat in results[77]] == [block_int(expected_encrypt[i:i + 8]) for i in range(0, 24, 8)]
    assert [beat.data for beat in results[78]] == [block_int(data[i:i + 8]) for i in range(0, 24, 8)]
    assert all(beat.data >> 64 == 0 for beat in results[77] + results[78])


def test_tile_tdes_counter_low_half():
    key = bytes(range(24))
    tile = Tile()
    tile.run(context_beats(4, "tdes", "ctr", False, key))
    tile.push(Beat((0x5A << 64) | 0xFFFFFFFFFFFFFFFF, 4, CHAIN, 0))
    tile.push(Beat(0, 4, DATA, 0))
    assert tile.context(4).chain == 0x5A << 64
    second = tile.push(Beat(0, 4, DATA, 1)).data
    assert second == block_int(ciphers.new("tdes", key).encrypt(bytes(8)))


def test_tile_chain_values():
    key = bytes(range(16))
    iv = bytes(range(16, 32))
    block = bytes(range(32, 48))
    engine = ciphers.new("aes128", key)
    expectations = (
        ("cbc", False, None),
        ("cbc", True, block),
        ("cfb", True, block),
        ("ofb", False, engine.encrypt(iv)),
        ("ctr", True, modes.increment(iv)),
    )
    for mode, decrypt, chain in expectations:
        tile = Tile()
        tile.run(context_beats(8, "aes128", mode, decrypt, key, iv))
        output = tile.push(Beat(block_int(block), 8, DATA, 1)).data
        assert tile.context(8).chain == block_int(chain if chain is not None else output.to_bytes(16, "big")), mode


def test_tile_ignores_configuration_beats():
    tile = Tile()
    beats = [Beat(i, i, beat_type, i & 1) for i, beat_type in enumerate([UCODE, PATTERN] + list(range(7, 16)))]
    assert tile.run(beats) == {}
    assert tile.contexts == {}


def test_tile_rejects_incomplete_context():
    tile = Tile()
    with pytest.raises(ValueError):
        tile.push(Beat(0, 1, DATA, 1))
    tile.push(Beat(0x014, 1, MODE, 0))
    tile.push(Beat(0, 1, KEY_LO, 0))
    with pytest.raises(ValueError):
        tile.push(Beat(0, 1, DATA, 1))
    tile.push(Beat(0x006, 2, MODE, 0))
    with pytest.raises(ValueError):
        tile.push(Beat(0, 2, DATA, 1))
    with pytest.raises(ValueError):
        tile.push(Beat(1 << 128, 1, DATA, 1))


# Chaining value bits [127:64] after a triple-DES block, as the specification's table gives them
SPECIFICATION = Path(__file__).resolve().parent.parent / "doc" / "spec.rst"
CHAIN_UPPER_TABLE = ".. list-table:: Chaining value bits [127:64] after a triple-DES block"
MODE_CELLS = {
    "ECB": ("ecb", None),
    "CBC encryption": ("cbc", False),
    "CBC decryption": ("cbc", True),
    "CFB encryption": ("cfb", False),
    "CFB decryption": ("cfb", True),
    "OFB": ("ofb", None),
    "CTR": ("ctr", None),
}


def chain_upper_rows():
    """Return {(mode, decrypt): rule} from the specification's table."""
    text = SPECIFICATION.read_text()
    table = text[text.index(CHAIN_UPPER_TABLE):].split("\n\n", 2)[1]
    cells = re.findall(r"^   \* - (.+)\n     - (.+)$", table, re.MULTILINE)
    rules = {}
    for modes_cell, rule in cells[1:]:
        for name in modes_cell.split(", "):
            mode, decrypt = MODE_CELLS[name]
            for direction in (False, True) if decrypt is None else (decrypt,):
                rules[(mode, direction)] = rule
    return rules


def test_specification_gives_the_tdes_chain_upper_half_of_every_mode():
    rules = chain_upper_rows()
    assert sorted(rules) == sorted((mode, decrypt) for mode in modes.MODES for decrypt in (False, True))
    assert set(rules.values()) == {"unchanged", "zero", "bits [127:64] of the block's ``DATA`` beat"}


@pytest.mark.parametrize("mode", modes.MODES)
@pytest.mark.parametrize("decrypt", [False, True])
def test_tile_tdes_chain_upper_half_follows_the_specification(mode, decrypt):
    rule = chain_upper_rows()[(mode, decrypt)]
    key = bytes(range(24))
    old_upper = 0x0123456789ABCDEF
    data_upper = 0xFEDCBA9876543210
    tile = Tile()
    tile.run(context_beats(9, "tdes", mode, decrypt, key, bytes(range(8, 16))))
    tile.push(Beat(old_upper << 64 | tile.context(9).chain, 9, CHAIN, 0))
    result = tile.push(Beat(data_upper << 64 | 0x0011223344556677, 9, DATA, 1))
    assert result.data >> 64 == 0
    expected = {"unchanged": old_upper, "zero": 0}.get(rule, data_upper)
    assert tile.context(9).chain >> 64 == expected


# 32-bit counter (release 1.1)

RFC3686_KEY = bytes.fromhex("7e24067817fae0d743d6ce1f32539163")
RFC3686_COUNTER_BLOCK = bytes.fromhex("006cb6dbc0543b59da48d90b00000001")
RFC3686_CIPHERTEXT = bytes.fromhex("5104a106168a72d9790d41ee8edad388eb2e1efc46da57c8fce630df9141be28")


def counter_after(counter, cipher, ctr32):
    """Step a counter block by the specification's table, written out bit by bit."""
    if ctr32:
        return counter & ~0xFFFFFFFF | (counter + 1) & 0xFFFFFFFF
    if cipher == "tdes":
        return counter & ~((1 << 64) - 1) | (counter + 1) & ((1 << 64) - 1)
    return (counter + 1) & ((1 << 128) - 1)


def test_increment_low_word():
    counter = bytes.fromhex("0123456789abcdef01234567ffffffff")
    assert modes.increment(counter, 32) == bytes.fromhex("0123456789abcdef0123456700000000")
    assert modes.increment(counter) == bytes.fromhex("0123456789abcdef0123456800000000")
    assert modes.increment(b"\xff" * 16, 32) == b"\xff" * 12 + bytes(4)
    assert modes.increment(bytes.fromhex("89abcdefffffffff"), 32) == bytes.fromhex("89abcdef00000000")
    assert modes.increment(bytes.fromhex("89abcdefffffffff")) == bytes.fromhex("89abcdf000000000")
    assert modes.increment(bytes.fromhex("89abcdef7ffffffe"), 32) == bytes.fromhex("89abcdef7fffffff")


def test_mode_word_ctr32_bit():
    assert mode_word("aes128", "ctr", False, ctr32=True) == 0x240
    assert mode_word("tdes", "ctr", True, ctr32=True) == 0x345
    assert mode_word("aes128", "ctr", False) == 0x040


def test_tile_ctr32_known_answer():
    # IPsec's AES-CTR counter block: nonce, IV, then a 32-bit block counter
    tile = Tile()
    tile.run(context_beats(12, "aes128", "ctr", False, RFC3686_KEY, RFC3686_COUNTER_BLOCK, ctr32=True))
    results = tile.run(data_beats(12, "aes128", bytes(range(32))))
    assert [beat.data for beat in results[12]] == [block_int(RFC3686_CIPHERTEXT[:16]), block_int(RFC3686_CIPHERTEXT[16:])]
    assert tile.context(12).chain == block_int(RFC3686_COUNTER_BLOCK) + 2


@pytest.mark.parametrize("cipher", ciphers.CIPHERS)
@pytest.mark.parametrize("ctr32", [False, True])
@pytest.mark.parametrize("decrypt", [False, True])
def test_tile_ctr32_low_word_wraps(cipher, ctr32, decrypt):
    generator = random.Random(f"ctr32-{cipher}-{ctr32}-{decrypt}")
    key = generator.randbytes(ciphers.KEY_BYTES[cipher])
    size = ciphers.BLOCK_BYTES[cipher]
    engine = ciphers.new(cipher, key)
    upper = 0x0123456789ABCDEF_FEDCBA98_00000000 if size == 16 else 0x01234567_00000000
    counter = upper | 0xFFFFFFFE

    # Give a triple-DES session bits [127:64] that no step may change
    tile = Tile()
    tile.run(context_beats(30, cipher, "ctr", decrypt, key, counter.to_bytes(size, "big"), ctr32=ctr32))
    if cipher == "tdes":
        counter |= 0x5A5A5A5A_A5A5A5A5 << 64
        tile.push(Beat(counter, 30, CHAIN, 0))

    # Cross the wrap of bits [31:0] with blocks of zeros, whose results are the keystream
    mask = (1 << (8 * size)) - 1
    for index in range(4):
        result = tile.push(Beat(0, 30, DATA, int(index == 3)))
        assert result.data == block_int(engine.encrypt((counter & mask).to_bytes(size, "big"))), index
        counter = counter_after(counter, cipher, ctr32)
        assert tile.context(30).chain == counter, index

    # Check that the wrap carried into bit 32 only without ctr32
    assert counter & 0xFFFFFFFF == 0x2
    assert counter >> 32 & 0xFFFFFFFF == (upper >> 32 & 0xFFFFFFFF) + (0 if ctr32 else 1)


@pytest.mark.parametrize("cipher", ["aes128", "tdes"])
def test_tile_ctr32_mode_write_between_blocks(cipher):
    key = bytes(range(ciphers.KEY_BYTES[cipher]))
    size = ciphers.BLOCK_BYTES[cipher]
    engine = ciphers.new(cipher, key)
    mask = (1 << (8 * size)) - 1
    start = (0x0011223344556677_8899AABB if size == 16 else 0x8899AABB) << 32 | 0xFFFFFFFF
    tile = Tile()

    def block(counter):
        assert tile.push(Beat(0, 31, DATA, 0)).data == block_int(engine.encrypt((counter & mask).to_bytes(size, "big")))

    # A block without ctr32 carries into bit 32, and a later MODE write keeps the carry
    tile.run(context_beats(31, cipher, "ctr", False, key, start.to_bytes(size, "big")))
    block(start)
    carried = start + 1
    assert tile.context(31).chain == carried
    tile.push(Beat(mode_word(cipher, "ctr", False, ctr32=True), 31, MODE, 0))
    assert tile.context(31).chain == carried
    block(carried)
    block(carried + 1)
    assert tile.context(31).chain == carried + 2

    # A block with ctr32 wraps bits [31:0] alone, and clearing ctr32 continues from there
    tile.push(Beat(start, 31, CHAIN, 0))
    block(start)
    wrapped = start & ~0xFFFFFFFF
    assert tile.context(31).chain == wrapped
    tile.push(Beat(mode_word(cipher, "ctr", False), 31, MODE, 0))
    assert tile.context(31).chain == wrapped
    block(wrapped)
    assert tile.context(31).chain == wrapped + 1


@pytest.mark.parametrize("mode, decrypt", [(mode, decrypt) for mode in modes.MODES[:4] for decrypt in (False, True)])
def test_tile_ctr32_ignored_in_other_modes(mode, decrypt):
    generator = random.Random(f"ctr32-other-{mode}-{decrypt}")
    key = generator.randbytes(16)
    chain = b"\xff" * 16
    data = generator.randbytes(48)
    plain = Tile()
    flagged = Tile()
    plain.run(context_beats(40, "aes128", mode, decrypt, key, chain))
    flagged.run(context_beats(40, "aes128", mode, decrypt, key, chain, ctr32=True))
    assert plain.run(data_beats(40, "aes128", data)) == flagged.run(data_beats(40, "aes128", data))
    assert plain.context(40).chain == flagged.context(40).chain
