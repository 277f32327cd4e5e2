# Crypto tile port model

from typing import NamedTuple

from . import ciphers, modes

# ingress beat types
DATA = 0
KEY_LO = 1
KEY_HI = 2
CHAIN = 3
MODE = 4
UCODE = 5
PATTERN = 6

CONTEXT_TYPES = {KEY_LO: "key_lo", KEY_HI: "key_hi", CHAIN: "chain", MODE: "mode"}

MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1

# mode word bit of the 32-bit counter (release 1.1)
CTR32_BIT = 9


class Beat(NamedTuple):
    data: int
    session: int
    type: int
    last: int


def mode_word(cipher, mode, decrypt, ctr32=False):
    cipher_code = ciphers.CIPHERS.index(cipher) if isinstance(cipher, str) else cipher
    mode_code = modes.MODES.index(mode) if isinstance(mode, str) else mode
    return cipher_code | (mode_code << 4) | (int(bool(decrypt)) << 8) | (int(bool(ctr32)) << CTR32_BIT)


def decode_mode_word(word):
    cipher_code = word & 0x7
    mode_code = (word >> 4) & 0x7
    if cipher_code >= len(ciphers.CIPHERS):
        raise ValueError(f"mode word {word:#x} names reserved cipher {cipher_code}")
    if mode_code >= len(modes.MODES):
        raise ValueError(f"mode word {word:#x} names reserved mode {mode_code}")
    return ciphers.CIPHERS[cipher_code], modes.MODES[mode_code], bool((word >> 8) & 1)


def key_bytes(cipher, key_lo, key_hi):
    key = (key_hi << 128) | key_lo

    # take the key bits that the cipher uses
    if ciphers.KEY_BYTES[cipher] == 16:
        return key_lo.to_bytes(16, "big")
    if cipher == "tdes":
        return (key & ((1 << 192) - 1)).to_bytes(24, "big")
    return key.to_bytes(32, "big")


def key_words(cipher, key):
    if len(key) != ciphers.KEY_BYTES[cipher]:
        raise ValueError(f"{cipher} key must be {ciphers.KEY_BYTES[cipher]} bytes")
    value = int.from_bytes(key, "big")
    if len(key) == 16:
        return value, 0
    return value & MASK128, value >> 128


def context_beats(session, cipher, mode, decrypt, key, chain=None, ctr32=False):
    key_lo, key_hi = key_words(cipher, key)
    beats = [
        Beat(key_lo, session, KEY_LO, 0),
        Beat(key_hi, session, KEY_HI, 0),
        Beat(mode_word(cipher, mode, decrypt, ctr32), session, MODE, 0),
    ]

    # place the chaining value in the low end of the beat
    if chain is not None:
        if len(chain) != ciphers.BLOCK_BYTES[cipher]:
            raise ValueError(f"{cipher} chaining value must be {ciphers.BLOCK_BYTES[cipher]} bytes")
        beats.append(Beat(int.from_bytes(chain, "big"), session, CHAIN, 0))
    return beats


def data_beats(session, cipher, data, last=True):
    size = ciphers.BLOCK_BYTES[cipher]
    if len(data) % size:
        raise ValueError(f"data length {len(data)} is not a multiple of {size}")
    count = len(data) // size
    return [
        Beat(int.from_bytes(data[i * size:(i + 1) * size], "big"), session, DATA, int(last and i == count - 1))
        for i in range(count)
    ]


class Context:
    def __init__(self):
        self.key_lo = None
        self.key_hi = None
        self.chain = None
        self.mode = None
        self.cipher = None
        self.cipher_key = None


class Tile:
    def __init__(self):
        self.contexts = {}

    def context(self, session):
        return self.contexts.setdefault(session, Context())

    def push(self, beat):
        data, session, beat_type, last = beat
        if not 0 <= data <= MASK128:
            raise ValueError(f"beat data {data:#x} is wider than 128 bits")
        if not 0 <= session <= 0xFF:
            raise ValueError(f"session {session} is not an 8-bit value")
        if not 0 <= beat_type <= 0xF:
            raise ValueError(f"beat type {beat_type} is not a 4-bit value")
        if last not in (0, 1):
            raise ValueError(f"last bit {last} is not 0 or 1")

        # store a context write
        if beat_type in CONTEXT_TYPES:
            setattr(self.context(session), CONTEXT_TYPES[beat_type], data)
            return None

        # drop configuration beats and reserved types
        if beat_type != DATA:
            return None

        return Beat(self._block(session, data), session, 0, last)

    def _block(self, session, data):
        context = self.context(session)
        if context.mode is None:
            raise ValueError(f"session {session} has a data beat before its mode word")
        cipher_name, mode, decrypt = decode_mode_word(context.mode)

        # check that the beats the cipher needs were written
        needed = ["key_lo"]
        if ciphers.KEY_BYTES[cipher_name] > 16:
            needed.append("key_hi")
        if mode != "ecb":
            needed.append("chain")
        for field in needed:
            if getattr(context, field) is None:
                raise ValueError(f"session {session} has a {cipher_name} {mode} data beat before its {field}")

        # expand the key once for each key value
        key = key_bytes(cipher_name, context.key_lo, context.key_hi or 0)
        if context.cipher is None or context.cipher.name != cipher_name or context.cipher_key != key:
            context.cipher = ciphers.new(cipher_name, key)
            context.cipher_key = key

        # Step bits [31:0] of a CTR counter alone with ctr32
        counter_bits = 32 if mode == "ctr" and context.mode >> CTR32_BIT & 1 else None

        # A triple-DES block and its chaining value use bits [63:0] only
        size = context.cipher.block_size
        mask = MASK64 if size == 8 else MASK128
        chain = context.chain or 0
        block = (data & mask).to_bytes(size, "big")
        chain_block = (chain & mask).to_bytes(size, "big")
        output, new_chain = modes.step(context.cipher, mode, decrypt, chain_block, block, counter_bits)
        if mode != "ecb":
            context.chain = self._chain_upper(mode, decrypt, chain, data) & ~mask | int.from_bytes(new_chain, "big")
        return int.from_bytes(output, "big")

    @staticmethod
    def _chain_upper(mode, decrypt, chain, data):
        # Give bits [127:64] of the chaining value after a triple-DES block
        # CBC and CFB decryption keep the whole data beat, the engine's
        # results are zero there, and the CTR counter carries in [63:0] only.
        if mode in ("cbc", "cfb") and decrypt:
            return data
        if mode in ("cbc", "cfb", "ofb"):
            return 0
        return chain

    def run(self, beats):
        results = {}
        for beat in beats:
            result = self.push(beat)
            if result is not None:
                results.setdefault(result.session, []).append(result)
        return results


def expected_egress(beats):
    return Tile().run(beats)
