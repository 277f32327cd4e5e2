#!/usr/bin/env python3
# Cipher engine unit tests

import argparse
import random
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import benes, engine_isa, engine_iss  # noqa: E402
from model.ciphers import aes, camellia, des, sm4  # noqa: E402

BUILD = ROOT / "build" / "engine" / "units"
RTL = ROOT / "rtl" / "engine"
TESTS = ROOT / "tests" / "engine"
BUILD_SECONDS = 300
RUN_SECONDS = 60

SBOX_KIND_ORDER = ("AES", "AES_INV", "SM4", "CAM1", "CAM2", "CAM3", "CAM4")


def sbox_vectors(generator):
    tables = {
        "AES": aes.SBOX,
        "AES_INV": aes.INV_SBOX,
        "SM4": sm4.SBOX,
        "CAM1": [camellia.s1(x) for x in range(256)],
        "CAM2": [camellia.s2(x) for x in range(256)],
        "CAM3": [camellia.s3(x) for x in range(256)],
        "CAM4": [camellia.s4(x) for x in range(256)],
    }
    lines = []
    for kind, name in enumerate(SBOX_KIND_ORDER):
        for x in range(256):
            lines.append(f"1{kind:02x}{x:02x}{tables[name][x]:02x}")
    return lines


def des_function_vectors(generator):
    lines = []
    for _ in range(4096):
        half = generator.getrandbits(32)
        subkey = generator.getrandbits(48)
        lines.append(f"1{half:08x}{subkey:012x}{des.feistel(half, subkey):08x}")
    return lines


def gf_multiply_vectors(generator):
    return [f"1{aes.gmul(value, factor):02x}" for value in range(256) for factor in range(256)]


def mix_columns_vectors(generator):
    lines = []
    for i in range(4096):
        inverse = i & 1
        column = list(generator.getrandbits(8) for _ in range(4))
        state = column * 4
        mixed = (aes._inv_mix_columns(state) if inverse else aes._mix_columns(state))[:4]
        lines.append(f"1{inverse:x}{bytes(column).hex()}{bytes(mixed).hex()}")
    return lines


def benes_vectors(generator):
    lines = []
    for i in range(256):
        if i % 2:
            controls = [[generator.getrandbits(1) for _ in range(64)] for _ in range(13)]
        else:
            permutation = list(range(128))
            generator.shuffle(permutation)
            controls = benes.route(permutation)
        words = benes.pack(controls)
        source = generator.getrandbits(128)
        text = "".join(f"{word:064x}" for word in reversed(words))
        lines.append(f"1{text}{source:032x}{benes.apply(controls, source):032x}")
    return lines


def x2_unit_vectors(generator):
    """Word operations of X2; the stage adds C ahead of the unit for XINVMIXCOL."""
    lines = []
    for i in range(8192):
        number = i % len(engine_isa.X2_OP)
        value = generator.getrandbits(32)
        immediate = generator.getrandbits(32)
        name = engine_isa.X2_OP[number]
        if name == "XINVMIXCOL":
            result = engine_iss.mix_column(value, inverse=True)
        else:
            result = engine_iss.x2_operation(name, value, immediate)
        lines.append(f"1{number:x}{value:08x}{immediate:08x}{result:08x}")
    return lines


class _Flags:
    def _flag(self, message):
        raise AssertionError(message)


def x1_unit_vectors(generator):
    """Word operations of X1, with B in round-key bits [63:32] as DESF reads bits [47:0]."""
    lines = []
    numbers = [n for n, name in engine_isa.X1_OP.items() if name not in engine_isa.PERM_OPS]
    for i in range(8192):
        number = numbers[i % len(numbers)]
        a = generator.getrandbits(32)
        b = generator.getrandbits(32)
        round_key = (b << 32) | generator.getrandbits(32)
        immediate = generator.getrandbits(32)
        result = engine_iss.Engine._x1(_Flags(), engine_isa.X1_OP[number], a, engine_iss.lanes(a),
                                       engine_iss.lanes(b), round_key, immediate, 0)
        lines.append(f"1{number:x}{a:08x}{round_key:016x}{immediate:08x}{result:08x}")
    return lines


def no_vectors(generator):
    return []


# Unit name: (testbench top, RTL modules, vector generator, needs the clock gate)
UNITS = {
    "sbox": ("engine_sbox_tb", ["engine_pkg", "engine_gf_inverse", "engine_sbox"], sbox_vectors, False),
    "des_function": ("engine_des_function_tb", ["engine_des_function"], des_function_vectors, False),
    "gf_multiply": ("engine_gf_multiply_tb", ["engine_gf_multiply"], gf_multiply_vectors, False),
    "mix_columns": ("engine_mix_columns_tb", ["engine_mix_columns"], mix_columns_vectors, False),
    "benes": ("engine_benes_tb", ["engine_pkg", "engine_benes"], benes_vectors, False),
    "x1_unit": ("engine_x1_unit_tb", ["engine_pkg", "engine_gf_inverse", "engine_sbox", "engine_des_function",
                                      "engine_x1_unit"], x1_unit_vectors, False),
    "x2_unit": ("engine_x2_unit_tb", ["engine_pkg", "engine_mix_columns", "engine_gf_multiply", "engine_x2_unit"],
                x2_unit_vectors, False),
    "register_file": ("engine_register_file_tb", ["engine_register_file"], no_vectors, True),
}


def run(command, seconds, log):
    try:
        completed = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        log.write_text(f"timed out after {seconds} s\n")
        return None
    log.write_text(completed.stdout)
    return completed


def run_unit(name, depth):
    top, modules, vectors, gated = UNITS[name]
    directory = BUILD / name
    if directory.exists():
        shutil.rmtree(directory)
    directory.mkdir(parents=True)

    # Write the expected results from the reference model
    vector_file = directory / "vectors.hex"
    vector_file.write_text("\n".join(vectors(random.Random(name))) + "\n")

    # Build the testbench
    sources = [str(RTL / f"{module}.sv") for module in modules]
    if gated:
        sources += [str(ROOT / "rtl/common/clock_gate.sv"), str(TESTS / "ICGx1_ASAP7_75t_R.sv")]
    sources.append(str(TESTS / f"{top}.sv"))
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", top, "--Mdir", str(directory / "obj"), "-o", "sim"] + sources
    if name == "register_file":
        command.append(f"-GLRF_DEPTH={depth}")
    print(f"[{name}] building {top}", flush=True)
    built = run(command, BUILD_SECONDS, directory / "build.log")
    if built is None or built.returncode != 0:
        print(f"[{name}] FAIL: build failed, see {directory / 'build.log'}")
        return False

    # Run it and read its verdict from the last line that it prints
    print(f"[{name}] running", flush=True)
    result = run([str(directory / "obj" / "sim"), f"+vectors={vector_file}"], RUN_SECONDS, directory / "run.log")
    if result is None:
        print(f"[{name}] FAIL: timed out")
        return False
    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    for line in lines:
        if not line.startswith(("PASS", "FAIL")):
            print(f"[{name}] {line}")
    if result.returncode != 0 or not lines or lines[-1] != "PASS":
        print(f"[{name}] FAIL")
        return False
    print(f"[{name}] PASS")
    return True


def main():
    parser = argparse.ArgumentParser(description="Build and run the engine unit testbenches against the model.")
    parser.add_argument("units", nargs="*", help=f"units to run (default: all of {', '.join(UNITS)})")
    parser.add_argument("--depth", type=int, default=8, help="LRF_DEPTH of the register file, even, 8 to 32")
    arguments = parser.parse_args()
    if not 8 <= arguments.depth <= 32 or arguments.depth % 2:
        print("FAIL: --depth must be even and 8 to 32")
        return 2
    names = arguments.units or list(UNITS)
    unknown = [name for name in names if name not in UNITS]
    if unknown:
        print(f"FAIL: unknown units: {' '.join(unknown)}")
        return 2
    if shutil.which("verilator") is None:
        print("FAIL: verilator not found")
        return 2
    failed = [name for name in names if not run_unit(name, arguments.depth)]
    print(f"{len(names) - len(failed)} of {len(names)} units passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
