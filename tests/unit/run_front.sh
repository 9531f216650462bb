#!/bin/sh
# Unit test of the ingress side: ingress, staging buffer, waited-frame readiness and frame stage
# Usage: run_front.sh [first seed [number of seeds]]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build}/unit/front
first=${1:-${SEED:-1}}
count=${2:-1}
rm -rf "$work"
mkdir -p "$work"

if ! verilator --binary --timing -j 4 --timescale 1ns/1ps --assert \
    --top-module front_tb -Mdir "$work" -o front_tb \
    "$root/models/fakeregfile_128x64.sv" "$root/rtl/sram_2p_128x64.sv" \
    "$root/rtl/ingress.sv" "$root/rtl/staging_buffer.sv" "$root/rtl/waited_ready.sv" \
    "$root/rtl/frame_stage.sv" \
    "$root/tests/unit/front_tb.sv" >"$work/build.log" 2>&1; then
  tail -n 30 "$work/build.log"
  echo "FAIL: front_tb did not build"
  exit 1
fi

# A seed passes only with the bench's own verdict and no failed assertion
failed=0
seed=$first
while [ "$seed" -lt $((first + count)) ]; do
  log=$work/run_$seed.log
  timeout 600 "$work/front_tb" +verilator+seed+"$seed" >"$log" 2>&1
  if [ "$count" -eq 1 ]; then
    cat "$log"
  fi
  if grep -q "^front_tb PASS" "$log" && ! grep -q "Assertion failed" "$log"; then
    echo "seed $seed: PASS"
  else
    echo "seed $seed: FAIL, see $log"
    grep -m 5 -e "^FAIL" -e "Assertion failed" "$log"
    failed=$((failed + 1))
  fi
  seed=$((seed + 1))
done

if [ "$failed" -eq 0 ]; then
  echo "PASS"
  exit 0
fi
echo "FAIL ($failed of $count seeds)"
exit 1
