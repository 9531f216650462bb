# Sign-off of oberalp_tx, the base revision in the full-size outline
include = ["signoff/oberalp_tx.limits.toml", "signoff/oberalp_tx.design.toml", "signoff/oberalp_tx.goals.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/oberalp_tx.v"
def = "build/flow/final/oberalp_tx.def"
gds = "build/flow/final/oberalp_tx.gds"
