#!/bin/bash
# copies the hand-off views of one level into a folder of their own, and
# fails on any that is missing
set -eo pipefail
level=$1
build=$2
out=$3
results=$build/results/asap7/$level/base
mkdir -p "$out"
status=0
for pair in "$results/6_final.gds:$level.gds" "$results/6_final.v:$level.v" \
  "$results/6_final.spef:$level.spef" "$results/6_final.sdc:$level.sdc" \
  "$build/abstract/$level.lef:$level.lef" "$build/abstract/${level}_slow.lib:${level}_slow.lib" \
  "$build/abstract/${level}_typ.lib:${level}_typ.lib" "$build/abstract/${level}_fast.lib:${level}_fast.lib"; do
  from=${pair%%:*}
  to=${pair##*:}
  if [ -s "$from" ]; then
    cp "$from" "$out/$to"
  else
    echo "views $level: missing $from"
    status=1
  fi
done
[ $status -eq 0 ] && echo "views $level: $(ls "$out" | wc -l) files in $out"
exit $status
