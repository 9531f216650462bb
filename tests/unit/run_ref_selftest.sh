#!/bin/sh
# Reference model self-test
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
dir=${BUILD_DIR:-$root/build}/unit/ref_selftest
rm -rf "$dir"
mkdir -p "$dir"

if ! verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module ref_selftest -Mdir "$dir" -o ref_selftest \
    "$root/tb/oberalp_ref_pkg.sv" "$root/tests/unit/ref_selftest.sv" >"$dir/build.log" 2>&1; then
  tail -n 20 "$dir/build.log"
  echo "ref_selftest: build failed"
  exit 1
fi

"$dir/ref_selftest" >"$dir/run.log" 2>&1
cat "$dir/run.log"
if grep -q "^ref_selftest PASS" "$dir/run.log"; then
  exit 0
fi
exit 1
