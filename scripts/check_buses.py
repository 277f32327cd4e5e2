#!/usr/bin/env python3
# Bus plan check of the routed top
import collections
import heapq
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import LayoutError, fail, read_def  # noqa: E402

# Bus plan of the specification
# Length is the plan's source-to-sink length in um. Stations is the number of register stages between the
# bus's ends, and station_region the region that must hold them.
BUSES = [
    {"name": "ingress", "bits": 147, "length": 220.0, "stations": 0},
    {"name": "request 0", "bits": 165, "length": 12.0, "stations": 0},
    {"name": "request 1", "bits": 165, "length": 12.0, "stations": 0},
    {"name": "request 2", "bits": 165, "length": 161.0, "stations": 1, "station_region": "north"},
    {"name": "request 3", "bits": 165, "length": 161.0, "stations": 1, "station_region": "north"},
    {"name": "result 0", "bits": 144, "length": 192.0, "stations": 0},
    {"name": "result 1", "bits": 144, "length": 192.0, "stations": 0},
    {"name": "result 2", "bits": 144, "length": 192.0, "stations": 0},
    {"name": "result 3", "bits": 144, "length": 192.0, "stations": 0},
    {"name": "done", "bits": 146, "length": 102.0, "stations": 0},
    {"name": "egress", "bits": 145, "length": 465.0, "stations": 1, "station_region": "north"},
]

# Registers that end a bus, by the RTL's instance names
# The ingress port register sits at the pins, the merge holds the result buffers and the done register, and
# the egress port register sits at the pins. Any other register on a bit's path is a station.
INGRESS_PORT = "u_ingress_port."
MERGE = "u_merge."
EGRESS_PORT = "u_egress_port."

# Layers that the partitions use
PARTITION_LAYERS = {"engine": {"M1", "M2", "M3", "M4", "M5"}, "dispatch": {"M1", "M2", "M3", "M4", "M5", "M6"}}

# Layers closed to a bus in a region
# The ingress and egress buses run along the strip on M4 and M5. M6 is obstructed there, so a wire on M7 in the
# strip could reach no pin, and the egress bus comes down into the strip on M5 from the channel.
CLOSED_LAYERS = {"ingress": {"strip": {"M6", "M7"}}, "egress": {"strip": {"M6", "M7"}}}

# Tolerances
# A bit may be 25% longer than the plan's length plus 4 um for pin access and repeater offsets. Wire and vias
# within the edge allowance of a partition reach its pins, whose shapes reach 0.29 um into the partition.
LENGTH_TOLERANCE = 0.25
LENGTH_ALLOWANCE = 4.0
EDGE_ALLOWANCE = 0.5
MOST_STAGES = 3
SHOWN = 3

if len(sys.argv) not in (2, 3):
    fail("usage: check_buses.py BUILD_DIR [DEF]")
build = sys.argv[1]
def_path = sys.argv[2] if len(sys.argv) > 2 else os.path.join(build, "final.def")
platform = os.environ.get("PLATFORM_DIR", "")
failures = []


def check(condition, message):
    print(("ok:   " if condition else "FAIL: ") + message, flush=True)
    if not condition:
        failures.append(message)


def unescape(name):
    return name.replace("\\", "")


def listed(items, separator="; "):
    return ": " + separator.join(items[:SHOWN]) if items else ""


# Layers and vias of the technology
def read_technology(path):
    layers = []
    vias = {}
    name = None
    via = None
    for line in open(path):
        fields = line.split()
        if fields[:1] == ["LAYER"] and via is None and len(fields) == 2:
            name = fields[1]
        elif fields[:2] == ["TYPE", "ROUTING"] and name and name not in layers:
            layers.append(name)
        elif fields[:1] == ["VIA"] and len(fields) >= 2:
            via = fields[1]
            vias[via] = set()
        elif fields[:1] == ["LAYER"] and via is not None:
            vias[via].add(fields[1].rstrip(";"))
        elif fields[:1] == ["END"] and via is not None and fields[1:2] == [via]:
            via = None
    return layers, vias


# Pins of the cells and partitions
def read_macros(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        for line in open(path):
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = {"width": 0.0, "height": 0.0, "pins": {}}
                macros[fields[1]] = macro
            elif macro is None:
                continue
            elif fields[0] == "SIZE" and pin is None:
                macro["width"], macro["height"] = float(fields[1]), float(fields[3])
            elif fields[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "layer": None, "rect": None}
                macro["pins"][fields[1]] = pin
            elif fields[0] == "DIRECTION" and pin is not None:
                pin["direction"] = fields[1]
            elif fields[0] == "USE" and pin is not None:
                pin["use"] = fields[1]
            elif fields[0] == "LAYER" and pin is not None:
                layer = fields[1]
            elif fields[0] == "RECT" and pin is not None and pin["rect"] is None:
                numbers = [float(value) for value in fields[1:] if re.fullmatch(r"-?[\d.]+", value)]
                pin["layer"] = layer
                pin["rect"] = numbers[-4:]
            elif fields[0] == "END" and pin is not None and fields[1:2] and fields[1] in macro["pins"]:
                pin = None
            elif fields[0] == "END" and fields[1:2] and fields[1] in macros:
                macro = None
    return macros


# Generated vias and routed wires of every net, in database units
# A keyword that this reader does not know stops the check, because a wire that it skipped could hide a
# violation.
def read_routes(path, via_layers):
    routes = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                section = {"VIAS": "vias", "NETS": "nets"}.get(line.split(" ", 1)[0])
                continue
            if line.startswith("END VIAS"):
                section = None
                continue
            if line.startswith("END NETS"):
                return routes
            statement.extend(line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split())
            if not statement or statement[-1] != ";":
                continue
            if section == "vias":
                metals = {statement[index + 1] for index, word in enumerate(statement) if word == "RECT"}
                if "LAYERS" in statement:
                    metals = set(statement[statement.index("LAYERS") + 1:statement.index("LAYERS") + 4])
                via_layers[statement[1]] = metals
            else:
                name, route = parse_net(statement, via_layers)
                routes[name] = route
            statement = []
    raise LayoutError(f"{path} has no complete NETS section")


def parse_net(words, via_layers):
    if words[0] != "-":
        raise LayoutError(f"unparsed net statement: {' '.join(words[:8])}")
    name = unescape(words[1])
    route = {"segments": [], "vias": [], "routed": False}
    position = 2
    while words[position] == "(":
        position += 4
    while words[position] != ";":
        if words[position] != "+":
            raise LayoutError(f"net {name}: unparsed word {words[position]}")
        keyword = words[position + 1]
        position += 2
        if keyword in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT"):
            position += 1
        elif keyword in ("ROUTED", "FIXED", "COVER"):
            route["routed"] = True
            position = parse_wiring(words, position, name, route, via_layers)
        else:
            raise LayoutError(f"net {name}: unparsed keyword + {keyword}")
    return name, route


def parse_wiring(words, position, name, route, via_layers):
    layer = None
    x = y = None
    start = True
    while words[position] not in ("+", ";"):
        word = words[position]
        if word == "NEW" or start:
            position += 1 if word == "NEW" else 0
            layer = words[position]
            if layer not in routing_layers:
                raise LayoutError(f"net {name}: unknown routing layer {layer}")
            position += 1
            x = y = None
            start = False
        elif word == "(":
            new_x = x if words[position + 1] == "*" else int(words[position + 1])
            new_y = y if words[position + 2] == "*" else int(words[position + 2])
            position += 4 if words[position + 3] == ")" else 5
            if x is not None and (new_x, new_y) != (x, y):
                if new_x != x and new_y != y:
                    raise LayoutError(f"net {name}: diagonal wire on {layer}")
                route["segments"].append((layer, x, y, new_x, new_y))
            x, y = new_x, new_y
        elif word == "RECT":
            position += 7
        elif word == "VIRTUAL":
            position += 5
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            position += 2
        elif word == "TAPER":
            position += 1
        elif word in via_layers:
            metals = [metal for metal in via_layers[word] if metal in routing_layers]
            route["vias"].append((metals, x, y))
            others = [metal for metal in metals if metal != layer]
            layer = others[0] if len(others) == 1 else layer
            position += 1
        else:
            raise LayoutError(f"net {name}: unparsed routing word {word}")
    return position


# Read the technology, the cells, the partitions and the routed top
print(f"check_buses: reading {def_path}", flush=True)
technology_path = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
if not os.path.isfile(technology_path):
    fail(f"no technology LEF {technology_path}")
routing_layers, via_layers = read_technology(technology_path)
views = os.environ.get("VIEWS_ROOT", os.path.dirname(os.path.abspath(build)))
macro_files = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
macro_files += [os.path.join(views, part, "views", f"{part}.lef") for part in ("cipher_engine", "session_dispatch")]
for path in macro_files:
    if not os.path.isfile(path):
        fail(f"no LEF file {path}")
macros = read_macros(macro_files)
try:
    design = read_def(def_path)
    routes = read_routes(def_path, via_layers)
except LayoutError as error:
    fail(str(error))
units = design["units"]
components = design["components"]
print(f"check_buses: {len(components)} components, {len(routes)} routed nets, layers {' '.join(routing_layers)}",
      flush=True)

# Partitions and regions from the placement
# The top north region stands over dispatch from its north edge to the die's, and the south strip runs under
# every partition across the die.
engines = {}
dispatch = None
for name, component in components.items():
    if component["master"] not in ("cipher_engine", "session_dispatch"):
        continue
    size = macros[component["master"]]
    if component["orient"] not in ("N", "S", "FN", "FS"):
        fail(f"partition {name} in orientation {component['orient']}, which this check does not read")
    box = [component["x"], component["y"], component["x"] + size["width"], component["y"] + size["height"]]
    if component["master"] == "session_dispatch":
        dispatch = (name, box)
    else:
        engines[int(re.search(r"(\d+)$", name).group(1))] = (name, box)
if sorted(engines) != [0, 1, 2, 3] or dispatch is None:
    fail(f"partitions not found: engines {sorted(engines)}, dispatch {dispatch}")
die = design["die"]
strip_top = min(box[1] for _, box in list(engines.values()) + [dispatch])
regions = {"strip": [die[0], die[1], die[2], strip_top],
           "north": [dispatch[1][0], dispatch[1][3], dispatch[1][2], die[3]],
           "dispatch": dispatch[1]}
for index, (name, box) in engines.items():
    regions[f"engine {index}"] = box
for region, box in regions.items():
    print(f"info: region {region}: {box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f}")


def region_of(x, y):
    for region, box in regions.items():
        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            return region.split(" ")[0]
    return "channel"


# Pin shapes of instances and ports, in um
def place_rect(component, macro, rect):
    x0, y0 = component["x"], component["y"]
    width, height = macro["width"], macro["height"]
    orient = component["orient"]
    xs = [rect[0], rect[2]]
    ys = [rect[1], rect[3]]
    if orient in ("S", "FN"):
        xs = [width - value for value in xs]
    if orient in ("S", "FS"):
        ys = [height - value for value in ys]
    if orient not in ("N", "S", "FN", "FS"):
        raise LayoutError(f"instance orientation {orient} not read")
    return [x0 + min(xs), y0 + min(ys), x0 + max(xs), y0 + max(ys)]


def terminal_box(terminal):
    instance, pin = terminal
    if instance == "PIN":
        port = design["pins"][pin]
        rect = port["rect"]
        return [port["x"] + rect[0], port["y"] + rect[1], port["x"] + rect[2], port["y"] + rect[3]], port["layer"]
    component = components[instance]
    macro = macros[component["master"]]
    shape = macro["pins"][pin]
    return place_rect(component, macro, shape["rect"]), shape["layer"]


def center(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


# Drivers and loads of every net
net_of = {}
for net, connections in design["nets"].items():
    for terminal in connections:
        net_of[terminal] = net


def kind_of(instance):
    if instance == "PIN":
        return "port"
    master = components[instance]["master"]
    if master in ("cipher_engine", "session_dispatch"):
        return "partition"
    if master.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "flop"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith("TIE"):
        return "tie"
    return "logic"


def direction_of(terminal):
    instance, pin = terminal
    if instance == "PIN":
        return "OUTPUT" if design["pins"][pin]["direction"] == "INPUT" else "INPUT"
    return macros[components[instance]["master"]]["pins"][pin]["direction"]


def pins_of(instance, direction):
    master = macros[components[instance]["master"]]
    return [pin for pin, shape in master["pins"].items()
            if shape["direction"] == direction and shape["use"] == "SIGNAL" and (instance, pin) in net_of]


# Shortest path in register stages from a terminal to a goal
# Logic and buffers cost nothing, a register of a bus end costs nothing, and any other register is a station.
# Backward searches go from a sink's input pin to the drivers, forward ones from a source's output pin.
def trace(start, backward, is_goal, is_end_register):
    start_net = net_of.get(start)
    if start_net is None:
        return None
    best = {start_net: 0}
    came_from = {start_net: (None, start)}
    pending = collections.deque([(0, start_net)])
    tied = False
    while pending:
        cost, net = pending.popleft()
        if cost > best[net]:
            continue
        for terminal in design["nets"][net]:
            if (direction_of(terminal) == "OUTPUT") != backward:
                continue
            if is_goal(terminal):
                return walk_back(net, terminal, came_from, backward, is_end_register)
            instance, pin = terminal
            kind = kind_of(instance)
            tied = tied or kind == "tie"
            if kind == "flop" and (backward or pin == "D"):
                step = 0 if is_end_register(instance) else 1
                outputs = [(instance, name) for name in pins_of(instance, "OUTPUT")]
                following = [(instance, "D")] if backward else outputs
            elif kind == "logic":
                step = 0
                following = [(instance, name) for name in pins_of(instance, "INPUT" if backward else "OUTPUT")]
            else:
                continue
            for entry in following:
                next_net = net_of[entry]
                if cost + step > MOST_STAGES or best.get(next_net, MOST_STAGES + 1) <= cost + step:
                    continue
                best[next_net] = cost + step
                came_from[next_net] = (net, entry, terminal)
                if step:
                    pending.append((cost + step, next_net))
                else:
                    pending.appendleft((cost, next_net))
    return "tied" if tied else None


def walk_back(net, goal, came_from, backward, is_end_register):
    """Hops (net, driver, load) from source to sink and the stations passed on the way."""
    hops = []
    registers = []
    far = goal
    while net is not None:
        previous = came_from[net]
        near = previous[1]
        hops.append((net, far, near) if backward else (net, near, far))
        if len(previous) > 2:
            far = previous[2]
            if kind_of(far[0]) == "flop" and not is_end_register(far[0]):
                registers.append(far[0])
        net = previous[0]
    if not backward:
        hops.reverse()
    return hops, registers


# Route of one net as a graph of wire pieces and vias
graphs = {}


def route_graph(net):
    if net in graphs:
        return graphs[net]
    route = routes[net]
    points = collections.defaultdict(set)
    for layer, x0, y0, x1, y1 in route["segments"]:
        points[layer].update({(x0, y0), (x1, y1)})
    for metals, x, y in route["vias"]:
        for metal in metals:
            points[metal].add((x, y))
    edges = collections.defaultdict(list)
    for layer, x0, y0, x1, y1 in route["segments"]:
        low_x, high_x, low_y, high_y = min(x0, x1), max(x0, x1), min(y0, y1), max(y0, y1)
        on = sorted(point for point in points[layer]
                    if low_x <= point[0] <= high_x and low_y <= point[1] <= high_y)
        for first, second in zip(on, on[1:]):
            length = abs(first[0] - second[0]) + abs(first[1] - second[1])
            edges[(layer,) + first].append(((layer,) + second, length))
            edges[(layer,) + second].append(((layer,) + first, length))
    for metals, x, y in route["vias"]:
        for first, second in zip(sorted(metals), sorted(metals)[1:]):
            edges[(first, x, y)].append(((second, x, y), 0))
            edges[(second, x, y)].append(((first, x, y), 0))
    nodes = [(layer,) + point for layer, layer_points in points.items() for point in layer_points]
    graphs[net] = (nodes, edges)
    return graphs[net]


def nearest_node(nodes, box, layer):
    low = [round(value * units) for value in box]

    def distance(node):
        gap = max(low[0] - node[1], 0, node[1] - low[2]) + max(low[1] - node[2], 0, node[2] - low[3])
        return gap, node[0] != layer
    return min(nodes, key=distance)


def routed_length(net, driver, load):
    """Wire length in um along the route from the driver's pin to the load's pin."""
    nodes, edges = route_graph(net)
    if not nodes:
        return None
    start = nearest_node(nodes, *terminal_box(driver))
    goal = nearest_node(nodes, *terminal_box(load))
    distances = {start: 0}
    pending = [(0, start)]
    while pending:
        distance, node = heapq.heappop(pending)
        if node == goal:
            return distance / units
        if distance > distances[node]:
            continue
        for neighbour, length in edges[node]:
            if distance + length < distances.get(neighbour, float("inf")):
                distances[neighbour] = distance + length
                heapq.heappush(pending, (distance + length, neighbour))
    return None


# Bits of each bus: start terminal, search direction, goal and bus-end registers
def partition_pins(instance, prefix):
    master = macros[components[instance]["master"]]
    return sorted((pin for pin in master["pins"] if pin.startswith(prefix) and not pin.endswith("_credit")),
                  key=lambda pin: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", pin)])


Bit = collections.namedtuple("Bit", "start backward is_goal is_end_register")


def is_merge_register(terminal):
    return kind_of(terminal[0]) == "flop" and terminal[0].startswith(MERGE)


def one_of(terminals):
    return lambda terminal: terminal in terminals


def register_of(prefix, pin=None):
    return lambda terminal: kind_of(terminal[0]) == "flop" and terminal[0].startswith(prefix) \
        and pin in (None, terminal[1])


def named(prefix):
    return lambda instance: bool(prefix) and instance.startswith(prefix)


# The decoded kind of an ingress beat comes from the type field of the sideband.
def ingress_sources(pin):
    if pin.startswith("in_kind"):
        return {("PIN", f"ing_sb[{bit}]") for bit in range(8, 12)}
    return {("PIN", "ing" + pin[2:])}


def bits_of(bus):
    name = bus["name"]
    hub = dispatch[0]
    if name == "ingress":
        return [Bit((hub, pin), True, one_of(ingress_sources(pin)), named(INGRESS_PORT))
                for pin in partition_pins(hub, "in_")]
    if name == "done":
        return [Bit((hub, pin), True, is_merge_register, named(None)) for pin in partition_pins(hub, "done_")]
    if name == "egress":
        ports = sorted(port for port in design["pins"] if port.startswith("egr_") and port != "egr_credit")
        return [Bit(("PIN", port), True, is_merge_register, named(EGRESS_PORT)) for port in ports]
    index = int(name.split()[1])
    engine = engines[index][0]
    if name.startswith("request"):
        return [Bit((engine, pin), True, one_of({(hub, f"req{index}" + pin[3:])}), named(None))
                for pin in partition_pins(engine, "req_")]
    buffer = register_of(f"{MERGE}g_engine[{index}].u_buffer.", "D")
    return [Bit((engine, pin), False, buffer, named(None)) for pin in partition_pins(engine, "rsp_")]


# Wire length of a segment inside a box, in database units
def inside(segment, box, margin=0.0):
    layer, x0, y0, x1, y1 = segment
    low = [round((box[0] + margin) * units), round((box[1] + margin) * units),
           round((box[2] - margin) * units), round((box[3] - margin) * units)]
    if y0 == y1:
        if not low[1] <= y0 <= low[3]:
            return 0
        return max(0, min(max(x0, x1), low[2]) - max(min(x0, x1), low[0]))
    if not low[0] <= x0 <= low[2]:
        return 0
    return max(0, min(max(y0, y1), low[3]) - max(min(y0, y1), low[1]))


def point_inside(x, y, box, margin):
    return (box[0] + margin) * units < x < (box[2] - margin) * units and \
           (box[1] + margin) * units < y < (box[3] - margin) * units


# Layer use of a set of nets: length by region and layer, and wire on closed layers
def layer_use(nets, closed):
    lengths = collections.defaultdict(float)
    misses = []
    partition_boxes = [(f"engine {index}", box, PARTITION_LAYERS["engine"]) for index, (_, box) in engines.items()]
    partition_boxes.append(("dispatch", dispatch[1], PARTITION_LAYERS["dispatch"]))
    for net in nets:
        route = routes.get(net)
        if route is None:
            raise LayoutError(f"net {net} has no routing statement")
        for segment in route["segments"]:
            layer = segment[0]
            total = abs(segment[3] - segment[1]) + abs(segment[4] - segment[2])
            counted = 0
            for region, box in regions.items():
                length = inside(segment, box)
                counted += length
                lengths[(region.split(" ")[0], layer)] += length / units
            lengths[("channel", layer)] += max(0, total - counted) / units
            closed_boxes = [(region, regions[region], layers) for region, layers in closed.items()]
            for region, box, layers in partition_boxes + closed_boxes:
                length = inside(segment, box, EDGE_ALLOWANCE) if layer in layers else 0
                if length:
                    misses.append((net, layer, region, length / units, segment))
        for metals, x, y in route["vias"]:
            for region, box, used in partition_boxes:
                if used & set(metals) and point_inside(x, y, box, EDGE_ALLOWANCE):
                    misses.append((net, "-".join(sorted(metals)), region, 0.0, ("via", x, y, x, y)))
    return lengths, misses


def describe(miss):
    net, layer, region, length, segment = miss
    if segment[0] == "via":
        return f"{net} via {layer} over {region} at {segment[1] / units:.2f} {segment[2] / units:.2f}"
    return f"{net} {layer} over {region} ({length:.2f} um from {segment[1] / units:.2f} {segment[2] / units:.2f})"


# Depth of a wire piece inside a region, from its nearest edge
def depth(miss):
    box = regions[miss[2]]
    _, x0, y0, x1, y1 = [value / units if index else value for index, value in enumerate(miss[4])]
    middle_x = min(max((box[0] + box[2]) / 2, min(x0, x1)), max(x0, x1))
    middle_y = min(max((box[1] + box[3]) / 2, min(y0, y1)), max(y0, y1))
    return min(middle_x - box[0], box[2] - middle_x, middle_y - box[1], box[3] - middle_y)


# Routed and Manhattan length of one traced bit, from source to sink
# A forward bus is measured to the farthest of the sink registers on its last net.
def measure(bit, hops):
    routed = 0.0
    manhattan = 0.0
    for net, driver, load in hops:
        if not routes.get(net, {}).get("routed"):
            raise LayoutError(f"net {net} is not routed")
        loads = [load]
        if not bit.backward and net == hops[-1][0]:
            loads = [terminal for terminal in design["nets"][net] if bit.is_goal(terminal)]
        lengths = [routed_length(net, driver, each) for each in loads]
        if None in lengths:
            raise LayoutError(f"route of {net} does not join {driver[0]}/{driver[1]} to {load[0]}/{load[1]}")
        routed += max(lengths)
        first = center(terminal_box(driver)[0])
        manhattan += max(abs(first[0] - second[0]) + abs(first[1] - second[1])
                         for second in (center(terminal_box(each)[0]) for each in loads))
    return routed, manhattan


# Trace, measure and judge every bus
summary = []
bus_nets = set()
for bus in BUSES:
    name = bus["name"]
    try:
        bits = bits_of(bus)
    except KeyError as error:
        fail(f"{name}: cannot find {error}")
    print(f"check_buses: {name}: tracing {len(bits)} bits", flush=True)
    check(len(bits) == bus["bits"], f"{name}: {len(bits)} bits found, plan {bus['bits']}")
    if not bits:
        continue
    stations = collections.Counter()
    misplaced = []
    lost = []
    tied = []
    lengths = []
    manhattans = []
    too_long = []
    nets = set()
    limit = bus["length"] * (1 + LENGTH_TOLERANCE) + LENGTH_ALLOWANCE
    for bit in bits:
        try:
            found = trace(*bit)
            if found in (None, "tied"):
                (lost if found is None else tied).append(bit.start[1])
                continue
            hops, registers = found
            nets.update(net for net, _, _ in hops)
            routed, manhattan = measure(bit, hops)
        except (KeyError, LayoutError) as error:
            lost.append(f"{bit.start[1]} ({error})")
            continue

        # Stations of the bit and where they stand
        stations[len(registers)] += 1
        for register in registers:
            component = components[register]
            macro = macros[component["master"]]
            place = center(place_rect(component, macro, [0, 0, macro["width"], macro["height"]]))
            where = region_of(*place)
            if where != bus.get("station_region"):
                misplaced.append(f"{register} in the {where} at {place[0]:.1f} {place[1]:.1f}")
        lengths.append(routed)
        manhattans.append(manhattan)
        if routed > limit:
            too_long.append((routed, bit.start[1]))
    bus_nets |= nets
    closed = CLOSED_LAYERS.get(name, {})
    try:
        use, misses = layer_use(nets, closed)
    except LayoutError as error:
        fail(f"{name}: {error}")

    # Check the stations
    expected = bus["stations"]
    traced = sum(stations.values())
    check(traced > 0, f"{name}: {traced} bits traced to their source, {len(tied)} tied to a constant"
          + (f" ({' '.join(tied)})" if tied else ""))
    check(not lost, f"{name}: every bit has a path ({len(lost)} without{listed(lost, ', ')})")
    found_text = ", ".join(f"{count} bits with {stages}" for stages, count in sorted(stations.items()))
    check(set(stations) <= {expected}, f"{name}: {expected} station(s) on every bit ({found_text})")
    if expected:
        check(not misplaced, f"{name}: stations in the {bus['station_region']} region "
              f"({len(misplaced)} outside{listed(misplaced)})")

    # Check the lengths
    if lengths:
        too_long.sort(reverse=True)
        check(not too_long, f"{name}: routed length within {limit:.0f} um (plan {bus['length']:.0f} um), "
              f"median {statistics.median(lengths):.1f}, longest {max(lengths):.1f} um, {len(too_long)} bits over"
              + (f", worst {too_long[0][1]}" if too_long else ""))
        print(f"info: {name}: source-to-sink Manhattan length median {statistics.median(manhattans):.1f}, "
              f"longest {max(manhattans):.1f} um")

    # Check the layers
    total = sum(use.values())
    for region in ("strip", "channel", "north", "engine", "dispatch"):
        region_total = sum(length for (where, _), length in use.items() if where == region)
        if region_total > 0:
            shares = " ".join(f"{layer} {100 * use[(region, layer)] / region_total:.0f}%" for layer in routing_layers
                              if use[(region, layer)] > 0)
            print(f"info: {name}: {region_total:.0f} um in the {region}: {shares}")
    over = sorted((miss for miss in misses if miss[2] != "strip"), key=lambda miss: -miss[3])
    closed_pieces = sorted((miss for miss in misses if miss[2] == "strip"), key=lambda miss: -miss[3])
    over_length = sum(miss[3] for miss in over)
    closed_length = sum(miss[3] for miss in closed_pieces)
    deepest = max((depth(miss) for miss in over), default=0.0)
    check(not over, f"{name}: no wire over a partition on its layers ({len(over)} pieces, {over_length:.1f} um, "
          f"deepest {deepest:.2f} um inside{listed([describe(miss) for miss in over])})")
    if closed:
        layers_text = " ".join(sorted(closed["strip"]))
        check(not closed_pieces, f"{name}: no wire on {layers_text} in the strip ({len(closed_pieces)} pieces, "
              f"{closed_length:.1f} um{listed([describe(miss) for miss in closed_pieces])})")
    summary.append((name, len(bits), f"{expected}/{','.join(str(stages) for stages in sorted(stations)) or '-'}",
                    len(misplaced), f"{bus['length']:.0f}/{limit:.0f}",
                    f"{statistics.median(lengths):.0f}/{max(lengths):.0f}" if lengths else "-", len(too_long),
                    f"{over_length:.1f}", f"{closed_length:.1f}" if closed else "-", f"{total:.0f}"))

# Check every other net of the top over the partitions
print(f"check_buses: checking the other {len(routes) - len(bus_nets)} nets over the partitions", flush=True)
try:
    _, misses = layer_use(sorted(set(routes) - bus_nets), {})
except LayoutError as error:
    fail(str(error))
misses.sort(key=lambda miss: -miss[3])
nets_over = sorted({miss[0] for miss in misses})
deepest = max((depth(miss) for miss in misses), default=0.0)
check(not misses, f"other nets: no wire over a partition on its layers ({len(misses)} pieces on {len(nets_over)} "
      f"nets, {sum(miss[3] for miss in misses):.1f} um, deepest {deepest:.2f} um inside"
      f"{listed([describe(miss) for miss in misses])})")

# Print the summary
header = ("Bus", "Bits", "Stations plan/found", "Misplaced", "Length plan/limit", "Routed median/max", "Over",
          "Over partitions um", "Closed in strip um", "Wire um")
widths = [max(len(str(row[column])) for row in summary + [header]) for column in range(len(header))]
print()
for row in [header] + summary:
    print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)))
print()

# Verdict
if failures:
    print(f"check_buses: FAILED, {len(failures)} findings", flush=True)
    sys.exit(1)
print("check_buses: passed", flush=True)
