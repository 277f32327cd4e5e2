#!/usr/bin/env python3
# Residency clear of the CHAIN rule, on the routed release 1.4 netlist
import argparse
import gzip
import random
import re
import sys
from collections import Counter, defaultdict

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
SEEDS = (1, 2, 3, 4)
STAGE_PS = 30.0
REACH_PS = 25.0
REACH_UM = 45.0
SPARE = re.compile(r"spare_(\d{3})_(\d{2})_(\w+)")
CONTEXT_WRITES = ("u_ctx_key_lo.u_macro", "u_ctx_key_hi.u_macro", "u_ctx_mode.u_macro")
RESIDENCY = re.compile(r"u_residency\.(slot_valid|slot_pair|older)\[")


def log(text):
    print("find_patch: " + text, flush=True)


def stop(text):
    sys.exit("find_patch: " + text)


# Liberty output functions of the combinational cells
def read_functions(files):
    functions = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    if not functions:
        stop("no cell functions in the libraries")
    return functions


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z]\w*)\b", r"v['\1']", expression)
    return compile(expression.strip(), text, "eval")


def net_name(net):
    return net.lstrip("\\")


# Structural netlist: cells with their pin nets, and continuous assignments
def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:text.rindex("endmodule")]
    ports = {}
    for kind, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    cells = {}
    assigns = []
    for match in re.finditer(r"assign\s+(\\\S+\s|[\w\[\]$.]+)\s*=\s*(\\\S+\s|[\w\[\]$.']+)\s*;", body):
        assigns.append((net_name(match.group(1).strip()), net_name(match.group(2).strip())))
    statement = r"(\\\S+\s|[\w$]+)"
    for match in re.finditer(r"^\s*([\w]+)\s+" + statement + r"\s*\((.*?)\);", body, re.M | re.S):
        master, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("input", "output", "wire", "assign", "reg"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = net_name(bit)
            elif net:
                connections[pin] = net_name(net)
        cells[name.lstrip("\\")] = (master, connections)
    return ports, cells, assigns


# Bit-parallel simulation of one netlist's logic between its registers
class Netlist:
    def __init__(self, path, functions):
        self.path = path
        self.ports, self.cells, self.assigns = read_netlist(path)
        self.functions = functions
        self.compiled = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            outputs = self.outputs(master, pins)
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.order = self.sort()

    def outputs(self, master, pins):
        if master in self.functions:
            return set(self.functions[master])
        if master.startswith(("TIEHI", "TIELO")):
            return {"H", "L"}
        return {pin for pin in pins if pin in ("QN", "Q", "GCLK") or pin.startswith(("rd_out", "rdata_out"))}

    def is_register(self, master):
        return master.startswith(("SDFH", "DFFHQN", "DFFLQN", "ICG"))

    def is_logic(self, name):
        return self.cells[name][0] in self.functions

    def sort(self):
        logic = [name for name in self.cells if self.is_logic(name)]
        pending = {}
        users = defaultdict(list)
        for name in logic:
            master, pins = self.cells[name]
            count = 0
            for pin, net in pins.items():
                if pin in self.functions[master]:
                    continue
                driver = self.driver.get(net)
                if driver and self.is_logic(driver[0]):
                    count += 1
                    users[driver[0]].append(name)
            pending[name] = count
        ready = [name for name, count in pending.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(logic):
            stop(f"combinational loop in {self.path}")
        return order

    def simulate(self, source, overrides=None):
        overrides = overrides or {}
        values = {"1'b0": 0, "1'b1": MASK}
        for port, kind in self.ports.items():
            if kind == "input":
                values[port] = source(("port", port))
        for name, (master, pins) in self.cells.items():
            if master.startswith(("TIEHI", "TIELO")):
                for net in pins.values():
                    values[net] = MASK if master.startswith("TIEHI") else 0
            elif not self.is_logic(name):
                for pin in sorted(self.outputs(master, pins)):
                    if pins.get(pin):
                        values[pins[pin]] = source(("cell", name, pin))
        for name in self.order:
            master, pins = self.cells[name]
            inputs = {}
            for pin, net in pins.items():
                if pin in self.functions[master]:
                    continue
                key = (name, pin)
                inputs[pin] = overrides[key](values) if key in overrides else values.get(net, 0)
            if master not in self.compiled:
                self.compiled[master] = {pin: compile_function(text) for pin, text in self.functions[master].items()}
            for pin, code in self.compiled[master].items():
                if pins.get(pin):
                    values[pins[pin]] = eval(code, {}, {"v": inputs}) & MASK
        for target, origin in self.assigns:
            values[target] = values.get(origin, 0)
        return values

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.cells.items():
            if self.is_register(master) and "D" in pins:
                points[("D", name)] = pins["D"]
            elif master.startswith("fake"):
                for pin, net in pins.items():
                    if not pin.startswith(("rd_out", "rdata_out")) and pin not in ("clk", "rclk", "wclk"):
                        points[(pin, name)] = net
        for port, kind in self.ports.items():
            if kind == "output" and not port.startswith("scan_out"):
                points[("port", port)] = port
        return points


# Random register states, biased toward a context write at the head that finds its session idle
# Uniform patterns almost never give a head session equal to a slot's session with no block counted, and
# a clear needs both.
def make_source(seed):
    generator = random.Random(seed)
    quarter = PATTERNS // 4
    head_beat = re.compile(r"u_input_stage\.(port_beat|buffer\[\d\])\[(\d+)\]")
    slot_field = re.compile(r"u_residency\.(slot_session|slot_count)\[\d+\]\[\d\]")
    cache = {}

    def biased(probabilities):
        value = 0
        for group, probability in enumerate(probabilities):
            if probability is None:
                value |= generator.getrandbits(quarter) << (group * quarter)
                continue
            for bit in range(group * quarter, (group + 1) * quarter):
                if generator.random() < probability:
                    value |= 1 << bit
        return value

    def head_bit(bit):
        if 128 <= bit <= 135:
            return [None, 0.02, 0.02, 0.02]
        if bit in (136, 137):
            return [None, 0.98, 0.98, None]
        if bit in (138, 139):
            return [None, 0.02, 0.02, None]
        if bit == 141:
            return [None, 0.98, 0.98, 0.98]
        if bit == 142:
            return [None, 0.02, 0.02, 0.02]
        return None

    def source(key):
        if key in cache:
            return cache[key]
        value = None
        if key[0] == "cell":
            match = head_beat.match(key[1])
            probabilities = head_bit(int(match.group(2))) if match else None
            if slot_field.match(key[1]):
                probabilities = [None, 0.01, 0.01, 0.01]
            if probabilities:
                value = biased(probabilities)
                if key[2] == "QN":
                    value = ~value & MASK
        if value is None:
            value = generator.getrandbits(PATTERNS)
        cache[key] = value
        return value

    return source


# Uniform random register states and inputs
def uniform_source(seed):
    generator = random.Random(1000 + seed)
    cache = {}

    def source(key):
        if key not in cache:
            cache[key] = generator.getrandbits(PATTERNS)
        return cache[key]

    return source


def ones(value):
    return bin(value).count("1")


# Placed cells of the routed layout, in microns
def read_places(path):
    places = {}
    masters = {}
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
        masters[match.group(1).replace("\\", "")] = match.group(2)
    return places, masters


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def main():
    parser = argparse.ArgumentParser(description="Find the metal-only edit list of the CHAIN residency rule.")
    parser.add_argument("start", help="netlist of the routed release 1.4 layout")
    parser.add_argument("start_def", help="DEF of the routed release 1.4 layout")
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("edits", help="edit list to write")
    parser.add_argument("used", help="list of used spares to write")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--candidates", help="without --arrivals: file to write the nets whose arrivals are needed")
    parser.add_argument("--arrivals", help="arrivals of those nets on the flow's timer: NET arrival PS")
    arguments = parser.parse_args()
    if not arguments.arrivals and not arguments.candidates:
        stop("give --candidates for the first pass or --arrivals for the second")

    functions = read_functions(arguments.lib)
    start = Netlist(arguments.start, functions)
    patched = Netlist(arguments.patched, functions)
    log(f"{len(start.cells)} cells in the start netlist, {len(patched.cells)} in the patched one")
    start_points = start.endpoints()
    patched_points = patched.endpoints()
    missing = [key for key in patched_points if key not in start_points]
    if missing:
        stop(f"endpoints of the patched netlist missing at the start: {missing[:5]}")

    # Endpoints whose function the change moves
    sources = [make_source(seed) for seed in SEEDS] + [uniform_source(seed) for seed in SEEDS[:2]]
    start_values = [start.simulate(source) for source in sources]
    patched_values = [patched.simulate(source) for source in sources]
    changed = set()
    for old, new in zip(start_values, patched_values):
        changed |= {key for key in patched_points if old.get(start_points[key], 0) != new.get(patched_points[key], 0)}
    groups = Counter(re.sub(r"\[\d+\]", "[]", key[1]) for key in changed)
    log(f"{len(changed)} endpoints change: {dict(groups)}")
    if not changed:
        stop("no endpoint changes, so the patterns do not reach the change")
    strangers = [key for key in changed if not RESIDENCY.match(key[1])]
    if strangers:
        stop(f"endpoints outside the residency table change: {sorted(strangers)[:5]}")

    # Signatures of the head's CHAIN type and of the key and mode writes, from the first seed
    values = start_values[0]

    def register_q(name):
        master, pins = start.cells[name]
        return ~values[pins["QN"]] & MASK if "QN" in pins else values[pins["Q"]]

    def register(prefix):
        names = [name for name in start.cells if name.startswith(prefix + "$")]
        if len(names) != 1:
            stop(f"no single register {prefix} in the start netlist")
        return register_q(names[0])

    count = [register(f"u_input_stage.buffer_count[{bit}]") for bit in range(3)]
    pointer = [register(f"u_input_stage.read_pointer[{bit}]") for bit in range(2)]
    empty = ~(count[0] | count[1] | count[2]) & MASK

    def head_bit(bit):
        value = empty & register(f"u_input_stage.port_beat[{bit}]")
        for entry in range(4):
            select = (pointer[0] if entry & 1 else ~pointer[0]) & (pointer[1] if entry & 2 else ~pointer[1])
            value |= ~empty & select & register(f"u_input_stage.buffer[{entry}][{bit}]")
        return value & MASK

    kind = [head_bit(141 + bit) for bit in range(2)]
    head_type = [head_bit(136 + bit) for bit in range(4)]
    chain = head_type[0] & head_type[1] & ~head_type[2] & ~head_type[3] & MASK
    writes = 0
    for macro in CONTEXT_WRITES:
        writes |= values[start.cells[macro][1]["we_in"]]
    context = kind[0] & ~kind[1] & MASK
    log(f"CHAIN at the head in {ones(chain)} of {PATTERNS} patterns, key and mode writes in {ones(writes)}")
    if writes & ~context:
        stop("a key or mode write without a context beat at the head: the head type bits are misread")

    # Nets of the context write: every key or mode write, and CHAIN writes beside them
    go_nets = []
    for net, value in values.items():
        if net.startswith("1'") or value & writes != writes:
            continue
        extra = value & ~writes & MASK
        if extra and not extra & ~chain:
            go_nets.append(net)
    keep_nets = [net for net, value in values.items() if value == (~chain & MASK) and net in start.driver]
    log(f"{len(go_nets)} nets carry the context write: {sorted(go_nets)}")
    if not go_nets or not keep_nets:
        stop("no context write net or no net of a non-CHAIN head")
    keep_net = sorted(keep_nets)[0]

    # Endpoints that each net reaches through logic
    endpoint_of = defaultdict(set)
    for key, net in start_points.items():
        endpoint_of[net].add(key)

    def reached(net):
        points = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            points |= endpoint_of.get(current, set())
            for cell, pin in start.loads.get(current, []):
                master, pins = start.cells[cell]
                if master in functions:
                    stack += [pins[output] for output in functions[master] if pins.get(output)]
        return points

    # Roots of the residency's branches: context write nets that reach the residency table and the key and mode
    # writes alone (those writes exclude CHAIN already), and that no other such net drives
    allowed = set(changed) | {(pin, macro) for macro in CONTEXT_WRITES for pin in ("we_in", "ce_in")}
    branch = {net for net in go_nets if reached(net) and reached(net) <= allowed}

    def upstream(net):
        found = set()
        stack = [net]
        while stack:
            current = stack.pop()
            driver = start.driver.get(current)
            if not driver or not start.is_logic(driver[0]):
                continue
            master, pins = start.cells[driver[0]]
            for pin, source in pins.items():
                if pin not in functions[master] and source not in found:
                    found.add(source)
                    stack.append(source)
        return found

    roots = sorted(net for net in branch if not upstream(net) & branch)
    covered = set()
    for net in roots:
        covered |= reached(net)
    log(f"residency branch roots {roots}, reaching {len(covered & changed)} of {len(changed)} changed endpoints")
    if not changed <= covered:
        stop(f"the roots leave changed endpoints unreached: {sorted(changed - covered)[:5]}")

    # A formulation is a set of pin moves: a pin that takes its net gated by the non-CHAIN net through a spare AND2
    # ("gate"), or a pin that moves to an existing net that carries the gated value already ("reuse").
    # A reused net may lie later in the netlist's order than the pin that takes it, so the gates are simulated
    # first, and the moved pins then read the gated values of that pass.
    def check(moves):
        gates = {(cell, pin): lambda values, net=net: values[net] & values[keep_net]
                 for kind, cell, pin, net in moves if kind == "gate"}
        for index, source in enumerate(sources):
            fixed = start.simulate(source, gates)
            reuses = {(cell, pin): lambda values, value=fixed[net]: value
                      for kind, cell, pin, net in moves if kind == "reuse"}
            if reuses:
                fixed = start.simulate(source, {**gates, **reuses})
            if any(fixed.get(start_points[key], 0) != patched_values[index].get(patched_points[key], 0)
                   for key in patched_points):
                return False
        return True

    def at_loads(net):
        return [("gate", cell, pin, net) for cell, pin in sorted(start.loads[net])]

    # Inputs of each root's driver at which one gate gives the change: those that the driver's function ANDs in
    # (the output is 0 whenever the input is 0), so that gating the input gates the output exactly, whatever
    # states the patterns reach; each is also checked on the patterns, with the other roots gated at their loads
    def conjunctive(master, pin):
        output, text = next(iter(functions[master].items()))
        names = sorted(set(re.findall(r"\b([A-Za-z]\w*)\b", text)))
        code = compile_function(text)
        for bits in range(1 << len(names)):
            values = {name: (bits >> index) & 1 for index, name in enumerate(names)}
            values[pin] = 0
            if eval(code, {}, {"v": values}) & 1:
                return False
        return pin in names

    driver_inputs = {}
    for net in roots:
        cell = start.driver[net][0]
        master, pins = start.cells[cell]
        others = [move for other in roots if other != net for move in at_loads(other)]
        driver_inputs[net] = [(pin, source) for pin, source in sorted(pins.items())
                              if pin not in functions[master] and len(functions[master]) == 1
                              and conjunctive(master, pin) and check(others + [("gate", cell, pin, source)])]
        log(f"root {net} from {cell} ({master}): one gate serves at input "
            f"{', '.join(pin for pin, _ in driver_inputs[net]) or 'none'}")

    # Arrivals of the candidate nets on the flow's timer, from a first pass of this script
    wanted = sorted({keep_net, *roots, *(source for net in roots for _, source in driver_inputs[net]),
                     *(source for net in roots for cell in [start.driver[net][0]]
                       for pin, source in start.cells[cell][1].items() if pin not in functions[start.cells[cell][0]])})
    if not arguments.arrivals:
        with open(arguments.candidates, "w") as handle:
            handle.write(" ".join(wanted) + "\n")
        log(f"wrote the {len(wanted)} nets whose arrivals decide the formulation to {arguments.candidates}")
        return
    arrival = {}
    slack = {}
    for line in open(arguments.arrivals):
        words = line.split()
        if len(words) == 3 and words[1] == "arrival":
            arrival[words[0]] = float(words[2])
        elif len(words) == 3 and words[1] == "setup":
            slack[words[0]] = float(words[2])
    missing = [net for net in wanted if net not in arrival]
    if missing:
        stop(f"no arrival of {', '.join(missing)} in {arguments.arrivals}")
    places, masters = read_places(arguments.start_def)

    def place_of_net(net):
        return places[start.driver[net][0]]

    # Free spares: on the layout, with no load on the output
    free = {}
    for spare in places:
        match = SPARE.fullmatch(spare)
        if match and spare in start.cells:
            output = start.cells[spare][1].get("Y")
            if not output or not start.loads.get(output):
                free[spare] = match.group(3)
    log(f"{len(free)} free spares in {len({SPARE.fullmatch(spare).group(1) for spare in free})} clusters")

    def pick(kind, points, taken):
        candidates = sorted((sum(distance(places[spare], point) for point in points), spare)
                            for spare, spare_kind in free.items() if spare_kind == kind and spare not in taken)
        if not candidates:
            stop(f"no free spare {kind}")
        return candidates[0][1]

    # Latest arrival at a root's driver output when one of its inputs arrives later by some amount
    def moved_arrival(net, pin, later):
        cell = start.driver[net][0]
        master, pins = start.cells[cell]
        inputs = {name: arrival[source] for name, source in pins.items() if name not in functions[master]}
        own_delay = arrival[net] - max(inputs.values())
        inputs[pin] += later
        return max(inputs.values()) + own_delay

    # A spare stage costs the specification's 30 ps at SS beside its net and 55 ps at the reach, by its detour
    def gate_delay(net, cell):
        spare = pick("and2", [place_of_net(net), places[cell]], set())
        detour = distance(place_of_net(net), places[spare]) + distance(places[spare], places[cell]) \
            - distance(place_of_net(net), places[cell])
        return STAGE_PS + REACH_PS * min(detour, REACH_UM) / REACH_UM

    # The three formulations, each checked on the patterns, with the root arrivals that they give
    formulations = []
    moves = [move for net in roots for move in at_loads(net)]
    formulations.append(("each root gated at its loads", moves,
                         {net: arrival[net] + gate_delay(net, start.loads[net][0][0]) for net in roots}))
    early = {}
    for net in roots:
        if not driver_inputs[net]:
            early = None
            break
        cell = start.driver[net][0]
        early[net] = min(driver_inputs[net],
                         key=lambda item: moved_arrival(net, item[0], gate_delay(item[1], cell)))
    if early is not None:
        moves = [("gate", start.driver[net][0], pin, source) for net, (pin, source) in early.items()]
        formulations.append(("each root's driver gated at its earliest input", moves,
                             {net: moved_arrival(net, pin, gate_delay(source, start.driver[net][0]))
                              for net, (pin, source) in early.items()}))
    # Reuse: the root gated first carries the gated context write, which another root's driver input may take where
    # that input's net is a copy of the root (the same function of the same nets), so that the two stay equal
    def duplicate(first_net, second_net):
        first_cell, second_cell = start.driver.get(first_net), start.driver.get(second_net)
        if not first_cell or not second_cell or not start.is_logic(first_cell[0]) or not start.is_logic(second_cell[0]):
            return False
        first_master, first_pins = start.cells[first_cell[0]]
        second_master, second_pins = start.cells[second_cell[0]]
        inputs = lambda master, pins: {pin: net for pin, net in pins.items() if pin not in functions[master]}
        return (functions[first_master][first_cell[1]] == functions[second_master][second_cell[1]]
                and inputs(first_master, first_pins) == inputs(second_master, second_pins))

    # The moved pins' wire loads the first root's driver, by the same rate as a detour
    for first in roots:
        if early is None:
            break
        pin, source = early[first]
        moves = [("gate", start.driver[first][0], pin, source)]
        wires = {}
        for net in roots:
            if net == first:
                continue
            cell = start.driver[net][0]
            taken = [(other_pin, other_source) for other_pin, other_source in driver_inputs[net]
                     if duplicate(other_source, first)
                     and check(moves + [("reuse", cell, other_pin, first)] +
                               [move for rest in roots if rest not in (first, net) for move in at_loads(rest)])]
            if not taken:
                break
            other_pin, other_source = taken[0]
            moves.append(("reuse", cell, other_pin, first))
            wires[net] = (other_pin, other_source,
                          REACH_PS * min(distance(place_of_net(first), places[cell]), REACH_UM) / REACH_UM)
        else:
            load = sum(wire for _, _, wire in wires.values())
            first_arrival = moved_arrival(first, pin, gate_delay(source, start.driver[first][0]) + load)
            arrivals_after = {first: first_arrival}
            for net, (other_pin, other_source, wire) in wires.items():
                arrivals_after[net] = moved_arrival(net, other_pin, first_arrival + wire - arrival[other_source])
            formulations.append((f"{first}'s driver gated, the other roots' drivers moved onto {first}", moves,
                                 arrivals_after))
    # Choose the formulation that leaves the most setup slack through its tightest root, then the fewest gates
    chosen = None
    for name, moves, after in formulations:
        if not check(moves):
            stop(f"formulation '{name}' does not give the patched netlist")
        left = min(slack[net] - (after[net] - arrival[net]) for net in roots)
        gates = sum(1 for move in moves if move[0] == "gate")
        log(f"formulation '{name}': {gates} gates, {len(moves)} moved pins, "
            f"{', '.join(f'{net} {after[net] - arrival[net]:+.1f} ps' for net in roots)}, "
            f"{left:.1f} ps of setup left at worst on the flow's timer")
        if chosen is None or (-round(left), gates) < (-round(chosen[3]), chosen[4]):
            chosen = (name, moves, after, left, gates)
    name, moves, after, left, gates = chosen
    log(f"chosen: '{name}', every move checked on {len(sources)} x {PATTERNS} patterns")

    # Spares: an AND2 beside each gated pin, nearest to the net's driver and the pin's cell, and a buffer beside
    # the non-CHAIN net's driver
    taken = set()
    buffer = pick("buffer", [places[start.driver[keep_net][0]]], taken)
    taken.add(buffer)
    lines = ["# Generated by eco/residency/find_patch.py from the routed release 1.4 dispatch and the patched RTL",
             f"# CHAIN rule, formulation: {name}",
             f"# The non-CHAIN head type {keep_net} reaches the gates through a spare buffer.",
             "net eco_residency_keep",
             f"disconnect {buffer} A",
             f"connect {buffer} A {keep_net}",
             f"connect {buffer} Y eco_residency_keep"]
    report = [f"{buffer} ({masters[buffer]}): {keep_net} from {start.driver[keep_net][0]}, "
              f"{distance(places[buffer], place_of_net(keep_net)):.1f} um from the driver"]
    index = 0
    for kind, cell, pin, net in moves:
        if kind == "reuse":
            lines += [f"# {cell}/{pin} takes {net}, which carries the gated context write",
                      f"disconnect {cell} {pin}", f"connect {cell} {pin} {net}"]
            report.append(f"{cell}/{pin} moved from {start.cells[cell][1][pin]} onto {net}, "
                          f"{distance(places[cell], place_of_net(net)):.1f} um from its driver")
            continue
        gate = pick("and2", [place_of_net(net), places[cell]], taken)
        taken.add(gate)
        gated = f"eco_residency_clear_{index}"
        index += 1
        lines += [f"net {gated}",
                  f"disconnect {gate} A", f"connect {gate} A {net}",
                  f"disconnect {gate} B", f"connect {gate} B eco_residency_keep",
                  f"disconnect {cell} {pin}", f"connect {cell} {pin} {gated}",
                  f"connect {gate} Y {gated}"]
        report.append(f"{gate} ({masters[gate]}): {net} gated ahead of {cell}/{pin}, "
                      f"{distance(places[gate], place_of_net(net)):.1f} um from the net's driver and "
                      f"{distance(places[gate], places[cell]):.1f} um from the pin")
    with open(arguments.edits, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(arguments.used, "w") as handle:
        handle.write("# Spare cells taken into use by release 1.5's residency change: LEVEL INSTANCE\n")
        handle.write("# Generated by eco/residency/find_patch.py\n")
        for spare in sorted(taken):
            handle.write(f"session_dispatch {spare}\n")
    for line in report:
        log(line)
    clusters = sorted({SPARE.fullmatch(spare).group(1) for spare in taken})
    log(f"{len(taken)} spares ({dict(Counter(free[spare] for spare in taken))}) in clusters {', '.join(clusters)}")
    log(f"wrote {arguments.edits} and {arguments.used}")


if __name__ == "__main__":
    main()
