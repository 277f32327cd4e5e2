# Gate graph of a final layout
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import read_def, read_lef_sizes  # noqa: E402

LIBRARY = re.compile(r"asap7sc7p5t_(INVBUF|SIMPLE|AO|OA|SEQ)_(LVT|RVT|SLVT)_TT_nldm_\d+\.lib(\.gz)?")
SPARE = re.compile(r"spare_(\d{3})_(\d{2})_(\w+)")


def read_cell_functions(lib_dir):
    """Pin directions and output functions of every standard cell, and the sequential ones."""
    functions, directions, sequential = {}, {}, set()
    for name in sorted(os.listdir(lib_dir)):
        if not LIBRARY.fullmatch(name):
            continue
        opener = gzip.open if name.endswith(".gz") else open
        cell = pin = None
        with opener(os.path.join(lib_dir, name), "rt") as handle:
            for line in handle:
                match = re.match(r"\s*(cell|pin|ff|latch)\s*\(\s*\"?([^\")]*)\"?\s*\)", line)
                if match:
                    group, value = match.groups()
                    if group == "cell":
                        cell, pin = value, None
                        directions.setdefault(cell, {})
                    elif group == "pin":
                        pin = value
                    else:
                        sequential.add(cell)
                        pin = None
                    continue
                if not (cell and pin):
                    continue
                if re.match(r"\s*direction\s*:", line):
                    directions[cell][pin] = line.split(":")[1].strip(" \";\n")
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    if not directions:
        raise SystemExit(f"FAIL: no Liberty files under {lib_dir}")
    return functions, directions, sequential


class Graph:
    """Cells, nets and positions of a DEF, with Liberty pin directions and functions."""

    def __init__(self, def_path, platform_dir):
        self.design = read_def(def_path)
        lef_dir = os.path.join(platform_dir, "lef")
        self.sizes = read_lef_sizes([os.path.join(lef_dir, name) for name in os.listdir(lef_dir)
                                     if name.endswith(".lef")])
        functions, self.directions, sequential = read_cell_functions(os.path.join(platform_dir, "lib", "NLDM"))

        # Compile each output function for bit-parallel evaluation on Python integers
        self.code = {}
        for cell, pins in functions.items():
            if cell in sequential:
                continue
            self.code[cell] = {pin: compile(text.replace("!", "~").replace("*", "&").replace("+", "|").strip(),
                                            text, "eval") for pin, text in pins.items()}

        self.components = self.design["components"]
        self.driver, self.loads, self.net_of = {}, {}, {}
        unknown = []
        for net, pins in self.design["nets"].items():
            for instance, pin in pins:
                self.net_of[(instance, pin)] = net
                if instance == "PIN":
                    if self.design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin))
                    continue
                direction = self.directions.get(self.master(instance), {}).get(pin)
                if direction == "output":
                    self.driver[net] = (instance, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((instance, pin))
                elif self.master(instance) not in self.directions:
                    unknown.append((net, instance, pin))

        # Macro and partition pins have no Liberty here: a pin on a net that a cell drives is a load
        for net, instance, pin in unknown:
            if net in self.driver:
                self.loads.setdefault(net, []).append((instance, pin))
            else:
                self.driver[net] = (instance, pin)

    def master(self, instance):
        return self.components[instance]["master"]

    def is_gate(self, instance):
        return instance != "PIN" and self.master(instance) in self.code

    def inputs(self, instance):
        return [pin for pin, way in self.directions.get(self.master(instance), {}).items() if way == "input"]

    def outputs(self, instance):
        return [pin for pin, way in self.directions.get(self.master(instance), {}).items() if way == "output"]

    def centre(self, instance):
        component = self.components[instance]
        size = self.sizes[component["master"]]
        return component["x"] + size["width"] / 2, component["y"] + size["height"] / 2

    def fanin_cone(self, pins):
        """Gates behind the given (instance, pin) inputs, and the register or port outputs that start them."""
        gates, starts, seen = set(), set(), set()
        stack = [self.net_of.get(pin) for pin in pins]
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                continue
            if not self.is_gate(driver[0]):
                starts.add(driver)
                continue
            gates.add(driver[0])
            stack.extend(self.net_of.get((driver[0], pin)) for pin in self.inputs(driver[0]))
        return gates, starts

    def fanout_cone(self, pins):
        """Gates after the given (instance, pin) outputs, and the register, partition or port inputs they reach."""
        gates, ends, seen = set(), set(), set()
        stack = [self.net_of.get(pin) for pin in pins]
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if not self.is_gate(instance):
                    ends.add((instance, pin))
                elif instance not in gates:
                    gates.add(instance)
                    stack.extend(self.net_of.get((instance, out)) for out in self.outputs(instance))
        return gates, ends

    def topological(self, gates):
        """The gates in an order in which every gate follows the gates of the set that drive it."""
        order, done = [], set()
        for first in gates:
            stack = [(first, False)]
            while stack:
                gate, expanded = stack.pop()
                if gate in done:
                    continue
                if expanded:
                    done.add(gate)
                    order.append(gate)
                    continue
                stack.append((gate, True))
                for pin in self.inputs(gate):
                    driver = self.driver.get(self.net_of.get((gate, pin)))
                    if driver and driver[0] in gates and driver[0] not in done:
                        stack.append((driver[0], False))
        return order

    def evaluate(self, order, values, mask, inputs=None):
        """Bit-parallel values of every net that the ordered gates drive; inputs overrides a gate pin's net."""
        for gate in order:
            environment = {}
            for pin in self.inputs(gate):
                net = self.net_of.get((gate, pin))
                if inputs and (gate, pin) in inputs:
                    environment[pin] = inputs[(gate, pin)](values)
                else:
                    environment[pin] = values.get(net, 0)
            for pin, code in self.code[self.master(gate)].items():
                net = self.net_of.get((gate, pin))
                if net is not None:
                    values[net] = eval(code, {}, environment) & mask
        return values

    def spare_clusters(self):
        """Centre and cells by kind of every spare cluster."""
        cells = {}
        for name in self.components:
            match = SPARE.fullmatch(name)
            if match:
                cells.setdefault(match.group(1), {}).setdefault(match.group(3), []).append(name)
        clusters = {}
        for number, kinds in cells.items():
            points = [self.centre(name) for names in kinds.values() for name in names]
            clusters[number] = {"centre": (sum(x for x, _ in points) / len(points),
                                           sum(y for _, y in points) / len(points)),
                                "kinds": {kind: len(names) for kind, names in kinds.items()}}
        return clusters


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])
