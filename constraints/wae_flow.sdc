# ==============================================================
# wae_flow.sdc    functional clocks and port budgets
# ==============================================================

# --------------------------------------------------------------
# core_clk
# --------------------------------------------------------------

# The period comes from the design description, in ns, as sign-off and the
# testbench read it. The grade of this release is 0.833 ns (1.2 GHz).
proc wae_core_period_ps {} {
    set path [file join [file dirname [file normalize [info script]]] .. design.json]
    set source [open $path]
    set text [read $source]
    close $source
    if {![regexp {"port"\s*:\s*"core_clk"\s*,\s*"period_ns"\s*:\s*([0-9.]+)} $text -> ns]} {
        error "wae_flow.sdc: no period_ns of core_clk in $path"
    }
    return [expr {round($ns * 1000.0)}]
}
set core_period [wae_core_period_ps]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# --------------------------------------------------------------
# cfg_clk
# --------------------------------------------------------------

# The divider's clock gate passes every second core_clk pulse. cfg_clk is
# defined on the gate's output, since the tree builder stops on a clock that
# is created on the toggle register.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -master_clock core_clk \
    -edges {1 2 5} [get_pins u_clocks.u_cfg_gate.u_icg/GCLK]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]
set_clock_uncertainty -hold  10 [get_clocks cfg_clk]

source [file join [file dirname [info script]] wae_electrical.sdc]

# --------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------

# Port delays count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg  [at_mean_arrival cfg_clk]

# West edge: MAC streams and link
set west_in  [get_ports -filter "direction == input" mac_*]
set west_out [get_ports -filter "direction == output" mac_*]
set_input_delay  {*}$core -max 400 $west_in
set_input_delay  {*}$core -min 0   $west_in
set_output_delay {*}$core -max 400 $west_out
set_output_delay {*}$core -min 0   $west_out

# East edge: WAN streams and link
set east_in  [get_ports -filter "direction == input" wan_*]
set east_out [get_ports -filter "direction == output" wan_*]
set_input_delay  {*}$core -max 500 $east_in
set_input_delay  {*}$core -min 0   $east_in
set_output_delay {*}$core -max 500 $east_out
set_output_delay {*}$core -min 0   $east_out

# South edge: AXI4-Lite and interrupt
set control_in  [get_ports -filter "direction == input" {cfg_aw* cfg_w* cfg_b* cfg_ar* cfg_rready}]
set control_out [get_ports -filter "direction == output" cfg_*]
set_input_delay  {*}$cfg -max 900 $control_in
set_input_delay  {*}$cfg -min 0   $control_in
set_output_delay {*}$cfg -max 900 $control_out
set_output_delay {*}$cfg -min 0   $control_out

# South edge: both resets, phase output and test pins
# cfg_rst_n comes from the chip's reset controller on core_clk like
# core_rst_n, and is sampled by core_clk registers as well as by cfg_clk.
set test_in  [get_ports {core_rst_n cfg_rst_n scan_en test_mode scan_in*}]
set test_out [get_ports {core_cfg_phase scan_out*}]
set_input_delay  {*}$core -max 400 $test_in
set_input_delay  {*}$core -min 0   $test_in
set_output_delay {*}$core -max 400 $test_out
set_output_delay {*}$core -min 0   $test_out
