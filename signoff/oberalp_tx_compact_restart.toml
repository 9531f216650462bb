# Sign-off of oberalp_tx, the restart revision in the compact outline: the patched RTL, built by an ECO
# on the compact base layout. The patched RTL and its synthesis are the full size's.
include = ["signoff/oberalp_tx_compact.limits.toml", "signoff/oberalp_tx.design.toml", "signoff/oberalp_tx.restart.toml"]
design = "$restart/src/design.json"
# Time-outs of every check, as multiples of the check's own. With the units that the patch leaves
# alone synthesized apart, the equivalence sweep proves this revision in about two minutes, as it does
# the base, so the base's patience serves.
patience = 3

[vars]
restart = "build/restart"
layout = "build/compact_restart"

[files]
synth = "$restart/synth/oberalp_tx.v"
def = "$layout/final/oberalp_tx.def"
gds = "$layout/final/oberalp_tx.gds"

# The ECO is a metal-only change of the base's final layout: spares take the new logic, base cells
# that it frees are disconnected in place, and only wires and vias change. The cells and their
# places, the fill, ports, pin shapes and their order, the outline and the clock tree stay.
[frozen]
start = "build/compact/final/oberalp_tx.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
