#!/usr/bin/env python3
# Design description of a level that reads a patched copy of the sources
import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Write a level's design.json for the patched copy of the sources.")
    parser.add_argument("design", type=Path, help="the level's design.json of the frozen release")
    parser.add_argument("source", help="folder of the patched copy, relative to the repository")
    parser.add_argument("output", type=Path)
    parser.add_argument("--bench", type=Path, help="JSON with the bench files and plusargs that the patches add")
    parser.add_argument("--plusarg", action="append", default=[], help="a plusarg that every run of the bench takes")
    arguments = parser.parse_args()

    # Point every file of the design and its bench at the patched copy
    design = json.loads(arguments.design.read_text())
    prefix = arguments.source.rstrip("/") + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["model"] = prefix + design["model"]
    bench = design["bench"]
    bench["files"] = [prefix + name for name in bench["files"]]
    bench["data"] = [prefix + name for name in bench["data"]]

    # Add the patches' own bench files ahead of the bench top, which comes last
    if arguments.bench:
        added = json.loads(arguments.bench.read_text())
        files = [prefix + name for name in added.get("files", [])]
        bench["files"] = bench["files"][:-1] + files + bench["files"][-1:]
        bench["plusargs"] = bench["plusargs"] + added.get("plusargs", [])

    # Give every run the common plusargs, such as the patched copy's vector folder
    for plusarg in arguments.plusarg:
        bench["plusargs"] = [f"{line} {plusarg}" for line in bench["plusargs"]]

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(json.dumps(design, indent=2) + "\n")
    print(f"patched_design: wrote {arguments.output} from {arguments.design}")


if __name__ == "__main__":
    main()
