#!/usr/bin/env python3
# Port slack of each interface from a sign-off run

import argparse
import fnmatch
import sys
from pathlib import Path

# Interfaces of each level, by direction and port pattern, as the constraints group them
INTERFACES = {
    "cipher_engine": [
        ("request", "in", ["req_valid", "req_data[*]", "req_ctrl[*]"]),
        ("request credit", "out", ["req_credit"]),
        ("response", "out", ["rsp_valid", "rsp_data[*]", "rsp_ctrl[*]"]),
        ("response credit", "in", ["rsp_credit"]),
        ("reset", "in", ["rst_n"]),
        ("scan", "in", ["scan_en", "scan_in[*]"]),
        ("scan", "out", ["scan_out[*]"]),
    ],
    "session_dispatch": [
        ("ingress", "in", ["in_valid", "in_data[*]", "in_sb[*]", "in_kind[*]"]),
        ("ingress credit", "out", ["in_credit"]),
        ("requests", "out", ["req*_valid", "req*_data[*]", "req*_ctrl[*]"]),
        ("request credits", "in", ["req*_credit"]),
        ("done", "in", ["done_valid", "done_data[*]", "done_ctrl[*]"]),
        ("done credit", "out", ["done_credit"]),
        ("reset", "in", ["rst_n"]),
        ("scan", "in", ["scan_en", "scan_in[*]"]),
        ("scan", "out", ["scan_out[*]"]),
    ],
    "crypto_tile": [
        ("ingress", "in", ["ing_valid", "ing_data[*]", "ing_sb[*]"]),
        ("ingress credit", "out", ["ing_credit"]),
        ("egress", "out", ["egr_valid", "egr_data[*]", "egr_sb[*]"]),
        ("egress credit", "in", ["egr_credit"]),
        ("reset", "in", ["rst_n"]),
        ("scan", "in", ["scan_en", "scan_in[*]"]),
        ("scan", "out", ["scan_out[*]"]),
    ],
}


def worst(path, side, direction, patterns):
    """Worst slack in ps of the paths that start at the inputs or end at the outputs of one interface."""
    column = 6 if direction == "in" else 5
    found = None
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side or len(fields) <= column:
            continue
        if direction == "out" and not fields[2].startswith("output"):
            continue
        port = fields[column]
        if any(fnmatch.fnmatchcase(port, pattern.replace("[", "[[]")) for pattern in patterns):
            slack = float(fields[4]) * 1000.0
            found = slack if found is None else min(found, slack)
    return found


# Instances of each partition in the top
INSTANCES = {"cipher_engine": "u_engine_*", "session_dispatch": "u_dispatch"}


def worst_at_pins(path, side, direction, instances, patterns):
    """Worst slack in ps of the top's paths that end at (in) or start at (out) the pins of a partition's instances."""
    column = 5 if direction == "in" else 6
    found = None
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side or len(fields) <= column or "/" not in fields[column]:
            continue
        instance, pin = fields[column].split("/", 1)
        if not fnmatch.fnmatchcase(instance, instances):
            continue
        if any(fnmatch.fnmatchcase(pin, pattern.replace("[", "[[]")) for pattern in patterns):
            slack = float(fields[4]) * 1000.0
            found = slack if found is None else min(found, slack)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", type=Path, help="a level's sign-off output, such as build/signoff/crypto_tile")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--partition-pins", action="store_true",
                        help="with the top's run: slack of the top's paths at the partitions' pins, by interface")
    args = parser.parse_args()
    level = args.signoff_dir.name
    if args.partition_pins:
        level = "crypto_tile"
    if level not in INTERFACES:
        sys.exit(f"port_slack: unknown level {level}")

    # Read setup at SS and hold at FF
    reports = {side: args.signoff_dir / "timing" / args.mode / corner / "sta.tsv"
               for side, corner in (("max", "SS"), ("min", "FF"))}
    for path in reports.values():
        if not path.is_file():
            sys.exit(f"port_slack: no report {path}")
    rows = []
    missing = []
    if args.partition_pins:
        interfaces = [(f"{partition} {name}", direction, INSTANCES[partition], patterns)
                      for partition in INSTANCES for name, direction, patterns in INTERFACES[partition]]
    else:
        interfaces = [(name, direction, None, patterns) for name, direction, patterns in INTERFACES[level]]
    for name, direction, instances, patterns in interfaces:
        print(f"port_slack: {level} {name} ({direction})", flush=True)
        if instances:
            slacks = [worst_at_pins(reports[side], side, direction, instances, patterns) for side in ("max", "min")]
        else:
            slacks = [worst(reports[side], side, direction, patterns) for side in ("max", "min")]
        # The report keeps the worst path of each endpoint alone, so an output pin whose paths are nowhere the
        # worst has no figure at the top, and its slack is above that of the endpoints it reaches.
        if None in slacks and not (instances and direction == "out"):
            missing.append(f"{name} ({direction})")
        rows.append((name, direction, *("-" if slack is None else f"{slack:.1f}" for slack in slacks)))

    # Print the table
    header = ("interface", "dir", "setup SS ps", "hold FF ps")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)))
    if missing:
        sys.exit(f"port_slack: no timed path at {', '.join(missing)} in {args.signoff_dir}")


if __name__ == "__main__":
    main()
