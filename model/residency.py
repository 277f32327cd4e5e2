# Dispatch residency model

from .ciphers import CIPHERS
from .tile import CHAIN, KEY_HI, KEY_LO, MODE

ENGINES = 4
SLOTS = 8
TWO_SLOT = ("camellia256", "tdes")


class Choice:
    def __init__(self, engine, slot, key):
        self.engine = engine
        self.slot = slot
        self.key = key

    def __repr__(self):
        return f"Choice(engine={self.engine}, slot={self.slot}, key={self.key})"


class Engine:
    def __init__(self):
        self.session = [None] * SLOTS
        self.pair = [False] * SLOTS
        self.count = [0] * SLOTS
        self.load = 0

        # Use order, oldest first
        self.order = list(range(SLOTS))

    def busy(self, slot):
        partner = slot ^ 1
        return self.count[slot] > 0 or (self.pair[slot] and self.count[partner] > 0)

    def qualifies(self, slot):
        return self.session[slot] is None or not self.busy(slot)

    def least_recent(self, candidates):
        for slot in self.order:
            if slot in candidates:
                return slot
        return None

    def single_slot(self):
        return self.least_recent({slot for slot in range(SLOTS) if self.qualifies(slot)})

    def pair_slot(self):
        pairs = [slot for slot in range(0, SLOTS, 2) if self.qualifies(slot) and self.qualifies(slot + 1)]
        slot = self.least_recent(set(pairs) | {slot + 1 for slot in pairs})
        return None if slot is None else slot & ~1

    # Make slots the newest, an even slot of a pair older than its partner
    def touch(self, slots):
        self.order = [slot for slot in self.order if slot not in slots] + sorted(slots)

    # Make slots the oldest, keeping their own order
    def clear(self, slots):
        for slot in slots:
            self.session[slot] = None
            self.pair[slot] = False
        self.order = [slot for slot in self.order if slot in slots] + [slot for slot in self.order if slot not in slots]


class Residency:
    """Residency table and engine choice of dispatch.

    Blocks are given in the order in which dispatch accepts them. A block
    counts on its engine and slot until drain(), so the model holds for a
    burst that is sent and accepted before its first result returns, and for
    single blocks with the tile drained between them. chain_keeps is the rule
    of release 1.5; release 1.4 cleared the residency on a CHAIN write too.
    """

    def __init__(self, chain_keeps=True):
        self.chain_keeps = chain_keeps
        self.reset()

    def reset(self):
        self.engines = [Engine() for _ in range(ENGINES)]

    def drain(self):
        for engine in self.engines:
            engine.count = [0] * SLOTS
            engine.load = 0

    def find(self, session):
        for number, engine in enumerate(self.engines):
            slots = [slot for slot in range(SLOTS) if engine.session[slot] == session]
            if slots:
                return number, min(slots)
        return None

    def context_write(self, session, kind):
        if kind not in (KEY_LO, KEY_HI, CHAIN, MODE):
            raise ValueError(f"beat type {kind} is not a context write")
        if kind == CHAIN and self.chain_keeps:
            return
        for engine in self.engines:
            engine.clear({slot for slot in range(SLOTS) if engine.session[slot] == session})

    def configuration_load(self):
        for engine in self.engines:
            engine.clear(set(range(SLOTS)))

    def block(self, session, cipher):
        if cipher not in CIPHERS:
            raise ValueError(f"unknown cipher {cipher}")
        two_slot = cipher in TWO_SLOT

        # Send a resident session's block to its slot
        found = self.find(session)
        if found is not None:
            number, slot = found
            self._count(number, slot, two_slot)
            return Choice(number, slot, False)

        # Choose the least loaded engine with an eligible slot, the lower on a tie
        candidates = []
        for number, engine in enumerate(self.engines):
            slot = engine.pair_slot() if two_slot else engine.single_slot()
            if slot is not None:
                candidates.append((engine.load, number, slot))
        if not candidates:
            return None
        _, number, slot = min(candidates)
        engine = self.engines[number]

        # Take the slot or pair, and clear a pair that a single slot splits
        if two_slot:
            taken = {slot, slot + 1}
        else:
            taken = {slot}
            if engine.pair[slot]:
                engine.clear({slot ^ 1})
        for each in taken:
            engine.session[each] = session
            engine.pair[each] = two_slot
        self._count(number, slot, two_slot)
        return Choice(number, slot, True)

    def _count(self, number, slot, two_slot):
        engine = self.engines[number]
        engine.touch({slot, slot + 1} if two_slot else {slot})
        engine.count[slot] += 1
        engine.load += 1
