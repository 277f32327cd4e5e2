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
from model.engine_iss import load_hex  # noqa: E402

BUILD = ROOT / "build" / "engine" / "mode_rate"
STREAM_TARGET = 40.0
STREAM_BLOCKS = 48
WINDOW = (10, 40)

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


def build_script(flags, generator):
    script = Script()
    script.configuration(load_hex(ROOT / "ucode/ucode.hex"), load_hex(ROOT / "ucode/patterns.hex"))
    decrypt = flags.get("decrypt", False)

    def random_bytes(count):
        return bytes(generator.getrandbits(8) for _ in range(count))

    # Load the keys of two sessions, one in each of slots 0 and 1
    keys = [random_bytes(16), random_bytes(16)]
    for slot in (0, 1):
        script.block(slot, "aes128", decrypt, slot, keys[slot], random_bytes(16), wait=slot == 0)

    # Send the blocks of the two sessions in turn, each with its own session number
    sessions = list(range(2, 2 + STREAM_BLOCKS))
    for number, session in enumerate(sessions):
        slot = number % 2
        operand = random_bytes(16) if flags.get("operand") else None
        script.block(session, "aes128", decrypt, slot, keys[slot], random_bytes(16), operand,
                     chain_extra=flags.get("chain_extra", False), chain_out=flags.get("chain_out", False),
                     wait=number == 0)
    return script, sessions


def main():
    parser = argparse.ArgumentParser(description="Measure the engine's steady block rate for AES-128 blocks of two "
                                                 "sessions in turn, with the request flags of each mode.")
    parser.add_argument("--case", action="append", choices=sorted(CASES), help="run this case only (repeatable)")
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

    # Play each case and judge its rate between two results of the stream
    plusargs = [f"+merge_entries={arguments.merge_entries}", f"+credit_delay={arguments.credit_delay}"]
    failed = []
    for name in arguments.case or list(CASES):
        print(f"case {name}: merge buffer of {arguments.merge_entries} entries, credit "
              f"{arguments.credit_delay} cycle after each beat", flush=True)
        script, sessions = build_script(CASES[name], random.Random(name))
        passed, blocks = play(script, BUILD, BUILD / name, plusargs)
        done = sorted(blocks[session][1] for session in sessions if session in blocks)
        if not passed or len(done) < WINDOW[1]:
            print(f"case {name}: FAIL, results wrong or missing")
            failed.append(name)
            continue
        first, last = WINDOW
        interval = (done[last - 1] - done[first - 1]) / (last - first)
        print(f"FIGURE mode_rate_{name} {interval:.2f}")
        if interval > STREAM_TARGET:
            print(f"case {name}: FAIL, {interval:.2f} cycles a block from result {first} to {last}, "
                  f"target {STREAM_TARGET}")
            failed.append(name)
        else:
            print(f"case {name}: PASS, {interval:.2f} cycles a block")
    if failed:
        print(f"mode rate: FAIL in {', '.join(failed)}")
        return 1
    print(f"mode rate: PASS in {time.monotonic() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
