#!/bin/sh
# Lane traces of the sustained workload: the first verified release against the working tree, or
# against the design copy that TRACE_TREE names
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${TRACE_BUILD:-$root/build/trace}
tree=${TRACE_TREE:-$root}
release=$(sed -n 's/^commit *//p' "$root/tests/trace/first_verified_release")
test -n "$release" || { echo "trace-compare: no release commit recorded"; exit 1; }

cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"

# Both designs run under the working tree's testbench, so the stimulus is the same. A copy's
# design.json names its files from the project root, as the release's does from its own.
trace() {
  name=$1
  dir=$work/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  files=$(python3 -c 'import json, os, sys; print(" ".join(os.path.join(sys.argv[2], name) for name in json.load(open(sys.argv[1]))["files"]))' "$2/design.json" "$3")
  sources="$(ls "$2"/models/*.sv) $files"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j 4 \
    --top-module trace_top -Mdir "$dir" -o trace -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
    $sources $cells "$root/tb/oberalp_ref_pkg.sv" "$root/tb/oberalp_tx_tb.sv" "$root/tests/trace/trace_top.sv" \
    > "$dir/build.log" 2>&1 || { tail -n 20 "$dir/build.log"; echo "trace-compare: $name does not build"; exit 1; }
  (cd "$root" && "$dir/trace" +verilator+seed+1 +test=workload +period_ns=0.8888 +trace="$dir/lanes.trace" \
    > "$dir/run.log" 2>&1) || true
  grep -qx 'BENCH PASS' "$dir/run.log" || { tail -n 5 "$dir/run.log"; echo "trace-compare: $name fails the workload"; exit 1; }
  test -s "$dir/lanes.trace" || { echo "trace-compare: $name wrote no trace"; exit 1; }
}

rm -rf "$work/release_tree"
mkdir -p "$work/release_tree"
git -C "$root" archive "$release" | tar -x -C "$work/release_tree"

trace release "$work/release_tree" "$work/release_tree"
trace current "$tree" "$root"

words=$(wc -l < "$work/current/lanes.trace")
if cmp -s "$work/release/lanes.trace" "$work/current/lanes.trace"; then
  echo "trace-compare: $words cycles of lane words equal to release ${release%"${release#????????????}"}"
else
  diff "$work/release/lanes.trace" "$work/current/lanes.trace" | head -n 6
  echo "trace-compare: lane traces differ from release $release"
  exit 1
fi
