#!/bin/sh
# Encoder unit test at 32 and 34 symbols per slot
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build}/unit/rs_encoder
status=0

for symbols in 32 34; do
  dir=$work/symbols_$symbols
  rm -rf "$dir"
  mkdir -p "$dir"

  if ! verilator --binary --timing -Wall -j 4 --timescale 1ns/1ps \
      --top-module rs_encoder_tb -GSYMBOLS="$symbols" -Mdir "$dir" -o rs_encoder_tb \
      "$root/rtl/rs_encoder.sv" "$root/tests/unit/rs_encoder_tb.sv" >"$dir/build.log" 2>&1; then
    tail -n 20 "$dir/build.log"
    echo "rs_encoder SYMBOLS=$symbols: build failed"
    status=1
    continue
  fi

  "$dir/rs_encoder_tb" >"$dir/run.log" 2>&1
  cat "$dir/run.log"
  if ! grep -q "^rs_encoder_tb SYMBOLS=$symbols PASS" "$dir/run.log"; then
    status=1
  fi
done

if [ "$status" -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit "$status"
