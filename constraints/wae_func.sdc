# ==============================================================
# wae_func.sdc    functional mode for sign-off
# ==============================================================

# Scan and test inputs held at their functional values. The layout flow
# leaves them free, so that shift paths get hold repair there too.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] wae_flow.sdc]
