#!/usr/bin/env python3
# Output port slack, the flow's timer against sign-off

import argparse
import hashlib
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from release_targets import CORRELATION_MAX_PS, LEVELS, Unreadable, read_pending  # noqa: E402

# Release 1.2's target holds every output port within CORRELATION_MAX_PS of sign-off, setup at SS and hold at FF,
# in every mode that sign-off times. A miss passes only while signoff/pending lists the key.
PENDING_KEY = "target-timer-correlation"
CHECKS = (("setup", "max", "slow", "SS"), ("hold", "min", "fast", "FF"))


def signoff_modes(level):
    path = os.path.join("signoff", f"{level}.toml")
    if not os.path.isfile(path):
        raise Unreadable(f"no sign-off configuration {path}")
    with open(path, "rb") as handle:
        modes = [mode.get("name") for mode in tomllib.load(handle).get("mode", [])]
    if not modes or None in modes:
        raise Unreadable(f"{path} names no mode, or a mode without a name")
    return modes


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Check that the sign-off run read this build's layout, constraints and views
def check_run_inputs(run, layout):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        raise Unreadable(f"no sign-off report {path}")
    with open(path) as handle:
        report = json.load(handle)
    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or not any(name.endswith(".def") and os.path.isfile(name)
                                               and os.path.samefile(name, layout) for name in inputs):
        raise Unreadable(f"{path} does not list {layout} among its inputs")
    for name, digest in sorted(inputs.items()):
        if not name.endswith((".def", ".sdc", ".lib")):
            continue
        if not os.path.isfile(name):
            raise Unreadable(f"{path} read {name}, which is gone")
        if file_digest(name) != digest:
            raise Unreadable(f"{path} read another {name} than the build holds now; run sign-off's timing again")
    return report.get("verdict")


def read_flow(path, level, mode):
    if not os.path.isfile(path):
        raise Unreadable(f"no flow report {path}")
    header = {}
    slacks = {check: {} for check, _, _, _ in CHECKS}
    untimed = {check: set() for check, _, _, _ in CHECKS}
    corners = {check: corner for check, _, corner, _ in CHECKS}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) == 2 and fields[0] in ("level", "mode", "ports"):
                header[fields[0]] = fields[1]
            elif len(fields) == 4 and fields[0] in slacks and fields[1] == corners[fields[0]]:
                if fields[3] == "untimed":
                    untimed[fields[0]].add(fields[2])
                    continue
                try:
                    slacks[fields[0]][fields[2]] = float(fields[3])
                except ValueError:
                    raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
            else:
                raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
    if header.get("level") != level or header.get("mode") != mode or "ports" not in header:
        raise Unreadable(f"{path}: header names {header}, not level {level} and mode {mode}")
    for check, ports in slacks.items():
        if len(ports) + len(untimed[check]) != int(header["ports"]):
            raise Unreadable(f"{path}: {len(ports) + len(untimed[check])} {check} ports of {header['ports']}")
    return slacks, untimed


# Output port slacks of sign-off's timing report, ps by port
def read_signoff(path, side):
    if not os.path.isfile(path):
        raise Unreadable(f"no sign-off timing report {path}")
    kind = "output setup" if side == "max" else "output hold"
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[:3] != ["slack", side, kind]:
                continue
            if len(fields) < 6 or not re.fullmatch(r"-?\d+(\.\d+)?(e-?\d+)?", fields[4]):
                raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
            slack = float(fields[4]) * 1000.0
            port = fields[5]
            slacks[port] = min(slack, slacks.get(port, slack))
    if not slacks:
        raise Unreadable(f"{path} has no {kind} slack")
    return slacks


def compare(build, signoff_dir):
    results = []
    for level in LEVELS:
        run = os.path.join(signoff_dir, level)
        verdict = check_run_inputs(run, os.path.join(build, level, "final.def"))
        print(f"timer_correlation: {level}: sign-off run {run} ({verdict}) read this build's layout")
        for mode in signoff_modes(level):
            flow, untimed = read_flow(os.path.join(build, level, f"port_slack.{mode}.txt"), level, mode)
            for check, side, corner, signoff_corner in CHECKS:
                signoff = read_signoff(os.path.join(run, "timing", mode, signoff_corner, "sta.tsv"), side)
                # A port that neither timer times has no path, such as one that a tie cell drives
                missing = sorted(set(flow[check]) ^ set(signoff))
                if missing:
                    raise Unreadable(f"{level} {mode} {check}: {len(missing)} ports timed in one report alone, "
                                     f"such as {', '.join(missing[:3])}")
                differences = {port: flow[check][port] - signoff[port] for port in signoff}
                low = min(differences, key=differences.get)
                high = max(differences, key=differences.get)
                worst = max(differences, key=lambda port: abs(differences[port]))
                over = sum(1 for value in differences.values() if abs(value) > CORRELATION_MAX_PS)
                text = (f"{level:16} {mode:5} {check} at {signoff_corner}: {len(differences)} ports timed, "
                        f"{len(untimed[check])} without a path, flow less "
                        f"sign-off {differences[low]:+.1f} to {differences[high]:+.1f} ps, worst port "
                        f"{worst}, {over} over {CORRELATION_MAX_PS:.0f} ps; worst slack flow "
                        f"{min(flow[check].values()):.1f}, sign-off {min(signoff.values()):.1f}")
                results.append((over == 0, text))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("--signoff-dir", help="sign-off runs by level (default: BUILD/signoff)")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    signoff_dir = args.signoff_dir or os.path.join(args.build, "signoff")

    try:
        pending = read_pending(args.pending)
        results = compare(args.build, signoff_dir)
    except (Unreadable, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"timer_correlation: FAIL: {error}")
        return 1

    failed = 0
    for met, text in results:
        if met:
            print(f"pass  {text}")
        elif PENDING_KEY in pending:
            print(f"miss  {text}; pending: {pending[PENDING_KEY]}")
        else:
            print(f"FAIL  {text}; not in {args.pending} under {PENDING_KEY}")
            failed += 1
    if PENDING_KEY in pending and all(met for met, _ in results):
        print(f"FAIL  {PENDING_KEY} is listed in {args.pending}, but every port is within "
              f"{CORRELATION_MAX_PS:.0f} ps: remove the row")
        failed += 1
    print(f"timer_correlation: {'FAIL' if failed else 'PASS'}, {len(results)} checks, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
