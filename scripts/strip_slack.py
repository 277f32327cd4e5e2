#!/usr/bin/env python3
# Setup slack and spare distance of the top's south strip
import argparse
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_graph import Graph, manhattan  # noqa: E402

MODULES = ("u_ingress_port", "u_ingress_buffer", "u_egress_port", "u_reset")
BINS = (0, 50, 100, 150, 200, 250, 300, 350, 400, 500, 600, 800)
NOT_LOGIC = ("BUF", "INV", "HB", "TIE", "TAPCELL", "FILLER", "DECAP")

parser = argparse.ArgumentParser()
parser.add_argument("top_def")
parser.add_argument("setup_facts", help="sign-off's sta.tsv of the top, func mode at SS")
parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
parser.add_argument("--type-bits", default="u_ingress_port.beat_sb[8],u_ingress_port.beat_sb[9],"
                    "u_ingress_port.beat_sb[10],u_ingress_port.beat_sb[11]",
                    help="registers whose outputs the configuration decode reads")
parser.add_argument("--drivers", default="u_dispatch/in_=u_ingress_buffer,egr_=u_egress_port,ing_credit=u_ingress_port",
                    help="module that drives each partition input or output port, by name prefix")
parser.add_argument("--wire-ps", type=float, default=160.0, help="M4 wire delay at SS for --wire-um")
parser.add_argument("--wire-um", type=float, default=300.0)
parser.add_argument("--gate-ps", type=float, default=30.0, help="spare gate beside its net")
parser.add_argument("--margin-ps", type=float, default=10.0)
arguments = parser.parse_args()

graph = Graph(arguments.top_def, arguments.platform)
print(f"strip_slack: {len(graph.components)} components in {arguments.top_def}", flush=True)

# Strip: below the lowest partition
partitions = [name for name, component in graph.components.items()
              if component["master"] in ("session_dispatch", "cipher_engine")]
if not partitions:
    sys.exit("FAIL: no partitions in the top's layout")
strip_top = min(graph.components[name]["y"] for name in partitions)
print(f"strip_slack: strip from y = 0 to {strip_top:.2f} um, below {', '.join(sorted(partitions))}", flush=True)


def base(instance):
    return re.sub(r"\$_.*", "", instance)


def in_strip(instance):
    component = graph.components.get(instance)
    return component is not None and component["y"] is not None and component["y"] < strip_top


# Configuration decode: the gates between the beat type registers and the next registers
type_bits = set(arguments.type_bits.split(","))
type_outputs = [(name, pin) for name in graph.components if base(name) in type_bits for pin in graph.outputs(name)]
if len(type_outputs) != len(type_bits):
    sys.exit(f"FAIL: found {len(type_outputs)} of the {len(type_bits)} beat type register outputs")
type_gates, _ = graph.fanout_cone(type_outputs)
kind_inputs = [(name, "D") for name in graph.components if re.fullmatch(r"u_ingress_buffer\..*\.kind\[\d+\].*", name)]
kind_inputs += [("u_dispatch", pin) for instance, pin in graph.net_of if instance == "u_dispatch"
                and pin.startswith("in_kind")]
kind_gates, _ = graph.fanin_cone(kind_inputs)
decode_gates = {gate for gate in type_gates & kind_gates if not graph.master(gate).startswith(NOT_LOGIC)}
_, decode_ends = graph.fanout_cone([(gate, pin) for gate in decode_gates for pin in graph.outputs(gate)])
decode_ends = {end for end in decode_ends if end[1] != "SI"}
print(f"strip_slack: configuration decode of {len(decode_gates)} gates between the beat type and "
      f"{len(kind_inputs)} kind inputs reaches {len(decode_ends)} inputs", flush=True)


# Module of each strip cell: its name, else the registers it feeds
def module_of_register(instance):
    for module in MODULES:
        if instance.startswith(module + "."):
            return module
    return None


drivers = [tuple(item.split("=")) for item in arguments.drivers.split(",")]
owner = {}
for name in graph.components:
    if not in_strip(name) or name.startswith("spare_"):
        continue
    module = module_of_register(name)
    if module is None and name in decode_gates:
        module = "configuration decode"
    if module is None and graph.is_gate(name):
        # A gate belongs to the module whose registers it feeds, else to the module whose registers feed it,
        # else to the module that drives the partition inputs or ports that it reaches
        _, ends = graph.fanout_cone([(name, pin) for pin in graph.outputs(name)])
        modules = {module_of_register(instance) for instance, pin in ends if pin != "SI"} - {None}
        if len(modules) != 1:
            _, starts = graph.fanin_cone([(name, pin) for pin in graph.inputs(name)])
            modules = {module_of_register(instance) for instance, _ in starts} - {None}
        if len(modules) > 1:
            targets = {f"{instance}/{pin}" if instance != "PIN" else pin for instance, pin in ends if pin != "SI"}
            modules = {driver for target in targets for prefix, driver in drivers if target.startswith(prefix)}
        module = modules.pop() if len(modules) == 1 else "shared"
    owner[name] = module or "other"

# Endpoint slack at SS, scan inputs apart
rows = []
scan = 0
for line in open(arguments.setup_facts):
    fields = line.rstrip("\n").split("\t")
    if fields[:2] != ["slack", "max"] or fields[2] not in ("setup", "output setup"):
        continue
    slack = float(fields[4]) * 1000
    end, start = fields[5], fields[6]
    end_cell, _, end_pin = end.rpartition("/")
    start_cell = start.rpartition("/")[0]
    if end_cell in graph.components and graph.master(end_cell) not in ("session_dispatch", "cipher_engine"):
        if not in_strip(end_cell):
            continue
        if end_pin == "SI":
            scan += 1
            continue
        module = module_of_register(end_cell) or owner.get(end_cell, "other")
    else:
        # A partition input or an output port belongs to the strip when its path starts there
        if not in_strip(start_cell) and start_cell in graph.components:
            continue
        if start_cell not in graph.components and not in_strip(start_cell):
            continue
        if end.startswith("scan_out"):
            scan += 1
            continue
        module = module_of_register(start_cell) or "other"
        module += " to " + ("dispatch" if end.startswith("u_dispatch/") else "ports")
    if (end_cell, end_pin) in decode_ends:
        module = "configuration decode"
    elif end_cell.startswith("u_dispatch/") and (graph.net_of.get(("u_dispatch", end_pin)) and
                                                 ("u_dispatch", end.split("/")[1]) in decode_ends):
        module = "configuration decode"
    rows.append((module, end, start, slack, end_cell if in_strip(end_cell) else start_cell))
print(f"strip_slack: {len(rows)} functional endpoints in the strip ({scan} scan inputs left out)", flush=True)
if not rows:
    sys.exit(f"FAIL: no setup endpoints of the strip in {arguments.setup_facts}")

# Histogram by slack bin
print("\nSetup slack at SS of the strip's endpoints (ps)")
edges = list(BINS) + [float("inf")]
print("bin          endpoints")
for low, high in zip(edges, edges[1:]):
    count = sum(1 for row in rows if low <= row[3] < high)
    label = f"{low:g} to {high:g}" if high != float("inf") else f"{low:g} and more"
    print(f"{label:12s} {count}")
below = sum(1 for row in rows if row[3] < edges[0])
if below:
    print(f"below 0      {below}")

# Spare distance of each module's logic cells
clusters = graph.spare_clusters()
centres = [cluster["centre"] for cluster in clusters.values()]


def nearest(name):
    return min(manhattan(graph.centre(name), centre) for centre in centres)


print(f"\n{len(clusters)} spare clusters at the top")
distance = {}
for name, module in owner.items():
    if graph.master(name).startswith(NOT_LOGIC) or name.startswith("clk"):
        continue
    distance.setdefault(module, []).append(nearest(name))


def fix_cost(metres):
    return 2 * arguments.wire_ps * metres / arguments.wire_um + arguments.gate_ps + arguments.margin_ps


print("\nmodule | endpoints | worst ps | median ps | logic cells | nearest cluster min / median / max um | "
      "slack a fix needs at the median and max distance ps | endpoints whose slack covers a fix from their own "
      "register")
modules = sorted({row[0] for row in rows} | set(distance), key=lambda name: (name.split(" to ")[0], name))
for module in modules:
    slacks = sorted(row[3] for row in rows if row[0] == module)
    near = sorted(distance.get(module.split(" to ")[0], []))
    slack_text = f"{len(slacks)} | {slacks[0]:.1f} | {statistics.median(slacks):.1f}" if slacks else "0 | - | -"
    if near:
        need_median, need_max = fix_cost(statistics.median(near)), fix_cost(near[-1])
        covered = sum(1 for row in rows if row[0] == module and row[3] >= fix_cost(nearest(row[4])))
        print(f"{module} | {slack_text} | {len(near)} | {near[0]:.1f} / {statistics.median(near):.1f} / "
              f"{near[-1]:.1f} | {need_median:.0f} / {need_max:.0f} | {covered} of {len(slacks)}")
    else:
        print(f"{module} | {slack_text} | 0 | - | - | -")
print("\nstrip_slack: done", flush=True)
