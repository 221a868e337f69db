#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
inputs=${1:-$root/build/checks/estimate}
scratch=${2:-$root/build/checks/bad_inputs/clock_latency}
mkdir -p "$scratch"
"$root/tests/cases/strip_spef_net.sh" "$inputs/aou_slice_slow.spef" clk "$scratch/no_clock_net.spef" || exit 1

status=0
for bad in missing stripped; do
  spef=$scratch/no_clock_net.spef
  [ $bad = missing ] && spef=$scratch/does_not_exist.spef
  if CLOCK_CORNER=slow CLOCK_REPORT=$scratch/$bad.rpt \
    CLOCK_TOP_NETLIST=$inputs/aou.v CLOCK_SLICE_NETLIST=$inputs/aou_slice.v \
    CLOCK_TOP_SPEF=$inputs/aou_slow.spef CLOCK_SLICE_SPEF=$spef \
    sta -no_init -no_splash -exit "$root/scripts/clock_latency.tcl" > "$scratch/$bad.log" 2>&1; then
    echo "$bad slice parasitics: check passed, expected a failure"
    status=1
  else
    echo "$bad slice parasitics: check failed as expected"
  fi
  grep -a -E "^FAIL  (missing|.*without parasitics)" "$scratch/$bad.log" || { echo "  not for the expected reason"; status=1; }
done
exit $status
