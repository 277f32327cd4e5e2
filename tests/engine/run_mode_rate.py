#!/usr/bin/env python3
# Engine block rate with each mode's request flags

import argparse
import random
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests" / "engine"))

from engine_beats import Script, build_testbench, play  # noqa: E402
from model import ciphers  # noqa: E402
from model.engine_iss import load_hex  # noqa: E402

BUILD = ROOT / "build" / "engine" / "mode_rate"
STREAM_TARGET = 40.0
STREAM_BLOCKS = 48
WINDOW = (10, 40)

# Start late, because two triple-DES threads take about 20 results to settle into a steady alternation
CIPHER_WINDOW = (24, 44)

# Request flags that dispatch sends for each mode of an AES-128 block
CASES = {
    "ofb": dict(operand=True, chain_extra=True),
    "ecb": dict(),
    "ecb_decrypt": dict(decrypt=True),
    "cbc_encrypt": dict(chain_out=True),
    "cbc_decrypt": dict(operand=True, decrypt=True),
    "cfb_encrypt": dict(operand=True, chain_out=True),
    "ctr": dict(operand=True),
}

# Key slots of the two sessions for each other cipher, an aligned pair each for the two-slot ciphers
CIPHER_SLOTS = {
    "aes256": (0, 1),
    "sm4": (0, 1),
    "camellia128": (0, 1),
    "camellia256": (0, 2),
    "tdes": (0, 2),
}


def build_script(flags, generator, name="aes128", slots=(0, 1)):
    script = Script()
    script.configuration(load_hex(ROOT / "ucode/ucode.hex"), load_hex(ROOT / "ucode/patterns.hex"))
    decrypt = flags.get("decrypt", False)
    block_bytes = ciphers.BLOCK_BYTES[name]

    def random_bytes(count):
        return bytes(generator.getrandbits(8) for _ in range(count))

    # Load the keys of two sessions, one in each slot
    keys = [random_bytes(ciphers.KEY_BYTES[name]) for _ in slots]
    for number, slot in enumerate(slots):
        script.block(number, name, decrypt, slot, keys[number], random_bytes(block_bytes), wait=number == 0)

    # Send the blocks of the two sessions in turn, each with its own session number
    sessions = list(range(2, 2 + STREAM_BLOCKS))
    for number, session in enumerate(sessions):
        operand = random_bytes(block_bytes) if flags.get("operand") else None
        script.block(session, name, decrypt, slots[number % 2], keys[number % 2], random_bytes(block_bytes),
                     operand, chain_extra=flags.get("chain_extra", False), chain_out=flags.get("chain_out", False),
                     wait=number == 0)
    return script, sessions


def measure(name, flags, label, plusargs, window, slots=(0, 1)):
    """Play one stream and return its cycles a block between the window's results, or None."""
    script, sessions = build_script(flags, random.Random(label), name, slots)
    passed, blocks = play(script, BUILD, BUILD / label, plusargs)
    done = sorted(blocks[session][1] for session in sessions if session in blocks)
    first, last = window
    if not passed or len(done) < last:
        print(f"case {label}: FAIL, results wrong or missing")
        return None
    interval = (done[last - 1] - done[first - 1]) / (last - first)
    print(f"FIGURE mode_rate_{label} {interval:.2f}")
    return interval


def main():
    parser = argparse.ArgumentParser(description="Measure the engine's steady block rate for blocks of two sessions "
                                                 "in turn: AES-128 with the request flags of each mode, and every "
                                                 "other cipher with the flags of OFB against those of ECB.")
    parser.add_argument("--case", action="append", choices=sorted(CASES) + sorted(CIPHER_SLOTS),
                        help="run this case only (repeatable)")
    parser.add_argument("--merge-entries", type=int, default=6, help="entries of the merge buffer model")
    parser.add_argument("--credit-delay", type=int, default=1, help="cycles from a response beat to its credit")
    parser.add_argument("--depth", type=int, default=8, help="LRF_DEPTH of the engine")
    arguments = parser.parse_args()
    for name in ("ucode/ucode.hex", "ucode/patterns.hex"):
        if not (ROOT / name).exists():
            print(f"FAIL: {name} missing")
            return 2

    # Build once for every case
    started = time.monotonic()
    if not build_testbench(BUILD, arguments.depth):
        print("FAIL")
        return 1
    print(f"built in {time.monotonic() - started:.0f} s", flush=True)

    # Play each AES-128 case and judge its rate between two results of the stream
    plusargs = [f"+merge_entries={arguments.merge_entries}", f"+credit_delay={arguments.credit_delay}"]
    failed = []
    chosen = arguments.case or list(CASES) + list(CIPHER_SLOTS)
    for name in [case for case in chosen if case in CASES]:
        print(f"case {name}: merge buffer of {arguments.merge_entries} entries, credit "
              f"{arguments.credit_delay} cycle after each beat", flush=True)
        interval = measure("aes128", CASES[name], name, plusargs, WINDOW)
        if interval is None:
            failed.append(name)
        elif interval > STREAM_TARGET:
            print(f"case {name}: FAIL, {interval:.2f} cycles a block from result {WINDOW[0]} to {WINDOW[1]}, "
                  f"target {STREAM_TARGET}")
            failed.append(name)
        else:
            print(f"case {name}: PASS, {interval:.2f} cycles a block")

    # Play each other cipher with the flags of ECB and of OFB, and judge OFB against ECB
    for name in [case for case in chosen if case in CIPHER_SLOTS]:
        slots = CIPHER_SLOTS[name]
        print(f"case {name}: slots {slots[0]} and {slots[1]}, merge buffer of {arguments.merge_entries} entries, "
              f"credit {arguments.credit_delay} cycle after each beat", flush=True)
        ecb = measure(name, CASES["ecb"], f"{name}_ecb", plusargs, CIPHER_WINDOW, slots)
        ofb = measure(name, CASES["ofb"], f"{name}_ofb", plusargs, CIPHER_WINDOW, slots)
        if ecb is None or ofb is None:
            failed.append(name)
        elif ofb > ecb:
            print(f"case {name}: FAIL, OFB {ofb:.2f} against ECB {ecb:.2f} cycles a block")
            failed.append(name)
        else:
            print(f"case {name}: PASS, OFB {ofb:.2f} against ECB {ecb:.2f} cycles a block")
    if failed:
        print(f"mode rate: FAIL in {', '.join(failed)}")
        return 1
    print(f"mode rate: PASS in {time.monotonic() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
