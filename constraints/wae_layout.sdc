# ==============================================================
# wae_layout.sdc    layout constraints, both modes at once
# ==============================================================

source [file join [file dirname [info script]] wae_flow.sdc]

# --------------------------------------------------------------
# Scan enable
# --------------------------------------------------------------

# Layout leaves scan_en free, so that the shift links get hold repair. It
# is held low in functional mode and moves only in shift mode, where
# sign-off times its setup and hold against the 10 ns clock and 3 ns input
# delay. Its setup is not timed here, so that the repair does not build the
# enable's tree for the functional clock. Hold stays timed.
set_false_path -setup -from [get_ports scan_en]
