#!/bin/bash
# the north-edge stage's own checks (scripts/north_checks.tcl) on the 1.2
# database, which must pass, and on two bad inputs, which must fail: the 1.1
# database, whose top row reaches past the north edge (outline), and the 1.2
# database with a tap deleted (tap rule).
# usage: north_checks.sh 1v2.odb 1v1.odb log_folder
set -u
good=$1
old=$2
logs=$3
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$logs"
status=0

run() {
  local name=$1 odb=$2 damage=$3
  NORTH_ODB=$odb NORTH_DAMAGE=$damage openroad -no_init -no_splash -exit "$root/scripts/north_checks.tcl" \
    > "$logs/$name.log" 2>&1
}

if run 1v2 "$good" none; then
  echo "ok    1.2 database: $(grep -E '^outline: .*lies inside' "$logs/1v2.log" | sed 's/^outline: //')"
  echo "ok    1.2 database: $(grep -E '^taps:' "$logs/1v2.log" | sed 's/^taps: //')"
else
  echo "FAIL  1.2 database: see $logs/1v2.log"
  grep -E '^(outline|taps|north)' "$logs/1v2.log"
  status=1
fi

if run 1v1 "$old" none; then
  echo "FAIL  the checks passed the 1.1 database"
  status=1
elif grep -q 'FLW-0970' "$logs/1v1.log"; then
  echo "ok    1.1 database fails the outline check:"
  grep -E '^outline: .* past the' "$logs/1v1.log" | sed 's/^/        /'
else
  echo "FAIL  1.1 database failed without the outline error: see $logs/1v1.log"
  status=1
fi

if run 1v2_no_tap "$good" tap; then
  echo "FAIL  the checks passed the 1.2 database with a tap deleted"
  status=1
elif grep -q 'FLW-0973' "$logs/1v2_no_tap.log"; then
  echo "ok    1.2 database with a tap deleted fails the tap rule: $(grep -E '^north checks: tap' "$logs/1v2_no_tap.log")"
  grep -E '^taps: row' "$logs/1v2_no_tap.log" | sed 's/^/        /'
else
  echo "FAIL  1.2 database with a tap deleted failed without the tap error: see $logs/1v2_no_tap.log"
  status=1
fi
exit $status
