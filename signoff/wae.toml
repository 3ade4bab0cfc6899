# ==============================================================
# wae.toml    sign-off configuration of the wae block
# ==============================================================

include = "signoff/wae.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/wae.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/wae.gds"

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wae_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wae_shift.sdc"]

# --------------------------------------------------------------
# Aged corners
# --------------------------------------------------------------

# Built from the kit's SS and FF by grade/grade.mk (cell delays x 1.05)
[[corner]]
name = "SS_aged"
lib  = ["build/grade/SS_aged/asap7sc7p5t_*.lib"]

[[corner]]
name = "FF_aged"
lib  = ["build/grade/FF_aged/asap7sc7p5t_*.lib"]

# --------------------------------------------------------------
# SRAM macros
# --------------------------------------------------------------

# The kit ships one typical view of each. The aged corners take an aged
# copy of it, the fresh corners the view itself.

[[macro]]
name  = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]
lib   = { SS_aged = "build/grade/SS_aged/fakeram_256x128.lib", FF_aged = "build/grade/FF_aged/fakeram_256x128.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]
lib   = { SS_aged = "build/grade/SS_aged/fakeram_256x64.lib", FF_aged = "build/grade/FF_aged/fakeram_256x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }

[[macro]]
name  = "fakeram7_256x34"
model = ["sim/models/fakeram7_256x34.sv"]
lib   = { SS_aged = "build/grade/SS_aged/fakeram7_256x34.lib", FF_aged = "build/grade/FF_aged/fakeram7_256x34.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x34.lib" }

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.sv"]
lib   = { SS_aged = "build/grade/SS_aged/fakeram7_256x32.lib", FF_aged = "build/grade/FF_aged/fakeram7_256x32.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }

# --------------------------------------------------------------
# Scan
# --------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after the first placement, and scan_en is low in functional mode"

# --------------------------------------------------------------
# Power
# --------------------------------------------------------------

# Bumps on the M9 straps of the 303 x 153 um die, 50 um apart for each
# rail, with the VSS columns midway between the VDD columns and the grid
# centred on the die.
[power]
sources.VDD = [
    ["M9",  25.0,  26.0],
    ["M9",  75.0,  26.0],
    ["M9", 125.0,  26.0],
    ["M9", 175.0,  26.0],
    ["M9", 225.0,  26.0],
    ["M9", 275.0,  26.0],
    ["M9",  25.0,  76.0],
    ["M9",  75.0,  76.0],
    ["M9", 125.0,  76.0],
    ["M9", 175.0,  76.0],
    ["M9", 225.0,  76.0],
    ["M9", 275.0,  76.0],
    ["M9",  25.0, 126.0],
    ["M9",  75.0, 126.0],
    ["M9", 125.0, 126.0],
    ["M9", 175.0, 126.0],
    ["M9", 225.0, 126.0],
    ["M9", 275.0, 126.0]
]
sources.VSS = [
    ["M9",  50.0,  26.0],
    ["M9", 100.0,  26.0],
    ["M9", 150.0,  26.0],
    ["M9", 200.0,  26.0],
    ["M9", 250.0,  26.0],
    ["M9",  50.0,  76.0],
    ["M9", 100.0,  76.0],
    ["M9", 150.0,  76.0],
    ["M9", 200.0,  76.0],
    ["M9", 250.0,  76.0],
    ["M9",  50.0, 126.0],
    ["M9", 100.0, 126.0],
    ["M9", 150.0, 126.0],
    ["M9", 200.0, 126.0],
    ["M9", 250.0, 126.0]
]

# --------------------------------------------------------------
# Structure
# --------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["mac_tx_tuser[1]"]
reason = "the MAC's error flag on mac_tx; the engine never sends a bad frame to the MAC, so the interface holds it at 0"
