# ==============================================================
# wae_eco2.toml    sign-off configuration of ECO 2, release 3.2
# ==============================================================

include = ["signoff/wae.limits.toml", "signoff/wae.common.toml"]
design  = "build/eco2/design.json"

[files]
synth = "build/eco2/synth/wae.v"
def   = "build/eco2/flow/6_final.def"
gds   = "build/eco2/flow/wae.gds"

# --------------------------------------------------------------
# Frozen against release 3.1
# --------------------------------------------------------------

# A metal-only change: every cell of release 3.1, fill included, keeps its
# master and place, and the wires and vias of M6 to M9 stay as they are,
# so that only the masks of M1 to M5 and V1 to V4 change
[frozen]
start  = "build/flow/6_final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]

# --------------------------------------------------------------
# Targets of ECO 2
# --------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The patch's cones hold 49 nets, and each may bring one more: the tie net
# of a spare that it reaches, or the branch of a spare buffer (run record
# "ECO 2", from the plan step before the layout step)
[[goal]]
figure = "nets_rerouted"
max    = 98

# Release 3.1's goals
[[goal]]
figure = "period_ns"
max    = 0.833

[[goal]]
figure = "power_mw"
max    = 61.0

[[goal]]
figure = "cell_area_um2"
max    = 13440
