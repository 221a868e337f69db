#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
# XCHECK_SOURCES names a copy of rtl/ and tb/ (the eco's patched copy)
sources=${XCHECK_SOURCES:-$root}
out=${XCHECK_OUT:-$root/build/tb/xcheck}
mkdir -p "$out"

cells=${FLOW_HOME:-/nonexistent}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
  echo "XCHECK FAIL: ASAP7 sequential cell model not found at $cells"
  exit 1
fi

cd "$sources"
iverilog -g2012 -o "$out/aou_xcheck.vvp" -s aou_xcheck_tb \
  tb/aou_xcheck_tb.sv \
  rtl/common/aou_pkg.sv \
  tb/aou_fault_pkg.sv \
  $(ls rtl/common/*.sv | grep -v aou_pkg.sv) \
  rtl/slice/*.sv \
  rtl/top/*.sv \
  rtl/macros/*.v \
  "$cells" > "$out/compile.log" 2>&1 || {
  grep -v "sorry: ifnone" "$out/compile.log" | head -40
  echo "XCHECK FAIL: iverilog did not compile the design"
  exit 1
}

vvp -n "$out/aou_xcheck.vvp" > "$out/run.log" 2>&1 || true
grep "^XCHECK" "$out/run.log" || true
if grep -q "^XCHECK FAIL" "$out/run.log" || ! grep -q "^XCHECK PASS" "$out/run.log"; then
  exit 1
fi
