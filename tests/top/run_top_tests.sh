#!/usr/bin/env bash
# Top-level lint and pieces test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# Take the partition sources
# Pass the files of session_dispatch and cipher_engine as arguments to test against other versions of them.
if [ $# -gt 0 ]; then
  partitions=("$@")
else
  partitions=(rtl/dispatch/*.sv rtl/engine/*.sv)
fi
for file in "${partitions[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL partition source $file not found"
    exit 1
  fi
done

# Check the tools and kit models
if ! command -v verilator > /dev/null; then
  echo "FAIL verilator not found"
  exit 1
fi
if [ -z "${FLOW_HOME:-}" ]; then
  echo "FAIL FLOW_HOME is not set"
  exit 1
fi
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [ ! -f "$cells" ]; then
  echo "FAIL kit cell models $cells not found"
  exit 1
fi

build="$root/build/top/tests"
mkdir -p "$build"
common=(rtl/common/*.sv)
macros=(rtl/macros/*.sv)
top=("${common[@]}" rtl/top/*.sv)
options=(--quiet --threads 1 --timescale-override 1ns/1ps tests/top/lint.vlt tests/engine/engine_lint.vlt tests/dispatch/lint.vlt)

# Lint the wrappers and models
for file in "${common[@]}" "${macros[@]}"; do
  module=$(basename "$file" .sv)
  echo "lint: $module"
  verilator --lint-only -Wall "${options[@]}" "${macros[@]}" "${common[@]}" "$cells" --top-module "$module" || {
    echo "FAIL lint of $module"
    exit 1
  }
done

# Lint the top
echo "lint: crypto_tile"
verilator --lint-only -Wall "${options[@]}" "${macros[@]}" "${partitions[@]}" "${top[@]}" "$cells" --top-module crypto_tile || {
  echo "FAIL lint of crypto_tile"
  exit 1
}

# Lint the testbench
# Its forces on the partitions' outputs read as flops driven two ways, which is what a force is.
echo "lint: crypto_tile_top_tb"
verilator --lint-only -Wall -Wno-SYNCASYNCNET --timing "${options[@]}" "${macros[@]}" "${partitions[@]}" "${top[@]}" "$cells" \
  tests/top/crypto_tile_top_tb.sv --top-module crypto_tile_top_tb || {
  echo "FAIL lint of crypto_tile_top_tb"
  exit 1
}

# Build the testbench
echo "build: crypto_tile_top_tb"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 "${options[@]}" \
  --Mdir "$build/obj" -o crypto_tile_top_tb \
  "${macros[@]}" "${partitions[@]}" "${top[@]}" "$cells" tests/top/crypto_tile_top_tb.sv \
  --top-module crypto_tile_top_tb > "$build/build.log" 2>&1 || {
  tail -n 20 "$build/build.log"
  echo "FAIL testbench build"
  exit 1
}

# Run the testbench
echo "run: crypto_tile_top_tb"
status=0
timeout 20 "$build/obj/crypto_tile_top_tb" +verilator+quiet | tee "$build/run.log" || status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ] || ! grep -qx "BENCH PASS" "$build/run.log" || grep -q "FAIL" "$build/run.log"; then
  echo "FAIL top pieces test (exit $status)"
  exit 1
fi
echo "PASS top lint and pieces test"
