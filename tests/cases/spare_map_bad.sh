#!/bin/bash
# usage: spare_map_bad.sh top.odb top_chains.rpt slice.odb slice_chains.rpt
#          old_top.odb old_top_chains.rpt old_slice.odb old_slice_chains.rpt logs [threads]
# the map must be written from the given databases, and refused for
# databases without clusters and for a slice chain report one flop off
set -u
top_odb=$1
top_chains=$2
slice_odb=$3
slice_chains=$4
old_top=$5
old_top_chains=$6
old_slice=$7
old_slice_chains=$8
logs=$9
threads=${10:-2}
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$logs"
status=0

run() {
  local name=$1
  rm -f "$logs/$name.rst"
  SPARE_MAP_TOP_ODB=$2 SPARE_MAP_SLICE_ODB=$3 SPARE_MAP_TOP_CHAINS=$4 SPARE_MAP_SLICE_CHAINS=$5 \
    SPARE_MAP_RST=$logs/$name.rst openroad -no_init -no_splash -threads "$threads" -exit \
    "$root/scripts/spare_map.tcl" > "$logs/$name.log" 2>&1
}

expect_failure() {
  local name=$1 pattern=$2
  if [ -e "$logs/$name.rst" ]; then
    echo "FAIL  $name: the map was written, expected a failure"
    status=1
  elif grep -qE "$pattern" "$logs/$name.log"; then
    echo "ok    $name: $(grep -E "$pattern" "$logs/$name.log" | head -1 | sed 's/^FAIL  //')"
  else
    echo "FAIL  $name: no '$pattern' in $logs/$name.log"
    status=1
  fi
}

if run good "$top_odb" "$slice_odb" "$top_chains" "$slice_chains" && [ -s "$logs/good.rst" ]; then
  echo "ok    good: $(grep -E '^spare_map: aou' "$logs/good.log" | sed 's/^spare_map: //' | paste -sd ',' | sed 's/,/, /g')"
else
  echo "FAIL  good: no map, see $logs/good.log"
  grep -E '^FAIL' "$logs/good.log"
  status=1
fi

run no_clusters "$old_top" "$old_slice" "$old_top_chains" "$old_slice_chains"
expect_failure no_clusters 'no spare clusters'

awk 'NR == 2 { $3 = $3 + 1 } { print }' "$slice_chains" > "$logs/slice_chains_off.rpt"
run chain_off "$top_odb" "$slice_odb" "$top_chains" "$logs/slice_chains_off.rpt"
expect_failure chain_off 'chain [0-9]+ holds [0-9]+ flops, its report gives'
exit $status
