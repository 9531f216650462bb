# Sign-off of oberalp_tx, the base revision in the compact outline: the same netlist as the full size's
include = ["signoff/oberalp_tx_compact.limits.toml", "signoff/oberalp_tx.design.toml", "signoff/oberalp_tx.goals.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/oberalp_tx.v"
def = "build/compact/final/oberalp_tx.def"
gds = "build/compact/final/oberalp_tx.gds"
