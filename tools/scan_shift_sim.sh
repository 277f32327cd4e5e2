#!/usr/bin/env bash
# Scan shift simulation in poppy
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

usage() {
  echo "usage: tools/scan_shift_sim.sh [--top MODULE] [--out DIR] [--limit FLOPS] [--clock PORT] [--scan-enable PORT]"
  echo "                                 [--scan-in PORT] [--scan-out PORT] NETLIST..."
  echo "NETLIST is a stitched Verilog netlist of ASAP7 cells, or a layout database (.odb) that laypnr writes out"
  echo "as one. Give a top level's partition netlists after it."
  echo "Ports default to clk, scan_en, scan_in and scan_out, and the chain limit to 500 flops."
}

fail() {
  echo "SCAN SHIFT FAIL $*"
  exit 1
}

# Read the options
bench_options=()
out=""
netlists=()
while [ $# -gt 0 ]; do
  case "$1" in
    --top | --limit | --clock | --scan-enable | --scan-in | --scan-out) bench_options+=("$1" "$2"); shift 2 ;;
    --out) out=$(realpath -m "$2"); shift 2 ;;
    -h | --help) usage; exit 0 ;;
    -*) usage; fail "unknown option $1" ;;
    *) netlists+=("$(realpath -m "$1")"); shift ;;
  esac
done
[ ${#netlists[@]} -gt 0 ] || { usage; fail "no netlist given"; }
for file in "${netlists[@]}"; do
  [ -f "$file" ] || fail "netlist $file not found"
done
if [ -z "$out" ]; then
  first=${netlists[0]}
  out="$root/build/scan_shift/$(basename "$(dirname "$first")")-$(basename "${first%.*}")"
fi
cd "$root"

# Check the simulator and the kit models
command -v poppy > /dev/null || fail "poppy not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells_dir="$FLOW_HOME/platforms/asap7/verilog/stdcell"
cell_files=()
for group in INVBUF SIMPLE AO OA; do
  cell_files+=("$cells_dir/asap7sc7p5t_${group}_RVT_TT_201020.v")
done
cell_files+=("$cells_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells_dir/empty.v")
for file in "${cell_files[@]}"; do
  [ -f "$file" ] || fail "kit cell models $file not found"
done
rm -rf "$out"
mkdir -p "$out"

# Write the netlist of each layout database
for i in "${!netlists[@]}"; do
  file=${netlists[$i]}
  [[ "$file" == *.odb ]] || continue
  command -v laypnr > /dev/null || fail "laypnr not found"
  verilog="$out/$(basename "$file" .odb)_$i.v"
  printf 'read_db %s\nwrite_verilog %s\n' "$file" "$verilog" > "$out/write_netlist.tcl"
  echo "scan_shift: writing $verilog from $file"
  timeout 300 laypnr -exit -no_init -no_splash -threads 4 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 ||
    fail "laypnr could not write the netlist of $file (see $out/write_netlist.log)"
  [ -s "$verilog" ] || fail "laypnr wrote no netlist for $file"
  netlists[$i]=$verilog
done

# Trace the chains and write the bench
echo "scan_shift: tracing ${netlists[*]}"
python3 scripts/scan_shift.py bench "${bench_options[@]}" --out "$out" "${netlists[@]}" || fail "in tracing"
python3 scripts/scan_shift.py threshold-models --out "$out/threshold_cells.v" "${cell_files[@]}" ||
  fail "no threshold models"

# Shift in the simulator
# The kit's timing checks are switched off, so the shift runs at zero delay from the all-X state.
echo "scan_shift: simulating, log $out/sim.log"
status=0
timeout 900 poppy sim --threads 4 --build-threads 4 --timescale-override 1ns/1ps -nospecify --seed 1 \
  --cache "$out/cache" --top scan_shift_tb rtl/macros/*.sv "${cell_files[@]}" "$out/threshold_cells.v" \
  "${netlists[@]}" "$out/scan_shift_tb.sv" > "$out/sim.log" 2>&1 || status=$?
grep "^scan_shift: chain\|^SCAN SHIFT" "$out/sim.log" | head -n 200 || true
if [ "$status" -eq 124 ]; then
  fail "simulation timed out"
fi
if [ "$status" -ne 0 ]; then
  tail -n 5 "$out/sim.log"
  fail "simulator exit $status"
fi

# Judge every chain
python3 scripts/scan_shift.py judge --chains "$out/chains.txt" "$out/sim.log"
