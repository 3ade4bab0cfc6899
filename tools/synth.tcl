# ==============================================================
# synth.tcl    gatesyn script for wae at SS_aged
# ==============================================================

set out_dir   [lindex $argv 0]
set grade_dir [lindex $argv 1]
set threads   [lindex $argv 2]
set sources   [lrange $argv 3 end]
set kit       $::env(FLOW_HOME)/platforms/asap7
set macros    {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_256x32}

set_thread_count $threads

# --------------------------------------------------------------
# Libraries
# --------------------------------------------------------------

# Cells first, since the first library sets the units (ps, fF)
foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $grade_dir/SS_aged/asap7sc7p5t_*_${vt}_SS_nldm_*.lib]] {
        read_liberty $lib
    }
}
foreach macro $macros {
    read_liberty $grade_dir/SS_aged/$macro.lib
}

read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef -library $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
    read_lef -library $kit/lef/$macro.lef
}

# Flops with a scan twin only (DFFHQNx1 to x3 become SDFHx1 to x3 after the
# floorplan). DFFHQx4 has none, and latches, asynchronous and falling-edge
# flops have no place in this design. The fractional sizes crowd the pins.
set_dont_use {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# --------------------------------------------------------------
# Design
# --------------------------------------------------------------

# Registers keep their names and polarity, so that the equivalence checks
# pair them with the RTL's. Since the outline is frozen, registers that
# only ever hold a constant or a copy of another go.
set_register_policy keep
set_design_rules -same_polarity
set_reset_inputs {core_rst_n cfg_rst_n}
set_memory_limit 16384

# Register groups of 16 bits or more that share an enable get a clock gate
# in place of their hold multiplexers
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16

read_rtl -top wae {*}$sources
read_sdc -read_dir /opt/signoff -read_dir [pwd] constraints/wae_flow.sdc

# Clock gates stay as instantiated, also one whose enable turns out constant
set_dont_touch [get_cells *u_icg]

# Each unit's own copy of its reset and of the failure stop stays, though
# equal to the others, so that no one register drives the whole block
set_dont_touch [get_cells {*reset_q* *stop_q* *stop_seen_q* *settle_q*}]

# Synthesis aims at a late cell derate 5% above the constraints' to leave
# room for placement and wires. The reports go back to the constraints'.
set_timing_derate -late 1.10 -cell_delay

# --------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------

file delete -force $out_dir/stages
synthesize -effort medium -stages $out_dir/stages

write_netlist $out_dir/wae.v

read_sdc -read_dir /opt/signoff -read_dir [pwd] constraints/wae_flow.sdc

# --------------------------------------------------------------
# Reports
# --------------------------------------------------------------

report_results                              > $out_dir/results.txt
report_cell_usage                           > $out_dir/cells.txt
report_estimate                             > $out_dir/estimate.txt
report_checks -path_count 10                > $out_dir/paths.txt
report_checks -path_count 5000 -format end  > $out_dir/endpoints.txt
report_check_types -max_slew -max_capacitance -violators > $out_dir/design_rules.txt
report_memories                             > $out_dir/memories.txt
report_self_check                           > $out_dir/self_check.txt

# Threshold flavours by instance count, for the SLVT limit of 32%
set counts [dict create L 0 R 0 SL 0 macro 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr counts macro
    }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set report [open $out_dir/flavours.txt w]
puts $report [format "%-8s %8s %7s" flavour cells share]
foreach {flavour name} {L LVT R RVT SL SLVT} {
    puts $report [format "%-8s %8d %6.1f%%" $name [dict get $counts $flavour] \
        [expr {100.0 * [dict get $counts $flavour] / max($cells, 1)}]]
}
puts $report [format "%-8s %8d" macros [dict get $counts macro]]
close $report
