#!/usr/bin/env python3
# Scan chain tracing and shift bench

import argparse
import random
import re
import sys
from pathlib import Path

CHAIN_LIMIT = 500
EXTRA_BITS = 8
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
FALLING_SCAN_FLOP = re.compile(r"^SDFLx\d+_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")

DIRECTIVES = {"timescale", "celldefine", "endcelldefine", "default_nettype", "resetall"}
BEHAVIOUR = {"always", "always_ff", "always_comb", "initial", "function", "task", "generate", "parameter",
             "localparam", "defparam", "specify", "primitive", "assert", "begin"}

TOKEN = re.compile(
    r"\s*(?:(\\\S+)"
    r"|(\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d+)"
    r"|(\S))"
)


class ParseError(Exception):
    pass


# Tokens with line numbers
def tokenize(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    tokens = []
    for number, line in enumerate(text.split("\n"), 1):
        line = line.split("//", 1)[0]
        directive = re.match(r"\s*`(\w+)", line)
        if directive:
            if directive.group(1) not in DIRECTIVES:
                raise ParseError(f"{path}:{number}: unparsed directive `{directive.group(1)}")
            continue
        position = 0
        while position < len(line):
            match = TOKEN.match(line, position)
            if not match or match.end() == position:
                break
            position = match.end()
            escaped, based, name, decimal, symbol = match.groups()
            if escaped:
                tokens.append(("id", "\\" + escaped[1:], number))
            elif based:
                tokens.append(("const", re.sub(r"\s", "", based), number))
            elif name:
                tokens.append(("id", name, number))
            elif decimal:
                tokens.append(("num", decimal, number))
            elif symbol:
                tokens.append(("sym", symbol, number))
    tokens.append(("end", "", 0))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


# Structural Verilog reader
class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.index = 0

    def peek(self, ahead=0):
        return self.tokens[self.index + ahead]

    def take(self, value=None):
        token = self.tokens[self.index]
        if value is not None and token[1] != value:
            self.error(f"expected '{value}', found '{token[1]}'")
        self.index += 1
        return token

    def error(self, message):
        token = self.tokens[self.index]
        raise ParseError(f"{self.path}:{token[2]}: {message}")

    def number(self):
        kind, value, _ = self.take()
        if kind != "num":
            self.error(f"expected a number, found '{value}'")
        return int(value)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return (msb, lsb)

    def modules(self):
        modules = {}
        while self.peek()[0] != "end":
            if self.peek()[1] in ("module", "macromodule"):
                module = self.module()
                modules[module.name] = module
            else:
                self.error(f"unparsed text '{self.peek()[1]}' outside a module")
        return modules

    def module(self):
        self.take()
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.error("parameterized modules are not read")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    self.declaration(module, ansi=True)
                else:
                    module.ports.append(self.take()[1])
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            kind, word, _ = self.peek()
            if kind == "end":
                self.error(f"module {module.name} has no endmodule")
            if word in ("input", "output", "inout"):
                self.declaration(module, ansi=False)
            elif word in ("wire", "tri", "supply0", "supply1", "reg", "logic"):
                self.take()
                width = self.range()
                while True:
                    name = self.take()[1]
                    if width:
                        module.ranges[name] = width
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif word == "assign":
                self.take()
                while True:
                    target = self.expression()
                    self.take("=")
                    module.assigns.append((target, self.expression()))
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif word in BEHAVIOUR:
                self.error(f"unparsed statement '{word}' in module {module.name}")
            elif kind == "id":
                self.instance(module)
            else:
                self.error(f"unparsed text '{word}' in module {module.name}")
        self.take("endmodule")
        return module

    def declaration(self, module, ansi):
        direction = self.take()[1]
        while self.peek()[1] in ("wire", "logic", "reg", "tri"):
            self.take()
        width = self.range()
        while True:
            name = self.take()[1]
            module.directions[name] = direction
            if width:
                module.ranges[name] = width
            if ansi:
                module.ports.append(name)
                break
            if self.peek()[1] != ",":
                break
            self.take(",")
        if not ansi:
            self.take(";")

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.error(f"parameters on an instance of {cell} are not read")
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.error(f"instance {name} of {cell} has positional connections")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else None
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    # Expression as a tree: ('net', name, select), ('const', bits), ('cat', parts)
    def expression(self):
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "num" and self.peek(1)[1] == "{":
                count = self.number()
                self.take("{")
                part = self.expression()
                self.take("}")
                self.take("}")
                return ("cat", [part] * count)
            parts = [self.expression()]
            while self.peek()[1] == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("cat", parts)
        if kind == "const":
            self.take()
            return ("const", constant_bits(value))
        if kind == "num":
            self.take()
            return ("const", format(int(value), "032b"))
        if kind == "id":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                msb = self.number()
                lsb = msb
                if self.peek()[1] == ":":
                    self.take(":")
                    lsb = self.number()
                self.take("]")
                return ("net", value, (msb, lsb))
            return ("net", value, None)
        self.error(f"unparsed expression at '{value}'")


# Bits of a sized constant, most significant first
def constant_bits(text):
    size, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base in "oh":
        step = 3 if base == "o" else 4
        bits = "".join(
            c * step if c in "xz?" else format(int(c, 16), f"0{step}b") for c in digits
        )
    else:
        bits = format(int(digits), "b") if digits.isdigit() else "x"
    bits = bits.replace("?", "z")
    pad = bits[0] if bits[0] in "xz" else "0"
    return (pad * width + bits)[-width:]


def range_bits(name, select):
    msb, lsb = select
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


# Bit names of an expression, most significant first
def expression_bits(expression, module, prefix):
    kind = expression[0]
    if kind == "const":
        return ["const:" + bit for bit in expression[1]]
    if kind == "cat":
        bits = []
        for part in expression[1]:
            bits += expression_bits(part, module, prefix)
        return bits
    _, name, select = expression
    if select is None:
        select = module.ranges.get(name)
        if select is None:
            return [prefix + name]
    return [prefix + bit for bit in range_bits(name, select)]


# Bits of a port by bit number, lowest first
def indexed_bits(module, port):
    select = module.ranges.get(port)
    if select is None:
        return [port]
    low, high = sorted(select)
    if low != 0:
        raise ParseError(f"port {port} does not start at bit 0")
    return [f"{port}[{i}]" for i in range(low, high + 1)]


def port_bits(module, port, prefix):
    select = module.ranges.get(port)
    if select is None:
        return [prefix + port]
    return [prefix + bit for bit in range_bits(port, select)]


class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, bit):
        self.parent.setdefault(bit, bit)
        root = bit
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[bit] != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    # Join two bits, keeping a constant as the root
    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if second.startswith("const:"):
            first, second = second, first
        self.parent[second] = first


# Join two bit lists aligned at the least significant bit
def join_aligned(nets, left, right):
    for a, b in zip(reversed(left), reversed(right)):
        nets.join(a, b)


# Flattened leaf cells of a top module
def flatten(modules, top):
    nets = Nets()
    cells = []

    def walk(module, prefix, depth):
        if depth > 32:
            raise ParseError(f"hierarchy deeper than 32 levels under {module.name}")
        for target, source in module.assigns:
            join_aligned(nets, expression_bits(target, module, prefix), expression_bits(source, module, prefix))
        for cell, name, pins in module.instances:
            path = prefix + name.lstrip("\\")
            child = modules.get(cell)
            if child is not None:
                for pin, expression in pins.items():
                    if pin not in child.directions:
                        raise ParseError(f"{path}: module {cell} has no port {pin}")
                    if expression is not None:
                        join_aligned(nets, port_bits(child, pin, path + "/"),
                                     expression_bits(expression, module, prefix))
                walk(child, path + "/", depth + 1)
            else:
                connected = {}
                for pin, expression in pins.items():
                    if expression is not None:
                        connected[pin] = expression_bits(expression, module, prefix)
                cells.append((path, cell, connected))

    walk(modules[top], "", 0)
    return nets, cells


# Read the netlist files into one design
def read_design(paths, top):
    modules = {}
    for path in paths:
        for name, module in Reader(path).modules().items():
            if name in modules:
                raise ParseError(f"module {name} is defined twice")
            modules[name] = module
    if top is None:
        children = {cell for module in modules.values() for cell, _, _ in module.instances}
        tops = [name for name in modules if name not in children]
        if len(tops) != 1:
            raise ParseError(f"cannot tell the top module among {sorted(tops)}; give --top")
        top = tops[0]
    if top not in modules:
        raise ParseError(f"no module {top} in the netlist")
    return modules, top


# Follow every chain from its scan input
def trace(modules, top, scan_in, scan_out, scan_enable, limit):
    module = modules[top]
    for port in (scan_in, scan_out):
        if port not in module.directions:
            raise ParseError(f"{top} has no port {port}")
    inputs = indexed_bits(module, scan_in)
    outputs = indexed_bits(module, scan_out)
    if len(inputs) != len(outputs):
        raise ParseError(f"{scan_in} has {len(inputs)} bits and {scan_out} {len(outputs)}")
    nets, cells = flatten(modules, top)

    # Index the loads that carry scan data
    scan_loads = {}
    path_loads = {}
    flop_outputs = {}
    flop_enables = {}
    flops = []
    problems = []
    plain = 0
    for path, cell, pins in cells:
        if FALLING_SCAN_FLOP.match(cell):
            problems.append(f"falling-edge scan flop {path}")
        if SCAN_FLOP.match(cell):
            flops.append(path)
            flop_enables[path] = nets.find(pins["SE"][0]) if "SE" in pins else None
            if "SI" in pins:
                scan_loads.setdefault(nets.find(pins["SI"][0]), []).append(path)
            if "QN" in pins:
                flop_outputs[path] = nets.find(pins["QN"][0])
        elif PLAIN_FLOP.match(cell):
            plain += 1
        elif (BUFFER.match(cell) or INVERTER.match(cell)) and "A" in pins and "Y" in pins:
            inverting = 1 if INVERTER.match(cell) else 0
            path_loads.setdefault(nets.find(pins["A"][0]), []).append((nets.find(pins["Y"][0]), inverting))

    # Scan enable tree through buffers and pairs of inverters
    # Timing repair can split the tree with inverter pairs, so each net keeps the parity of the inverters above it.
    parity = {nets.find(scan_enable): 0}
    pending = list(parity)
    while pending:
        current = pending.pop()
        for output, inverting in path_loads.get(current, []):
            if output not in parity:
                parity[output] = parity[current] ^ inverting
                pending.append(output)
    for flop, enable in flop_enables.items():
        if enable not in parity:
            where = "no net" if enable is None else enable
            problems.append(f"scan flop {flop} has SE on {where}, not on {scan_enable}")
        elif parity[enable]:
            problems.append(f"scan flop {flop} has SE on {enable}, an inverted {scan_enable}")

    port_of = {}
    for index, bit in enumerate(outputs):
        port_of.setdefault(nets.find(bit), []).append(index)

    # Scan data inputs and scan outputs reached from one net through buffers and inverters
    def reach(net):
        found = []
        seen = {net}
        pending = [(net, 0)]
        while pending:
            current, inversions = pending.pop()
            for flop in scan_loads.get(current, []):
                found.append(("flop", flop, inversions))
            for index in port_of.get(current, []):
                found.append(("port", index, inversions))
            for output, inverting in path_loads.get(current, []):
                if output not in seen:
                    seen.add(output)
                    pending.append((output, inversions + inverting))
        return found

    chains = []
    visited = set()
    for index, bit in enumerate(inputs):
        chain = {"index": index, "length": 0, "inversions": 0, "problem": None, "flops": []}
        net = nets.find(bit)
        while True:
            if net.startswith("const:"):
                chain["problem"] = f"tied to constant {net[6:]}"
                break
            found = reach(net)
            if not found and chain["length"] == 0:
                chain["problem"] = f"is missing, {scan_in}[{index}] reaches no scan input or {scan_out}"
                break
            if not found:
                chain["problem"] = (f"ends after {chain['length']} flops at {chain['flops'][-1]}, "
                                    f"reaching no scan input or {scan_out}")
                break
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found[:4])
                chain["problem"] = f"forks after {chain['length']} flops into {names}"
                break
            kind, target, inversions = found[0]
            chain["inversions"] += inversions
            if kind == "port":
                if target != index:
                    chain["problem"] = f"reaches {scan_out}[{target}] instead of {scan_out}[{index}]"
                break
            if target in visited:
                chain["problem"] = f"meets flop {target} a second time"
                break
            visited.add(target)
            chain["flops"].append(target)
            chain["length"] += 1
            chain["inversions"] += 1
            if target not in flop_outputs:
                chain["problem"] = f"flop {target} has no QN connection"
                break
            net = flop_outputs[target]
        if chain["problem"] is None and chain["length"] == 0:
            chain["problem"] = "holds no flop"
        if chain["problem"] is None and chain["length"] > limit:
            chain["problem"] = f"is longer than {limit} flops"
        chains.append(chain)
    unchained = [flop for flop in flops if flop not in visited]
    return chains, unchained, problems, plain, len(cells)


def print_trace(chains, unchained, problems, plain, cell_count):
    print(f"scan_shift: {cell_count} cells, {len(chains)} chains, "
          f"{sum(chain['length'] for chain in chains)} flops on chains, {len(unchained)} scan flops on none, "
          f"{plain} registers without scan")
    for problem in problems[:10]:
        print(f"scan_shift: {problem}")
    if len(problems) > 10:
        print(f"scan_shift: {len(problems) - 10} more problems of this kind")
    for chain in chains:
        status = "traced" if chain["problem"] is None else "BROKEN " + chain["problem"]
        print(f"scan_shift: chain {chain['index']} length {chain['length']} "
              f"inversions {chain['inversions']} {status}")
    if unchained:
        print(f"scan_shift: scan flops on no chain, first ones: {', '.join(unchained[:5])}")


# Bench that shifts and compares every chain
def write_bench(path, module, top, chains, clock, scan_enable, scan_in, scan_out, seed):
    generator = random.Random(seed)
    width = len(chains)
    cycles = max(2 * chain["length"] + EXTRA_BITS for chain in chains)
    lines = [
        "// Generated by scripts/scan_shift.py; not edited by hand",
        "`timescale 1ns / 1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {width};",
        f"  localparam int CYCLES = {cycles};",
        "",
        "  logic clk = 1'b0;",
        f"  logic [{width - 1}:0] scan_in_bits = '0;",
        f"  wire  [{width - 1}:0] scan_out_bits;",
        "  logic [CYCLES-1:0] pattern [CHAINS];",
        "  int length [CHAINS];",
        "  bit parity [CHAINS];",
        "  int early [CHAINS];",
        "  int wrong [CHAINS];",
        "  int first_wrong [CHAINS];",
        "  int failed = 0;",
        "",
        "  // Shift clock of 10 ns",
        "  always #5 clk = ~clk;",
        "",
        f"  {top} dut (",
    ]
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port == clock:
            connections.append(f"    .{port} (clk)")
        elif port == scan_enable:
            connections.append(f"    .{port} (1'b1)")
        elif port == scan_in:
            connections.append(f"    .{port} (scan_in_bits)")
        elif port == scan_out:
            connections.append(f"    .{port} (scan_out_bits)")
        elif direction == "input":
            connections.append(f"    .{port} ('0)")
        else:
            connections.append(f"    .{port} ()")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  // Shift every chain at once and compare each scan output after its length",
        "  // A chain filled from the unknown start state must show X until exactly its length has passed.",
        "  initial begin",
    ]
    for chain in chains:
        bits = "".join(generator.choice("01") for _ in range(cycles))
        lines.append(f"    pattern[{chain['index']}] = {cycles}'b{bits[::-1]};")
        lines.append(f"    length[{chain['index']}] = {chain['length']};")
        lines.append(f"    parity[{chain['index']}] = 1'b{chain['inversions'] % 2};")
    lines += [
        "    for (int i = 0; i < CHAINS; i++) begin",
        "      early[i] = 0;",
        "      wrong[i] = 0;",
        "      first_wrong[i] = -1;",
        "      scan_in_bits[i] = pattern[i][0];",
        "    end",
        "    for (int t = 1; t <= CYCLES; t++) begin",
        "      @(posedge clk);",
        "      @(negedge clk);",
        "      for (int i = 0; i < CHAINS; i++) begin",
        "        if (t < length[i]) begin",
        "          if (!$isunknown(scan_out_bits[i])) early[i]++;",
        "        end else if (t - length[i] < length[i] + " + str(EXTRA_BITS) + ") begin",
        "          if (scan_out_bits[i] !== (pattern[i][t - length[i]] ^ parity[i])) begin",
        "            if (first_wrong[i] < 0) first_wrong[i] = t - length[i];",
        "            wrong[i]++;",
        "          end",
        "        end",
        "        if (t < CYCLES) scan_in_bits[i] = pattern[i][t];",
        "      end",
        "    end",
        "",
        "    // Report each chain",
        "    for (int i = 0; i < CHAINS; i++) begin",
        "      if (early[i] == 0 && wrong[i] == 0) begin",
        '        $display("scan_shift: chain %0d length %0d PASS", i, length[i]);',
        "      end else begin",
        "        failed++;",
        '        $display("scan_shift: chain %0d length %0d FAIL, %0d bits defined before its length, %0d of %0d %s %0d",',
        f'                 i, length[i], early[i], wrong[i], length[i] + {EXTRA_BITS}, "bits wrong, first at bit",',
        "                 first_wrong[i]);",
        "      end",
        "    end",
        "    if (failed != 0) begin",
        '      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);',
        '      $error("scan shift failed");',
        "    end else begin",
        '      $display("SCAN SHIFT PASS: %0d chains in %0d cycles", CHAINS, CYCLES);',
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    Path(path).write_text("\n".join(lines))
    return cycles


def command_bench(args):
    try:
        modules, top = read_design(args.netlist, args.top)
        for port in (args.clock, args.scan_enable):
            if port not in modules[top].directions:
                raise ParseError(f"{top} has no port {port}")
        chains, unchained, problems, plain, cell_count = trace(modules, top, args.scan_in, args.scan_out,
                                                               args.scan_enable, args.limit)
    except (ParseError, OSError) as error:
        print(f"SCAN SHIFT FAIL: netlist not read: {error}")
        return 1
    print(f"scan_shift: top {top}")
    print_trace(chains, unchained, problems, plain, cell_count)
    broken = [chain for chain in chains if chain["problem"]]
    if broken or unchained or problems:
        print(f"SCAN SHIFT FAIL: {len(broken)} broken or missing chains, {len(unchained)} scan flops on no chain, "
              f"{len(problems)} flops with a wrong scan enable or clock edge")
        return 1
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cycles = write_bench(out / "scan_shift_tb.sv", modules[top], top, chains, args.clock, args.scan_enable,
                         args.scan_in, args.scan_out, args.seed)
    with open(out / "chains.txt", "w") as record:
        for chain in chains:
            record.write(f"{chain['index']} {chain['length']} {chain['inversions']}\n")
    print(f"scan_shift: bench {out / 'scan_shift_tb.sv'} shifts {cycles} cycles")
    return 0


# Hold the simulation log to one verdict for every traced chain
def command_judge(args):
    chains = {}
    for line in Path(args.chains).read_text().split("\n"):
        if line.strip():
            index, length, _ = line.split()
            chains[int(index)] = int(length)
    passed = set()
    failed = set()
    verdict = None
    for line in Path(args.log).read_text(errors="replace").split("\n"):
        match = re.match(r"scan_shift: chain (\d+) length (\d+) (PASS|FAIL)", line)
        if match:
            index, length, status = int(match.group(1)), int(match.group(2)), match.group(3)
            if chains.get(index) != length:
                print(f"scan_shift: chain {index} reported with length {length}, traced {chains.get(index)}")
                failed.add(index)
            elif status == "PASS":
                passed.add(index)
            else:
                failed.add(index)
        elif line.startswith("SCAN SHIFT "):
            verdict = line
    missing = sorted(set(chains) - passed - failed)
    if verdict is None or failed or missing or not verdict.startswith("SCAN SHIFT PASS"):
        print(f"SCAN SHIFT FAIL: {len(passed)} chains passed, {len(failed)} failed, "
              f"{len(missing)} without a verdict, simulation said: {verdict}")
        return 1
    longest = max(chains.values())
    print(f"SCAN SHIFT PASS: {len(passed)} chains, longest {longest} flops")
    return 0


# Models of the LVT and SLVT cells that wrap their RVT twins
def command_threshold_models(args):
    lines = ["// Generated by scripts/scan_shift.py threshold-models from the kit's RVT models"]
    count = 0
    for path in args.models:
        try:
            modules = header_modules(path)
        except (ParseError, OSError) as error:
            print(f"scan_shift: cell models not read: {error}")
            return 1
        for name, module in modules.items():
            if not name.endswith("_ASAP7_75t_R"):
                continue
            base = name[: -len("R")]
            for vt in ("L", "SL"):
                ports = f" ({', '.join(module.ports)})" if module.ports else ""
                lines.append(f"module {base}{vt}{ports};")
                for port in module.ports:
                    select = module.ranges.get(port)
                    width = f" [{select[0]}:{select[1]}]" if select else ""
                    lines.append(f"  {module.directions[port]}{width} {port};")
                if module.ports:
                    pins = ", ".join(f".{port}({port})" for port in module.ports)
                    lines.append(f"  {name} twin ({pins});")
                lines.append("endmodule")
                count += 1
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"scan_shift: {count} threshold models in {args.out}")
    return 0


# Module headers and port directions of a behavioural cell file
def header_modules(path):
    modules = {}
    current = None
    for line in Path(path).read_text().split("\n"):
        line = line.split("//", 1)[0].strip()
        header = re.match(r"module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;", line)
        if header:
            current = Module(header.group(1))
            current.ports = [port.strip() for port in (header.group(2) or "").split(",") if port.strip()]
            modules[current.name] = current
            continue
        if current is None:
            continue
        declaration = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w\s,]+);", line)
        if declaration:
            for port in declaration.group(4).split(","):
                current.directions[port.strip()] = declaration.group(1)
                if declaration.group(2):
                    current.ranges[port.strip()] = (int(declaration.group(2)), int(declaration.group(3)))
        if line.startswith("endmodule"):
            missing = [port for port in current.ports if port not in current.directions]
            if missing:
                raise ParseError(f"{path}: module {current.name} declares no direction for {missing}")
            current = None
    return modules


def main():
    parser = argparse.ArgumentParser(prog="scan_shift.py")
    commands = parser.add_subparsers(dest="command", required=True)

    bench = commands.add_parser("bench")
    bench.add_argument("netlist", nargs="+")
    bench.add_argument("--top")
    bench.add_argument("--out", required=True)
    bench.add_argument("--clock", default="clk")
    bench.add_argument("--scan-enable", default="scan_en")
    bench.add_argument("--scan-in", default="scan_in")
    bench.add_argument("--scan-out", default="scan_out")
    bench.add_argument("--limit", type=int, default=CHAIN_LIMIT)
    bench.add_argument("--seed", type=int, default=1)

    judge = commands.add_parser("judge")
    judge.add_argument("--chains", required=True)
    judge.add_argument("log")

    models = commands.add_parser("threshold-models")
    models.add_argument("--out", required=True)
    models.add_argument("models", nargs="+")

    args = parser.parse_args()
    handlers = {"bench": command_bench, "judge": command_judge, "threshold-models": command_threshold_models}
    sys.exit(handlers[args.command](args))


if __name__ == "__main__":
    main()
