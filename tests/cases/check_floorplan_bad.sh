#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
good=${1:-$root/build/aou_slice/results/asap7/aou_slice/base/3_4_place_resized.odb}
scratch=${2:-$root/build/flowtest/bad_inputs}
mkdir -p "$scratch"

FLOORPLAN_ODB=$good BAD_ODB=$scratch/rotated.odb \
  openroad -no_init -no_splash -exit "$root/tests/cases/rotate_macro.tcl" > "$scratch/rotate.log" 2>&1 || exit 1
FLOORPLAN_ODB=$good BAD_ODB=$scratch/gate_on_test_mode.odb \
  openroad -no_init -no_splash -exit "$root/tests/cases/gate_on_test_mode.tcl" > "$scratch/gate.log" 2>&1 || exit 1
FLOORPLAN_ODB=$good BAD_ODB=$scratch/crowded.odb \
  openroad -no_init -no_splash -exit "$root/tests/cases/crowd_core.tcl" > "$scratch/crowd.log" 2>&1 || exit 1
sed 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = M7/' \
  "$root/flow/aou_slice/config.mk" > "$scratch/config_m7.mk"

status=0
if FLOORPLAN_LEVEL=aou_slice FLOORPLAN_ODB=$scratch/rotated.odb \
  openroad -no_init -no_splash -exit "$root/scripts/check_floorplan.tcl" > "$scratch/rotated.log" 2>&1; then
  echo "rotated macro: check passed, expected a failure"
  status=1
else
  echo "rotated macro: check failed as expected"
  grep FAIL "$scratch/rotated.log"
fi
if FLOORPLAN_LEVEL=aou_slice FLOORPLAN_ODB=$good FLOORPLAN_CONFIG=$scratch/config_m7.mk \
  openroad -no_init -no_splash -exit "$root/scripts/check_floorplan.tcl" > "$scratch/layers.log" 2>&1; then
  echo "M7 settings: check passed, expected a failure"
  status=1
else
  echo "M7 settings: check failed as expected"
  grep FAIL "$scratch/layers.log"
fi
if FLOORPLAN_LEVEL=aou_slice FLOORPLAN_ODB=$scratch/gate_on_test_mode.odb \
  openroad -no_init -no_splash -exit "$root/scripts/check_floorplan.tcl" > "$scratch/gate_check.log" 2>&1; then
  echo "clock gate on test_mode: check passed, expected a failure"
  status=1
else
  echo "clock gate on test_mode: check failed as expected"
  grep FAIL "$scratch/gate_check.log"
fi
if FLOORPLAN_LEVEL=aou_slice FLOORPLAN_ODB=$scratch/crowded.odb \
  openroad -no_init -no_splash -exit "$root/scripts/check_floorplan.tcl" > "$scratch/crowded_check.log" 2>&1; then
  echo "crowded core: check passed, expected a failure"
  status=1
else
  echo "crowded core: check failed as expected"
  grep FAIL "$scratch/crowded_check.log"
fi
exit $status
