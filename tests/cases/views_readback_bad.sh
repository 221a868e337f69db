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

# a slice abstract made wider, so that its shapes stay inside
rm "$scratch/views/aou_slice/aou_slice.lef"
sed 's/^  SIZE 114.048 BY 75.6 ;/  SIZE 115 BY 75.6 ;/' "$views/aou_slice/aou_slice.lef" > "$scratch/views/aou_slice/aou_slice.lef"
grep -q "^  SIZE 115 BY 75.6 ;" "$scratch/views/aou_slice/aou_slice.lef" || { echo "could not change the size in aou_slice.lef"; exit 1; }

# the top abstract stays as released. its rails, strap ends and
# obstructions reach past the north edge, and so do the top gds's own
# shapes, which the copy below keeps.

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

# slice parasitics without a net whose only load is an output port, and no
# fast top parasitics
rm "$scratch/views/aou_slice/aou_slice_slow.spef" "$scratch/views/aou/aou_fast.spef"
net=$("$root/tests/cases/strip_spef_net.sh" "$views/aou_slice/aou_slice_slow.spef" output-only "$scratch/views/aou_slice/aou_slice_slow.spef") \
  || { echo "no net from a driver to an output port alone in the slice parasitics"; exit 1; }
echo "stripped net $net from the slice parasitics"

if "$python" "$root/scripts/views_readback.py" --views "$scratch/views" --out "$scratch/readback.rst" \
  --logs "$scratch/logs" --threads 4 > "$scratch/readback.log" 2>&1; then
  echo "read-back passed, expected a failure"
  exit 1
fi
echo "read-back failed as expected"
grep -E "^(FAIL|overhang)" "$scratch/readback.log"

status=0
escaped=$(echo "$net" | sed 's/[][]/\\&/g')
for expected in "aou_slice: median delay is not slow > typ > fast" \
  "aou_slice: LEF size 115 x 75.6 um differs from the outline" \
  "aou: the slice cell aou_slice is missing or empty" \
  "netlist_aou_slice_slow_func: 1 of [0-9]+ nets without parasitics \($escaped\)" \
  "aou: missing .*aou_fast.spef" \
  "aou: GDS shapes on [0-9]+ layers lie outside the die area, worst 0.023 um past the north edge" \
  "aou: LEF shapes on [0-9]+ layers lie outside the outline, worst 0.023 um past the north edge"; do
  grep -q -E "^FAIL  $expected" "$scratch/readback.log" || { echo "no failure \"$expected\""; status=1; }
done

# the slice's own gds and its shapes in the wider lef are inside
if grep -E "^FAIL  aou_slice: (GDS|LEF) shapes" "$scratch/readback.log"; then
  echo "the slice's views should lie inside their outline"
  status=1
fi
[ $status -eq 0 ] || tail -20 "$scratch/readback.log"
exit $status
