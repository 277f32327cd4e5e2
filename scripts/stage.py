#!/usr/bin/env python3
# Stage runner by content

import argparse
import fcntl
import hashlib
import os
import subprocess
import sys
import time


def digest(inputs, values, command):
    total = hashlib.sha256()
    for path in inputs:
        total.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    for value in values:
        total.update(b"value\0" + value.encode() + b"\0")
    total.update(b"command\0" + "\0".join(command).encode())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--log")
    parser.add_argument("--input", action="append", default=[])
    parser.add_argument("--output", action="append", default=[])
    parser.add_argument("--value", action="append", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("stage.py: no command given")

    # One stage at a time in a level's folder, so that two makes never write one database
    folder = os.path.dirname(os.path.abspath(args.stamp))
    os.makedirs(folder, exist_ok=True)
    lock = open(os.path.join(folder, ".stage.lock"), "w")
    try:
        fcntl.flock(lock, fcntl.LOCK_EX | fcntl.LOCK_NB)
    except BlockingIOError:
        print(f"stage {args.name}: waiting for another stage in this folder", flush=True)
        fcntl.flock(lock, fcntl.LOCK_EX)

    # Inputs must exist
    missing = [path for path in args.input if not os.path.isfile(path)]
    if missing:
        sys.exit(f"stage {args.name}: missing input {', '.join(missing)}")

    # Skip when inputs and outputs are as they were
    wanted = digest(args.input, args.value, command)
    if os.path.isfile(args.stamp) and all(os.path.isfile(path) for path in args.output):
        with open(args.stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"stage {args.name}: inputs unchanged, kept")
                return 0

    # Run, with the log beside the stamp
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    print(f"stage {args.name}: running {' '.join(command)}", flush=True)
    start = time.time()
    log = open(args.log, "w") if args.log else None
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in process.stdout:
        sys.stdout.write(line)
        if log:
            log.write(line)
    code = process.wait()
    if log:
        log.close()
    elapsed = time.time() - start
    if code != 0:
        print(f"stage {args.name}: failed with exit code {code} after {elapsed:.0f} s", flush=True)
        return code
    missing = [path for path in args.output if not os.path.isfile(path)]
    if missing:
        print(f"stage {args.name}: finished without {', '.join(missing)}", flush=True)
        return 1
    with open(args.stamp, "w") as handle:
        handle.write(wanted + "\n")
    print(f"stage {args.name}: done in {elapsed:.0f} s", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
