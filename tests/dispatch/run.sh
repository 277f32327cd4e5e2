#!/usr/bin/env bash
# Build the dispatch testbench once and run every directed case
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${DISPATCH_BUILD:-$root/build/dispatch/sim}
cases=${*:-latency forwarding chained_full_queue new_session_burst two_slot_key context_write config_set_aside config_reloads_keys done_burst random_mix slot_wait_with_set_aside reentry_with_two_set_aside chain_write_between_blocks pair_odd_slot_busy issue_queue_full ctr_forward_under_done_traffic set_aside_holds_pairs ctr32_wrap ctr32_forward_wrap ctr32_mode_change chain_keeps_residency key_then_chain mode_then_block config_then_chain pair_beside_idle_key every_slot_busy use_order_per_engine reset_between_fills set_aside_every_slot}

# Build the simulator
sources=(
  "$root/rtl/dispatch/dispatch_pkg.sv"
  $(ls "$root"/rtl/dispatch/*.sv | grep -v dispatch_pkg.sv)
  "$root/rtl/common/ram_256x128.sv"
  "$root/rtl/common/ram_256x32.sv"
  "$root/rtl/common/regfile_64x64.sv"
  "$root/rtl/macros/fakeram_256x128.sv"
  "$root/rtl/macros/fakeram7_256x32.sv"
  "$root/rtl/macros/fakeregfile_64x64.sv"
  "$root/tests/dispatch/tb_session_dispatch.sv"
)
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: missing source $file"
    exit 1
  fi
done
mkdir -p "$work"
echo "building the testbench in $work"
if ! (cd "$work" && verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-TIMESCALEMOD \
      --top-module tb_session_dispatch -o tb "${sources[@]}" > build.log 2>&1); then
  echo "FAIL: the testbench did not build, see $work/build.log"
  exit 1
fi

# Run each case with a time limit
failed=0
for name in $cases; do
  echo "running $name"
  start=$(date +%s.%N)
  timeout 20 "$work/obj_dir/tb" +test="$name" > "$work/$name.log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if [ $status -eq 124 ]; then
    echo "FAIL: $name timed out after 20 s"
    failed=1
  elif grep -q "dispatch test $name: PASS" "$work/$name.log" && ! grep -q "ERROR" "$work/$name.log"; then
    grep -v "^-" "$work/$name.log" | grep -v "starting" | sed 's/^/  /'
    printf '  %.2f s\n' "$seconds"
  else
    grep -v "^-" "$work/$name.log" | head -20 | sed 's/^/  /'
    echo "FAIL: $name (exit $status), see $work/$name.log"
    failed=1
  fi
done
if [ $failed -ne 0 ]; then
  echo "dispatch tests: FAIL"
  exit 1
fi
echo "dispatch tests: PASS"
