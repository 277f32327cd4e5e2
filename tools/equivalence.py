#!/usr/bin/env python3
# Equivalence of a level's placed netlist with its RTL
import os
import re
import shutil
import subprocess
import sys

level, build = sys.argv[1], sys.argv[2]
threads = os.environ.get("NUM_THREADS", "4")
lib_dir = os.path.join(os.environ["PLATFORM_DIR"], "lib", "NLDM")
# Macro views by their real paths, since eqcheck runs in its own folder and refuses symbolic links
macros = [os.path.realpath(path) for path in os.environ.get("MACRO_LIBS", "").split()]
boxes = os.environ.get("BOXES", "").split()
netlist = os.environ.get("EQUIV_NETLIST") or os.path.join(build, "place.v")


# Partitions whose scan inputs the stitch rewires at layout, as MODULE:WIDTH
# Their scan inputs are tied to 0 in both netlists, as sign-off's own comparison holds them; each partition's own
# comparison proves its function with scan_en at 0 for every value of them.
tied = [entry.split(":") for entry in os.environ.get("EQUIV_TIED_SCAN_IN", "").split()]


def tie_scan_in(text, path):
    for module, width in tied:
        found = 0
        position = 0
        pieces = []
        for instance in re.finditer(r"\b" + re.escape(module) + r"\s+\S+\s*\(", text):
            start = text.find(".scan_in(", instance.end())
            close = text.find(");", instance.end())
            if start < 0 or start > close:
                sys.exit(f"equivalence: no scan_in connection on an instance of {module} in {path}")
            depth = 0
            end = start + len(".scan_in")
            while True:
                if text[end] == "(":
                    depth += 1
                elif text[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pieces += [text[position:start], f".scan_in({{{int(width)}{{1'b0}}}})"]
            position = end + 1
            found += 1
        if not found:
            sys.exit(f"equivalence: no instance of {module} in {path}")
        text = "".join(pieces) + text[position:]
        print(f"equivalence: {found} instances of {module} with scan_in tied to 0 in {os.path.basename(path)}",
              flush=True)
    return text


def run(command, folder=None):
    print("equivalence: " + " ".join(command), flush=True)
    return subprocess.run(command, cwd=folder).returncode


# Work folder off the symbolic link, inputs one folder below
work = os.path.join(os.path.realpath(build), "equivalence")
inputs = os.path.join(work, "in")
shutil.rmtree(work, ignore_errors=True)
os.makedirs(inputs)
for path in (netlist, os.path.join(build, "sources.f")):
    if not os.path.isfile(path):
        sys.exit(f"equivalence: missing {path}")

# Libraries, slow corner, as in synthesis
libraries = []
for vt in ("LVT", "RVT", "SLVT"):
    for group in ("INVBUF", "SIMPLE", "AO", "OA"):
        libraries += sorted(os.path.join(lib_dir, name) for name in os.listdir(lib_dir)
                            if re.fullmatch(f"asap7sc7p5t_{group}_{vt}_SS_nldm_\\d+\\.lib\\.gz", name))
    libraries.append(os.path.join(lib_dir, f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib"))
libraries += macros

# Reference from the RTL, without the scan outputs that the flow drives
sources = [line.strip() for line in open(os.path.join(build, "sources.f"))
           if line.strip() and "rtl/macros/" not in line]
command = ["gatesyn", "ref", "--top", level, "-o", os.path.join(inputs, "ref.v"), "--remove-port", "scan_out",
           "--findings", os.path.join(work, "findings.txt"), "--threads", threads]
for library in libraries:
    command += ["--lib", library]
for box in boxes:
    command += ["--blackbox", box]
if run(command + sources) != 0:
    sys.exit("equivalence: the reference was not written")
if tied:
    reference = os.path.join(inputs, "ref.v")
    reference_text = tie_scan_in(open(reference).read(), reference)
    with open(reference, "w") as handle:
        handle.write(reference_text)

# Netlist copy with the scan outputs turned into wires
text = open(netlist).read()
header = re.search(r"module\s+" + re.escape(level) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"equivalence: no module {level} in {netlist}")
ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", text)
if count != 1:
    sys.exit(f"equivalence: scan_out declared {count} times in {netlist}")
text = tie_scan_in(text, netlist)
with open(os.path.join(inputs, "net.v"), "w") as handle:
    handle.write(text)
stages = os.environ.get("EQUIV_HINTS") or os.path.join(build, "stages")
hints = []
if os.path.isdir(stages):
    shutil.copytree(stages, os.path.join(inputs, "stages"))
    hints = ["in/stages"]

# Job
job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{level}'
verilog_design2_top: '{level}'
liberty_files: [{', '.join(repr(library) for library in libraries)}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {{scan_en: 0}}
hints: [{', '.join(repr(hint) for hint in hints)}]
report_json: report.json
log_file: eqcheck.log
budget_wall_s: 3600
threads: {threads}
"""
with open(os.path.join(work, "job.yaml"), "w") as handle:
    handle.write(job)

# Proof; only exit code 0 passes
code = run(["eqcheck", "--config", "job.yaml"], work)
verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(code, f"not run (exit {code})")
print(f"equivalence: {level} {verdict}", flush=True)
sys.exit(0 if code == 0 else 1)
