#!/usr/bin/env python3
"""Minimum port budgets of the partitions from the top's flat timing"""

import argparse
import fnmatch
import math
import re
import sys
import tomllib
from pathlib import Path

# Port groups of each partition, as the constraints name them
GROUPS = {
    "cipher_engine": [
        ("request", "input", ["req_valid", "req_data[*]", "req_ctrl[*]"]),
        ("request credit", "output", ["req_credit"]),
        ("response", "output", ["rsp_valid", "rsp_data[*]", "rsp_ctrl[*]"]),
        ("response credit", "input", ["rsp_credit"]),
        ("reset", "input", ["rst_n"]),
        ("scan enable", "input", ["scan_en"]),
        ("scan in", "input", ["scan_in[*]"]),
        ("scan out", "output", ["scan_out[*]"]),
    ],
    "session_dispatch": [
        ("ingress", "input", ["in_valid", "in_data[*]", "in_sb[*]", "in_kind[*]"]),
        ("ingress credit", "output", ["in_credit"]),
        ("requests", "output", ["req*_valid", "req*_data[*]", "req*_ctrl[*]"]),
        ("request credits", "input", ["req*_credit"]),
        ("done", "input", ["done_valid", "done_data[*]", "done_ctrl[*]"]),
        ("done credit", "output", ["done_credit"]),
        ("reset", "input", ["rst_n"]),
        ("scan enable", "input", ["scan_en"]),
        ("scan in", "input", ["scan_in[*]"]),
        ("scan out", "output", ["scan_out[*]"]),
    ],
}

# Groups that case analysis holds in a mode, which therefore take the budget of another mode
HELD = {("func", "scan enable"): "shift", ("func", "scan in"): "shift"}

# Allowances of the specification, in ps
# A launching register counts at least as early as the top's clock balance allows, whatever this layout gave.
# A later layout of the top may shorten a route by a fifth, and by no less than 5 ps.
BALANCE_PS = 20.0
LAYOUT_SHARE = 0.2
LAYOUT_PS = 5.0
STEP_PS = 5.0
# Over several layouts of the top, a group's minimum also gives up its spread between them, and at least 10 ps.
SPREAD_PS = 10.0

REFERENCE = re.compile(r"^reference (\S+) (\S+) (\d+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)$")
INPUT = re.compile(r"^input (\S+) (\S+) (-?[\d.]+) (\S+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)$")
OUTPUT = re.compile(r"^output (\S+) (\S+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)$")
UNTIMED = re.compile(r"^untimed (\S+) (\S+)$")
PORT_DELAY = re.compile(r"^set_(input|output)_delay \{\*\}\$outside -(min|max) (-?[\d.]+) \[get_ports (\{[^{}]*\}|[^\s{}\[\]]+)\]$")


class BudgetError(Exception):
    pass


def read_pins(path):
    """Read one pins report of flow/flat_timing.tcl"""
    if not path.is_file() or path.stat().st_size == 0:
        raise BudgetError(f"missing or empty report {path}")
    references = {}
    pins = []
    untimed = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        if match := REFERENCE.match(line):
            instance, partition, count = match[1], match[2], int(match[3])
            early, late, clock_early, clock_late = (float(value) for value in match.groups()[3:])
            references[instance] = dict(partition=partition, registers=count, early=early, late=late,
                                        clock_early=clock_early, clock_late=clock_late)
        elif match := INPUT.match(line):
            pins.append(dict(direction="input", instance=match[1], pin=match[2], arrival=float(match[3]),
                             start=match[4], launch=float(match[5]), start_arrival=float(match[6]),
                             slack=float(match[7])))
        elif match := OUTPUT.match(line):
            pins.append(dict(direction="output", instance=match[1], pin=match[2], arrival=float(match[3]),
                             required=float(match[4]), slack=float(match[5])))
        elif match := UNTIMED.match(line):
            untimed.append((match[1], match[2]))
        else:
            raise BudgetError(f"{path}:{number}: unparsed line: {line}")
    if not references:
        raise BudgetError(f"{path}: no reference line")
    for pin in pins:
        if pin["instance"] not in references:
            raise BudgetError(f"{path}: pin {pin['instance']}/{pin['pin']} of an instance without a reference")
    return references, pins, untimed


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern.replace("[*]", "[[]*[]]")) for pattern in patterns)


def group_figures(references, pins, untimed, partition, group, direction, patterns):
    """Find the binding pin of one group and its budget before allowances"""
    instances = [name for name, reference in references.items() if reference["partition"] == partition]
    if not instances:
        raise BudgetError(f"no instance of {partition}")
    chosen = [pin for pin in pins if pin["instance"] in instances and matches(pin["pin"], patterns)]
    wrong = [pin for pin in chosen if pin["direction"] != direction]
    if wrong:
        raise BudgetError(f"{partition} {group}: {wrong[0]['pin']} is an {wrong[0]['direction']}")
    held = [pin for instance, pin in untimed if instance in instances and matches(pin, patterns)]
    if not chosen:
        return None, held
    figures = []
    for pin in chosen:
        reference = references[pin["instance"]]
        derate = reference["clock_late"] - reference["clock_early"]
        if direction == "input":
            launch = min(pin["launch"] - reference["early"], -BALANCE_PS)
            route = pin["arrival"] - pin["start_arrival"]
            layout = max(LAYOUT_PS, LAYOUT_SHARE * route)
            raw = launch + pin["arrival"] - pin["launch"] - derate - layout
        else:
            raw = reference["early"] - pin["required"] - LAYOUT_PS
        figures.append((raw, pin, reference, derate))
    hold = min(pin["slack"] for pin in chosen)
    return min(figures, key=lambda figure: figure[0]) + (hold,), held


def budget(raw):
    """Round down to the step"""
    return math.floor(raw / STEP_PS) * STEP_PS


def derive(folder, modes, corner):
    results = {}
    reports = {mode: read_pins(folder / f"{mode}-{corner}.pins.txt") for mode in modes}
    for mode in modes:
        references, pins, untimed = reports[mode]
        print(f"port budgets: {folder}/{mode}-{corner}.pins.txt, {len(pins)} pins, {len(untimed)} untimed")
        for instance, reference in references.items():
            print(f"  {instance} ({reference['partition']}): {reference['registers']} registers, mean clock "
                  f"arrival {reference['early']:.1f} ps early, {reference['late']:.1f} ps late; clock pin "
                  f"{reference['clock_early']:.1f} to {reference['clock_late']:.1f} ps")
        for partition, groups in GROUPS.items():
            for group, direction, patterns in groups:
                binding, held = group_figures(references, pins, untimed, partition, group, direction, patterns)
                if binding is None:
                    if (mode, group) not in HELD:
                        raise BudgetError(f"{partition} {group}: no timed pin in mode {mode}")
                    results[(partition, mode, group)] = dict(direction=direction, held=HELD[(mode, group)])
                    continue
                raw, pin, reference, derate, hold = binding
                results[(partition, mode, group)] = dict(direction=direction, raw=raw, pin=pin, hold=hold,
                                                         reference=reference, derate=derate, held_pins=held)
    for key, result in results.items():
        partition, mode, group = key
        if "held" in result:
            source = results.get((partition, result["held"], group))
            if source is None or "raw" not in source:
                raise BudgetError(f"{partition} {group}: held in {mode} and untimed in {result['held']}")
            result.update(raw=source["raw"], pin=source["pin"], reference=source["reference"],
                          derate=source["derate"], held_pins=[])
        result["layout_name"] = str(folder)
    return results


def least_over_corners(results_by_corner):
    """Take each group's least figure over the corners of one layout"""
    results = {}
    for key in results_by_corner[0]:
        results[key] = dict(min((results[key] for results in results_by_corner), key=lambda figure: figure["raw"]))
    return results


def combine(layouts):
    """Take each group's least figure over the layouts, less its spread between them"""
    results = {}
    for key in layouts[0]:
        figures = [layout[key] for layout in layouts]
        result = dict(min(figures, key=lambda figure: figure["raw"]))
        result["sums"] = [(figure["layout_name"], figure["raw"]) for figure in figures]
        result["spread"] = 0.0
        if len(figures) > 1:
            sums = [figure["raw"] for figure in figures]
            result["spread"] = max(SPREAD_PS, max(sums) - min(sums))
        result["budget"] = budget(result["raw"] - result["spread"])
        results[key] = result
    return results


def report(results):
    print(f"allowances: launch clock at least {BALANCE_PS:.0f} ps before the mean, later layout "
          f"{LAYOUT_SHARE:.0%} of the route and at least {LAYOUT_PS:.0f} ps, rounded down to {STEP_PS:.0f} ps")
    for (partition, mode, group), result in results.items():
        pin = result["pin"]
        reference = result["reference"]
        where = f"{pin['instance']}/{pin['pin']}"
        if result["direction"] == "input":
            launch = min(pin["launch"] - reference["early"], -BALANCE_PS)
            clock_to_output = pin["start_arrival"] - pin["launch"]
            route = pin["arrival"] - pin["start_arrival"]
            measured = pin["launch"] - reference["early"]
            layout = max(LAYOUT_PS, LAYOUT_SHARE * route)
            detail = (f"launch clock {launch:+.1f} (measured {measured:+.1f}), clock to output {clock_to_output:.1f}, "
                      f"route {route:.1f}, derate {result['derate']:.1f}, layout {layout:.1f}; from {pin['start']}")
        else:
            detail = (f"hold requirement at {pin['required'] - reference['early']:+.1f} from the mean arrival, "
                      f"layout {LAYOUT_PS:.1f}")
        note = f" (held in {mode}, taken from {result['held']})" if "held" in result else ""
        hold = f"hold slack {result['hold']:.1f} ps" if "hold" in result else "held by case analysis"
        print(f"  {partition} {mode} {group} ({result['direction']}): binding {where} in {result['layout_name']}, "
              f"{detail}; outside {result['raw']:.1f} ps, -min {result['budget']:.0f} ps{note}; flat {hold}")
        if len(result["sums"]) > 1:
            print("    outside by layout: " + ", ".join(f"{name} {raw:.1f} ps" for name, raw in result["sums"])
                  + f"; spread allowance {result['spread']:.1f} ps")
        for held in result.get("held_pins", []):
            print(f"    untimed pin {held} (no clocked path)")
    print("minimum delays for the constraints (ps)")
    for partition in GROUPS:
        for (name, mode, group), result in results.items():
            if name == partition:
                kind = "set_input_delay" if result["direction"] == "input" else "set_output_delay"
                print(f"  {partition} {mode:5} {group:16} {kind} -min {result['budget']:.0f}")


def read_constraint_minimums(path, partition):
    """Read the -min delay of each port group from one partition's constraints, in ps"""
    if not path.is_file():
        raise BudgetError(f"missing constraints {path}")
    lines = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not re.match(r"\s*set_(input|output)_delay\b", line):
            continue
        match = PORT_DELAY.match(line.strip())
        if not match:
            raise BudgetError(f"{path}:{number}: unparsed line: {line}")
        if match[2] == "min":
            ports = tuple(sorted(match[4].strip("{}").split()))
            lines.setdefault((match[1], ports), []).append((float(match[3]), number))
    minimums = {}
    for group, direction, patterns in GROUPS[partition]:
        found = lines.pop((direction, tuple(sorted(patterns))), [])
        if len(found) != 1:
            raise BudgetError(f"{path}: {len(found)} -min lines for {partition} {group} ({' '.join(patterns)})")
        minimums[group] = found[0][0]
    for (direction, ports), found in lines.items():
        raise BudgetError(f"{path}:{found[0][1]}: -min on {' '.join(ports)} matches no {direction} group")
    return minimums


def read_config_ports(path, mode):
    """Read the port entries of one sign-off configuration that apply in a mode, in their order"""
    if not path.is_file():
        raise BudgetError(f"missing configuration {path}")
    try:
        config = tomllib.loads(path.read_text())
        includes = config.get("include", [])
        for include in [includes] if isinstance(includes, str) else includes:
            if tomllib.loads(Path(include).read_text()).get("timing", {}).get("port"):
                raise BudgetError(f"{path}: included {include} has port entries, whose order is not known here")
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise BudgetError(f"{path}: {error}") from error
    entries = [entry for entry in config.get("timing", {}).get("port", []) if mode in entry.get("modes", [mode])]
    if not entries:
        raise BudgetError(f"{path}: no port entry in mode {mode}")
    return entries


def config_minimum(entries, pin, direction):
    """Give the first port entry's minimum for a pin, in ps, as the first match binds"""
    key = f"{direction}_ns"
    for entry in entries:
        if fnmatch.fnmatchcase(pin, entry["name"].replace("[", "[[]")):
            if key not in entry:
                raise BudgetError(f"port entry {entry['name']} has no {key} for {pin}")
            return round(entry[key][0] * 1000.0, 1)
    raise BudgetError(f"no port entry matches {pin}")


def check(folder, modes, corners, constraints, configs):
    """Hold the top as built to every committed minimum, counted as the derivation counts it"""
    minimums = {}
    for partition in GROUPS:
        for mode in modes:
            sdc = constraints / f"{partition}.{mode}.sdc"
            config = configs / f"{partition}.toml"
            minimums[(partition, mode)] = read_constraint_minimums(sdc, partition)
            entries = read_config_ports(config, mode)
            references, pins, untimed = read_pins(folder / f"{mode}-{corners[0]}.pins.txt")
            for group, direction, patterns in GROUPS[partition]:
                instances = [name for name, reference in references.items() if reference["partition"] == partition]
                names = {pin["pin"] for pin in pins if pin["instance"] in instances and matches(pin["pin"], patterns)}
                names |= {pin for instance, pin in untimed if instance in instances and matches(pin, patterns)}
                if not names:
                    raise BudgetError(f"{partition} {group}: no pin in {folder}/{mode}-{corners[0]}.pins.txt")
                committed = minimums[(partition, mode)][group]
                for name in sorted(names):
                    given = config_minimum(entries, name, direction)
                    if given != committed:
                        raise BudgetError(f"{partition} {mode} {group}: {config} gives {name} a minimum of "
                                          f"{given:g} ps, {sdc} {committed:g} ps")
            print(f"budget check: {partition} {mode}: {len(GROUPS[partition])} groups, minimums of {sdc} "
                  f"agree with {config}")

    # Judge every group, those at 0 ps and below too
    short = []
    for corner in corners:
        results = derive(folder, modes, corner)
        for (partition, mode, group), result in results.items():
            # A group that case analysis holds takes both its figure and its minimum from the mode that times it
            minimum = minimums[(partition, result.get("held", mode))][group]
            margin = result["raw"] - minimum
            where = f"{result['pin']['instance']}/{result['pin']['pin']}"
            verdict = "met"
            if margin < 0.0:
                verdict = "SHORT"
                short.append(f"{partition} {mode} {corner} {group}")
            print(f"  {partition} {mode} {corner} {group} ({result['direction']}): delivered {result['raw']:.1f} ps "
                  f"at {where}, minimum {minimum:g} ps, margin {margin:+.1f} ps, {verdict}")
    if short:
        raise BudgetError(f"{len(short)} groups delivered under their minimum: " + ", ".join(short))
    print(f"budget check: PASS, every minimum met in {', '.join(modes)} at {', '.join(corners)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", type=Path, nargs="+",
                        help="flat timing folders with MODE-CORNER.pins.txt, one for each layout of the top")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--check", action="store_true",
                        help="hold one layout of the top to the committed minimums at every corner")
    parser.add_argument("--corners", nargs="+", default=["fast", "slow"])
    parser.add_argument("--constraints", type=Path, default=Path("constraints"))
    parser.add_argument("--configs", type=Path, default=Path("signoff"))
    arguments = parser.parse_args()
    try:
        if arguments.check:
            if len(arguments.folders) != 1:
                raise BudgetError("--check takes one flat timing folder")
            check(arguments.folders[0], arguments.modes, arguments.corners, arguments.constraints, arguments.configs)
            return 0
        results = combine([least_over_corners([derive(folder, arguments.modes, corner) for corner in arguments.corners])
                           for folder in arguments.folders])
    except BudgetError as error:
        print(f"port budgets: FAIL: {error}", file=sys.stderr)
        return 1
    report(results)
    return 0


if __name__ == "__main__":
    sys.exit(main())
