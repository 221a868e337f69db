#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
inputs=${1:-$root/build/checks/estimate}
scratch=${2:-$root/build/checks/bad_inputs/flat_timing}
mkdir -p "$scratch"
net=$(awk '$1 == "*D_NET" { print $2; exit }' "$inputs/aou_slice_slow.spef")
"$root/tests/cases/strip_spef_net.sh" "$inputs/aou_slice_slow.spef" "$net" "$scratch/stripped.spef" || exit 1
echo "stripped net $net from the slice parasitics"
output_net=$("$root/tests/cases/strip_spef_net.sh" "$inputs/aou_slow.spef" output-only "$scratch/no_output_net.spef") \
  || { echo "no net from a driver to an output port alone in the top parasitics"; exit 1; }
echo "stripped net $output_net from the top parasitics"

# a missing slice file, one slice net, and a top net whose only load is an output port
status=0
for bad in missing stripped output_only; do
  top_spef=$inputs/aou_slow.spef
  slice_spef=$scratch/stripped.spef
  reason="aou_slice: 1 of [0-9]+ nets without parasitics"
  case $bad in
    missing)
      slice_spef=$scratch/does_not_exist.spef
      reason="missing .*does_not_exist.spef" ;;
    output_only)
      top_spef=$scratch/no_output_net.spef
      slice_spef=$inputs/aou_slice_slow.spef
      reason="aou: 1 of [0-9]+ nets without parasitics .*\($(echo "$output_net" | sed 's/[][]/\\&/g')\)" ;;
  esac
  if FLAT_CORNER=slow FLAT_MODE=func FLAT_REPORT=$scratch/$bad.rpt \
    FLAT_TOP_NETLIST=$inputs/aou.v FLAT_SLICE_NETLIST=$inputs/aou_slice.v \
    FLAT_TOP_SPEF=$top_spef FLAT_SLICE_SPEF=$slice_spef \
    sta -no_init -no_splash -exit "$root/scripts/flat_timing.tcl" > "$scratch/$bad.log" 2>&1; then
    echo "$bad: check passed, expected a failure"
    status=1
  else
    echo "$bad: check failed as expected"
  fi
  grep -a -E "^FAIL  $reason" "$scratch/$bad.log" || { echo "  not for the expected reason"; status=1; }
done

# constraints whose port delays name no register reference
sed 's/\[at_mean_arrival \([a-z]*\)\]/[list -clock \1]/' "$root/flow/constraints/aou_func.sdc" > "$scratch/no_reference.sdc"
if FLAT_CORNER=slow FLAT_MODE=func FLAT_REPORT=$scratch/no_reference.rpt FLAT_SDC=$scratch/no_reference.sdc \
  FLAT_TOP_NETLIST=$inputs/aou.v FLAT_SLICE_NETLIST=$inputs/aou_slice.v \
  FLAT_TOP_SPEF=$inputs/aou_slow.spef FLAT_SLICE_SPEF=$inputs/aou_slice_slow.spef \
  sta -no_init -no_splash -exit "$root/scripts/flat_timing.tcl" > "$scratch/no_reference.log" 2>&1; then
  echo "no port reference: check passed, expected a failure"
  status=1
else
  echo "no port reference: check failed as expected"
fi
grep -a -E "^FAIL  .*no at_mean_arrival port reference" "$scratch/no_reference.log" || { echo "  not for the expected reason"; status=1; }
exit $status
