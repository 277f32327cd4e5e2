#!/usr/bin/env python3
# Cipher engine lint

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests" / "engine"))

from engine_beats import SOURCES  # noqa: E402

LINT_SECONDS = 300


def main():
    parser = argparse.ArgumentParser(description="Lint the whole engine with every warning enabled.")
    parser.add_argument("--depth", type=int, action="append", help="LRF_DEPTH values (default 8, 16 and 32)")
    arguments = parser.parse_args()
    if shutil.which("verilator") is None:
        print("FAIL: verilator not found")
        return 2
    sources = [str(ROOT / source) for source in SOURCES if not source.endswith("_tb.sv")]
    failed = 0
    for depth in arguments.depth or [8, 16, 32]:

        # Lint one parameter value and count the messages
        command = ["verilator", "--lint-only", "-Wall", "--top-module", "cipher_engine", f"-GLRF_DEPTH={depth}",
                   str(ROOT / "tests/engine/engine_lint.vlt")] + sources
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=LINT_SECONDS)
        except subprocess.TimeoutExpired:
            print(f"LRF_DEPTH {depth}: FAIL, timed out")
            failed += 1
            continue
        messages = [line for line in result.stdout.splitlines() if line.startswith("%")]
        for line in messages:
            print(line)
        if result.returncode != 0 or messages:
            print(f"LRF_DEPTH {depth}: FAIL, {len(messages)} messages")
            failed += 1
        else:
            print(f"LRF_DEPTH {depth}: clean")
    print("lint: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
