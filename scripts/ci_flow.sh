#!/bin/bash
# CI step for the layout of one outline (full by default, or compact): the flow through placement and
# its checks, then the early sign-off run on the placed DEF. The full size adds the flow's own checks,
# the floorplan check's fault cases and equivalence of the placed netlist with the RTL. The first
# failure ends the step with its status.
set -euo pipefail
cd "$(dirname "$0")/.."
make=${MAKE:-make}
outline=${1:-full}

if [ "$outline" = full ]; then
  $make place
  $make check-flow
  $make check-floorplan
  $make test-check-floorplan
  $make equivalence
  signoff run signoff/oberalp_tx.toml --early build/flow/place/placed.def
else
  $make place OUTLINE="$outline"
  $make check-floorplan OUTLINE="$outline"
  signoff run "signoff/oberalp_tx_$outline.toml" --early "build/$outline/place/placed.def" \
    --out "build/signoff/oberalp_tx_${outline}_early"
fi
