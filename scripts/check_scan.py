#!/usr/bin/env python3
# Scan chain check of a placed level
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import LayoutError, fail, read_def  # noqa: E402

# Targets of the specification
CHAINS = {"cipher_engine": 16, "session_dispatch": 16, "crypto_tile": 10}
FIRST_OWN_CHAIN = {"cipher_engine": 0, "session_dispatch": 0, "crypto_tile": 80}
LONGEST = {"cipher_engine": 500, "session_dispatch": 500, "crypto_tile": 600}

level, build = sys.argv[1], sys.argv[2]
try:
    design = read_def(os.path.join(build, "place.def"))
except LayoutError as error:
    fail(str(error))
failures = []


def check(condition, message):
    print(("ok:   " if condition else "FAIL: ") + message, flush=True)
    if not condition:
        failures.append(message)


# Pin to net map
net_of = {}
for net, connections in design["nets"].items():
    for instance, pin in connections:
        net_of[(instance, pin)] = net
flops = {name for name, component in design["components"].items() if component["master"].startswith("SDFH")}
plain = [name for name, component in design["components"].items()
         if component["master"].startswith(("DFFHQN", "DFFLQN", "DFFHQx4", "DFFASRHQN"))]
print(f"check_scan: {level}, {len(flops)} scan flops", flush=True)
check(not plain, f"every flop is a scan flop ({len(plain)} plain{': ' + plain[0] if plain else ''})")

# Scan inputs reached from a net, through buffers and inverters
def next_stops(net):
    stops = []
    seen = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current in seen or current not in design["nets"]:
            continue
        seen.add(current)
        for instance, pin in design["nets"][current]:
            if instance == "PIN" and pin.startswith("scan_out["):
                stops.append(("port", pin))
            elif pin == "SI" and instance in flops:
                stops.append(("flop", instance))
            elif instance != "PIN" and pin == "A" and \
                    design["components"][instance]["master"].startswith(("BUF", "INV")):
                output = net_of.get((instance, "Y"))
                if output:
                    pending.append(output)
    return stops


# Trace each chain from its scan input
scan_inputs = sorted((int(name[8:-1]), name) for name in design["pins"] if name.startswith("scan_in[")
                     and int(name[8:-1]) >= FIRST_OWN_CHAIN[level])
check(len(scan_inputs) == CHAINS[level], f"{len(scan_inputs)} own scan inputs, specification {CHAINS[level]} chains")
on_chain = set()
lengths = []
for index, port in scan_inputs:
    net = net_of.get(("PIN", port))
    length = 0
    ending = None
    while net is not None:
        stops = next_stops(net)
        if len(stops) != 1:
            check(False, f"chain {index} has {len(stops)} successors after {length} flops")
            break
        kind, name = stops[0]
        if kind == "port":
            ending = name
            break
        if name in on_chain:
            check(False, f"chain {index} loops at {name}")
            break
        on_chain.add(name)
        length += 1
        net = net_of.get((name, "QN"))
    lengths.append(length)
    check(ending == f"scan_out[{index}]", f"chain {index}: {length} flops from {port} to {ending}")
    check(length <= LONGEST[level], f"chain {index} holds at most {LONGEST[level]} flops ({length})")
missing = flops - on_chain
check(not missing, f"every scan flop is on a chain ({len(missing)} off{': ' + next(iter(missing)) if missing else ''})")
if lengths:
    print(f"info: chains of {min(lengths)} to {max(lengths)} flops")

# Verdict
if failures:
    print(f"check_scan: {level} FAILED, {len(failures)} findings", flush=True)
    sys.exit(1)
print(f"check_scan: {level} passed", flush=True)
