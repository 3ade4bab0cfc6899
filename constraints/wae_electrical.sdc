# ==============================================================
# wae_electrical.sdc    port drive and load, slew limits, derates
# ==============================================================

# --------------------------------------------------------------
# Port drive and load
# --------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 4  [all_outputs]
set_load 10 [get_ports -filter "direction == output" wan_*]

# --------------------------------------------------------------
# Slew limits
# --------------------------------------------------------------

set_max_transition 100 [current_design]
set_max_transition -clock_path 70 [all_clocks]

# --------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only and are derated by 10% at every corner
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_256x32} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}
