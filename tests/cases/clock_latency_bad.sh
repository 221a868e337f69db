#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
inputs=${1:-$root/build/checks/estimate}
scratch=${2:-$root/build/checks/bad_inputs/clock_latency}
mkdir -p "$scratch"
"$root/tests/cases/strip_spef_net.sh" "$inputs/aou_slice_slow.spef" clk "$scratch/no_clock_net.spef" || exit 1
output_net=$("$root/tests/cases/strip_spef_net.sh" "$inputs/aou_slow.spef" output-only "$scratch/no_output_net.spef") \
  || { echo "no net from a driver to an output port alone in the top parasitics"; exit 1; }
echo "stripped net $output_net from the top parasitics"

# a missing slice file, the slice clk net, and a top net whose only load is an output port
status=0
for bad in missing stripped output_only; do
  top_spef=$inputs/aou_slow.spef
  slice_spef=$scratch/no_clock_net.spef
  reason="aou_slice: 1 of [0-9]+ nets without parasitics .*\(clk\)"
  case $bad in
    missing)
      slice_spef=$scratch/does_not_exist.spef
      reason="missing .*does_not_exist.spef" ;;
    output_only)
      top_spef=$scratch/no_output_net.spef
      slice_spef=$inputs/aou_slice_slow.spef
      reason="aou: 1 of [0-9]+ nets without parasitics .*\($(echo "$output_net" | sed 's/[][]/\\&/g')\)" ;;
  esac
  if CLOCK_CORNER=slow CLOCK_REPORT=$scratch/$bad.rpt \
    CLOCK_TOP_NETLIST=$inputs/aou.v CLOCK_SLICE_NETLIST=$inputs/aou_slice.v \
    CLOCK_TOP_SPEF=$top_spef CLOCK_SLICE_SPEF=$slice_spef \
    sta -no_init -no_splash -exit "$root/scripts/clock_latency.tcl" > "$scratch/$bad.log" 2>&1; then
    echo "$bad: check passed, expected a failure"
    status=1
  else
    echo "$bad: check failed as expected"
  fi
  grep -a -E "^FAIL  $reason" "$scratch/$bad.log" || { echo "  not for the expected reason"; status=1; }
done
exit $status
