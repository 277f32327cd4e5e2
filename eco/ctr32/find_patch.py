#!/usr/bin/env python3
# Carry cut of the 32-bit counter change
import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
LOW_BITS = 32


def log(text):
    print("find_patch: " + text, flush=True)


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
    return functions


# Python expression of a Liberty function over bit vectors
def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z]\w*)\b", r"v['\1']", expression)
    return compile(expression.strip(), text, "eval")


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
    statement = r"(\\\S+\s|[\w$]+)"
    for match in re.finditer(r"assign\s+(\\\S+\s|[\w\[\]$.]+)\s*=\s*(\\\S+\s|[\w\[\]$.']+)\s*;", body):
        assigns.append((match.group(1).strip(), match.group(2).strip()))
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
                    connections[f"{pin}[{index}]"] = bit
            else:
                connections[pin] = net
        cells[name.lstrip("\\")] = (master, connections)
    return ports, cells, assigns


def net_name(net):
    return net.lstrip("\\")


# Simulation of one netlist over the random patterns
class Netlist:
    def __init__(self, path, functions):
        self.ports, self.cells, self.assigns = read_netlist(path)
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        self.sources = {}
        for name, (master, pins) in self.cells.items():
            outputs = self.outputs(master, pins)
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in outputs:
                    self.driver[net_name(net)] = (name, pin)
                else:
                    self.loads[net_name(net)].append((name, pin))

    def outputs(self, master, pins):
        if master in self.functions:
            return set(self.functions[master])
        if master.startswith(("TIEHI", "TIELO")):
            return {"H", "L"}
        return {pin for pin in pins if pin in ("QN", "Q", "GCLK") or pin.startswith(("rd_out", "rdata_out"))}

    def is_register(self, master):
        return master.startswith(("SDFH", "DFFHQN", "DFFLQN", "ICG"))

    def simulate(self, source_value, overrides=None):
        values = {"1'b0": 0, "1'b1": MASK}
        overrides = overrides or {}
        for port, kind in self.ports.items():
            if kind == "input":
                values[port] = source_value(("port", port))
        for name, (master, pins) in self.cells.items():
            if master.startswith(("TIEHI", "TIELO")):
                for pin, net in pins.items():
                    values[net_name(net)] = MASK if master.startswith("TIEHI") else 0
            elif master not in self.functions:
                for pin in sorted(self.outputs(master, pins)):
                    if pins.get(pin):
                        values[net_name(pins[pin])] = source_value(("cell", name, pin))
        order = self.order()
        for name in order:
            master, pins = self.cells[name]
            inputs = {}
            for pin, net in pins.items():
                if pin in self.functions[master]:
                    continue
                key = (name, pin)
                inputs[pin] = overrides[key](values) if key in overrides else values[net_name(net)] if net else 0
            for pin, code in self.compiled(master).items():
                if pins.get(pin):
                    values[net_name(pins[pin])] = eval(code, {}, {"v": inputs}) & MASK
        for target, source in self.assigns:
            values[net_name(target)] = values.get(net_name(source), 0)
        return values

    def compiled(self, master):
        if not hasattr(self, "_compiled"):
            self._compiled = {}
        if master not in self._compiled:
            self._compiled[master] = {pin: compile_function(text) for pin, text in self.functions[master].items()}
        return self._compiled[master]

    def order(self):
        if hasattr(self, "_order"):
            return self._order
        logic = [name for name, (master, _) in self.cells.items() if master in self.functions]
        pending = {}
        users = defaultdict(list)
        for name in logic:
            master, pins = self.cells[name]
            count = 0
            for pin, net in pins.items():
                if pin in self.functions[master] or not net:
                    continue
                driver = self.driver.get(net_name(net))
                if driver and self.cells[driver[0]][0] in self.functions:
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
            sys.exit("find_patch: combinational loop in the netlist")
        self._order = order
        return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="netlist of the routed start layout")
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("edits", help="edit list for the layout stage")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    functions = read_functions(arguments.lib)
    start = Netlist(arguments.start, functions)
    patched = Netlist(arguments.patched, functions)
    log(f"{len(start.cells)} cells in the start netlist, {len(patched.cells)} in the patched one")

    # Random source values, biased toward all-ones chaining values in three of four pattern groups
    # A carry into bit 32 needs 32 ones in a row, which uniform patterns almost never give.
    generator = random.Random(arguments.seed)
    quarter = PATTERNS // 4

    def biased(probabilities):
        value = 0
        for group, probability in enumerate(probabilities):
            for bit in range(group * quarter, (group + 1) * quarter):
                if generator.random() < probability:
                    value |= 1 << bit
        return value

    chain_source = re.compile(r"u_forwarding\.(newer|older)_value\[(\d+)\]|u_ctx_chain\.u_macro$")
    cache = {}

    def source_value(key):
        if key in cache:
            return cache[key]
        name = key[1]
        index = None
        match = chain_source.match(name) if key[0] == "cell" else None
        if match and match.group(2) is not None:
            index = int(match.group(2))
        elif match and key[2].startswith("rd_out"):
            index = int(re.search(r"\d+", key[2]).group())
        if index is not None:
            low = 0.985 if index < LOW_BITS else 0.5
            middle = 0.99 if index < 64 else 0.5
            probabilities = [0.5, low, middle, 0.995]
            value = biased(probabilities)
            # Registers hold the complement on QN
            if key[0] == "cell" and key[2] == "QN":
                value = ~value & MASK
        else:
            value = generator.getrandbits(PATTERNS)
        cache[key] = value
        return value

    # Sources by name in both netlists: registers by instance, macros by pin, ports by name
    old_values = start.simulate(source_value)
    new_values = patched.simulate(source_value)

    # Chaining value and the carry out of its low word
    def register_q(values, netlist, name):
        master, pins = netlist.cells[name]
        return ~values[net_name(pins["QN"])] & MASK

    newer_match = register_q(old_values, start, "u_forwarding.newer_match_q$_DFF_P_")
    older_match = register_q(old_values, start, "u_forwarding.older_match_q$_DFF_P_")
    carry = MASK
    ram = start.cells["u_ctx_chain.u_macro"][1]
    for bit in range(LOW_BITS):
        newer = register_q(old_values, start, f"u_forwarding.newer_value[{bit}]$_DFFE_PP_")
        older = register_q(old_values, start, f"u_forwarding.older_value[{bit}]$_DFFE_PP_")
        stored = old_values[net_name(ram[f"rd_out[{bit}]"])]
        chain = (newer_match & newer) | (~newer_match & older_match & older) | (~newer_match & ~older_match & stored)
        carry &= chain
    carry &= MASK
    log(f"carry into bit {LOW_BITS} in {bin(carry).count('1')} of {PATTERNS} patterns")

    # Endpoints whose function the change moves
    def endpoints(netlist):
        points = {}
        for name, (master, pins) in netlist.cells.items():
            if netlist.is_register(master) and "D" in pins:
                points[("D", name)] = net_name(pins["D"])
            elif master.startswith("fake"):
                for pin, net in pins.items():
                    if not pin.startswith(("rd_out", "rdata_out")) and net and pin not in ("clk", "rclk", "wclk"):
                        points[(pin, name)] = net_name(net)
        for port, kind in netlist.ports.items():
            if kind == "output" and not port.startswith("scan_out"):
                points[("port", port)] = port
        return points

    old_points = endpoints(start)
    new_points = endpoints(patched)
    changed = [key for key in new_points if key in old_points
               and old_values.get(old_points[key], 0) != new_values.get(new_points[key], 0)]
    missing = [key for key in new_points if key not in old_points]
    if missing:
        sys.exit(f"find_patch: endpoints of the patched netlist missing at the start: {missing[:5]}")
    log(f"{len(changed)} endpoints change, such as {sorted(changed)[:3]}")
    if not changed:
        sys.exit("find_patch: no endpoint changes, so the patterns do not reach the change")

    # Nets of the start netlist that imply the carry (positive) or its absence (negative)
    cone = set()
    stack = [old_points[key] for key in changed]
    while stack:
        net = stack.pop()
        if net in cone:
            continue
        cone.add(net)
        driver = start.driver.get(net)
        if driver and start.cells[driver[0]][0] in functions:
            master, pins = start.cells[driver[0]]
            stack += [net_name(n) for p, n in pins.items() if p not in functions[master] and n]
    least = 32
    classes = {}
    for net in cone:
        value = old_values.get(net)
        if value is None:
            continue
        ones = bin(value).count("1")
        if ones >= least and value & ~carry & MASK == 0 and value != carry:
            classes[net] = "positive"
        elif PATTERNS - ones >= least and ~value & ~carry & MASK == 0 and (~value & MASK) != carry:
            classes[net] = "negative"
        elif value == carry:
            classes[net] = "positive"
        elif (~value & MASK) == carry:
            classes[net] = "negative"

    # Cut at the latest carry nets: their loads that are not carry nets themselves
    cut = defaultdict(list)
    for net, kind in classes.items():
        for cell, pin in start.loads.get(net, []):
            master, pins = start.cells[cell]
            if master not in functions:
                cut[net].append((cell, pin))
                continue
            outputs = [net_name(pins[p]) for p in functions[master] if pins.get(p)]
            if not all(output in classes for output in outputs):
                cut[net].append((cell, pin))
    # Keep only the cut pins whose logic reaches changed endpoints alone
    # A carry net can also serve the low word's top bit, whose function stays.
    endpoint_nets = defaultdict(set)
    for key, net in old_points.items():
        endpoint_nets[net].add(key)
    changed_set = set(changed)

    def reached(cell):
        points = set()
        seen = set()
        stack = [cell]
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            master, pins = start.cells[name]
            if master not in functions:
                continue
            for pin in functions[master]:
                net = net_name(pins.get(pin, ""))
                if not net:
                    continue
                points |= endpoint_nets.get(net, set())
                stack += [load for load, _ in start.loads.get(net, [])]
        return points

    for net in list(cut):
        kept = []
        for cell, pin in cut[net]:
            points = reached(cell) if start.cells[cell][0] in functions else {("D", cell)}
            if points and points <= changed_set:
                kept.append((cell, pin))
        if kept:
            cut[net] = kept
        else:
            del cut[net]
    log(f"{len(classes)} carry nets in the cone of the changed endpoints, {len(cut)} at the cut, "
        f"{sum(len(loads) for loads in cut.values())} pins")

    # Check the cut: gate each cut pin with the new bit and compare every endpoint with the patched netlist
    select = start.cells["u_ctx_mode.u_macro"][1]["rd_out[9]"]
    select_value = old_values[net_name(select)]
    overrides = {}
    for net, loads in cut.items():
        kind = classes[net]
        for load in loads:
            if kind == "positive":
                overrides[load] = lambda values, net=net: values[net] & ~values[net_name(select)]
            else:
                overrides[load] = lambda values, net=net: values[net] | values[net_name(select)]
    fixed_values = start.simulate(source_value, overrides)
    wrong = [key for key in new_points if fixed_values.get(old_points[key], 0) != new_values.get(new_points[key], 0)]
    if wrong:
        sys.exit(f"find_patch: the cut leaves {len(wrong)} endpoints unlike the patched netlist, "
                 f"such as {sorted(wrong)[:5]}")
    log(f"the cut gives every endpoint of the patched netlist on {PATTERNS} patterns "
        f"(select high in {bin(select_value).count('1')})")

    # Edit list: one gate for each cut net, driving the cut pins
    with open(arguments.edits, "w") as handle:
        handle.write("# Generated by eco/ctr32/find_patch.py: net, polarity and the load pins that take the gated net\n")
        handle.write(f"select {net_name(select)}\n")
        for net in sorted(cut):
            pins = " ".join(f"{cell}/{pin}" for cell, pin in sorted(cut[net]))
            handle.write(f"{classes[net]} {net} {pins}\n")
    log(f"wrote {arguments.edits}")


if __name__ == "__main__":
    main()
