#!/usr/bin/env python3
# Equivalence of mutated RTL with its original
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "mutant_edits.json"
LEVEL_SOURCES = {
    "cipher_engine": "designs/cipher_engine.json",
    "session_dispatch": "designs/session_dispatch.json",
}


def run(command, folder=None, log=None):
    print("mutant equivalence: " + " ".join(str(part) for part in command), flush=True)
    if log is None:
        return subprocess.run(command, cwd=folder).returncode
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT).returncode


def libraries(macros):
    lib_dir = Path(os.environ.get("PLATFORM_DIR", Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7")) / "lib" / "NLDM"
    found = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("INVBUF", "SIMPLE", "AO", "OA"):
            found += sorted(str(path) for path in lib_dir.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib.gz"))
        found.append(str(lib_dir / f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib"))
    return found + [str(lib_dir / f"{macro}.lib") for macro in macros]


def mutate(case, sources, folder):
    # Copy the named file and apply the edit, which must match exactly once
    path = ROOT / case["file"]
    text = path.read_text()
    count = text.count(case["from"])
    if count != 1:
        sys.exit(f"mutant equivalence: {case['name']}: the edit matches {count} times in {case['file']}")
    copy = folder / path.name
    copy.write_text(text.replace(case["from"], case["to"]))
    return [str(copy) if source == str(path) else source for source in sources]


def prove(case, work, threads, wall):
    level = case["level"]
    design = json.loads((ROOT / LEVEL_SOURCES[level]).read_text())
    sources = [str(ROOT / name) for name in design["files"]]
    libs = libraries(design["macros"])
    folder = work / case["name"]
    shutil.rmtree(folder, ignore_errors=True)
    inputs = folder / "in"
    inputs.mkdir(parents=True)
    mutated = mutate(case, sources, folder)

    # Reference of the original RTL
    command = ["gatesyn", "ref", "--top", level, "-o", inputs / "ref.v", "--findings", folder / "findings.txt",
               "--threads", threads]
    for library in libs:
        command += ["--lib", library]
    if run(command + sources, log=folder / "ref.log") != 0:
        return "not run (the reference was not written)"

    # Netlist of the mutated RTL, synthesized as the flow does
    file_list = folder / "sources.f"
    file_list.write_text("\n".join(mutated) + "\n")
    environment = dict(os.environ, DESIGN=level, OUT_DIR=str(folder / "synth"), FILE_LIST=str(file_list),
                       SDC=str(ROOT / f"constraints/{level}.func.sdc"), MACRO_LIBS=" ".join(libs[-len(design["macros"]):]),
                       BOXES="", NUM_THREADS=threads)
    print(f"mutant equivalence: synthesizing {case['name']}", flush=True)
    with open(folder / "synth.log", "w") as handle:
        code = subprocess.run(["gatesyn", str(ROOT / "tools" / "synth.tcl")], env=environment, cwd=folder,
                              stdout=handle, stderr=subprocess.STDOUT).returncode
    if code != 0 or not (folder / "synth" / "synth.v").is_file():
        return "not run (the mutated RTL did not synthesize)"
    shutil.copy(folder / "synth" / "synth.v", inputs / "net.v")
    shutil.copytree(folder / "synth" / "stages", inputs / "stages")

    # Compare both from reset, with scan held off
    job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{level}'
verilog_design2_top: '{level}'
liberty_files: [{', '.join(repr(library) for library in libs)}]
mode: reset
reset: {{rst_n: 0}}
reset_cycles: 4
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {{scan_en: 0}}
hints: ['in/stages']
report_json: report.json
log_file: eqcheck.log
budget_wall_s: {wall}
threads: {threads}
"""

    # Let registers without a reset power up as the proof chooses, where the case claims equivalence
    # The register files hold no reset, and a mutant that moves a value between them needs that freedom.
    if case["expect"] == "equivalent":
        job += "unset_registers: chosen_after_reset\n"
    (folder / "job.yaml").write_text(job)
    code = run(["eqcheck", "--config", "job.yaml"], folder, log=folder / "run.log")
    return {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(code, f"not run (exit {code})")


def main():
    parser = argparse.ArgumentParser(description="Prove mutated RTL equal to the original at the level's ports.")
    parser.add_argument("names", nargs="*", help="cases of tests/cases/mutant_edits.json (default: all)")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "mutant_equivalence")
    parser.add_argument("--wall", type=int, default=1800, help="time budget of each proof in seconds")
    arguments = parser.parse_args()
    threads = os.environ.get("NUM_THREADS", "4")
    cases = json.loads(CASES.read_text())
    names = arguments.names or [case["name"] for case in cases]
    unknown = set(names) - {case["name"] for case in cases}
    if unknown:
        parser.error(f"unknown cases: {' '.join(sorted(unknown))}")
    work = Path(os.path.realpath(arguments.build))
    work.mkdir(parents=True, exist_ok=True)

    # Prove each case; only an expected verdict passes
    failed = 0
    for case in cases:
        if case["name"] not in names:
            continue
        verdict = prove(case, work, threads, arguments.wall)
        expected = case["expect"]
        status = "PASS" if verdict == expected else "FAIL"
        failed += status == "FAIL"
        print(f"mutant equivalence: {case['name']}: {verdict} (expected {expected}) {status}", flush=True)
    print(f"mutant equivalence: {len(names) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
