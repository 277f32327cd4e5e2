#!/usr/bin/env python3
# Clock gate check of a placed netlist
import gzip
import os
import re
import sys
from collections import defaultdict

X = None


def fail(message):
    print(f"check_clock_gates: FAIL {message}", flush=True)
    sys.exit(1)


# Boolean functions of Liberty, evaluated on 0, 1 and unknown
def tokens_of(text):
    found = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01()!*+^&|']|\S", text)
    for token in found:
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*|[01()!*+^&|']", token):
            raise ValueError(f"unparsed token {token!r} in {text!r}")
    return found


def parse_function(text):
    tokens = tokens_of(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced parentheses in {text!r}")
            node = postfix(node)
            return node
        if token in ("0", "1"):
            return postfix(("const", int(token)))
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", token):
            return postfix(("pin", token))
        raise ValueError(f"unexpected {token!r} in {text!r}")

    def postfix(node):
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(f"trailing text in {text!r}")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values.get(node[1], X)
    if kind == "const":
        return node[1]
    if kind == "not":
        value = evaluate(node[1], values)
        return X if value is X else 1 - value
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return 1 if left == 1 and right == 1 else X
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return 0 if left == 0 and right == 0 else X
    if left is X or right is X:
        return X
    return left ^ right


# Cells of the Liberty files: pin directions and output functions
def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = -1
    with opener(path, "rt") as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
            if match:
                cell = match.group(1)
                cells[cell] = {"inputs": set(), "outputs": {}, "state": False}
                cell_depth = depth
            elif cell and re.match(r"(ff|latch|statetable)\s*\(", text):
                cells[cell]["state"] = True
            else:
                match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if match and cell:
                    pin = match.group(1)
                    pin_depth = depth
                elif pin and cell:
                    match = re.match(r"direction\s*:\s*\"?(\w+)\"?", text)
                    if match:
                        if match.group(1) == "input":
                            cells[cell]["inputs"].add(pin)
                        else:
                            cells[cell]["outputs"].setdefault(pin, None)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                    if match:
                        cells[cell]["outputs"][pin] = match.group(1)
            depth += text.count("{") - text.count("}")
            if pin and depth <= pin_depth:
                pin = None
            if cell and depth <= cell_depth:
                cell = None


# Instances and port nets of a flat Verilog netlist
def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        fail(f"no module {top} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    statements = [statement.strip() for statement in body.split(";")]
    ports = {"input": set(), "output": set()}
    instances = []
    aliases = []
    name = r"(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
    for statement in statements:
        if not statement or statement.startswith("("):
            continue
        words = statement.split()
        if words[0] in ("input", "output", "inout", "wire"):
            declared = statement[len(words[0]):].strip()
            width = re.match(r"\[(\d+):(\d+)\]\s*", declared)
            names = declared[width.end():] if width else declared
            for item in names.split(","):
                item = item.strip()
                if not item or words[0] == "wire":
                    continue
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.setdefault(words[0], set()).add(f"{item}[{bit}]")
                else:
                    ports.setdefault(words[0], set()).add(item)
            continue
        if words[0] == "assign":
            match = re.fullmatch(r"assign\s+" + name + r"\s*=\s*" + name + r"\s*", statement + " ")
            if not match:
                match = re.fullmatch(r"assign\s+" + name + r"\s*=\s*(1'b[01])\s*", statement)
            if not match:
                fail(f"unparsed assignment in {path}: {statement[:120]}")
            aliases.append((match.group(1).strip(), match.group(2).strip()))
            continue
        match = re.match(r"(\S+)\s+" + name + r"\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"unparsed statement in {path}: {statement[:120]}")
        master, instance, connections = match.group(1), match.group(2).strip(), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*(?:\[\d+\])?)\s*\)", connections):
            if net.strip():
                pins[pin] = net.strip()
        instances.append((master, instance, pins))
    return ports, instances, aliases


def main():
    if len(sys.argv) != 3:
        fail("usage: check_clock_gates.py LEVEL BUILD_DIR")
    level, build = sys.argv[1], sys.argv[2]
    netlist = os.path.join(build, "place.v")
    if not os.path.isfile(netlist):
        fail(f"missing {netlist}")

    # Libraries of the slow corner and the macros
    if "PLATFORM_DIR" not in os.environ:
        fail("PLATFORM_DIR is not set")
    lib_dir = os.path.join(os.environ["PLATFORM_DIR"], "lib", "NLDM")
    cells = {}
    libraries = [os.path.join(lib_dir, name) for name in sorted(os.listdir(lib_dir))
                 if re.fullmatch(r"asap7sc7p5t_(INVBUF|SIMPLE|AO|OA)_(LVT|RVT|SLVT)_SS_nldm_\d+\.lib\.gz", name)
                 or re.fullmatch(r"asap7sc7p5t_SEQ_(LVT|RVT|SLVT)_SS_nldm_220123\.lib", name)]
    libraries += os.environ.get("MACRO_LIBS", "").split()
    for path in libraries:
        if not os.path.isfile(path):
            fail(f"missing library {path}")
        read_liberty(path, cells)
    print(f"check_clock_gates: {len(cells)} cells from {len(libraries)} libraries", flush=True)

    # Netlist with drivers and readers of each net
    ports, instances, aliases = read_netlist(netlist, level)
    print(f"check_clock_gates: {len(instances)} instances in {netlist}", flush=True)
    functions = {}
    driver = {}
    # Cells without signal pins, such as taps, need no model
    instances = [item for item in instances if item[2] or item[0] in cells]
    for master, instance, pins in instances:
        if master not in cells:
            fail(f"cell {master} of {instance} is in no library")
        cell = cells[master]
        for pin, net in pins.items():
            if pin in cell["outputs"]:
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = (master, instance, pin)
            elif pin not in cell["inputs"] and not pin.startswith("VDD") and not pin.startswith("VSS"):
                fail(f"pin {pin} of {master} has no direction")
        if not cell["state"]:
            for pin, function in cell["outputs"].items():
                if function is None:
                    continue
                key = (master, pin)
                if key not in functions:
                    try:
                        functions[key] = parse_function(function)
                    except (ValueError, IndexError) as error:
                        fail(f"function of {master}/{pin}: {error}")

    # Combinational cells in order of evaluation
    combinational = [(master, instance, pins) for master, instance, pins in instances
                     if not cells[master]["state"] and any(functions.get((master, pin)) for pin in pins)]
    readers = defaultdict(list)
    waiting = {}
    for index, (master, instance, pins) in enumerate(combinational):
        inputs = [net for pin, net in pins.items() if pin in cells[master]["inputs"]]
        count = 0
        for net in inputs:
            source = driver.get(net)
            if source and not cells[source[0]]["state"] and (source[0], source[2]) in functions:
                readers[net].append(index)
                count += 1
        waiting[index] = count
    order = [index for index, count in waiting.items() if count == 0]
    for index in order:
        master, instance, pins = combinational[index]
        for pin, net in pins.items():
            if pin in cells[master]["outputs"]:
                for reader in readers.get(net, []):
                    waiting[reader] -= 1
                    if waiting[reader] == 0:
                        order.append(reader)
    if len(order) != len(combinational):
        fail(f"{len(combinational) - len(order)} combinational cells lie on loops")

    def settle(values):
        for index in order:
            master, instance, pins = combinational[index]
            inputs = {pin: values.get(net, X) for pin, net in pins.items() if pin in cells[master]["inputs"]}
            for pin, net in pins.items():
                tree = functions.get((master, pin))
                if tree is not None:
                    values[net] = evaluate(tree, inputs)
        for target, source in aliases:
            values[target] = int(source[-1]) if source.startswith("1'b") else values.get(source, X)

    # Constant nets of tie cells
    constants = {}
    for master, instance, pins in instances:
        for pin, net in pins.items():
            if master.startswith("TIEHI"):
                constants[net] = 1
            if master.startswith("TIELO"):
                constants[net] = 0

    # Flip-flops and clock gates
    flops = [(master, instance, pins) for master, instance, pins in instances
             if cells[master]["state"] and "CLK" in pins and ("QN" in pins or "Q" in pins) and "D" in pins]
    gates = [(master, instance, pins) for master, instance, pins in instances if master.startswith("ICG")]
    print(f"check_clock_gates: {len(flops)} flops, {len(gates)} clock gates", flush=True)
    if not gates:
        print("check_clock_gates: no clock gates, nothing to check", flush=True)
        return 0

    # Clock source of a flop through buffers and inverters
    def clock_source(net):
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return ("port", net)
            master, instance, pin = source
            if master.startswith("ICG"):
                return ("gate", instance)
            if re.match(r"(BUF|INV|HB\d)", master):
                net = instance_pins[instance]["A"]
                continue
            return ("cell", instance)
        return ("deep", net)

    instance_pins = {instance: pins for master, instance, pins in instances}
    behind = defaultdict(list)
    for master, instance, pins in flops:
        kind, name = clock_source(pins["CLK"])
        if kind == "gate":
            behind[name].append(instance)

    # Test enable of each gate on scan_en, through buffers
    def from_port(net, port):
        inverted = 0
        for _ in range(64):
            if net == port:
                return inverted == 0
            source = driver.get(net)
            if source is None or not re.match(r"(BUF|INV|HB\d)", source[0]):
                return False
            if source[0].startswith("INV"):
                inverted ^= 1
            net = instance_pins[source[1]]["A"]
        return False

    if "scan_en" not in ports.get("input", set()):
        fail(f"{level} has no scan_en input")
    wrong_test = [instance for master, instance, pins in gates if not from_port(pins.get("SE", ""), "scan_en")]
    for instance in wrong_test[:10]:
        print(f"check_clock_gates: gate {instance} has its test enable on {instance_pins[instance].get('SE')}",
              flush=True)

    # Reset pipeline: flops fed from the reset input through buffers, inverters and other such flops
    reset_port = "rst_n"
    if reset_port not in ports.get("input", set()):
        fail(f"{level} has no {reset_port} input")
    output_of = {}
    for master, instance, pins in flops:
        for pin in ("Q", "QN"):
            if pin in pins:
                output_of[pins[pin]] = instance
    pipeline = set()
    growing = True
    while growing:
        growing = False
        for master, instance, pins in flops:
            if instance in pipeline:
                continue
            net = pins["D"]
            for _ in range(64):
                if net == reset_port or output_of.get(net) in pipeline:
                    pipeline.add(instance)
                    growing = True
                    break
                source = driver.get(net)
                if source is None or not re.match(r"(BUF|INV|HB\d)", source[0]):
                    break
                net = instance_pins[source[1]]["A"]

    # Hold the reset with every other register unknown and scan_en low
    state = {}
    for round_count in range(1, len(pipeline) + 2):
        values = dict(constants)
        values[reset_port] = 0
        values["scan_en"] = 0
        for master, instance, pins in flops:
            stored = state.get(instance, X)
            for pin in ("Q", "QN"):
                if pin in pins:
                    values[pins[pin]] = stored if pin == "Q" or stored is X else 1 - stored
        settle(values)
        changed = False
        for master, instance, pins in flops:
            data = values.get(pins["D"], X)
            if instance in pipeline and data is not X and state.get(instance, X) != data:
                state[instance] = data
                changed = True
        if not changed:
            break
    reset_registers = [instance for master, instance, pins in flops
                       if instance not in pipeline and values.get(pins["D"], X) is not X]
    print(f"check_clock_gates: reset pipeline of {len(pipeline)} flops, {len(reset_registers)} registers "
          f"with a synchronous reset", flush=True)

    # Gates before registers with a reset must be open in reset
    with_reset = set(reset_registers)
    closed = []
    guarding = 0
    for master, instance, pins in gates:
        members = [member for member in behind.get(instance, []) if member in with_reset]
        if not members:
            continue
        guarding += 1
        if values.get(pins["ENA"], X) != 1:
            closed.append((instance, members[0], len(members)))
    for instance, member, count in closed[:10]:
        print(f"check_clock_gates: gate {instance} is not open in reset, before {member} and {count - 1} more "
              f"registers with a reset", flush=True)
    reset_gates = sum(1 for master, instance, pins in gates if values.get(pins["ENA"], X) == 1)
    print(f"check_clock_gates: {guarding} gates before registers with a reset, {reset_gates} of {len(gates)} "
          f"open in reset, "
          f"{len(gates) - len(wrong_test)} with the test enable on scan_en", flush=True)
    if wrong_test or closed:
        fail(f"{len(wrong_test)} gates off scan_en, {len(closed)} gates closed in reset before reset registers")
    print(f"check_clock_gates: PASS {level}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
