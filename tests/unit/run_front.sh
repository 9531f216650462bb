#!/bin/sh
# Unit test of the ingress side: ingress, staging buffer and frame stage
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build}/unit/front
rm -rf "$work"
mkdir -p "$work"

if ! verilator --binary --timing -j 4 --timescale 1ns/1ps --assert \
    --top-module front_tb -Mdir "$work" -o front_tb \
    "$root/models/fakeregfile_128x64.sv" "$root/rtl/sram_2p_128x64.sv" \
    "$root/rtl/ingress.sv" "$root/rtl/staging_buffer.sv" "$root/rtl/frame_stage.sv" \
    "$root/tests/unit/front_tb.sv" >"$work/build.log" 2>&1; then
  tail -n 30 "$work/build.log"
  echo "FAIL: front_tb did not build"
  exit 1
fi

seed=${SEED:-1}
"$work/front_tb" +verilator+seed+"$seed" >"$work/run.log" 2>&1
cat "$work/run.log"
if grep -q "^front_tb PASS" "$work/run.log" && ! grep -q "Assertion failed" "$work/run.log"; then
  echo "PASS"
  exit 0
fi
echo "FAIL"
exit 1
