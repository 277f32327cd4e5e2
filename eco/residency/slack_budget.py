#!/usr/bin/env python3
# Setup and hold budget of the residency change, from release 1.4's sign-off slack
import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from find_patch import Netlist, read_functions, read_places, distance  # noqa: E402

SPARE = re.compile(r"spare_\d{3}_\d{2}_(\w+)")
SETUP_MARGIN = 0.010
HOLD_MARGIN = 0.003
# Cost of one spare stage at SS: the specification's 30 ps beside its net, and 55 ps at the reach of 45 um
STAGE_PS = 30.0
REACH_PS = 25.0
REACH_UM = 45.0


def log(text):
    print("slack_budget: " + text, flush=True)


def stop(text):
    sys.exit("slack_budget: " + text)


# Endpoint slack of one sign-off timing run: the worst of each endpoint pin
def read_slack(path, side):
    if not os.path.isfile(path):
        stop(f"no sign-off timing table {path}")
    slack = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[1] != side:
            continue
        if len(fields) < 6:
            stop(f"unread line in {path}: {line.strip()}")
        value = float(fields[4])
        end = fields[5]
        if end not in slack or value < slack[end]:
            slack[end] = value
    if not slack:
        stop(f"no {side} slack in {path}")
    return slack


def main():
    parser = argparse.ArgumentParser(description="Check the release 1.4 slack at every endpoint of the changed nets.")
    parser.add_argument("start", help="netlist of the routed release 1.4 layout")
    parser.add_argument("start_def", help="DEF of the routed release 1.4 layout")
    parser.add_argument("edits", help="edit list of the change")
    parser.add_argument("timing", help="timing folder of the release 1.4 sign-off run (MODE/CORNER/sta.tsv)")
    parser.add_argument("output", help="budget table to write")
    parser.add_argument("--through", help="flow timer slack through the side paths' sources: NET setup|hold PS")
    parser.add_argument("--lib", action="append", required=True)
    arguments = parser.parse_args()

    start = Netlist(arguments.start, read_functions(arguments.lib))
    places, masters = read_places(arguments.start_def)

    # Gates of the change, with the nets on their inputs and the pins that their outputs drive
    gate_inputs = defaultdict(list)
    gate_output = {}
    moved_loads = defaultdict(list)
    for line in open(arguments.edits):
        words = line.split()
        if not words or words[0].startswith("#") or words[0] != "connect":
            continue
        instance, pin, net = words[1:]
        if SPARE.fullmatch(instance):
            if pin == "Y":
                gate_output[instance] = net
            else:
                gate_inputs[instance].append(net)
        else:
            moved_loads[net].append((instance, pin))
    if not gate_output:
        stop(f"no spare gate drives a net in {arguments.edits}")
    driver_of = {net: gate for gate, net in gate_output.items()}

    # Endpoints reached from a pin through logic, as sign-off names them
    def reached(cell, pin):
        points = set()
        seen = set()
        stack = [(cell, pin)]
        while stack:
            cell, pin = stack.pop()
            if (cell, pin) in seen:
                continue
            seen.add((cell, pin))
            master, pins = start.cells[cell]
            if not start.is_logic(cell):
                points.add(f"{cell}/{pin}")
                continue
            for output in start.functions[master]:
                net = pins.get(output)
                if net:
                    stack += start.loads.get(net, [])
                    if net in start.ports:
                        points.add(net)
        return points

    # Spare stages ahead of each moved load, along its input from the existing logic
    # A gate's input from another spare (the non-CHAIN net through its buffer) is a side path, judged on the
    # flow's timer below, because its source arrives far earlier than the context write.
    def stages(net):
        chain = []
        while net in driver_of:
            gate = driver_of[net]
            sources = [source for source in gate_inputs[gate] if source not in driver_of]
            if not sources:
                stop(f"{gate} has no input from the existing logic")
            driver = start.driver.get(sources[0])
            detour = distance(places[gate], places[driver[0]]) if driver else 0.0
            chain.append((gate, detour))
            net = sources[0]
        return chain

    def stage_cost(path):
        return sum(STAGE_PS + REACH_PS * min(detour, REACH_UM) / REACH_UM for _, detour in path)

    rows = []
    failures = []
    tables = {}
    for mode in ("func", "shift"):
        tables[(mode, "setup")] = read_slack(os.path.join(arguments.timing, mode, "SS", "sta.tsv"), "max")
        tables[(mode, "hold")] = read_slack(os.path.join(arguments.timing, mode, "FF", "sta.tsv"), "min")
    # Loads of each changed net: the moved loads behind their spare stages, and the existing loads of a net that
    # a spare input joins, which see the spare's pin and its wire (the specification's 8 fF and 6 ps at the reach)
    judged = []
    for net, loads in sorted(moved_loads.items()):
        path = stages(net)
        gates = " ".join(f"{gate} ({detour:.1f} um)" for gate, detour in path)
        judged += [(net, cell, pin, stage_cost(path), gates) for cell, pin in sorted(loads)]
    moved = {load for loads in moved_loads.values() for load in loads}
    for gate, sources in sorted(gate_inputs.items()):
        for source in sources:
            if source in driver_of:
                continue
            for cell, pin in sorted(start.loads.get(source, [])):
                if (cell, pin) not in moved and not SPARE.fullmatch(cell):
                    judged.append((source, cell, pin, 6.0, f"load of {gate}"))
    for net, cell, pin, cost, gates in judged:
        points = reached(cell, pin)
        for (mode, check), table in sorted(tables.items()):
            timed = [table[point] for point in points if point in table]
            if not timed:
                stop(f"no {mode} {check} slack at the {len(points)} endpoints behind {cell}/{pin}")
            worst = min(timed) * 1000
            left = worst - cost if check == "setup" else worst
            rows.append((net, f"{cell}/{pin}", mode, check, len(points), worst, cost if check == "setup" else 0.0,
                         left, gates))
            if left < (SETUP_MARGIN if check == "setup" else HOLD_MARGIN) * 1000:
                failures.append(f"{cell}/{pin} {mode} {check}: {worst:.1f} ps, {left:.1f} ps left")

    # Side paths through a spare that feeds another spare, on the flow's timer through the source's driver
    through = {}
    if arguments.through:
        for line in open(arguments.through):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3 or words[1] not in ("setup", "hold", "arrival"):
                stop(f"unread line in {arguments.through}: {line.strip()}")
            through[(words[0], words[1])] = float(words[2])
    # A side input's slack is the gate's slack from its main input, moved by how much earlier the side source
    # arrives than the main one, less the side's own spare stages.
    for net, gate in sorted(driver_of.items()):
        users = [user for user, sources in gate_inputs.items() if net in sources]
        if not users:
            continue
        source = gate_inputs[gate][0]
        driver = start.driver.get(source)
        side_detour = distance(places[gate], places[driver[0]]) if driver else 0.0
        for user in sorted(users):
            main = [name for name in gate_inputs[user] if name not in driver_of][0]
            for key in ((source, "arrival"), (main, "setup"), (main, "arrival")):
                if key not in through:
                    stop(f"no flow timer figure {key[1]} of {key[0]} in {arguments.through}")
            side = [(gate, side_detour), (user, distance(places[user], places[gate]))]
            cost = stage_cost(side)
            worst = through[(main, "setup")] + through[(main, "arrival")] - through[(source, "arrival")]
            gates = " ".join(f"{name} ({length:.1f} um)" for name, length in side)
            rows.append((source, f"{user}/side", "func", "setup", 0, worst, cost, worst - cost, gates))
            if worst - cost < SETUP_MARGIN * 1000:
                failures.append(f"side path {source} through {gate} and {user}: {worst - cost:.1f} ps left")

    with open(arguments.output, "w") as handle:
        handle.write("# Generated by eco/residency/slack_budget.py from release 1.4's sign-off timing tables\n")
        handle.write("# net load mode check endpoints worst_ps spare_cost_ps left_ps stages\n")
        for row in rows:
            handle.write("{} {} {} {} {} {:.1f} {:.1f} {:.1f} {}\n".format(*row))
    for row in rows:
        log("{1} ({0}) {2} {3}: {4} endpoints, worst {5:.1f} ps, spare stages {6:.1f} ps, {7:.1f} ps left".format(*row))
    if failures:
        stop(f"{len(failures)} budgets missed: {'; '.join(failures[:5])}")
    log(f"every endpoint behind the {sum(len(loads) for loads in moved_loads.values())} moved loads keeps "
        f"{SETUP_MARGIN * 1000:.0f} ps of setup after its spare stages and {HOLD_MARGIN * 1000:.0f} ps of hold; "
        f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
