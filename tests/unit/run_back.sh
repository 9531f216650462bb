#!/bin/sh
# Unit checks of the calendar, distributor, transcoder, scrambler and register port
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build}/unit/back
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$build"
cd "$build"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  --top-module back_tb -Mdir obj \
  "$root/rtl/oberalp_pkg.sv" "$root/rtl/sync_2ff.sv" "$root/rtl/clock_gate.sv" "$root/rtl/scrambler.sv" \
  "$root/rtl/transcoder.sv" "$root/rtl/slot_calendar.sv" "$root/rtl/distributor.sv" \
  "$root/rtl/register_port.sv" "$root/rtl/register_file.sv" "$root/tests/unit/back_tb.sv" \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" > build.log 2>&1 || {
  tail -40 build.log
  echo FAIL
  exit 1
}
./obj/Vback_tb | tee run.log
grep -v '^- ' run.log | grep -v '^ *$' | tail -n 1 | grep -qx PASS
