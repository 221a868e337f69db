#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
slice=$(cd "${1:-$root/build/signoff/aou_slice}" && pwd) || exit 1
top=$(cd "${2:-$root/build/signoff/aou_eco}" && pwd) || exit 1
checks=$(cd "${3:-$root/build/checks_eco}" && pwd) || exit 1
scratch=${4:-$root/build/checks_eco/bad_inputs/integration_figures}
rm -rf "$scratch"
mkdir -p "$scratch"

figures() {
  python3 "$root/scripts/integration_figures.py" --slice "$1" --top "$2" --checks "$3" \
    --run BAD --commit none --out "$scratch/$4.rst" > "$scratch/$4.log" 2>&1
}

# the untouched folders must pass, or the failures below prove nothing
status=0
if figures "$slice" "$top" "$checks" good; then
  echo "good: figures written"
else
  echo "good: failed on the untouched folders"
  cat "$scratch/good.log"
  exit 1
fi

# copies made of links, each with one report removed or spoilt
cp -rs "$checks" "$scratch/no_flat_report"
rm "$scratch/no_flat_report/flat_timing/fast_shift.rpt"
cp -rs "$top" "$scratch/no_voltage_file"
rm "$scratch/no_voltage_file/ir/VSS.voltage.csv"
cp -rs "$checks" "$scratch/unread_insertion"
rm "$scratch/unread_insertion/clock_latency/slow.rpt"
sed 's/^clk: insertion [0-9.]* ps/clk: insertion n\/a ps/' "$checks/clock_latency/slow.rpt" \
  > "$scratch/unread_insertion/clock_latency/slow.rpt"

for bad in no_flat_report no_voltage_file unread_insertion; do
  case $bad in
    no_flat_report)
      reason="flat_timing/fast_shift.rpt: missing"
      figures "$slice" "$top" "$scratch/$bad" $bad ;;
    no_voltage_file)
      reason="ir/VSS.voltage.csv: missing"
      figures "$slice" "$scratch/$bad" "$checks" $bad ;;
    unread_insertion)
      reason="clock_latency/slow.rpt: clk: no line matches"
      figures "$slice" "$top" "$scratch/$bad" $bad ;;
  esac
  if [ $? -eq 0 ]; then
    echo "$bad: figures written, expected a failure"
    status=1
  else
    echo "$bad: failed as expected"
  fi
  grep -F "$reason" "$scratch/$bad.log" || { echo "  not for the expected reason"; status=1; }
  [ -e "$scratch/$bad.rst" ] && { echo "  a file was written"; status=1; }
done
exit $status
