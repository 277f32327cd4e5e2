# Benes network routing

import random

from . import engine_isa as isa

WIRES = isa.BENES_WIRES
TOP_BIT = isa.BENES_STAGES // 2


def switch_index(low_wire, bit):
    """Return the switch number of a stage on bit `bit` that holds `low_wire`."""
    return ((low_wire >> (bit + 1)) << bit) | (low_wire & ((1 << bit) - 1))


def complete(selection):
    """Extend a partial map (output wire -> source wire) to a permutation."""
    sources = {}
    for output, source in selection.items():
        if not 0 <= output < WIRES or not 0 <= source < WIRES:
            raise ValueError(f"wire out of range in {output} <- {source}")
        if source in sources:
            raise ValueError(f"source wire {source} feeds outputs {sources[source]} and {output}")
        sources[source] = output
    free_sources = iter(w for w in range(WIRES) if w not in sources)
    permutation = [0] * WIRES
    for output in range(WIRES):
        permutation[output] = selection[output] if output in selection else next(free_sources)
    return permutation


def route(selection):
    """Return the 13 x 64 switch controls that give out[w] = src[selection[w]].

    `selection` is a list of 128 source wires or a dict for a partial map, in
    which the outputs left out take the unused sources.
    """
    if isinstance(selection, dict):
        permutation = complete(selection)
    else:
        permutation = list(selection)
        if sorted(permutation) != list(range(WIRES)):
            raise ValueError("not a permutation of 128 wires")
    controls = [[0] * isa.BENES_SWITCHES for _ in range(isa.BENES_STAGES)]
    current = permutation

    # Split on each outer bit, outermost first
    for bit in range(TOP_BIT, 0, -1):
        step = 1 << bit
        inverse = [0] * WIRES
        for output, source in enumerate(current):
            inverse[source] = output
        half = [None] * WIRES

        # Colour each cycle of switch pairs with the looping algorithm
        for start in range(WIRES):
            if start & step or half[current[start]] is not None:
                continue
            output = start
            while half[current[output]] is None:
                source = current[output]
                half[source] = 0
                half[source ^ step] = 1
                output = inverse[source ^ step] ^ step

        # Set the input and output stages of this level
        input_stage = TOP_BIT - bit
        output_stage = TOP_BIT + bit
        for low in range(WIRES):
            if low & step:
                continue
            controls[input_stage][switch_index(low, bit)] = half[low]
            controls[output_stage][switch_index(low, bit)] = half[current[low]]

        # Form the inner permutation of both halves
        inner = [0] * WIRES
        for output, source in enumerate(current):
            side = half[source]
            inner[(output & ~step) | (side << bit)] = (source & ~step) | (side << bit)
        current = inner

    # Set the middle stage
    for low in range(0, WIRES, 2):
        controls[TOP_BIT][low >> 1] = int(current[low] != low)
    return controls


def apply(controls, value):
    """Pass a 128-bit value through the network."""
    wires = [(value >> w) & 1 for w in range(WIRES)]
    for stage in range(isa.BENES_STAGES):
        bit = isa.benes_stage_bit(stage)
        for switch in range(isa.BENES_SWITCHES):
            if controls[stage][switch]:
                low, high = isa.benes_switch_wires(stage, switch)
                wires[low], wires[high] = wires[high], wires[low]
    return sum(b << w for w, b in enumerate(wires))


def wire_map(controls):
    """Return the source wire of every output wire of a network setting."""
    wires = list(range(WIRES))
    for stage in range(isa.BENES_STAGES):
        for switch in range(isa.BENES_SWITCHES):
            if controls[stage][switch]:
                low, high = isa.benes_switch_wires(stage, switch)
                wires[low], wires[high] = wires[high], wires[low]
    return wires


def pack(controls):
    """Return the four 256-bit pattern macro words of a network setting."""
    words = [0] * isa.PATTERN_MACROS
    for stage in range(isa.BENES_STAGES):
        for switch in range(isa.BENES_SWITCHES):
            if controls[stage][switch]:
                macro, bit = isa.control_location(stage, switch)
                words[macro] |= 1 << bit
    return words


def unpack(words):
    """Return the network setting held in four pattern macro words."""
    controls = [[0] * isa.BENES_SWITCHES for _ in range(isa.BENES_STAGES)]
    for stage in range(isa.BENES_STAGES):
        for switch in range(isa.BENES_SWITCHES):
            macro, bit = isa.control_location(stage, switch)
            controls[stage][switch] = (words[macro] >> bit) & 1
    return controls


def self_check(count=200, seed=1):
    """Route random permutations and selections and check every output wire."""
    generator = random.Random(seed)
    for trial in range(count):
        permutation = list(range(WIRES))
        generator.shuffle(permutation)
        if trial % 2:
            outputs = generator.sample(range(WIRES), generator.randrange(1, WIRES))
            selection = {output: permutation[output] for output in outputs}
        else:
            selection = permutation
        controls = route(selection)
        result = wire_map(unpack(pack(controls)))
        for output, source in (selection.items() if isinstance(selection, dict) else enumerate(selection)):
            if result[output] != source:
                raise AssertionError(f"trial {trial}: output {output} takes {result[output]}, not {source}")
    return count


if __name__ == "__main__":
    print(f"routed {self_check()} random permutations and selections")
