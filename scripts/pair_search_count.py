#!/usr/bin/env python3
# Free-pair-first rule on the routed dispatch: gates, shared cells and spares in reach
import argparse
import collections
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_graph import Graph, manhattan  # noqa: E402

VECTORS = 4096
MASK = (1 << VECTORS) - 1
PAIR_SLOT = re.compile(r"u_residency\.pair_slot_q\[[12]\]\$.*")
PAIR_REGISTERS = re.compile(r"u_residency\.pair_(slot|engine|valid)_q.*")
SPARE_KINDS = ("inverter", "buffer", "nand2", "nor2", "and2", "or2", "xor2", "ao21", "oa21", "ao22", "ao32")
# Spare gates that stand in for one cell of each kind on the pair side
SPARE_COST = {"AO32x1": 1, "AO21x1": 1, "OA21x2": 1, "AO22x1": 1, "AND2x2": 1, "OR2x2": 1, "NAND2x1": 1,
              "NOR2x1": 1, "INVx1": 1, "OA22x2": 2, "AO221x1": 2, "OAI21x1": 2, "AOI21x1": 2, "OA211x2": 2,
              "OR3x1": 2, "AND3x1": 2, "OAI22x1": 3, "AO332x1": 3, "OA332x1": 3, "OR4x1": 3, "AO33x2": 3}

parser = argparse.ArgumentParser()
parser.add_argument("dispatch_def")
parser.add_argument("out_dir", help="folder for the cell lists that the slack session reads")
parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
parser.add_argument("--reach", type=float, default=45.0)
parser.add_argument("--seed", type=int, default=7)
arguments = parser.parse_args()
random_bits = random.Random(arguments.seed)

graph = Graph(arguments.dispatch_def, arguments.platform)
print(f"pair_search_count: {len(graph.components)} components in {arguments.dispatch_def}", flush=True)


def base(instance):
    return re.sub(r"\$_.*", "", instance)


# Pair search cone
pair_ends = sorted((name, "D") for name in graph.components if PAIR_REGISTERS.fullmatch(name))
if len(pair_ends) != 6:
    sys.exit(f"FAIL: found {len(pair_ends)} of the 6 pair registers")
cone, starts = graph.fanin_cone(pair_ends)
order = graph.topological(cone)
start_of = {base(instance): (instance, pin) for instance, pin in starts}
print(f"pair_search_count: {len(cone)} gates behind the pair registers, {len(starts)} registers start them",
      flush=True)

slot_cone, _ = graph.fanin_cone([end for end in pair_ends if PAIR_SLOT.fullmatch(end[0])])
# Every register, macro, partition and port input but the pair slot's own
other_inputs = [load for loads in graph.loads.values() for load in loads
                if not graph.is_gate(load[0]) and not (PAIR_SLOT.fullmatch(load[0]) and load[1] == "D")]
other_cone, _ = graph.fanin_cone(other_inputs)


# Random register states, with half the slot counts at zero
def stimulus(valid_share):
    def bits(share):
        if share == 0.5:
            return random_bits.getrandbits(VECTORS)
        return sum(1 << index for index in range(VECTORS) if random_bits.random() < share)

    state = {"valid": [bits(valid_share) for _ in range(32)], "pair": [bits(0.5) for _ in range(32)]}
    zero = [bits(0.5) for _ in range(32)]
    state["count"] = [[bits(0.5) & ~zero[slot] & MASK for _ in range(6)] for slot in range(32)]
    state["older"] = [[bits(0.5) for _ in range(28)] for _ in range(4)]
    state["load"] = [[bits(0.5) for _ in range(6)] for _ in range(4)]
    names = {}
    for slot in range(32):
        names[f"u_residency.slot_valid[{slot}]"] = state["valid"][slot]
        names[f"u_residency.slot_pair[{slot}]"] = state["pair"][slot]
        for bit in range(6):
            names[f"u_residency.slot_count[{slot}][{bit}]"] = state["count"][slot][bit]
    for engine in range(4):
        for bit in range(28):
            names[f"u_residency.older[{engine}][{bit}]"] = state["older"][engine][bit]
        for bit in range(6):
            names[f"u_residency.engine_load[{engine}][{bit}]"] = state["load"][engine][bit]
    missing = sorted(set(start_of) - set(names))
    if missing:
        sys.exit(f"FAIL: no stimulus for {missing[:4]}")
    values = {}
    for name, (instance, pin) in start_of.items():
        values[graph.net_of[(instance, pin)]] = (~names[name] & MASK) if pin == "QN" else names[name]
    return state, values


def qualify_terms(state):
    nonzero = [0] * 32
    for slot in range(32):
        for bit in state["count"][slot]:
            nonzero[slot] |= bit
    busy = [nonzero[slot] | (state["pair"][slot] & nonzero[slot ^ 1]) for slot in range(32)]
    return [(~state["valid"][slot] | ~busy[slot]) & MASK for slot in range(32)]


def order_bit(first, second):
    return 8 * first - (first * (first + 1)) // 2 + second - first - 1


# Residency rule, one vector at a time, as the RTL states it
def rule(state, free_first):
    results = []
    for vector in range(VECTORS):
        def bit(word):
            return (word >> vector) & 1
        qualify = [bit(word) for word in qualify_terms(state)]
        valid = [bit(word) for word in state["valid"]]
        load = [sum(bit(state["load"][engine][index]) << index for index in range(6)) for engine in range(4)]
        pair_ok, pair_index = [], []
        for engine in range(4):
            pair_qualify = [qualify[8 * engine + 2 * pair] and qualify[8 * engine + 2 * pair + 1]
                            for pair in range(4)]
            free = [not valid[8 * engine + 2 * pair] and not valid[8 * engine + 2 * pair + 1] for pair in range(4)]
            chosen = free if free_first and any(free) else pair_qualify
            candidate = [chosen[slot >> 1] for slot in range(8)]

            def older(first, second):
                if first < second:
                    return bit(state["older"][engine][order_bit(first, second)])
                return 1 - bit(state["older"][engine][order_bit(second, first)])
            slot_index = 0
            for first in range(8):
                if candidate[first] and all(not candidate[second] or older(first, second)
                                            for second in range(8) if second != first):
                    slot_index = first
            pair_ok.append(any(pair_qualify))
            pair_index.append(slot_index >> 1)
        winner = []
        for engine in range(4):
            wins = pair_ok[engine]
            for other in range(4):
                if other != engine:
                    before = load[engine] <= load[other] if engine < other else load[engine] < load[other]
                    wins = wins and (not pair_ok[other] or before)
            winner.append(wins)
        engine = ((winner[3] or winner[2]) << 1) | (winner[3] or winner[1])
        results.append((int(any(pair_ok)), engine, pair_index[engine] << 1))
    return results


def registers(values):
    nets = {base(name): graph.net_of[(name, pin)] for name, pin in pair_ends}
    found = []
    for vector in range(VECTORS):
        def bit(name):
            return (values.get(nets[name], 0) >> vector) & 1
        found.append((bit("u_residency.pair_valid_q"),
                      bit("u_residency.pair_engine_q[0]") | bit("u_residency.pair_engine_q[1]") << 1,
                      bit("u_residency.pair_slot_q[1]") << 1 | bit("u_residency.pair_slot_q[2]") << 2))
    return found


def differences(first, second):
    return sum(1 for one, other in zip(first, second) if one != other)


# Check the netlist reading against release 1.4's rule
state, values = stimulus(0.5)
graph.evaluate(order, values, MASK)
release = differences(registers(values), rule(state, False))
print(f"pair_search_count: release 1.4 netlist against the release 1.4 rule, {release} of {VECTORS} vectors differ",
      flush=True)
if release:
    sys.exit("FAIL: the netlist reading does not give release 1.4's pair choice")

# Nets that carry each slot's qualify term or a pair's, in either polarity
qualify = qualify_terms(state)
by_value = collections.defaultdict(list)
for net, value in values.items():
    by_value[value].append((net, "+"))
    by_value[~value & MASK].append((net, "-"))
term_of = {}
for engine in range(4):
    for pair in range(4):
        low, high = qualify[8 * engine + 2 * pair], qualify[8 * engine + 2 * pair + 1]
        for value in (low, high, low & high):
            for net, sign in by_value[value]:
                term_of[net] = (engine, pair, sign)

# Register support of each gate, for the order bits behind the least-recent search
support = {}
for gate in order:
    found = set()
    for pin in graph.inputs(gate):
        driver = graph.driver.get(graph.net_of.get((gate, pin)))
        if driver and driver[0] in support:
            found |= support[driver[0]]
        elif driver:
            found.add(base(driver[0]))
    support[gate] = found

# Entry cells of each engine's pair search, the cells after them, and those that other logic shares
plan = {}
for engine in range(4):
    entries = set()
    for net, (term_engine, _, _) in term_of.items():
        if term_engine != engine:
            continue
        for load, _ in graph.loads.get(net, []):
            if load in slot_cone and any(name.startswith(f"u_residency.older[{engine}]") for name in support[load]):
                entries.add(load)
    after, stack = set(), list(entries)
    while stack:
        gate = stack.pop()
        if gate in after or gate not in slot_cone:
            continue
        after.add(gate)
        for pin in graph.outputs(gate):
            stack += [load for load, _ in graph.loads.get(graph.net_of.get((gate, pin)), []) if graph.is_gate(load)]
    shared = {gate for gate in after if gate in other_cone}
    plan[engine] = {"entries": entries, "after": after, "shared": shared}


# Rewire the pair side: every term pin of an entry cell reads the pair's candidate
def rewired(valid_share):
    state, values = stimulus(valid_share)
    graph.evaluate(order, values, MASK)
    qualify = qualify_terms(state)
    candidate = {}
    for engine in range(4):
        free = [~state["valid"][8 * engine + 2 * pair] & ~state["valid"][8 * engine + 2 * pair + 1] & MASK
                for pair in range(4)]
        none_free = ~(free[0] | free[1] | free[2] | free[3]) & MASK
        for pair in range(4):
            word = free[pair] | (qualify[8 * engine + 2 * pair] & qualify[8 * engine + 2 * pair + 1] & none_free)
            candidate[(engine, pair, "+")] = word
            candidate[(engine, pair, "-")] = ~word & MASK
    inputs = {}
    for engine in range(4):
        for gate in plan[engine]["after"]:
            for pin in graph.inputs(gate):
                term = term_of.get(graph.net_of.get((gate, pin)))
                if term and term[0] == engine:
                    inputs[(gate, pin)] = (lambda word: lambda _: word)(candidate[term])
    graph.evaluate(order, values, MASK, inputs)
    return differences(registers(values), rule(state, True)), differences(registers(values), rule(state, False))


for share in (0.5, 0.8, 0.3):
    new, old = rewired(share)
    print(f"pair_search_count: rewired pair side, slots valid with p = {share}: {new} of {VECTORS} vectors differ "
          f"from free pair first, {old} from release 1.4", flush=True)
    if new:
        sys.exit("FAIL: the rewired pair side does not give free pair first")

# Gate count per engine
print("\nengine | RTL gates | complement inverters | entry cells | shared cells to duplicate | their spare gates | "
      "candidate loads (most) | all spare gates")
total = collections.Counter()
for engine in range(4):
    loads = collections.Counter()
    for gate in plan[engine]["after"]:
        for pin in graph.inputs(gate):
            term = term_of.get(graph.net_of.get((gate, pin)))
            if term and term[0] == engine:
                loads[term[1:]] += 1
    inverters = sum(1 for pair in range(4) if loads[(pair, "-")])
    kinds = collections.Counter(re.sub(r"_ASAP7_75t_\w+", "", graph.master(gate)) for gate in plan[engine]["shared"])
    unknown = sorted(set(kinds) - set(SPARE_COST))
    if unknown:
        sys.exit(f"FAIL: no spare cost for {unknown}")
    duplicate = sum(SPARE_COST[kind] * count for kind, count in kinds.items())
    most = max(loads[(pair, "+")] + loads[(pair, "-")] for pair in range(4))
    gates = 11 + inverters + duplicate
    total.update({"rtl": 11, "inverters": inverters, "shared": len(plan[engine]["shared"]), "duplicate": duplicate,
                  "gates": gates, "ao32": kinds.get("AO32x1", 0)})
    kind_text = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    print(f"{engine} | 11 | {inverters} | {len(plan[engine]['entries'])} | {len(plan[engine]['shared'])} "
          f"({kind_text}) | {duplicate} | {most} | {gates}")
print(f"all | {total['rtl']} | {total['inverters']} | - | {total['shared']} | {total['duplicate']} | - | "
      f"{total['gates']}")

# Spare clusters within reach of each engine's pair search
clusters = graph.spare_clusters()
print(f"\n{len(clusters)} spare clusters; reach {arguments.reach:g} um")
in_reach = set()
for engine in range(4):
    points = [graph.centre(gate) for gate in plan[engine]["after"]]
    x = [point[0] for point in points]
    y = [point[1] for point in points]
    every = {number for number, cluster in clusters.items()
             if all(manhattan(cluster["centre"], point) <= arguments.reach for point in points)}
    some = {number for number, cluster in clusters.items()
            if any(manhattan(cluster["centre"], point) <= arguments.reach for point in points)}
    centre = (sum(x) / len(x), sum(y) / len(y))
    nearest = sorted((manhattan(cluster["centre"], centre), number) for number, cluster in clusters.items())[:3]
    in_reach |= every
    nearest_text = ", ".join(f"{number} at {distance:.1f} um" for distance, number in nearest)
    print(f"engine {engine}: {len(points)} cells in x {min(x):.1f} to {max(x):.1f}, y {min(y):.1f} to {max(y):.1f} um; "
          f"clusters within reach of every cell {len(every)}, of some cell {len(some)}; nearest {nearest_text}")
supply = collections.Counter()
for number in in_reach:
    supply.update(clusters[number]["kinds"])
print(f"clusters within reach of every cell of an engine's pair search: {len(in_reach)} "
      f"({', '.join(sorted(in_reach))})")
print("kinds in those clusters: " + ", ".join(f"{supply[kind]} {kind}" for kind in SPARE_KINDS))
print(f"AO32 cells to duplicate: {total['ao32']}; spare gates needed in all: {total['gates']}")

# Cell lists for the slack session
os.makedirs(arguments.out_dir, exist_ok=True)
for engine in range(4):
    with open(os.path.join(arguments.out_dir, f"entries_{engine}.txt"), "w") as handle:
        handle.write(" ".join(sorted(plan[engine]["entries"])) + "\n")
    with open(os.path.join(arguments.out_dir, f"shared_{engine}.txt"), "w") as handle:
        handle.write(" ".join(sorted(plan[engine]["shared"])) + "\n")
print(f"\npair_search_count: wrote the entry and shared cell lists to {arguments.out_dir}", flush=True)
