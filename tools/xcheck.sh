#!/usr/bin/env bash
# Four-state reset check in poppy
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
  echo "usage: tools/xcheck.sh rtl LEVEL [SOURCE...]"
  echo "       tools/xcheck.sh netlist LEVEL [NETLIST...]"
  echo "       tools/xcheck.sh sources LEVEL"
  echo "LEVEL is crypto_tile, cipher_engine or session_dispatch."
  echo "SOURCE replaces the level's RTL list, in compile order. NETLIST defaults to build/LEVEL/synth.v, and for"
  echo "crypto_tile also to the partitions' synth.v."
}

fail() {
  echo "XCHECK FAIL $*"
  exit 1
}

if [ $# -lt 2 ]; then
  usage
  exit 1
fi
kind=$1
level=$2
shift 2
case "$level" in
  crypto_tile | cipher_engine | session_dispatch) ;;
  *) usage; fail "unknown level $level" ;;
esac

# Level sources in the Makefile's order
level_sources() {
  make -s --no-print-directory -C "$root" \
    --eval 'xcheck-sources: ; @printf "%s\n" $('"$1"'_SOURCES)' xcheck-sources
}

if [ "$kind" = sources ]; then
  level_sources "$level"
  exit 0
fi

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

run_dir="$root/build/xcheck/$level-$kind"
rm -rf "$run_dir"
mkdir -p "$run_dir"
macros=(rtl/macros/*.sv)
bench=(tb/xcheck/xcheck_sequence.sv "tb/xcheck/${level}_xcheck.sv")
options=(--threads 4 --build-threads 4 --timescale-override 1ns/1ps -nospecify --seed 1 --cache "$run_dir/cache")

# Gather the design files
# RTL takes the kit's ICG model alone, with the primitives that it uses. A netlist takes every kit model, and
# models of the LVT and SLVT cells that wrap their RVT twins, made from the kit files at run time. The kit's
# timing checks are off in both, because a zero-delay run would only trip them.
case "$kind" in
  rtl)
    if [ $# -gt 0 ]; then
      design=("$@")
    else
      mapfile -t design < <(level_sources "$level")
    fi
    [ ${#design[@]} -gt 0 ] || fail "$level has no RTL sources"
    design=("$cells_dir/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$cells_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v" "${design[@]}")
    ;;
  netlist)
    if [ $# -gt 0 ]; then
      netlists=("$@")
    elif [ "$level" = crypto_tile ]; then
      netlists=(build/crypto_tile/synth.v build/cipher_engine/synth.v build/session_dispatch/synth.v)
    else
      netlists=("build/$level/synth.v")
    fi
    python3 scripts/scan_shift.py threshold-models --out "$run_dir/threshold_cells.v" "${cell_files[@]}" ||
      fail "no threshold models"
    design=("${cell_files[@]}" "$run_dir/threshold_cells.v" "${netlists[@]}")
    ;;
  *)
    usage
    fail "unknown kind $kind"
    ;;
esac
for file in "${macros[@]}" "${design[@]}" "${bench[@]}"; do
  [ -f "$file" ] || fail "$file not found"
done

# Simulate from the unknown state
echo "xcheck: $level $kind, ${#design[@]} design files, log $run_dir/sim.log"
status=0
timeout 600 poppy sim "${options[@]}" --top "${level}_xcheck" "${macros[@]}" "${design[@]}" "${bench[@]}" \
  > "$run_dir/sim.log" 2>&1 || status=$?
grep -v "^xcheck: reset released" "$run_dir/sim.log" | tail -n 40 || true

# Judge the run
if [ "$status" -eq 124 ]; then
  fail "$level $kind: simulation timed out"
fi
if [ "$status" -ne 0 ]; then
  fail "$level $kind: simulator exit $status"
fi
if ! grep -q "^XCHECK PASS $level" "$run_dir/sim.log" || grep -q "XCHECK FAIL" "$run_dir/sim.log"; then
  fail "$level $kind: no pass verdict in the log"
fi
echo "XCHECK PASS $level $kind"
