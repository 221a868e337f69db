#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
odb=${1:-$root/build/aou_slice/results/asap7/aou_slice/base/3_4_place_resized.odb}
scratch=${2:-$root/build/checks/bad_inputs/util_slvt}
mkdir -p "$scratch"

status=0
for bad in slvt sparse; do
  UTIL_ODB=$odb UTIL_BAD=$bad UTIL_BAD_ODB=$scratch/$bad.odb \
    openroad -no_init -no_splash -exit "$root/tests/cases/util_slvt_swap.tcl" > "$scratch/$bad.make.log" 2>&1 || exit 1
  grep -E "^(swapped|removed)" "$scratch/$bad.make.log"
  if UTIL_LEVEL=aou_slice UTIL_ODB=$scratch/$bad.odb \
    openroad -no_init -no_splash -exit "$root/scripts/util_slvt.tcl" > "$scratch/$bad.log" 2>&1; then
    echo "$bad: check passed, expected a failure"
    status=1
  else
    echo "$bad: check failed as expected"
    grep FAIL "$scratch/$bad.log"
  fi
done
exit $status
