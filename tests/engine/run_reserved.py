#!/usr/bin/env python3
# Reserved cipher values beside AES-128 blocks

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(Path(__file__).resolve().parent))

from engine_beats import BLOCK, KEY, UCODE, Script, control, run_testbench  # noqa: E402
from model import engine_isa as isa  # noqa: E402
from model.engine_iss import load_hex  # noqa: E402

BUILD = ROOT / "build" / "engine" / "reserved_run"
AES_KEY = bytes.fromhex("000102030405060708090a0b0c0d0e0f")
PLAIN = bytes.fromhex("00112233445566778899aabbccddeeff")
AES_SLOT = 2
RESERVED_SLOT = 0


def reserved_block(script, session, cipher, key_follows):
    """Queue one block of a reserved cipher value, with its key beats when `key_follows` is set."""
    fields = dict(session=session, slot=RESERVED_SLOT, cipher=cipher, decrypt=0)
    entry = cipher << 1
    script.beat(control(BLOCK, key_follows=int(key_follows), entry=entry, **fields), 0x1234)
    if key_follows:
        script.beat(control(KEY, index=0, **fields), 0x5555)
        script.beat(control(KEY, index=1, entry=entry, **fields), 0)
    script.undefined.add(session)
    script.expected[session] = (False, 0, 0)


def build_script():
    script = Script()
    script.configuration(load_hex(ROOT / "ucode/ucode.hex"), load_hex(ROOT / "ucode/patterns.hex"))

    # Expand the AES key alone
    script.block(1, "aes128", False, AES_SLOT, AES_KEY, PLAIN, wait=True)

    # Interleave AES blocks of another slot with blocks of cipher values 6 and 7
    # Each reserved block starts in an unused jump-table word. Before that word ended the program, it ran into
    # the AES-128 key expansion as a block thread, whose round-key writes took the port from the AES reads.
    reserved_block(script, 9, 6, True)
    for session in range(20, 28):
        script.block(session, "aes128", False, AES_SLOT, AES_KEY, PLAIN)
    reserved_block(script, 10, 6, False)
    for session in range(30, 38):
        script.block(session, "aes128", False, AES_SLOT, AES_KEY, PLAIN)
    reserved_block(script, 11, 7, True)
    for session in range(40, 48):
        script.block(session, "aes128", False, AES_SLOT, AES_KEY, PLAIN)

    # Clear the reserved jump-table words, as in an image without the filled words
    # The block then runs the AES-128 key program as a block thread, and only the engine's round-key write
    # gate keeps the AES blocks of the other slot right.
    image = load_hex(ROOT / "ucode/ucode.hex")
    reserved = [isa.entry_word(is_key, cipher, decrypt) for is_key in (False, True) for cipher in (6, 7)
                for decrypt in (False, True)]
    for number, address in enumerate(reserved):
        if isa.decode_names(image[address])["seq"] == "NEXT":
            raise SystemExit(f"FAIL: jump-table word {address} of the shipped image runs on")
        script.beat(control(UCODE, index=address), 0, number == 0)
    reserved_block(script, 12, 6, True)
    for session in range(50, 58):
        script.block(session, "aes128", False, AES_SLOT, AES_KEY, PLAIN)
    reserved_block(script, 13, 6, False)
    for session in range(60, 68):
        script.block(session, "aes128", False, AES_SLOT, AES_KEY, PLAIN)
    return script


def main():
    parser = argparse.ArgumentParser(description="Run blocks of the reserved cipher values beside AES-128 blocks.")
    parser.add_argument("--depth", type=int, default=8, help="LRF_DEPTH of the engine, even, 8 to 32")
    arguments = parser.parse_args()
    if not 8 <= arguments.depth <= 32 or arguments.depth % 2:
        print("FAIL: --depth must be even and 8 to 32")
        return 2

    # Play the beats, taking any data from the reserved blocks
    script = build_script()
    passed, _ = run_testbench(script, BUILD, arguments.depth)
    print(f"reserved cipher values: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
