# ==============================================================
# wae.toml    sign-off configuration of the wae block
# ==============================================================

include = ["signoff/wae.limits.toml", "signoff/wae.common.toml"]
design  = "design.json"

[files]
synth = "build/synth/wae.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/wae.gds"

# --------------------------------------------------------------
# Targets of release 2.0
# --------------------------------------------------------------

# 10% below release 1.1's 87.9 mW on the same workload, corner and method
[[goal]]
figure = "power_mw"
max    = 79.1

# 5% below release 1.1's 13,515 um2 of standard cells
[[goal]]
figure = "cell_area_um2"
max    = 12840
