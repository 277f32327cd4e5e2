#!/usr/bin/env python3
# Scan chain check of a placed level
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import LayoutError, fail, read_def  # noqa: E402

# Targets of the specification: the chains of the level's own flops alone, and the longest chain, counting the
# partitions' flops on it
CHAINS = {"cipher_engine": 16, "session_dispatch": 16, "crypto_tile": 10}
LONGEST = {"cipher_engine": 500, "session_dispatch": 500, "crypto_tile": 500}

level, build = sys.argv[1], sys.argv[2]


def load(path):
    try:
        return read_def(path)
    except LayoutError as error:
        fail(str(error))


design = load(os.path.join(build, "place.def"))
failures = []


def check(condition, message):
    print(("ok:   " if condition else "FAIL: ") + message, flush=True)
    if not condition:
        failures.append(message)


# Pin to net map
def pin_nets(layout):
    pins = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            pins[(instance, pin)] = net
    return pins


def scan_flops(layout):
    return {name for name, component in layout["components"].items() if component["master"].startswith("SDFH")}


net_of = pin_nets(design)
flops = scan_flops(design)
plain = [name for name, component in design["components"].items()
         if component["master"].startswith(("DFFHQN", "DFFLQN", "DFFHQx4", "DFFASRHQN"))]
print(f"check_scan: {level}, {len(flops)} scan flops", flush=True)
check(not plain, f"every flop is a scan flop ({len(plain)} plain{': ' + plain[0] if plain else ''})")

# Partitions placed in the level, by instance
# Their chains are counted from their own placed layouts, beside this level's build folder.
boxes = {name: component["master"] for name, component in design["components"].items()
         if component["master"] in CHAINS}


# Scan inputs reached from a net, through buffers and inverters
def next_stops(layout, pins, scan, net):
    stops = []
    seen = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current in seen or current not in layout["nets"]:
            continue
        seen.add(current)
        for instance, pin in layout["nets"][current]:
            if instance == "PIN" and pin.startswith("scan_out["):
                stops.append(("port", pin))
            elif pin == "SI" and instance in scan:
                stops.append(("flop", instance))
            elif instance in boxes and layout is design and pin.startswith("scan_in["):
                stops.append(("box", (instance, int(pin[8:-1]))))
            elif instance != "PIN" and pin == "A" and instance in layout["components"] and \
                    layout["components"][instance]["master"].startswith(("BUF", "INV")):
                output = pins.get((instance, "Y"))
                if output:
                    pending.append(output)
    return stops


# One chain from its scan input: the flops in order and the scan output it ends at, or the finding that stops it
def trace(layout, pins, scan, port, boxes_seen):
    net = pins.get(("PIN", port))
    chain = []
    partition_flops = 0
    while net is not None:
        stops = next_stops(layout, pins, scan, net)
        if len(stops) != 1:
            return chain, partition_flops, None, f"has {len(stops)} successors after {len(chain)} flops"
        kind, name = stops[0]
        if kind == "port":
            return chain, partition_flops, name, None
        if kind == "box":
            instance, index = name
            if (instance, index) in boxes_seen:
                return chain, partition_flops, None, f"enters {instance} scan_in[{index}] twice"
            boxes_seen.add((instance, index))
            length, problem = partition_chain(boxes[instance], index)
            if problem:
                return chain, partition_flops, None, f"runs through {instance} chain {index}, which {problem}"
            partition_flops += length
            net = pins.get((instance, f"scan_out[{index}]"))
            continue
        if name in chain:
            return chain, partition_flops, None, f"loops at {name}"
        chain.append(name)
        net = pins.get((name, "QN"))
    return chain, partition_flops, None, f"stops after {len(chain)} flops with no net"


partition_chains = {}


def partition_chain(master, index):
    if master not in partition_chains:
        layout = load(os.path.join(os.path.dirname(os.path.abspath(build)), master, "place.def"))
        partition_chains[master] = (layout, pin_nets(layout), scan_flops(layout))
    layout, pins, scan = partition_chains[master]
    chain, _, ending, problem = trace(layout, pins, scan, f"scan_in[{index}]", set())
    if problem is None and ending != f"scan_out[{index}]":
        problem = f"ends at {ending}"
    return len(chain), problem


# Trace each chain from its scan input, through the partitions' chains where the level joins them
scan_inputs = sorted((int(name[8:-1]), name) for name in design["pins"] if name.startswith("scan_in["))
on_chain = set()
lengths = []
own_chains = 0
for index, port in scan_inputs:
    chain, partition_flops, ending, problem = trace(design, net_of, flops, port, set())
    doubled = on_chain & set(chain)
    on_chain.update(chain)
    if problem:
        check(False, f"chain {index} {problem}")
        continue
    check(not doubled, f"chain {index} shares no flop with another chain")
    if not partition_flops:
        own_chains += 1
    length = len(chain) + partition_flops
    lengths.append(length)
    through = f" ({partition_flops} in partitions, {len(chain)} of the level's)" if partition_flops else ""
    check(ending == f"scan_out[{index}]", f"chain {index}: {length} flops{through} from {port} to {ending}")
    check(length <= LONGEST[level], f"chain {index} holds at most {LONGEST[level]} flops ({length})")
check(own_chains == CHAINS[level], f"{own_chains} chains of the level's own flops alone, specification {CHAINS[level]}")
missing = flops - on_chain
check(not missing, f"every scan flop is on a chain ({len(missing)} off{': ' + next(iter(missing)) if missing else ''})")
if lengths:
    print(f"info: chains of {min(lengths)} to {max(lengths)} flops")

# Verdict
if failures:
    print(f"check_scan: {level} FAILED, {len(failures)} findings", flush=True)
    sys.exit(1)
print(f"check_scan: {level} passed", flush=True)
