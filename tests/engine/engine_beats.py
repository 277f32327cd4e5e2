# Request beats and runs of the engine testbench

import shutil
import subprocess
from pathlib import Path

from model import ciphers

ROOT = Path(__file__).resolve().parents[2]
BUILD_SECONDS = 600
RUN_SECONDS = 120

# Request beat kinds
BLOCK, OPERAND, KEY, UCODE, PATTERN = range(5)

SOURCES = [
    "rtl/engine/engine_pkg.sv",
    "rtl/engine/engine_gf_inverse.sv",
    "rtl/engine/engine_sbox.sv",
    "rtl/engine/engine_des_function.sv",
    "rtl/engine/engine_gf_multiply.sv",
    "rtl/engine/engine_mix_columns.sv",
    "rtl/engine/engine_x1_unit.sv",
    "rtl/engine/engine_x2_unit.sv",
    "rtl/engine/engine_benes.sv",
    "rtl/engine/engine_register_file.sv",
    "rtl/engine/engine_input_buffer.sv",
    "rtl/engine/engine_sequencer.sv",
    "rtl/engine/engine_datapath.sv",
    "rtl/engine/engine_response.sv",
    "rtl/engine/cipher_engine.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/ram_256x128.sv",
    "rtl/common/ram_64x256.sv",
    "rtl/common/ram_256x64.sv",
    "rtl/macros/fakeram_256x128.sv",
    "rtl/macros/fakeram7_64x256.sv",
    "rtl/macros/fakeram_256x64.sv",
    "tests/engine/ICGx1_ASAP7_75t_R.sv",
    "tests/engine/cipher_engine_tb.sv",
]


def control(kind, session=0, slot=0, cipher=0, decrypt=0, has_operand=0, key_follows=0, chain_extra=0,
            index=0, entry=0, chain_out=0):
    return (kind | session << 3 | slot << 11 | cipher << 14 | decrypt << 17 | has_operand << 18
            | key_follows << 19 | chain_out << 20 | chain_extra << 21 | 1 << 22 | index << 23 | entry << 32)


def key_halves(key):
    """Split a key into the KEY beats of index 0 and 1."""
    value = int.from_bytes(key, "big")
    if len(key) > 16:
        return value & ((1 << 128) - 1), value >> 128
    return value, 0


class Script:
    """Request beats in sending order and the expected responses by session."""

    def __init__(self):
        self.beats = []
        self.expected = {}
        self.undefined = set()
        self.loaded = {}
        self.since_wait = set()
        self.waits = 0
        self.recent_sessions = set()
        self.cancellable = set()
        self.reset_next = False

    def beat(self, ctrl, data, wait=False):
        flags = int(wait) | int(self.reset_next) << 1
        self.reset_next = False
        self.beats.append(f"1{flags:x}{ctrl:09x}{data:032x}")

    def reset(self):
        """Reset the engine before the next beat, dropping the blocks that may still be in flight."""
        self.reset_next = True
        self.cancellable |= self.recent_sessions
        self.recent_sessions = set()
        self.loaded = {}
        self.since_wait = set()

    def configuration(self, ucode, patterns, wait=False):
        """Queue microcode and pattern beats, the first one held until every block is back when `wait` is set."""
        for address, word in enumerate(ucode):
            self.beat(control(UCODE, index=address), word, wait and address == 0)
        for line, word in enumerate(patterns):
            for half in (0, 1):
                self.beat(control(PATTERN, index=line << 1 | half), (word >> 128 * half) & ((1 << 128) - 1))

    def block(self, session, name, decrypt, slot, key, data, operand=None, chain_extra=False, wait=False,
              result=None, high=0, chain_out=False):
        """Queue one block, and the key beats after it when the slot holds another key.

        The expected result is the model cipher's unless `result` gives it. `high` fills bits [127:64] of a
        triple-DES data beat, which the engine must ignore.
        """
        cipher = ciphers.CIPHERS.index(name)
        if result is None:
            engine = ciphers.new(name, key)
            result = int.from_bytes(engine.decrypt(data) if decrypt else engine.encrypt(data), "big")
        key_follows = self.loaded.get(slot) != (name, decrypt, key)
        has_operand = operand is not None
        slots = {slot, slot + 1} if name in ("camellia256", "tdes") else {slot}

        # Drain the engine before a slot that still has blocks gets a new key, as dispatch does
        if key_follows and slots & self.since_wait:
            wait = True
        if wait:
            self.since_wait.clear()
            self.waits += 1
            self.recent_sessions = set()
        self.since_wait |= slots
        self.recent_sessions.add(session)

        fields = dict(session=session, slot=slot, cipher=cipher, decrypt=int(decrypt))
        entry = cipher << 1 | int(decrypt)
        self.beat(control(BLOCK, has_operand=int(has_operand), key_follows=int(key_follows),
                          chain_extra=int(chain_extra), chain_out=int(chain_out), entry=entry, **fields),
                  int.from_bytes(data, "big") | high << 64, wait)
        if has_operand:
            self.beat(control(OPERAND, **fields), int.from_bytes(operand, "big"))

        # Send the key as dispatch does, the low 128 bits first
        if key_follows:
            key_lo, key_hi = key_halves(key)
            self.beat(control(KEY, index=0, **fields), key_lo)
            self.beat(control(KEY, index=1, entry=entry, **fields), key_hi)
            # Evicting either slot of a pair clears both
            for other in list(self.loaded):
                pair = {other, other + 1} if self.loaded[other][0] in ("camellia256", "tdes") else {other}
                if pair & slots:
                    self.loaded.pop(other)
            self.loaded[slot] = (name, decrypt, key)

        first = result ^ (int.from_bytes(operand, "big") if has_operand else 0)
        if len(data) == 8:
            first &= (1 << 64) - 1
        self.expected[session] = (bool(chain_extra), first, result)

    def expected_lines(self):
        lines = []
        for session in range(256):
            if session in self.expected:
                two, first, second = self.expected[session]
                # Mark a result whose data is undefined with 2 in the first digit
                known = 2 if session in self.undefined else 1
                lines.append(f"{known}{int(two):x}{first:032x}{second:032x}")
            else:
                lines.append("0" * 66)
        return lines


def run_testbench(script, build, depth=8):
    """Build the testbench, play the script and return (passed, {session: (sent, done)})."""
    if build.exists():
        shutil.rmtree(build)
    build.mkdir(parents=True)
    if not build_testbench(build, depth):
        return False, {}
    return play(script, build, build)


def build_testbench(build, depth=8):
    """Build the engine with its testbench into build/obj, and return whether it built."""
    if shutil.which("verilator") is None:
        print("FAIL: verilator not found")
        return False
    build.mkdir(parents=True, exist_ok=True)
    print(f"building the engine testbench, LRF_DEPTH {depth}", flush=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", "cipher_engine_tb", "--Mdir", str(build / "obj"),
               "-o", "sim", f"-GLRF_DEPTH={depth}"]
    command += [str(ROOT / source) for source in SOURCES]
    try:
        built = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               timeout=BUILD_SECONDS)
    except subprocess.TimeoutExpired:
        print("FAIL: build timed out")
        return False
    (build / "build.log").write_text(built.stdout)
    if built.returncode != 0:
        print(f"FAIL: build failed, see {build / 'build.log'}")
        return False
    return True


def play(script, build, folder, plusargs=()):
    """Play the script on the testbench built in build/obj, with its files in folder."""
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "beats.hex").write_text("\n".join(script.beats) + "\n")
    (folder / "expect.hex").write_text("\n".join(script.expected_lines()) + "\n")

    # Run and read the testbench's verdict from its last line
    print(f"running {len(script.beats)} beats, {len(script.expected)} blocks", flush=True)
    try:
        result = subprocess.run([str(build / "obj" / "sim"), f"+beats={folder / 'beats.hex'}",
                                 f"+expect={folder / 'expect.hex'}", *plusargs],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        print("FAIL: run timed out")
        return False, {}
    (folder / "run.log").write_text(result.stdout)
    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    blocks = {}
    for line in lines:
        if line.startswith("BLOCK "):
            session, sent, done = (int(field) for field in line.split()[1:])
            blocks[session] = (sent, done)
        else:
            print(line)
    if result.returncode != 0 or not lines or lines[-1] != "PASS":
        return False, blocks
    missing = [session for session in script.expected if session not in blocks and session not in script.cancellable]
    if missing:
        print(f"FAIL: no result for sessions {missing}")
        return False, blocks
    return True, blocks
