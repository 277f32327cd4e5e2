#!/usr/bin/env python3
# Tile egress credit and OFB rate tests

import argparse
import glob
import json
import os
import random
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import tile  # noqa: E402

BUILD = ROOT / "build" / "top" / "stream"
BENCH = "tests/top/crypto_tile_stream_tb.sv"
CELLS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
BUILD_SECONDS = 900
RUN_SECONDS = 120

# Program operations, numbered as in the bench
(OP_END, OP_STOP, OP_RESET, OP_CONFIG, OP_BEAT, OP_DRAIN, OP_SETTLE, OP_COUNT, OP_CREDIT,
 OP_WINDOW) = range(10)

RESET_CYCLES = 16
STOP_RELEASE = 3
QUIET_CYCLES = 600
INTERVAL_TARGET = 10.0
OFB_SESSIONS = 32
OFB_BEATS = 1600
OFB_WINDOW = (400, 1200)


class Program:
    """Bench operations and the expected result of every DATA beat, from the reference model."""

    def __init__(self):
        self.lines = []
        self.expected = []
        self.model = tile.Tile()

    def operation(self, code, data=0, sideband=0):
        self.lines.append(f"{code:02x}{sideband:04x}{data:032x}")

    def beat(self, beat):
        self.operation(OP_BEAT, beat.data, beat.last << 12 | beat.type << 8 | beat.session)
        result = self.model.push(beat)
        if result is not None:
            self.expected.append(f"{result.last:02x}{result.session:02x}{result.data:032x}")

    def start(self, entries, frees):
        self.operation(OP_STOP, int(frees) << 32 | entries)
        self.operation(OP_RESET, STOP_RELEASE << 32 | RESET_CYCLES)
        self.operation(OP_CONFIG)

    def write(self, folder):
        self.operation(OP_END)
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "program.hex").write_text("\n".join(self.lines) + "\n")
        (folder / "expect.hex").write_text("\n".join(self.expected or ["0" * 36]) + "\n")


def random_bytes(generator, count):
    return bytes(generator.getrandbits(8) for _ in range(count))


def egress_credit_case(entries):
    """A stop of `entries` that frees nothing, and `entries` + 4 ECB blocks of session 9."""
    generator = random.Random(entries)
    program = Program()
    program.start(entries, frees=False)
    for beat in tile.context_beats(9, "aes128", "ecb", False, random_bytes(generator, 16)):
        program.beat(beat)
    blocks = entries + 4
    for number in range(blocks):
        program.beat(tile.Beat(generator.getrandbits(128), 9, tile.DATA, int(number % 8 == 7)))

    # Expect one beat for each credit, then one more for a further credit, then the rest
    program.operation(OP_SETTLE, QUIET_CYCLES)
    program.operation(OP_COUNT, entries)
    program.operation(OP_CREDIT, 1)
    program.operation(OP_SETTLE, QUIET_CYCLES)
    program.operation(OP_COUNT, entries + 1)
    program.operation(OP_CREDIT, blocks - entries - 1)
    program.operation(OP_DRAIN)
    program.operation(OP_COUNT, blocks)
    return program, {}


def ofb_rate_case(decrypt):
    """32 AES-128 OFB sessions with keys resident, then 1,600 blocks over them in turn."""
    generator = random.Random(2 + int(decrypt))
    program = Program()
    program.start(31, frees=True)
    sessions = list(range(OFB_SESSIONS))
    for session in sessions:
        for beat in tile.context_beats(session, "aes128", "ofb", decrypt, random_bytes(generator, 16),
                                       random_bytes(generator, 16)):
            program.beat(beat)
    for session in sessions:
        program.beat(tile.Beat(generator.getrandbits(128), session, tile.DATA, 1))
    program.operation(OP_DRAIN)
    program.operation(OP_WINDOW, OFB_WINDOW[1] << 32 | OFB_WINDOW[0])
    for number in range(OFB_BEATS):
        program.beat(tile.Beat(generator.getrandbits(128), sessions[number % OFB_SESSIONS], tile.DATA,
                               int(number >= OFB_BEATS - OFB_SESSIONS)))
    program.operation(OP_DRAIN)
    program.operation(OP_COUNT, OFB_SESSIONS + OFB_BEATS)
    return program, {"block_interval_cycles": INTERVAL_TARGET}


CASES = {
    "egress_credits_32": lambda: egress_credit_case(32),
    "egress_credits_33": lambda: egress_credit_case(33),
    "egress_credits_64": lambda: egress_credit_case(64),
    "egress_credits_1023": lambda: egress_credit_case(1023),
    "ofb_encrypt_rate": lambda: ofb_rate_case(False),
    "ofb_decrypt_rate": lambda: ofb_rate_case(True),
}


def sources():
    """The tile's design files, with the macro and kit cell models ahead of them."""
    files = [os.path.expandvars(path) for path in json.loads((ROOT / "designs/crypto_tile.json").read_text())["files"]]
    names = {os.path.basename(path) for path in files}
    models = [path for path in sorted(glob.glob(str(ROOT / "rtl/macros/*.sv"))) if os.path.basename(path) not in names]
    return models + [str(Path(os.environ["FLOW_HOME"]) / CELLS)] + [str(ROOT / path) for path in files]


def build():
    print("building crypto_tile_stream_tb", flush=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale-override", "1ns/1ps", "--top-module", "crypto_tile_stream_tb",
               "--Mdir", str(BUILD / "obj"), "-o", "sim", *sources(), str(ROOT / BENCH)]
    BUILD.mkdir(parents=True, exist_ok=True)
    try:
        built = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               timeout=BUILD_SECONDS)
    except subprocess.TimeoutExpired:
        print("FAIL: build timed out")
        return False
    (BUILD / "build.log").write_text(built.stdout)
    if built.returncode != 0:
        print("\n".join(built.stdout.splitlines()[-20:]))
        print(f"FAIL: build failed, see {BUILD / 'build.log'}")
        return False
    return True


def run_case(name):
    """Play one case, print the bench's lines as they come and judge its figures."""
    program, limits = CASES[name]()
    folder = BUILD / name
    program.write(folder)
    print(f"case {name}: {len(program.lines)} program lines, {len(program.expected)} results expected", flush=True)
    started = time.monotonic()
    command = [str(BUILD / "obj" / "sim"), f"+program={folder / 'program.hex'}", f"+expect={folder / 'expect.hex'}"]
    lines = []
    with subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True) as process:
        try:
            for line in process.stdout:
                line = line.rstrip("\n")
                if line.startswith("- ") or not line.strip():
                    continue
                lines.append(line)
                print(f"  {line}", flush=True)
                if time.monotonic() - started > RUN_SECONDS:
                    process.kill()
                    print(f"case {name}: FAIL, run timed out after {RUN_SECONDS} s")
                    return False
            status = process.wait(timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            process.kill()
            print(f"case {name}: FAIL, run timed out after {RUN_SECONDS} s")
            return False
    (folder / "run.log").write_text("\n".join(lines) + "\n")
    seconds = time.monotonic() - started
    figures = {line.split()[1]: float(line.split()[2]) for line in lines if line.startswith("FIGURE ")}

    # Judge the bench's verdict and the figures against their limits
    passed = status == 0 and "BENCH PASS" in lines and "BENCH FAIL" not in lines
    for figure, limit in limits.items():
        if figure not in figures:
            print(f"case {name}: no figure {figure}")
            passed = False
        elif figures[figure] > limit:
            print(f"case {name}: {figure} {figures[figure]:.3f}, limit {limit}")
            passed = False
    print(f"case {name}: {'PASS' if passed else 'FAIL'} in {seconds:.1f} s", flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser(description="Run the tile's egress credit and OFB rate cases.")
    parser.add_argument("--case", action="append", choices=sorted(CASES), help="run this case only (repeatable)")
    parser.add_argument("--no-build", action="store_true", help="reuse the last build")
    arguments = parser.parse_args()

    # Check the tools and inputs
    if shutil.which("verilator") is None:
        print("FAIL: verilator not found")
        return 2
    if not os.environ.get("FLOW_HOME") or not (Path(os.environ["FLOW_HOME"]) / CELLS).exists():
        print("FAIL: kit cell models not found, FLOW_HOME must be set")
        return 2
    for name in ("ucode/ucode.hex", "ucode/patterns.hex", "designs/crypto_tile.json"):
        if not (ROOT / name).exists():
            print(f"FAIL: {name} missing")
            return 2

    started = time.monotonic()
    if not arguments.no_build and not build():
        return 1
    print(f"built in {time.monotonic() - started:.0f} s", flush=True)
    failed = [name for name in arguments.case or list(CASES) if not run_case(name)]
    if failed:
        print(f"stream tests: FAIL in {', '.join(failed)}")
        return 1
    print(f"stream tests: PASS in {time.monotonic() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
