#!/bin/bash
# copies the hand-off views of one level into a folder of their own, and
# fails on any that is missing
set -eo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
level=$1
build=$2
signoff=$3
out=$4
results=$build/results/asap7/$level/base
mkdir -p "$out"
rm -f "$out"/*
status=0

copy() {
  if [ -s "$1" ]; then
    cp "$1" "$out/$2"
  else
    echo "views $level: missing $1"
    status=1
  fi
}

# layout, abstract and liberty by corner
copy "$results/6_final.gds" "$level.gds"
copy "$results/6_final.v" "$level.v"
copy "$build/abstract/$level.lef" "$level.lef"
for corner in slow typ fast; do
  copy "$build/abstract/${level}_$corner.lib" "${level}_$corner.lib"
done

# parasitics from the sign-off run, which extracts them afresh from the
# routed database. its netlist must be the flow's own, or they belong to an
# older layout.
for pair in SS:slow FF:fast; do
  spef=$signoff/parasitics/${pair%%:*}.spef
  if [ -s "$spef" ]; then
    cp "$spef" "$out/${level}_${pair##*:}.spef"
  else
    echo "views $level: missing $spef, run make signoff"
    status=1
  fi
done
if [ -s "$signoff/layout/final.v" ] && [ -s "$results/6_final.v" ] && ! cmp -s "$signoff/layout/final.v" "$results/6_final.v"; then
  echo "views $level: $signoff was made from another layout than $results, run make signoff"
  status=1
fi

# constraints of every mode, as sign-off reads them
config=${5:-$root/signoff/$level.toml}
modes=$(python3 - "$config" "$root" <<'PYTHON'
import sys
import tomllib
from pathlib import Path

def modes(path):
    data = tomllib.loads(Path(path).read_text())
    found = []
    include = data.get("include", [])
    for name in [include] if isinstance(include, str) else include:
        found += modes(Path(sys.argv[2]) / name)
    for mode in data.get("mode", []):
        found.append(f"{mode['name']}:{','.join(mode['sdc'])}")
    return found

print("\n".join(modes(sys.argv[1])))
PYTHON
)
if [ -z "$modes" ]; then
  echo "views $level: no mode in $config"
  status=1
fi
for pair in $modes; do
  mode=${pair%%:*}
  sdc=${pair#*:}
  case $sdc in
    *,*) echo "views $level: mode $mode reads several sdc files ($sdc)"; status=1 ;;
    *) copy "$root/$sdc" "${level}_$mode.sdc" ;;
  esac

  # the same constraints as sign-off resolved them at each corner, with the
  # port reference named as a register pin, so that they read without the
  # sign-off installation
  for pair2 in SS:slow FF:fast; do
    copy "$signoff/timing/$mode/${pair2%%:*}/effective.sdc" "${level}_${mode}_${pair2##*:}.sdc"
  done
done

[ $status -eq 0 ] && echo "views $level: $(ls "$out" | wc -l) files in $out"
exit $status
