#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
views=$(cd "${1:-$root/build/views}" && pwd) || exit 1
python=${PYTHON_EXE:-python3}
scratch=$(mktemp -d "${TMPDIR:-/tmp}/views_readback_bad.XXXXXX")
trap 'rm -rf "$scratch"' EXIT

# good views by link, bad ones as files
for level in aou_slice aou; do
  [ -d "$views/$level" ] || { echo "no views in $views/$level"; exit 1; }
  mkdir -p "$scratch/views/$level"
  for file in "$views/$level"/*; do
    ln -s "$file" "$scratch/views/$level/$(basename "$file")"
  done
done

# a fast liberty under the slow name
rm "$scratch/views/aou_slice/aou_slice_slow.lib"
cp "$views/aou_slice/aou_slice_fast.lib" "$scratch/views/aou_slice/aou_slice_slow.lib"

# a top abstract of the wrong width
rm "$scratch/views/aou/aou.lef"
sed 's/^  SIZE 315.36 BY 162 ;/  SIZE 315 BY 162 ;/' "$views/aou/aou.lef" > "$scratch/views/aou/aou.lef"
grep -q "^  SIZE 315 BY 162 ;" "$scratch/views/aou/aou.lef" || { echo "could not change the size in aou.lef"; exit 1; }

# a top gds whose slice cell is an empty reference
rm "$scratch/views/aou/aou.gds"
"$python" - "$views/aou/aou.gds" "$scratch/views/aou/aou.gds" <<'EOF' || exit 1
import sys
import klayout.db as kdb
layout = kdb.Layout()
layout.read(sys.argv[1])
slice_cell = layout.cell("aou_slice")
slice_cell.prune_subcells()
slice_cell.clear()
layout.write(sys.argv[2])
EOF

# slice parasitics without the net of init_done, and no fast top parasitics
rm "$scratch/views/aou_slice/aou_slice_slow.spef" "$scratch/views/aou/aou_fast.spef"
net=$(awk '$2 == "init_done" && $1 ~ /^\*[0-9]+$/ { print $1; exit }' "$views/aou_slice/aou_slice_slow.spef")
"$root/tests/cases/strip_spef_net.sh" "$views/aou_slice/aou_slice_slow.spef" "$net" "$scratch/views/aou_slice/aou_slice_slow.spef" \
  || { echo "no net init_done in the slice parasitics"; exit 1; }

if "$python" "$root/scripts/views_readback.py" --views "$scratch/views" --out "$scratch/readback.rst" \
  --logs "$scratch/logs" --threads 4 > "$scratch/readback.log" 2>&1; then
  echo "read-back passed, expected a failure"
  exit 1
fi
echo "read-back failed as expected"
grep "^FAIL" "$scratch/readback.log"

status=0
for expected in "aou_slice: median delay is not slow > typ > fast" \
  "aou: LEF size 315 x 162 um differs from the outline" \
  "aou: the slice cell aou_slice is missing or empty" \
  "netlist_aou_slice_slow_func: 1 driven nets without parasitics" \
  "aou: missing .*aou_fast.spef"; do
  grep -q -E "^FAIL  $expected" "$scratch/readback.log" || { echo "no failure \"$expected\""; status=1; }
done
[ $status -eq 0 ] || tail -20 "$scratch/readback.log"
exit $status
