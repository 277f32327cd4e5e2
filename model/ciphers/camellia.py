# Camellia block cipher

from typing import NamedTuple

SBOX1 = (
    112, 130, 44, 236, 179, 39, 192, 229, 228, 133, 87, 53, 234, 12, 174, 65,
    35, 239, 107, 147, 69, 25, 165, 33, 237, 14, 79, 78, 29, 101, 146, 189,
    134, 184, 175, 143, 124, 235, 31, 206, 62, 48, 220, 95, 94, 197, 11, 26,
    166, 225, 57, 202, 213, 71, 93, 61, 217, 1, 90, 214, 81, 86, 108, 77,
    139, 13, 154, 102, 251, 204, 176, 45, 116, 18, 43, 32, 240, 177, 132, 153,
    223, 76, 203, 194, 52, 126, 118, 5, 109, 183, 169, 49, 209, 23, 4, 215,
    20, 88, 58, 97, 222, 27, 17, 28, 50, 15, 156, 22, 83, 24, 242, 34,
    254, 68, 207, 178, 195, 181, 122, 145, 36, 8, 232, 168, 96, 252, 105, 80,
    170, 208, 160, 125, 161, 137, 98, 151, 84, 91, 30, 149, 224, 255, 100, 210,
    16, 196, 0, 72, 163, 247, 117, 219, 138, 3, 230, 218, 9, 63, 221, 148,
    135, 92, 131, 2, 205, 74, 144, 51, 115, 103, 246, 243, 157, 127, 191, 226,
    82, 155, 216, 38, 200, 55, 198, 59, 129, 150, 111, 75, 19, 190, 99, 46,
    233, 121, 167, 140, 159, 110, 188, 142, 41, 245, 249, 182, 47, 253, 180, 89,
    120, 152, 6, 106, 231, 70, 113, 186, 212, 37, 171, 66, 136, 162, 141, 250,
    114, 7, 185, 85, 248, 238, 172, 10, 54, 73, 42, 104, 60, 56, 241, 164,
    64, 40, 211, 123, 187, 201, 67, 193, 21, 227, 173, 244, 119, 199, 128, 158,
)

SIGMA = (
    0xA09E667F3BCC908B,
    0xB67AE8584CAA73B2,
    0xC6EF372FE94F82BE,
    0x54FF53A5F1D36F1C,
    0x10E527FADE682D1D,
    0xB05688C2B3E6C1FD,
)

MASK32 = 0xFFFFFFFF
MASK64 = 0xFFFFFFFFFFFFFFFF
MASK128 = (1 << 128) - 1


class Subkeys(NamedTuple):
    kw: tuple
    k: tuple
    ke: tuple


def _rotl8(value, amount):
    return ((value << amount) | (value >> (8 - amount))) & 0xFF


def s1(x):
    return SBOX1[x]


def s2(x):
    return _rotl8(SBOX1[x], 1)


def s3(x):
    return _rotl8(SBOX1[x], 7)


def s4(x):
    return SBOX1[_rotl8(x, 1)]


_SBOX2 = tuple(s2(x) for x in range(256))
_SBOX3 = tuple(s3(x) for x in range(256))
_SBOX4 = tuple(s4(x) for x in range(256))


def f_function(data, subkey):
    x = data ^ subkey
    t1 = SBOX1[x >> 56]
    t2 = _SBOX2[(x >> 48) & 0xFF]
    t3 = _SBOX3[(x >> 40) & 0xFF]
    t4 = _SBOX4[(x >> 32) & 0xFF]
    t5 = _SBOX2[(x >> 24) & 0xFF]
    t6 = _SBOX3[(x >> 16) & 0xFF]
    t7 = _SBOX4[(x >> 8) & 0xFF]
    t8 = SBOX1[x & 0xFF]

    # apply the P function
    y1 = t1 ^ t3 ^ t4 ^ t6 ^ t7 ^ t8
    y2 = t1 ^ t2 ^ t4 ^ t5 ^ t7 ^ t8
    y3 = t1 ^ t2 ^ t3 ^ t5 ^ t6 ^ t8
    y4 = t2 ^ t3 ^ t4 ^ t5 ^ t6 ^ t7
    y5 = t1 ^ t2 ^ t6 ^ t7 ^ t8
    y6 = t2 ^ t3 ^ t5 ^ t7 ^ t8
    y7 = t3 ^ t4 ^ t5 ^ t6 ^ t8
    y8 = t1 ^ t4 ^ t5 ^ t6 ^ t7
    return int.from_bytes(bytes((y1, y2, y3, y4, y5, y6, y7, y8)), "big")


def _rotl32(value, amount):
    return ((value << amount) | (value >> (32 - amount))) & MASK32


def fl(data, subkey):
    x1 = data >> 32
    x2 = data & MASK32
    k1 = subkey >> 32
    k2 = subkey & MASK32
    x2 ^= _rotl32(x1 & k1, 1)
    x1 ^= x2 | k2
    return (x1 << 32) | x2


def fl_inverse(data, subkey):
    y1 = data >> 32
    y2 = data & MASK32
    k1 = subkey >> 32
    k2 = subkey & MASK32
    y1 ^= y2 | k2
    y2 ^= _rotl32(y1 & k1, 1)
    return (y1 << 32) | y2


def _rotl128(value, amount):
    if amount == 0:
        return value
    return ((value << amount) | (value >> (128 - amount))) & MASK128


def _halves(value, amount):
    rotated = _rotl128(value, amount)
    return rotated >> 64, rotated & MASK64


def expand_key(key):
    if len(key) not in (16, 32):
        raise ValueError("Camellia key must be 16 or 32 bytes")
    kl = int.from_bytes(key[:16], "big")
    kr = int.from_bytes(key[16:], "big") if len(key) == 32 else 0

    # derive KA
    d1 = (kl ^ kr) >> 64
    d2 = (kl ^ kr) & MASK64
    d2 ^= f_function(d1, SIGMA[0])
    d1 ^= f_function(d2, SIGMA[1])
    d1 ^= kl >> 64
    d2 ^= kl & MASK64
    d2 ^= f_function(d1, SIGMA[2])
    d1 ^= f_function(d2, SIGMA[3])
    ka = (d1 << 64) | d2

    # take the 128-bit key subkeys
    if len(key) == 16:
        kw = _halves(kl, 0) + _halves(ka, 111)
        k = (
            _halves(ka, 0) + _halves(kl, 15) + _halves(ka, 15)
            + _halves(kl, 45) + (_halves(ka, 45)[0], _halves(kl, 60)[1]) + _halves(ka, 60)
            + _halves(kl, 94) + _halves(ka, 94) + _halves(kl, 111)
        )
        ke = _halves(ka, 30) + _halves(kl, 77)
        return Subkeys(kw, k, ke)

    # derive KB
    d1 = (ka ^ kr) >> 64
    d2 = (ka ^ kr) & MASK64
    d2 ^= f_function(d1, SIGMA[4])
    d1 ^= f_function(d2, SIGMA[5])
    kb = (d1 << 64) | d2

    # take the 256-bit key subkeys
    kw = _halves(kl, 0) + _halves(kb, 111)
    k = (
        _halves(kb, 0) + _halves(kr, 15) + _halves(ka, 15)
        + _halves(kb, 30) + _halves(kl, 45) + _halves(ka, 45)
        + _halves(kr, 60) + _halves(kb, 60) + _halves(kl, 77)
        + _halves(kr, 94) + _halves(ka, 94) + _halves(kl, 111)
    )
    ke = _halves(kr, 30) + _halves(kl, 60) + _halves(ka, 77)
    return Subkeys(kw, k, ke)


def _crypt(kw, k, ke, block):
    if len(block) != 16:
        raise ValueError("Camellia block must be 16 bytes")
    value = int.from_bytes(block, "big")
    d1 = (value >> 64) ^ kw[0]
    d2 = (value & MASK64) ^ kw[1]

    # run six rounds between FL layers
    for group in range(len(k) // 6):
        if group:
            d1 = fl(d1, ke[2 * group - 2])
            d2 = fl_inverse(d2, ke[2 * group - 1])
        for i in range(6 * group, 6 * group + 6, 2):
            d2 ^= f_function(d1, k[i])
            d1 ^= f_function(d2, k[i + 1])

    # whiten and swap the halves
    d2 ^= kw[2]
    d1 ^= kw[3]
    return ((d2 << 64) | d1).to_bytes(16, "big")


def encrypt_block(subkeys, block):
    return _crypt(subkeys.kw, subkeys.k, subkeys.ke, block)


def decrypt_block(subkeys, block):
    kw = subkeys.kw[2:] + subkeys.kw[:2]
    return _crypt(kw, subkeys.k[::-1], subkeys.ke[::-1], block)
