#!/bin/bash
# usage: tests/cases/bench_faults.sh [scratch folder]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$(mktemp -d)}
threads=${THREADS:-4}
stdcells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$work"

declare -A fault_run=(
  [g1_drop_count]=apb
  [g1_underflow_clear]=apb
  [g1_stall_order]=backpressure
  [g1_bist_abandon]=mbist
)

prepare() {
  local dir=$1
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$root/rtl" "$root/tb" "$root/model" "$dir/"
}

build() {
  local dir=$1
  (
    cd "$dir"
    verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module aou_tb -Mdir obj \
      rtl/common/aou_pkg.sv tb/aou_fault_pkg.sv \
      rtl/common/aou_clock_gate.sv rtl/common/aou_ram_256x128.sv \
      rtl/common/aou_rf_128x64.sv rtl/common/aou_sync.sv \
      rtl/slice/*.sv rtl/top/*.sv rtl/macros/*.v \
      "$stdcells" model/aou_ref_model.sv tb/aou_tb.sv
  ) > "$dir/build.log" 2>&1
}

# prints the verdict of one run: pass, fail or crash
run() {
  local dir=$1
  local test=$2
  local log=$dir/$test.log
  local start=$(date +%s.%N)
  (cd "$dir" && obj/Vaou_tb +test="$test" +period_ns=0.909) > "$log" 2>&1
  local seconds=$(echo "$(date +%s.%N) - $start" | bc)
  local last=$(grep -v '^- ' "$log" | tail -n 1)
  local error=$(grep -m 1 'BENCH ERROR' "$log")
  printf '%s %s: %.1f s, last line "%s"\n' "$(basename "$dir")" "$test" "$seconds" "$last" >&2
  [ -n "$error" ] && echo "    $error" >&2
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo pass
  elif grep -q 'BENCH FAIL' "$log"; then
    echo fail
  else
    echo crash
  fi
}

status=0

# clean copy
prepare "$work/clean"
if ! build "$work/clean"; then
  echo "clean copy: build failed, see $work/clean/build.log"
  exit 1
fi
for test in $(printf '%s\n' "${fault_run[@]}" | sort -u); do
  if [ "$(run "$work/clean" "$test")" != pass ]; then
    echo "clean copy: run $test does not pass"
    status=1
  fi
done

# one patch a copy
for patch in "$root"/tests/faults/g1_*.patch; do
  name=$(basename "$patch" .patch)
  test=${fault_run[$name]:-}
  if [ -z "$test" ]; then
    echo "$name: no run listed for this patch"
    status=1
    continue
  fi
  prepare "$work/$name"
  if ! (cd "$work/$name" && patch -p1 --quiet < "$patch"); then
    echo "$name: patch does not apply"
    status=1
    continue
  fi
  if ! build "$work/$name"; then
    echo "$name: build failed, see $work/$name/build.log"
    status=1
    continue
  fi
  verdict=$(run "$work/$name" "$test")
  if [ "$verdict" = fail ]; then
    echo "$name: caught by run $test"
  else
    echo "$name: not caught by run $test ($verdict)"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "BENCH FAULTS PASS"
else
  echo "BENCH FAULTS FAIL"
fi
exit $status
