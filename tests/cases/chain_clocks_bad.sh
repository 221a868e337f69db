#!/bin/bash
# usage: chain_clocks_bad.sh top.odb top_chains.rpt slice.odb slice_chains.rpt scratch [threads]
set -u
top_odb=$1
top_chains=$2
slice_odb=$3
slice_chains=$4
scratch=$5
threads=${6:-2}
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$scratch"

for level in aou aou_slice; do
  odb=$top_odb
  [ $level = aou_slice ] && odb=$slice_odb
  if ! SCAN_ODB=$odb SCAN_NETLIST=$scratch/$level.v openroad -no_init -no_splash -threads "$threads" -exit \
      "$root/scripts/scan_flush.tcl" > "$scratch/netlist_$level.log" 2>&1 || [ ! -s "$scratch/$level.v" ]; then
    echo "FAIL  no netlist of $level from $odb, see $scratch/netlist_$level.log"
    exit 1
  fi
done
"$root/tests/cases/mix_scan_clock.py" --netlist "$scratch/aou.v" --slice-netlist "$scratch/aou_slice.v" \
  --chains "$top_chains" --out-netlist "$scratch/mixed.v" --out-chains "$scratch/mixed_chains.rpt" || exit 1

if "$root/scripts/scan_flush.py" --level aou --netlist "$scratch/mixed.v" --chains "$scratch/mixed_chains.rpt" \
    --slice-netlist "$scratch/aou_slice.v" --slice-chains "$slice_chains" --out "$scratch/flush" > "$scratch/flush.log" 2>&1; then
  echo "FAIL  the flush passed a clk flop in the pclk chain"
  exit 1
fi

# the shift itself must still pass, so that the failure is the clock rule's
mix=$(grep -E '^chain [0-9]+ mixes clocks' "$scratch/flush.log")
if [ -z "$mix" ]; then
  echo "FAIL  the flush failed without a clock mix, see $scratch/flush.log"
  exit 1
fi
if ! grep -qE '^chain_clocks: [0-9]+ chains, 1 failures$' "$scratch/flush.log" \
    || ! grep -qE '^scan_flush: [0-9]+ chains, [0-9]+ shift cycles, 0 failed$' "$scratch/flush.log"; then
  echo "FAIL  more than the clock rule failed, see $scratch/flush.log"
  grep -E '^(chain |chain_clocks|scan_flush)' "$scratch/flush.log"
  exit 1
fi
echo "ok    clk flop in the pclk chain fails the one-clock rule alone:"
echo "      $mix"
