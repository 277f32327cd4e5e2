#!/usr/bin/env bash
# Latency monitor run
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/latency
mkdir -p "$build"

# Collect the design's sources and simulation models
design=designs/crypto_tile.json
if [ ! -f "$design" ]; then
  echo "latency: $design not found"
  exit 1
fi
mapfile -t sources < <(python3 - "$design" <<'PYTHON'
import glob
import json
import os
import sys

# Put the macro and clock-gate cell models ahead of the design's files
files = [os.path.expandvars(path) for path in json.load(open(sys.argv[1]))["files"]]
models = sorted(glob.glob("rtl/macros/*.sv"))
models.append(os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"))
names = {os.path.basename(path) for path in files}
print("\n".join([model for model in models if os.path.basename(model) not in names] + files))
PYTHON
)
if [ "${#sources[@]}" -eq 0 ]; then
  echo "latency: no source files read from $design"
  exit 1
fi
bench=(tb/crypto_tile_tb.sv tb/result_scoreboard.sv tb/egress_stop.sv tb/interval_monitor.sv tb/result_timing.sv tb/watchdog.sv
       tb/packet_monitor.sv tb/latency/engine_probe.sv tb/latency/engine_bind.sv tb/latency/latency_tb.sv)

# Build the monitor with the design
echo "latency: building in $build"
if ! verilator --binary --timing -j 4 --top-module latency_tb -Wno-fatal -Wno-lint -Wno-style \
     --timescale-override 1ns/1ps -Mdir "$build/obj" "${sources[@]}" "${bench[@]}" \
     > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "latency: build failed, see $build/build.log"
  exit 1
fi

# Run the uncontended blocks
echo "latency: running"
"$build/obj/Vlatency_tb" +test=latency +seed=1 "$@" | tee "$build/latency.log"

# Judge the bench and the monitor
if ! grep -q '^BENCH PASS$' "$build/latency.log"; then
  echo "latency: the bench did not pass"
  exit 1
fi
verdict=$(grep -v -e '^- ' -e '^[[:space:]]*$' "$build/latency.log" | tail -n 1)
if [ "$verdict" != "LATENCY PASS" ]; then
  echo "latency: $verdict"
  exit 1
fi
