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
# Targets of release 3.0, the 1.2 GHz grade
# --------------------------------------------------------------

# The specification's limits give each clock's longest period; the grade
# runs core_clk at 0.833 ns
[[goal]]
figure = "period_ns"
max    = 0.833

# Release 2.0's 53.3 mW less the 29.6 mW of the specification's SRAM
# powers, scaled by 1.2 and 10% on top, with those SRAM powers added back
[[goal]]
figure = "power_mw"
max    = 61.0

# Release 2.0's 12,218 um2 of standard cells and 10%
[[goal]]
figure = "cell_area_um2"
max    = 13440
