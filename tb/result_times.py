# Result times of uncontended blocks

import functools
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import engine_isa as isa  # noqa: E402
from model import engine_iss as iss  # noqa: E402

# Latency budget of the specification, from the ingress pins to each engine's
# input register and from an engine's output register to the egress pins
INGRESS_CYCLES = (6, 6, 7, 7)
EGRESS_CYCLES = 3

# Lookup stage C3 in the ingress budget
LOOKUP_CYCLE = 3

# The engine's input stage, which the specification leaves to the design
# A block program starts one cycle after the last beat that it needs reaches
# the input register, a key program three cycles after its second key beat.
BLOCK_START_DELAY = 1
KEY_START_DELAY = 3

# Pipeline cycles from a DONE's issue to its write-back
DONE_TO_WRITE_BACK = 5

FEEDBACK_MODES = ("cfb", "ofb", "ctr")


# Engine direction and beats of a block, as the engine input by mode gives them
def block_form(mode, decrypt):
    engine_decrypt = decrypt and mode not in FEEDBACK_MODES
    has_operand = (mode == "cbc" and decrypt) or mode in FEEDBACK_MODES
    return engine_decrypt, has_operand


class TimedEngine(iss.Engine):
    """The instruction-set simulator with the input stage's start rules.

    A block starts only in a cycle in which no thread issues, two cycles after
    the previous start at the earliest, and after the previous block's operand
    has been taken. An operand replaces its thread's previous one only once
    that thread's last DONE has reached write-back.
    """

    def __init__(self, ucode, patterns):
        super().__init__(ucode, patterns)
        self.next_start = 0
        self.last_done = [None, None]

    def _start_block(self, cycle):
        if self.key_queue or self.key_busy_until is not None or not self.block_queue:
            return
        request = self.block_queue[0]
        if request.arrival > cycle or not self.ready[request.slot] or cycle < self.next_start:
            return
        if any(thread.active and thread.ready_cycle <= cycle for thread in self.threads):
            return
        free = [thread for thread in self.threads if not thread.active]
        if not free:
            return
        self.block_queue.pop(0)
        thread = free[0]
        self._start(thread, request, cycle, is_key=False)

        # Hold the next start until this block's beats are taken
        self.next_start = cycle + 2
        if request.operand is not None:
            taken = cycle + 2
            if self.last_done[thread.number] is not None:
                taken = max(taken, self.last_done[thread.number] + DONE_TO_WRITE_BACK)
            self.next_start = taken + 1

    def _done(self, thread, cycle):
        self.last_done[thread.number] = cycle
        super()._done(thread, cycle)


@functools.lru_cache(maxsize=None)
def images():
    ucode = iss.load_hex(ROOT / "ucode" / "ucode.hex")
    patterns = iss.load_patterns(ROOT / "ucode" / "patterns.hex")
    return tuple(ucode), tuple(tuple(pattern) for pattern in patterns)


class EngineTimes:
    """Result times of blocks sent back to back to one idle engine.

    Each block is given as the cycle in which its DATA beat is at the ingress
    pins. Lookups start at most every other cycle, and C4 sends one beat a
    cycle, so the beats of one block reach the engine one a cycle.
    """

    def __init__(self, engine):
        self.engine = engine
        self.blocks = []

    def add(self, sent, cipher, mode, decrypt, slot=0, key=False):
        self.blocks.append((sent, cipher, mode, decrypt, slot, key))

    def results(self):
        ucode, patterns = images()
        timed = TimedEngine(list(ucode), [list(pattern) for pattern in patterns])
        timed.ready = [True] * 8
        offset = INGRESS_CYCLES[self.engine] - LOOKUP_CYCLE
        lookup_free = 0
        requests = []
        for sent, cipher, mode, decrypt, slot, key in self.blocks:
            number = isa.CIPHER_NUMBERS[cipher]
            engine_decrypt, has_operand = block_form(mode, decrypt)
            beats = 1 + int(has_operand) + 2 * int(key)
            lookup = max(sent + LOOKUP_CYCLE, lookup_free)
            lookup_free = lookup + max(2, beats)
            arrival = lookup + offset
            if key:
                timed.submit_key(slot, number, engine_decrypt, 0, 0,
                                 arrival=arrival + beats - 1 + KEY_START_DELAY)
            request = timed.submit_block(slot, number, engine_decrypt, 0, operand=0 if has_operand else None,
                                         chain_extra=mode == "ofb",
                                         arrival=arrival + int(has_operand) + BLOCK_START_DELAY)
            requests.append(request)
        timed.run()
        cycles = {id(response.request): response.cycle for response in timed.responses if not response.chain_only}
        return [cycles[id(request)] + EGRESS_CYCLES for request in requests]
