#!/usr/bin/env python3
# Cipher engine run with the shipped microcode

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests" / "engine"))

from engine_beats import Script, run_testbench  # noqa: E402
from model import ciphers  # noqa: E402
from model.engine_iss import load_hex  # noqa: E402

BUILD = ROOT / "build" / "engine" / "engine_run"
LONE_LIMIT = 64
STREAM_TARGET = 40.0
WARM_UP = 2

# FIPS-197 appendix C.1, AES-128
FIPS_KEY = bytes.fromhex("000102030405060708090a0b0c0d0e0f")
FIPS_PLAINTEXT = bytes.fromhex("00112233445566778899aabbccddeeff")
FIPS_CIPHERTEXT = bytes.fromhex("69c4e0d86a7b0430d8cdb78070b4c55a")


def build_script(stream, generator):
    if ciphers.new("aes128", FIPS_KEY).encrypt(FIPS_PLAINTEXT) != FIPS_CIPHERTEXT:
        raise AssertionError("the model fails the FIPS-197 vector")
    script = Script()
    script.configuration(load_hex(ROOT / "ucode/ucode.hex"), load_hex(ROOT / "ucode/patterns.hex"))

    def random_bytes(count):
        return bytes(generator.getrandbits(8) for _ in range(count))

    # Expand the AES-128 key with block 0, then run block 1 alone
    script.block(0, "aes128", False, 0, FIPS_KEY, FIPS_PLAINTEXT, wait=True)
    script.block(1, "aes128", False, 0, FIPS_KEY, FIPS_PLAINTEXT, wait=True)

    # Stream AES-128 blocks with operand beats and chaining-only beats mixed in
    stream_sessions = list(range(2, 2 + stream))
    for number, session in enumerate(stream_sessions):
        operand = random_bytes(16) if number % 3 else None
        script.block(session, "aes128", False, 0, FIPS_KEY, random_bytes(16), operand,
                     chain_extra=operand is not None and number % 3 == 2, wait=number == 0)

    # Run a few blocks of every other program, each on its own slot
    session = 2 + stream
    others = [("aes128", True, 1, 16, 16), ("aes256", False, 2, 32, 16), ("aes256", True, 3, 32, 16),
              ("sm4", False, 6, 16, 16), ("sm4", True, 7, 16, 16), ("tdes", False, 4, 24, 8),
              ("tdes", True, 4, 24, 8), ("camellia128", False, 1, 16, 16), ("camellia128", True, 3, 16, 16),
              ("camellia256", False, 6, 32, 16), ("camellia256", True, 6, 32, 16)]
    for name, decrypt, slot, key_bytes, block_bytes in others:
        key = random_bytes(key_bytes)
        for number in range(4):
            operand = random_bytes(16) if number == 3 else None
            high = generator.getrandbits(64) if block_bytes == 8 and number >= 2 else 0
            script.block(session, name, decrypt, slot, key, random_bytes(block_bytes), operand, wait=number < 2,
                         high=high)
            session += 1

    # Mix blocks of the resident keys at random, and load new keys into idle slots on the way
    waits_before_mix = script.waits
    keys = {slot: value for slot, value in script.loaded.items() if slot in (0, 2, 4, 6)}
    new_keys = [(1, "sm4", True, random_bytes(16)), (3, "aes128", False, random_bytes(16))]
    for number in range(60):
        if number in (20, 30):
            slot, name, decrypt, key = new_keys.pop(0)
            keys[slot] = (name, decrypt, key)
        slot = generator.choice(sorted(keys))
        name, decrypt, key = keys[slot]
        block_bytes = 8 if name == "tdes" else 16
        operand = random_bytes(block_bytes) if generator.random() < 0.5 else None
        chain_extra = operand is not None and generator.random() < 0.3
        script.block(session, name, decrypt, slot, key, random_bytes(block_bytes), operand, chain_extra)
        session += 1
    if script.waits != waits_before_mix:
        raise AssertionError("the mixed blocks drained the engine, so no key loads under traffic")

    # Reset the engine with blocks in flight, then reload a key and run blocks again
    for number in range(8):
        slot = generator.choice(sorted(keys))
        name, decrypt, key = keys[slot]
        script.block(session, name, decrypt, slot, key, random_bytes(8 if name == "tdes" else 16))
        session += 1
    script.reset()
    for number in range(6):
        operand = random_bytes(16) if number % 2 else None
        script.block(session, "aes128", False, 0, FIPS_KEY, random_bytes(16), operand, chain_extra=number == 3)
        session += 1
    return script, stream_sessions


def main():
    parser = argparse.ArgumentParser(description="Load the microcode through request beats and run blocks of "
                                                 "every cipher.")
    parser.add_argument("--stream", type=int, default=32, help="AES-128 blocks in the timed stream")
    parser.add_argument("--depth", type=int, default=8, help="LRF_DEPTH of the engine, even, 8 to 32")
    arguments = parser.parse_args()
    if not WARM_UP + 2 <= arguments.stream <= 100:
        print(f"FAIL: --stream must be {WARM_UP + 2} to 100")
        return 2
    if not 8 <= arguments.depth <= 32 or arguments.depth % 2:
        print("FAIL: --depth must be even and 8 to 32")
        return 2
    for name in ("ucode/ucode.hex", "ucode/patterns.hex"):
        if not (ROOT / name).exists():
            print(f"FAIL: {name} missing")
            return 2

    # Play the beats against the model's results
    script, stream_sessions = build_script(arguments.stream, random.Random(1))
    passed, blocks = run_testbench(script, BUILD, arguments.depth)
    if not passed:
        print("FAIL")
        return 1

    # Report the figures from the input register to the output register
    lone = blocks[1][1] - blocks[1][0]
    timed = stream_sessions[WARM_UP:]
    interval = (blocks[timed[-1]][1] - blocks[timed[0]][1]) / (len(timed) - 1)
    print(f"FIGURE lone_block_cycles {lone}")
    print(f"FIGURE stream_block_interval {interval:.2f}")
    print(f"FIGURE aes128_key_and_block_cycles {blocks[0][1] - blocks[0][0]}")
    if lone > LONE_LIMIT:
        print(f"FAIL: a lone block takes {lone} cycles, limit {LONE_LIMIT}")
        return 1
    if interval > STREAM_TARGET:
        print(f"FAIL: streamed blocks take {interval:.2f} cycles each, target {STREAM_TARGET}")
        return 1
    print("engine run: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
