# Block cipher primitives

from . import aes, camellia, des, sm4
from .aes import INV_SBOX as AES_INV_SBOX
from .aes import SBOX as AES_SBOX
from .aes import expand_key as aes_expand_key
from .aes import gmul, xtime
from .camellia import SBOX1 as CAMELLIA_SBOX1
from .camellia import expand_key as camellia_subkeys
from .camellia import s1 as camellia_s1
from .camellia import s2 as camellia_s2
from .camellia import s3 as camellia_s3
from .camellia import s4 as camellia_s4
from .des import E as DES_E
from .des import FP as DES_FP
from .des import IP as DES_IP
from .des import P as DES_P
from .des import PC1 as DES_PC1
from .des import PC2 as DES_PC2
from .des import SBOXES as DES_SBOXES
from .des import SHIFTS as DES_SHIFTS
from .des import expand_key as des_subkeys
from .sm4 import SBOX as SM4_SBOX
from .sm4 import expand_key as sm4_round_keys

# cipher names in mode-word order
CIPHERS = ("aes128", "aes256", "sm4", "camellia128", "camellia256", "tdes")

KEY_BYTES = {
    "aes128": 16,
    "aes256": 32,
    "sm4": 16,
    "camellia128": 16,
    "camellia256": 32,
    "tdes": 24,
}

BLOCK_BYTES = {name: 8 if name == "tdes" else 16 for name in CIPHERS}

_FUNCTIONS = {
    "aes128": (aes.expand_key, aes.encrypt_block, aes.decrypt_block),
    "aes256": (aes.expand_key, aes.encrypt_block, aes.decrypt_block),
    "sm4": (sm4.expand_key, sm4.encrypt_block, sm4.decrypt_block),
    "camellia128": (camellia.expand_key, camellia.encrypt_block, camellia.decrypt_block),
    "camellia256": (camellia.expand_key, camellia.encrypt_block, camellia.decrypt_block),
    "tdes": (des.tdes_expand_key, des.tdes_encrypt_block, des.tdes_decrypt_block),
}


class BlockCipher:
    def __init__(self, name, key):
        if name not in _FUNCTIONS:
            raise ValueError(f"unknown cipher {name!r}")
        if len(key) != KEY_BYTES[name]:
            raise ValueError(f"{name} key must be {KEY_BYTES[name]} bytes")
        expand, self._encrypt, self._decrypt = _FUNCTIONS[name]
        self.name = name
        self.block_size = BLOCK_BYTES[name]
        self.schedule = expand(bytes(key))

    def encrypt(self, block):
        return self._encrypt(self.schedule, bytes(block))

    def decrypt(self, block):
        return self._decrypt(self.schedule, bytes(block))


def new(name, key):
    return BlockCipher(name, key)


__all__ = [
    "AES_INV_SBOX",
    "AES_SBOX",
    "BLOCK_BYTES",
    "BlockCipher",
    "CAMELLIA_SBOX1",
    "CIPHERS",
    "DES_E",
    "DES_FP",
    "DES_IP",
    "DES_P",
    "DES_PC1",
    "DES_PC2",
    "DES_SBOXES",
    "DES_SHIFTS",
    "KEY_BYTES",
    "SM4_SBOX",
    "aes",
    "aes_expand_key",
    "camellia",
    "camellia_s1",
    "camellia_s2",
    "camellia_s3",
    "camellia_s4",
    "camellia_subkeys",
    "des",
    "des_subkeys",
    "gmul",
    "new",
    "sm4",
    "sm4_round_keys",
    "xtime",
]
