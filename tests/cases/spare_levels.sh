#!/bin/bash
# the 1.3 top must carry the 1.3 slice. its gds is counted for spare cells
# under each slice copy, against the 1.3 slice's own gds, and must fail on
# the 1.2 top, whose slices have none. the check levels of its sign-off must
# fail with the 1.3 slice's sign-off run moved away.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
logs=build/checks_1v3/levels
mkdir -p "$logs"
status=0
python=${PYTHON_EXE:-python3}
slice_gds=build/slice_1v3/results/asap7/aou_slice/base/6_final.gds

if $python scripts/gds_spares.py --gds build/top_1v3/results/asap7/aou/base/6_final.gds --reference "$slice_gds" > "$logs/gds_1v3.log" 2>&1; then
  echo "ok    1.3 top gds:"
else
  echo "FAIL  1.3 top gds:"
  status=1
fi
grep -E '^(u_|gds_spares)' "$logs/gds_1v3.log" | sed 's/^/        /'
if $python scripts/gds_spares.py --gds build/north/results/asap7/aou/base/6_final.gds --reference "$slice_gds" > "$logs/gds_1v2.log" 2>&1; then
  echo "FAIL  1.2 top gds passed, expected a failure"
  status=1
else
  echo "ok    1.2 top gds fails as expected: $(grep -c FAIL "$logs/gds_1v2.log") lines with FAIL"
fi

report=build/signoff/aou_slice_1v3
if [ ! -s "$report/report.json" ]; then
  echo "FAIL  no sign-off run of the 1.3 slice in $report"
  exit 1
fi
mv "$report" "$report.aside"
trap 'mv "$root/$report.aside" "$root/$report"' EXIT
signoff run signoff/aou_1v3.toml --only levels --out build/signoff/aou_1v3.levels > "$logs/levels_removed.log" 2>&1
verdict=$(tail -1 "$logs/levels_removed.log")
# the verdict line reads "SIGNOFF FAIL <name> (not signed off): ...", and
# levels must be among the failed checks
if [[ "$verdict" == "SIGNOFF FAIL"* && "$verdict" == *"failed: levels"* ]]; then
  echo "ok    levels without the 1.3 slice's run: $verdict"
  grep -iE 'levels' "$logs/levels_removed.log" | head -5 | sed 's/^/        /'
else
  echo "FAIL  levels without the 1.3 slice's run: '$verdict', expected SIGNOFF FAIL"
  status=1
fi
exit $status
