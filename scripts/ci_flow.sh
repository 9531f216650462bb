#!/bin/bash
# CI step for the layout: the flow through placement and its checks, the floorplan check's own
# fault case, equivalence of the placed netlist with the RTL, then the early sign-off run on the
# placed DEF. The first failure ends the step with its status.
set -euo pipefail
cd "$(dirname "$0")/.."
make=${MAKE:-make}

$make place
$make check-flow
$make check-floorplan
$make test-check-floorplan
$make equivalence
signoff run signoff/oberalp_tx.toml --early build/flow/place/placed.def
