#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# The four-state simulator command comes from the make include in tools/.
sim=${FOUR_STATE_SIM:?FOUR_STATE_SIM must name the four-state simulator command}
build=${XCHECK_DIR:-build/xcheck}
mkdir -p "$build"

# SOURCES
if [ -n "${RTL_FILES:-}" ]; then
  rtl=($RTL_FILES)
elif [ -f design.json ]; then
  rtl=($(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
else
  rtl=(rtl/*.sv)
fi
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t
printf '%s\n' tb/xcheck_tb.sv "${rtl[@]}" models/*.sv ${cells}_SEQ_RVT_TT_220101.v ${cells}_SIMPLE_RVT_TT_201020.v \
  ${cells}_INVBUF_RVT_TT_201020.v > "$build/files.f"

# RUN
$sim -f "$build/files.f" > "$build/xcheck.log" 2>&1
status=$?
tail -n 4 "$build/xcheck.log"

if [ $status -ne 0 ] || ! grep -qx "XCHECK PASS" "$build/xcheck.log" || grep -q "XCHECK FAIL" "$build/xcheck.log"; then
  echo "xcheck: FAIL (exit $status, log in $build/xcheck.log)"
  exit 1
fi
echo "xcheck: PASS"
