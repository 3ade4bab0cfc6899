# ==============================================================
# wae_shift.sdc    scan shift mode for sign-off
# ==============================================================

# Shift holds test_mode high, so the clock divider's gate is held open and
# the chains shift on core_clk alone. scan_en is left free: its paths to the
# registers' scan enables and to the clock gates' test enables are timed
# here, for setup and hold, against the shift clock and the tester's port
# budgets below.
set_case_analysis 1 [get_ports test_mode]

# --------------------------------------------------------------
# core_clk
# --------------------------------------------------------------

# 100 MHz shift. No cfg_clk exists here, since its registers shift on
# core_clk through the open divider gate.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

source [file join [file dirname [info script]] wae_electrical.sdc]

# --------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------

# Tester timing on every port, from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set_input_delay  {*}$core -max 3000 [all_inputs -no_clocks]
set_input_delay  {*}$core -min 0    [all_inputs -no_clocks]
set_output_delay {*}$core -max 3000 [all_outputs]
set_output_delay {*}$core -min 0    [all_outputs]
