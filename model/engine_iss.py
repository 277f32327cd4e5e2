# Cipher engine instruction-set simulator

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

from . import asm, benes
from . import engine_isa as isa
from .ciphers import aes, camellia, des, sm4

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
WB_DELAY = 5

SBOX_TABLES = {
    "AES": aes.SBOX,
    "AES_INV": aes.INV_SBOX,
    "SM4": sm4.SBOX,
    "CAM1": tuple(camellia.s1(x) for x in range(256)),
    "CAM2": tuple(camellia.s2(x) for x in range(256)),
    "CAM3": tuple(camellia.s3(x) for x in range(256)),
    "CAM4": tuple(camellia.s4(x) for x in range(256)),
}

PAIR_CIPHERS = (isa.CIPHER_NUMBERS["camellia256"], isa.CIPHER_NUMBERS["tdes"])


class HazardError(Exception):
    pass


def lanes(word):
    return [(word >> (24 - 8 * lane)) & 0xFF for lane in range(isa.LANES)]


def join(values):
    word = 0
    for value in values:
        word = (word << 8) | (value & 0xFF)
    return word


def rotl32(value, amount):
    amount &= 31
    return ((value << amount) | (value >> (32 - amount))) & MASK32 if amount else value


def block_word(block, index):
    return (block >> (96 - 32 * index)) & MASK32


def mix_column(word, inverse=False):
    column = lanes(word)
    factors = (14, 11, 13, 9) if inverse else (2, 3, 1, 1)
    return join([
        aes.gmul(column[0], factors[(0 - row) % 4]) ^ aes.gmul(column[1], factors[(1 - row) % 4])
        ^ aes.gmul(column[2], factors[(2 - row) % 4]) ^ aes.gmul(column[3], factors[(3 - row) % 4])
        for row in range(4)
    ])


def camellia_matrix(name, word):
    y1, y2, y3, y4 = lanes(word)
    if name == "CAM_LL":
        return join((y1 ^ y3 ^ y4, y1 ^ y2 ^ y4, y1 ^ y2 ^ y3, y2 ^ y3 ^ y4))
    if name == "CAM_LR":
        return join((y2 ^ y3 ^ y4, y1 ^ y3 ^ y4, y1 ^ y2 ^ y4, y1 ^ y2 ^ y3))
    return join((y1 ^ y2, y2 ^ y3, y3 ^ y4, y1 ^ y4))


def x2_operation(name, value, imm):
    if name == "PASS":
        return value
    if name == "MIXCOL":
        return mix_column(value)
    if name == "INVMIXCOL":
        return mix_column(value, inverse=True)
    if name == "SM4_L":
        return value ^ rotl32(value, 2) ^ rotl32(value, 10) ^ rotl32(value, 18) ^ rotl32(value, 24)
    if name == "SM4_LKEY":
        return value ^ rotl32(value, 13) ^ rotl32(value, 23)
    if name == "ROTL":
        return rotl32(value, imm & 31)
    if name == "GFMUL":
        return join(aes.gmul(a, b) for a, b in zip(lanes(value), lanes(imm)))
    if name in ("CAM_LL", "CAM_LR", "CAM_RL"):
        return camellia_matrix(name, value)
    raise HazardError(f"reserved X2 operation {name}")


@dataclass
class Request:
    kind: str
    slot: int
    cipher: int
    decrypt: bool
    data: int
    key_hi: int = 0
    operand: int = None
    chain_out: bool = False
    chain_extra: bool = False
    session: int = 0
    arrival: int = 0
    start_cycle: int = None
    done_cycle: int = None


@dataclass
class Response:
    request: Request
    data: int
    chain_only: bool
    cycle: int
    chain: bool = False


@dataclass
class Thread:
    number: int
    active: bool = False
    request: Request = None
    pc: int = 0
    rk_base: int = 0
    swap: int = 0
    counter: int = 0
    ready_cycle: int = 0
    start_cycle: int = 0
    output: int = 0
    is_key: bool = False


@dataclass
class Issue:
    cycle: int
    thread: int
    address: int
    writes: list = field(default_factory=list)


class Engine:
    def __init__(self, ucode, patterns, strict=True, entries=isa.THREAD_ENTRIES):
        self.words = [isa.decode_names(word) for word in ucode]
        self.wire_maps = [benes.wire_map(benes.unpack(words)) for words in patterns]
        self.sides = [isa.side_word(words) for words in patterns]
        self.strict = strict
        self.entries = entries
        self.registers = [[[0] * entries for _ in range(isa.FILES)] for _ in range(2)]
        self.round_keys = [0] * isa.ROUND_KEY_WORDS
        self.ready = [False] * 8
        self.threads = [Thread(0), Thread(1)]
        self.cycle = 0
        self.block_queue = []
        self.key_queue = []
        self.key_busy_until = None
        self.pending = []
        self.responses = []
        self.hazards = []
        self.trace = []

    # Requests

    def submit_key(self, slot, cipher, decrypt, key_lo, key_hi=0, arrival=None):
        request = Request("key", slot, cipher, decrypt, key_lo, key_hi,
                          arrival=self.cycle if arrival is None else arrival)
        for s in self._slots(slot, cipher):
            self.ready[s] = False
        self.key_queue.append(request)
        return request

    def submit_block(self, slot, cipher, decrypt, block, operand=None, chain_out=False, chain_extra=False,
                     session=0, arrival=None):
        request = Request("block", slot, cipher, decrypt, block, operand=operand, chain_out=chain_out,
                          chain_extra=chain_extra, session=session,
                          arrival=self.cycle if arrival is None else arrival)
        self.block_queue.append(request)
        return request

    @staticmethod
    def _slots(slot, cipher):
        if cipher in PAIR_CIPHERS:
            if slot % 2:
                raise ValueError("a two-slot key names the even slot")
            return (slot, slot + 1)
        return (slot,)

    # Main loop

    def idle(self):
        return not (self.block_queue or self.key_queue or any(t.active for t in self.threads)
                    or self.key_busy_until is not None)

    def run(self, limit=100000):
        start = self.cycle
        while not self.idle():
            if self.cycle - start > limit:
                raise HazardError(f"engine did not finish within {limit} cycles")
            self.step()
        return self.cycle - start

    def step(self):
        cycle = self.cycle
        if self.key_busy_until is not None and cycle >= self.key_busy_until:
            self.key_busy_until = None
        self._start_key(cycle)
        self._start_block(cycle)

        # Issue one word of the ready thread that started first
        ready = [t for t in self.threads if t.active and t.ready_cycle <= cycle]
        if ready:
            thread = min(ready, key=lambda t: (t.start_cycle, t.number))
            self._issue(thread, cycle)
        self.cycle += 1

    def _start_key(self, cycle):
        if not self.key_queue or self.key_busy_until is not None:
            return
        request = self.key_queue[0]
        if request.arrival > cycle or any(t.active for t in self.threads):
            return
        self.key_queue.pop(0)
        thread = self.threads[0]
        self._start(thread, request, cycle, is_key=True)
        self.key_busy_until = float("inf")

    def _start_block(self, cycle):
        if self.key_queue or self.key_busy_until is not None or not self.block_queue:
            return
        request = self.block_queue[0]
        if request.arrival > cycle or not self.ready[request.slot]:
            return
        free = [t for t in self.threads if not t.active]
        if not free:
            return
        self.block_queue.pop(0)
        self._start(free[0], request, cycle, is_key=False)

    def _start(self, thread, request, cycle, is_key):
        thread.active = True
        thread.request = request
        thread.pc = isa.entry_word(is_key, request.cipher, request.decrypt)
        thread.rk_base = 0
        thread.swap = 0
        thread.counter = 0
        thread.ready_cycle = cycle
        thread.start_cycle = cycle
        thread.is_key = is_key
        if not is_key:
            thread.output = 0

    # Hazards

    def _flag(self, message):
        self.hazards.append((self.cycle, message))
        if self.strict:
            raise HazardError(f"cycle {self.cycle}: {message}")

    def _commit(self, cycle):
        keep = []
        for issue in self.pending:
            if issue.cycle <= cycle - 2:
                for file, entry, value in issue.writes:
                    self.registers[issue.thread][file][entry] = value
            else:
                keep.append(issue)
        self.pending = keep

    def _read(self, thread, file, entry, cycle):
        if entry >= self.entries:
            self._flag(f"thread {thread.number} reads entry {entry} beyond {self.entries}")
        for issue in self.pending:
            if issue.cycle == cycle - 1 and issue.thread == thread.number:
                for written_file, written_entry, _ in issue.writes:
                    if (written_file, written_entry) == (file, entry):
                        self._flag(f"word {thread.pc} of thread {thread.number} reads f{file}.{entry} "
                                   f"written by word {issue.address} one cycle before")
        return self.registers[thread.number][file][entry]

    # One word

    def _issue(self, thread, cycle):
        self._commit(cycle)
        address = thread.pc
        word = self.words[address]
        request = thread.request
        swap = 4 * thread.swap
        self.trace.append((cycle, thread.number, address))
        issue = Issue(cycle, thread.number, address)
        x1_op = word["x1_op"]
        is_perm = x1_op in isa.PERM_OPS
        if x1_op.startswith("RESERVED") or word["dest"].startswith("RESERVED"):
            self._flag(f"word {address} uses a reserved value")

        # Side word of the word's pattern
        side = None
        if word["dest"] == "SIDE":
            side_pattern = word["imm"] & 63
            if x1_op != "PERM":
                side_pattern = (side_pattern + thread.rk_base) % 64
            side = self.sides[side_pattern]

        # Round-key word
        offset = (thread.rk_base + word["rk_index"]) % 64
        reads_rk = word["b_source"] == "RK" or word["c_source"] == "RK" or x1_op == "DESF"
        writes_rk = word["dest"] in ("RK_YC", "RK_CY")
        if is_perm and side is not None:
            writes_rk, side_offset = isa.side_entry(side, word["rk_index"] & (isa.SIDE_ENTRIES - 1))
            if writes_rk:
                offset = side_offset
        rk_address = (32 * request.slot + offset) % isa.ROUND_KEY_WORDS
        if reads_rk or writes_rk:
            if request.cipher not in PAIR_CIPHERS and offset >= isa.SLOT_WORDS:
                self._flag(f"word {address} leaves its round-key slot (offset {offset})")
        if reads_rk and thread.is_key:
            self._flag(f"key program word {address} reads the round-key store")
        if writes_rk and not thread.is_key:
            self._flag(f"block program word {address} writes the round-key store")
        round_key = self.round_keys[rk_address]
        b_half = round_key >> 32 if word["rk_half"] == "HI" else round_key & MASK32
        c_half = round_key & MASK32 if word["rk_half"] == "HI" else round_key >> 32

        # Operand A
        block = request.data
        key_hi = request.key_hi if thread.is_key else 0
        source = word["a_source"]
        a_wide = 0
        a_lanes = [0] * isa.LANES
        if source == "REG":
            if is_perm:
                files = [word[f"a{j}_file"] for j in range(4)]
                if len(set(files)) != 4:
                    self._flag(f"PERM word {address} reads one file twice")
                for j in range(4):
                    value = self._read(thread, word[f"a{j}_file"] ^ swap, word[f"a{j}_entry"], cycle)
                    a_wide |= value << (96 - 32 * j)
            else:
                for lane in range(isa.LANES):
                    value = self._read(thread, word[f"a{lane}_file"] ^ swap, word[f"a{lane}_entry"], cycle)
                    a_lanes[lane] = lanes(value)[lane]
        elif source in ("BLOCK", "KEYHI"):
            value = block if source == "BLOCK" else key_hi
            if source == "KEYHI" and not thread.is_key:
                self._flag(f"block program word {address} reads the key")
            a_wide = value
            for lane in range(isa.LANES):
                a_lanes[lane] = lanes(block_word(value, word[f"a{lane}_file"] & 3))[lane]
        a_word = join(a_lanes)

        # Operands B and C
        b_source = word["b_source"]
        if b_source == "REG":
            b_word = self._read(thread, word["b_file"] ^ swap, word["b_entry"], cycle)
        elif b_source == "RK":
            b_word = b_half
        elif b_source == "IMM":
            b_word = word["imm"]
        else:
            b_word = 0
        c_source = word["c_source"]
        if c_source == "REG":
            c_word = self._read(thread, word["c_file"] ^ swap, word["c_entry"], cycle)
        elif c_source == "RK":
            c_word = c_half
        elif c_source == "IMM":
            c_word = word["imm"]
        else:
            c_word = 0

        # First execute stage
        b_lanes = lanes(b_word)
        if is_perm:
            pattern = word["imm"] & 63
            if x1_op == "PERMI":
                pattern = (pattern + thread.rk_base) % 64
            wire_map = self.wire_maps[pattern]
            wide = 0
            for output in range(isa.BENES_WIRES):
                wide |= ((a_wide >> wire_map[output]) & 1) << output
            result = None
        else:
            result = self._x1(x1_op, a_word, a_lanes, b_lanes, round_key, word["imm"], address)

            # Second execute stage
            if word["x2_op"] == "XINVMIXCOL":
                result = mix_column(result ^ c_word, inverse=True)
            else:
                result = x2_operation(word["x2_op"], result, word["imm"])
                if word["dest"] not in ("RK_YC", "RK_CY"):
                    result ^= c_word

        # Write-back
        dest = word["dest"]
        if not is_perm and dest in ("VECTOR", "OUTALL"):
            self._flag(f"word {address} writes {dest} without a PERM")
            dest = "NONE"
        if is_perm and dest in ("WORD", "OUTWORD"):
            self._flag(f"PERM word {address} writes a 32-bit destination")
            dest = "NONE"
        if dest == "SIDE":
            if is_perm:
                dest = ("RK_YC" if word["rk_half"] == "HI" else "RK_CY") if writes_rk else "NONE"
            else:
                dest = "WORD" if (side >> isa.SIDE_ENABLE_BIT) & 1 else "NONE"
        if dest == "WORD":
            issue.writes.append((word["d_file"] ^ swap, word["d_entry"], result))
        elif dest == "VECTOR":
            base = (word["d_file"] & 4) ^ swap
            for j in range(4):
                issue.writes.append((base + j, word["d_entry"], block_word(wide, j)))
        elif dest == "OUTWORD":
            shift = 96 - 32 * (word["d_file"] & 3)
            thread.output = (thread.output & ~(MASK32 << shift)) | (result << shift)
        elif dest == "OUTALL":
            thread.output = wide
        elif dest in ("RK_YC", "RK_CY"):
            if is_perm:
                value = wide >> 64 if dest == "RK_YC" else wide & MASK64
            elif dest == "RK_YC":
                value = (result << 32) | c_word
            else:
                value = (c_word << 32) | result
            self.round_keys[rk_address] = value
        for file, entry, _ in issue.writes:
            if entry >= self.entries:
                self._flag(f"word {address} writes entry {entry} beyond {self.entries}")
        self.pending.append(issue)

        # Sequencer
        self._sequence(thread, word, cycle)

    def _x1(self, op, a_word, a_lanes, b_lanes, round_key, imm, address):
        if op == "PASS":
            return a_word
        if op == "XOR":
            return join(a ^ b for a, b in zip(a_lanes, b_lanes))
        if op == "AND":
            return join(a & b for a, b in zip(a_lanes, b_lanes))
        if op == "OR":
            return join(a | b for a, b in zip(a_lanes, b_lanes))
        if op == "ANDNOT":
            return join(a & ~b for a, b in zip(a_lanes, b_lanes))
        if op == "ADD":
            return join(a + b for a, b in zip(a_lanes, b_lanes))
        if op == "ROTL":
            return rotl32(a_word, imm & 31)
        if op == "DESF":
            return des.feistel(a_word, round_key & ((1 << 48) - 1))
        if op in isa.SBOX_LANES:
            kinds = isa.SBOX_LANES[op]
            return join(SBOX_TABLES[kinds[lane]][a_lanes[lane] ^ b_lanes[lane]] for lane in range(isa.LANES))
        self._flag(f"word {address} uses reserved X1 operation {op}")
        return 0

    def _sequence(self, thread, word, cycle):
        if word["loop_count"]:
            thread.counter = word["loop_count"]
        seq = word["seq"]
        taken = True
        if seq == "NEXT":
            thread.pc += 1
        elif seq == "JUMP":
            thread.pc = word["target"]
        elif seq == "LOOP":
            if thread.counter == 0:
                self._flag(f"LOOP word {thread.pc} runs with a zero loop counter")
            thread.counter = (thread.counter - 1) % 32
            if thread.counter:
                thread.pc = word["target"]
            else:
                thread.pc += 1
                taken = False
        if taken:
            thread.rk_base = (thread.rk_base + word["rk_inc"]) % 64
            thread.swap ^= word["swap"]
        thread.ready_cycle = cycle + 1 + word["gap"]
        if seq == "DONE":
            self._done(thread, cycle)
        elif thread.pc >= isa.UCODE_WORDS:
            self._flag("program runs off the end of the microcode store")

    def _done(self, thread, cycle):
        request = thread.request
        thread.active = False
        wb = cycle + WB_DELAY
        request.start_cycle = thread.start_cycle
        request.done_cycle = wb + 1
        if thread.is_key:
            for slot in self._slots(request.slot, request.cipher):
                self.ready[slot] = True
            self.key_busy_until = wb + 1
            return
        result = thread.output
        if request.cipher == isa.CIPHER_NUMBERS["tdes"] and result >> 64:
            self._flag("triple-DES output has bits [127:64] set")
        data = result ^ request.operand if request.operand is not None else result
        self.responses.append(Response(request, data, False, wb + 1, chain=request.chain_out))
        if request.chain_extra:
            self.responses.append(Response(request, result, True, wb + 2, chain=True))


def load_hex(path):
    words = []
    for line in open(path):
        line = line.split("//", 1)[0].strip()
        if line:
            words.append(int(line, 16))
    return words


def load_patterns(path):
    lines = load_hex(path)
    if len(lines) != isa.PATTERNS * isa.PATTERN_MACROS:
        raise ValueError(f"{path}: {len(lines)} pattern lines, not {isa.PATTERNS * isa.PATTERN_MACROS}")
    return [lines[isa.PATTERN_MACROS * p:isa.PATTERN_MACROS * (p + 1)] for p in range(isa.PATTERNS)]


def main():
    parser = argparse.ArgumentParser(description="Run one block through the committed microcode.")
    parser.add_argument("cipher", choices=sorted(isa.CIPHER_NUMBERS))
    parser.add_argument("direction", choices=("encrypt", "decrypt"))
    parser.add_argument("key", help="key in hex, as the cipher's standard writes it")
    parser.add_argument("block", help="block in hex")
    parser.add_argument("--trace", action="store_true", help="print every issued word")
    arguments = parser.parse_args()
    root = Path(__file__).resolve().parent.parent / "ucode"
    engine = Engine(load_hex(root / "ucode.hex"), load_patterns(root / "patterns.hex"))

    # Expand the key
    key = bytes.fromhex(arguments.key)
    cipher = isa.CIPHER_NUMBERS[arguments.cipher]
    decrypt = arguments.direction == "decrypt"
    if len(key) == 16:
        low, high = int.from_bytes(key, "big"), 0
    else:
        split = 8 if arguments.cipher == "tdes" else 16
        low, high = int.from_bytes(key[split:], "big"), int.from_bytes(key[:split], "big")
    engine.submit_key(0, cipher, decrypt, low, high)
    key_cycles = engine.run()

    # Run the block
    engine.submit_block(0, cipher, decrypt, int.from_bytes(bytes.fromhex(arguments.block), "big"))
    engine.run()
    if arguments.trace:
        words = load_hex(root / "ucode.hex")
        for cycle, thread, address in engine.trace:
            print(f"{cycle:5d} T{thread} {address:3d} {asm.disassemble(words[address])}")
    response = engine.responses[0]
    print(f"key expansion {key_cycles} cycles")
    print(f"result {response.data:032x} after {response.cycle - response.request.start_cycle} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
