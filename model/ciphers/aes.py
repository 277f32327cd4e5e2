# AES block cipher

POLYNOMIAL = 0x11B


def xtime(a):
    a <<= 1
    if a & 0x100:
        a ^= POLYNOMIAL
    return a


def gmul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = xtime(a)
        b >>= 1
    return product


def _rotate_byte(value, amount):
    return ((value << amount) | (value >> (8 - amount))) & 0xFF


def _build_sbox():
    sbox = [0] * 256
    for x in range(256):

        # invert in GF(2^8), zero maps to zero
        inverse = 0
        if x:
            inverse = 1
            for _ in range(254):
                inverse = gmul(inverse, x)

        # apply the affine map
        value = inverse
        for amount in range(1, 5):
            value ^= _rotate_byte(inverse, amount)
        sbox[x] = value ^ 0x63
    return tuple(sbox)


SBOX = _build_sbox()
INV_SBOX = tuple(SBOX.index(x) for x in range(256))

# multiplication tables for MixColumns
_MUL = {factor: tuple(gmul(x, factor) for x in range(256)) for factor in (2, 3, 9, 11, 13, 14)}

ROUND_CONSTANTS = (0x01, 0x02, 0x04, 0x08, 0x10, 0x20, 0x40, 0x80, 0x1B, 0x36)


def sub_word(word):
    return (
        (SBOX[word >> 24] << 24)
        | (SBOX[(word >> 16) & 0xFF] << 16)
        | (SBOX[(word >> 8) & 0xFF] << 8)
        | SBOX[word & 0xFF]
    )


def rot_word(word):
    return ((word << 8) | (word >> 24)) & 0xFFFFFFFF


def expand_key(key):
    if len(key) not in (16, 32):
        raise ValueError("AES key must be 16 or 32 bytes")
    key_words = len(key) // 4
    rounds = key_words + 6
    words = [int.from_bytes(key[4 * i:4 * i + 4], "big") for i in range(key_words)]

    # derive the remaining words
    for i in range(key_words, 4 * (rounds + 1)):
        temp = words[i - 1]
        if i % key_words == 0:
            temp = sub_word(rot_word(temp)) ^ (ROUND_CONSTANTS[i // key_words - 1] << 24)
        elif key_words > 6 and i % key_words == 4:
            temp = sub_word(temp)
        words.append(words[i - key_words] ^ temp)
    return words


def _add_round_key(state, words, round_number):
    for column in range(4):
        word = words[4 * round_number + column]
        for row in range(4):
            state[4 * column + row] ^= (word >> (24 - 8 * row)) & 0xFF


def _shift_rows(state):
    return [state[row + 4 * ((column + row) % 4)] for column in range(4) for row in range(4)]


def _inv_shift_rows(state):
    return [state[row + 4 * ((column - row) % 4)] for column in range(4) for row in range(4)]


def _mix_columns(state):
    mul2 = _MUL[2]
    mul3 = _MUL[3]
    result = []
    for column in range(4):
        a0, a1, a2, a3 = state[4 * column:4 * column + 4]
        result += [
            mul2[a0] ^ mul3[a1] ^ a2 ^ a3,
            a0 ^ mul2[a1] ^ mul3[a2] ^ a3,
            a0 ^ a1 ^ mul2[a2] ^ mul3[a3],
            mul3[a0] ^ a1 ^ a2 ^ mul2[a3],
        ]
    return result


def _inv_mix_columns(state):
    mul9 = _MUL[9]
    mul11 = _MUL[11]
    mul13 = _MUL[13]
    mul14 = _MUL[14]
    result = []
    for column in range(4):
        a0, a1, a2, a3 = state[4 * column:4 * column + 4]
        result += [
            mul14[a0] ^ mul11[a1] ^ mul13[a2] ^ mul9[a3],
            mul9[a0] ^ mul14[a1] ^ mul11[a2] ^ mul13[a3],
            mul13[a0] ^ mul9[a1] ^ mul14[a2] ^ mul11[a3],
            mul11[a0] ^ mul13[a1] ^ mul9[a2] ^ mul14[a3],
        ]
    return result


def encrypt_block(words, block):
    if len(block) != 16:
        raise ValueError("AES block must be 16 bytes")
    rounds = len(words) // 4 - 1
    state = list(block)
    _add_round_key(state, words, 0)

    # run the full rounds
    for round_number in range(1, rounds):
        state = [SBOX[x] for x in state]
        state = _shift_rows(state)
        state = _mix_columns(state)
        _add_round_key(state, words, round_number)

    # finish without MixColumns
    state = [SBOX[x] for x in state]
    state = _shift_rows(state)
    _add_round_key(state, words, rounds)
    return bytes(state)


def decrypt_block(words, block):
    if len(block) != 16:
        raise ValueError("AES block must be 16 bytes")
    rounds = len(words) // 4 - 1
    state = list(block)
    _add_round_key(state, words, rounds)

    # undo the full rounds
    for round_number in range(rounds - 1, 0, -1):
        state = _inv_shift_rows(state)
        state = [INV_SBOX[x] for x in state]
        _add_round_key(state, words, round_number)
        state = _inv_mix_columns(state)

    # undo the first round
    state = _inv_shift_rows(state)
    state = [INV_SBOX[x] for x in state]
    _add_round_key(state, words, 0)
    return bytes(state)
