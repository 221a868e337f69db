#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
good=${1:-$root/build/aou/results/asap7/aou/base/6_final.odb}
slice=$root/build/aou_slice/results/asap7/aou_slice/base/6_final.odb
top_chains=$root/build/aou/reports/asap7/aou/base/scan_chains.rpt
slice_chains=$root/build/aou_slice/reports/asap7/aou_slice/base/scan_chains.rpt
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

damage() {
  PIN_MAP_GOOD_ODB=$good PIN_MAP_BAD_ODB=$scratch/$1.odb PIN_MAP_DAMAGE=$1 PIN_MAP_PORT=$2 \
    openroad -no_init -no_splash -exit "$root/tests/cases/pin_map_damage.tcl" > "$scratch/$1.make.log" 2>&1 \
    || { cat "$scratch/$1.make.log"; exit 1; }
  grep -E "^$2:" "$scratch/$1.make.log"
}

status=0
expect_failure() {
  name=$1
  expected=$2
  if PIN_MAP_TOP_ODB=$3 PIN_MAP_SLICE_ODB=$slice PIN_MAP_TOP_CHAINS=$4 PIN_MAP_SLICE_CHAINS=$5 PIN_MAP_RST=$scratch/$name.rst \
    openroad -no_init -no_splash -exit "$root/scripts/pin_map.tcl" > "$scratch/$name.log" 2>&1; then
    echo "$name: map written, expected a failure"
    status=1
  elif ! grep -F -q "$expected" "$scratch/$name.log"; then
    echo "$name: failed without '$expected'"
    cat "$scratch/$name.log"
    status=1
  elif [ -e "$scratch/$name.rst" ]; then
    echo "$name: failed but wrote a map"
    status=1
  else
    echo "$name: failed as expected"
    grep -E "^FAIL|^pin_map" "$scratch/$name.log"
  fi
}

# a receive pin on the south edge, one beside the die, and a bist pin without shapes
damage move rx_valid
damage outside rx_ready
damage strip mbist_fail
expect_failure moved_pin "pin rx_valid sits on the south edge, off the west edge" \
  "$scratch/move.odb" "$top_chains" "$slice_chains"
expect_failure outside_pin "pin rx_ready lies outside the die" \
  "$scratch/outside.odb" "$top_chains" "$slice_chains"
expect_failure stripped_port "port mbist_fail has no pin shape in the layout" \
  "$scratch/strip.odb" "$top_chains" "$slice_chains"

# a chain length that is not a number, and a report that is not there
sed '3s/ 663 / six /' "$slice_chains" > "$scratch/chains.rpt"
expect_failure bad_report_line "aou_slice chains.rpt line 3 cannot be parsed" \
  "$good" "$top_chains" "$scratch/chains.rpt"
expect_failure missing_report "missing $scratch/none.rpt" \
  "$good" "$scratch/none.rpt" "$slice_chains"
exit $status
