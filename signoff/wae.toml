# ==============================================================
# wae.toml    sign-off configuration of the wae block, release 1.0
# ==============================================================

include = ["signoff/wae.limits.toml", "signoff/wae.common.toml"]
design  = "design.json"

[files]
synth = "build/synth/wae.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/wae.gds"
