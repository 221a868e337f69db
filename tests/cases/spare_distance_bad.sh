#!/bin/bash
# usage: spare_distance_bad.sh level.odb logs [cluster] [threads]
# without a cluster number, the cluster whose removal raises the largest
# distance most is removed
set -u
odb=$1
logs=$2
cluster=${3:-worst}
threads=${4:-2}
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$logs"
status=0

run() {
  SPARE_ODB=$odb SPARE_REMOVE=$1 openroad -no_init -no_splash -threads "$threads" -exit \
    "$root/scripts/spare_distance.tcl" > "$2" 2>&1
}

if run "" "$logs/good.log" && grep -q '^spare_distance PASS$' "$logs/good.log"; then
  echo "ok    $odb passes: $(grep -E '^spare_distance: largest' "$logs/good.log" | sed 's/^spare_distance: //')"
else
  echo "FAIL  $odb does not pass, see $logs/good.log"
  grep -E '^spare_distance' "$logs/good.log"
  status=1
fi

if run "$cluster" "$logs/removed.log"; then
  echo "FAIL  the check passed with cluster $cluster removed"
  status=1
elif grep -qE '^spare_distance: [0-9]+ cells lie more than' "$logs/removed.log"; then
  echo "ok    $(grep -E '^spare_distance: cluster .* removed' "$logs/removed.log" | sed 's/^spare_distance: //')"
  grep -E '^spare_distance: (largest|[0-9]+ cells)' "$logs/removed.log" | sed 's/^spare_distance: /        /'
else
  echo "FAIL  with cluster $cluster removed the check failed for another reason, see $logs/removed.log"
  grep -E '^spare_distance' "$logs/removed.log"
  status=1
fi
exit $status
