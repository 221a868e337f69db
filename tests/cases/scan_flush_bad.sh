#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
odb=${1:-$root/build/aou_slice/results/asap7/aou_slice/base/3_4_place_resized.odb}
scratch=${2:-$root/build/checks/bad_inputs/scan_flush}
mkdir -p "$scratch"

SCAN_ODB=$odb SCAN_NETLIST=$scratch/good.v \
  openroad -no_init -no_splash -exit "$root/scripts/scan_flush.tcl" > "$scratch/netlist.log" 2>&1 || exit 1
"$root/tests/cases/move_scan_input.py" "$scratch/good.v" "$scratch/moved.v" || exit 1

if "$root/scripts/scan_flush.py" --level aou_slice --netlist "$scratch/moved.v" \
  --chains "$root/build/aou_slice/reports/asap7/aou_slice/base/scan_chains.rpt" \
  --out "$scratch/sim" > "$scratch/flush.log" 2>&1; then
  echo "moved scan input: flush passed, expected a failure"
  exit 1
fi
echo "moved scan input: flush failed as expected"
grep -E "FAIL|failed" "$scratch/flush.log"
