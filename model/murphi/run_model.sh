#!/bin/bash
# Murphi model run

set -u

if [ $# -lt 2 ]; then
  echo "usage: run_model.sh MODEL pass|MESSAGE [NAME=VALUE ...] [--safety] [--drop-cover=TEXT ...]" >&2
  exit 2
fi

model=$1
expect=$2
shift 2

root=$(cd "$(dirname "$0")/../.." && pwd)
source_file=$root/model/murphi/$model.m
out=${MODEL_OUT:-$root/build/murphi}
limit=${MODEL_TIME_LIMIT:-300}
# Keep one verifier thread. make runs four models at once, and a multi-threaded liveness run once
# reported no error where the single-threaded run found the livelock.
threads=1
edits=()
tag=$model

fail() {
  echo "model $tag: FAIL: $1"
  exit 1
}

# check the tools and the model
command -v rumur > /dev/null || fail "rumur is not installed"
command -v cc > /dev/null || fail "no C compiler"
[ -f "$source_file" ] || fail "no model $source_file"

# turn the arguments into edits of the model's constants
for argument in "$@"; do
  case $argument in
    --safety)
      edits+=(-e '/^liveness/,/;$/d')
      tag=$tag-safety
      ;;
    --drop-cover=*)
      text=${argument#--drop-cover=}
      edits+=(-e "/^ *cover \"[^\"]*$text/,/;\$/d")
      ;;
    *=*)
      name=${argument%%=*}
      value=${argument#*=}
      grep -Eq "^  $name : .*;" "$source_file" || fail "constant $name not found in $model.m"
      edits+=(-e "s/^(  $name : ).*;/\\1$value;/")
      tag=$tag-$name-$value
      ;;
    *)
      fail "argument $argument not understood"
      ;;
  esac
done

mkdir -p "$out" || fail "cannot create $out"
work=$out/$tag
cp "$source_file" "$work.m"
if [ ${#edits[@]} -gt 0 ]; then
  sed -E -i "${edits[@]}" "$work.m" || fail "cannot edit the model"
fi

# generate and compile the verifier
echo "model $tag: generating the verifier ($threads thread)"
rumur --threads "$threads" --deadlock-detection off --output "$work.c" "$work.m" > "$work.rumur.log" 2>&1 \
  || fail "rumur rejected the model, see $work.rumur.log"
cc -O2 -mcx16 -o "$work" "$work.c" -lpthread > "$work.cc.log" 2>&1 \
  || fail "the verifier did not compile, see $work.cc.log"

# run it within the time limit
echo "model $tag: checking (limit $limit s)"
start=$(date +%s)
timeout "$limit" "$work" > "$work.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -eq 124 ] && fail "time-out after $limit s"
[ $status -gt 128 ] && fail "the verifier crashed (status $status)"

# read the summary
verdict=$(grep -A2 '^Status:' "$work.log" | sed -n 's/^[[:space:]]*\(No error found\.\|[0-9]* error(s) found\.\)$/\1/p' | head -1)
[ -n "$verdict" ] || fail "no status line in $work.log"
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, [0-9]* rules fired in [0-9]*s\.$/\1/p' "$work.log" | tail -1)
[ -n "$states" ] || fail "no state count in $work.log"
missed=$(grep -c 'cover ".*" not hit' "$work.log")

if [ "$expect" = pass ]; then
  [ "$verdict" = "No error found." ] || fail "$(grep -m1 -E 'Assertion failed|violated|not hit|error' "$work.log" | sed 's/^[[:space:]]*//')"
  [ "$missed" -eq 0 ] || fail "a case was not reached"
  echo "model $tag: pass, $states states, $seconds s"
  grep 'cover ".*" hit' "$work.log" | sed "s/^[[:space:]]*/model $tag: /"
else
  [ "$verdict" != "No error found." ] || fail "expected counterexample not found: $expect"
  grep -Fq -- "$expect" "$work.log" || fail "a different error than expected: $(grep -m1 -E 'Assertion failed|violated|not hit' "$work.log" | sed 's/^[[:space:]]*//')"
  echo "model $tag: counterexample found as expected ($expect), $states states, $seconds s"
fi
