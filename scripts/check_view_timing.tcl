# ==============================================================
# check_view_timing.tcl    Liberty view against flat port timing
# ==============================================================

set side       $::env(CHECK_SIDE)
set corner     $::env(CHECK_CORNER)
set table_file $::env(CHECK_TABLE)
set sdc_dir    $::env(CHECK_SDC_DIR)
set netlist    $::env(CHECK_NETLIST)

suppress_msg 1212

# Sample ports of each edge, inputs then outputs
set sample_ports {
    west  {mac_rx_tvalid mac_rx_tdata[0] mac_tx_tready}
          {mac_tx_tvalid mac_tx_tdata[0] mac_rx_tready}
    east  {wan_rx_valid wan_rx_data[0] wan_tx_credit}
          {wan_tx_valid wan_tx_data[0] wan_rx_ready}
    south {core_rst_n cfg_awvalid cfg_wdata[0]}
          {core_cfg_phase cfg_rdata[0] cfg_bvalid}
}

set sample_names {}
foreach {edge ins outs} $sample_ports {
    lappend sample_names {*}$ins {*}$outs
}

# A view may be this much optimistic, which hides a violation at the
# chip, or this much pessimistic against the flat layout
set optimism_limit  5.0
set pessimism_limit 10.0

set sdc_file $sdc_dir/wae_func.sdc
foreach name [list $netlist $sdc_file] {
    if {![file exists $name]} {
        error "view_timing: $name is missing"
    }
}

# ==============================================================
# Design
# ==============================================================

# The flat side times the final netlist and SPEF under the functional
# constraints that the view was written from. The view side times the
# Liberty cell alone inside a shell with the same ports.
if {$side eq "flat"} {
    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design wae

    # The timer can neither replace nor remove a port delay that counts
    # from a register's clock pin, so the sample ports are left out of the
    # constraints' own port delays as they are read.
    foreach command {set_input_delay set_output_delay} {
        rename $command constraint_$command
        proc $command {args} [string map [list COMMAND $command] {
            set ports {}
            foreach port [lindex $args end] {
                if {[get_full_name $port] ni $::sample_names} {
                    lappend ports $port
                }
            }
            if {[llength $ports]} {
                constraint_COMMAND {*}[lrange $args 0 end-1] $ports
            }
        }]
    }

    # The view was written without the ports' driving cell, so the flat
    # side leaves it out too
    rename set_driving_cell constraint_set_driving_cell
    proc set_driving_cell {args} {}

    read_sdc $sdc_file
    foreach command {set_input_delay set_output_delay set_driving_cell} {
        rename $command {}
        rename constraint_$command $command
    }
    set_propagated_clock [all_clocks]
    read_spef $::env(CHECK_SPEF)
} else {
    set view_lib $::env(CHECK_VIEW_LIB)
    if {![file exists $view_lib]} {
        error "view_timing: $view_lib is missing"
    }
    read_liberty $view_lib

    # Shell from the netlist's own port declarations
    set source [open $netlist]
    set declarations {}
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s} $line]} {
            lappend declarations $line
        } elseif {[llength $declarations] && ![regexp {^\s*$} $line]} {
            break
        }
    }
    close $source
    set ports {}
    foreach line $declarations {
        regsub {^\s*(input|output|inout)\s+(\[[^]]*\]\s*)?} $line {} names
        foreach name [split [string trimright [string trim $names] ";"] ","] {
            lappend ports [string trim $name]
        }
    }
    set shell_file [file rootname $table_file]_shell.v
    set shell [open $shell_file w]
    puts $shell "module wae_shell ([join $ports {, }]);"
    foreach line $declarations {
        puts $shell $line
    }
    puts $shell "  wae u_view ([join [lmap port $ports {string cat ".$port\($port\)"}] {, }]);"
    puts $shell "endmodule"
    close $shell
    read_verilog $shell_file
    link_design wae_shell

    # Period of the design description, in ps
    package require json
    set description [open design.json]
    set core_period [expr {round(1000.0 * [dict get [lindex [dict get [json::json2dict [read $description]] clocks] 0] period_ns])}]
    close $description
    create_clock -name core_clk -period $core_period [get_ports core_clk]
    set_clock_uncertainty -setup 30 [get_clocks core_clk]
    set_clock_uncertainty -hold  10 [get_clocks core_clk]
    set_propagated_clock [all_clocks]

    # Output loads and the design-wide OCV as the constraints set them.
    # The view's clock-to-output arcs carry no OCV of their own, so the
    # chip derates them as it does its own cells.
    set constraints [open $sdc_file]
    foreach line [split [read $constraints] \n] {
        if {[regexp {^\s*set_load\s} $line] || [regexp {^\s*set_timing_derate\s[^\[]*$} $line]} {
            eval $line
        }
    }
    close $constraints
}

# ==============================================================
# Port measures
# ==============================================================

# Each sample port is timed against core_clk at the port with no outside
# delay, so both sides see the same edges. Before this the flat side's
# delays count from a register's clock pin, which the view has not got.
foreach {edge ins outs} $sample_ports {
    set_input_delay  0 -clock core_clk [get_ports $ins]
    set_output_delay 0 -clock core_clk [get_ports $outs]
}

proc worst_end {args} {
    set worst ""
    foreach end [sta::find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    return $worst
}

proc picoseconds {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

set table [open $table_file w]
foreach {edge ins outs} $sample_ports {
    foreach port $ins {
        foreach {check delay} {setup max hold min} {
            set end [worst_end -from [get_ports $port] -path_delay $delay]
            if {$end eq ""} {
                error "view_timing: no $check path from $port at $corner"
            }
            puts $table [join [list $edge $port $check [picoseconds [$end slack]]] \t]
        }
    }
    foreach port $outs {
        foreach {check delay} {output_late max output_early min} {
            set end [worst_end -to [get_ports $port] -path_delay $delay]
            if {$end eq ""} {
                error "view_timing: no $check path to $port at $corner"
            }
            puts $table [join [list $edge $port $check [picoseconds [$end data_arrival_time]]] \t]
        }
    }
}
close $table
puts "view_timing: $side side of $corner in $table_file"

if {$side eq "flat"} {
    exit
}

# ==============================================================
# View against flat
# ==============================================================

proc read_table {file_name} {
    set values {}
    set file [open $file_name]
    foreach line [split [string trim [read $file]] \n] {
        lassign [split $line \t] edge port check value
        dict set values [list $edge $port $check] $value
    }
    close $file
    return $values
}

set flat_file $::env(CHECK_FLAT_TABLE)
if {![file exists $flat_file]} {
    error "view_timing: $flat_file is missing"
}
set flat [read_table $flat_file]
set view [read_table $table_file]
if {[dict size $flat] != [dict size $view] || [dict size $view] == 0} {
    error "view_timing: the flat table has [dict size $flat] measures, the view [dict size $view]"
}

# Slack for setup and hold, arrival for the outputs
set misses 0
set largest 0.0
puts [format "%-6s %-16s %-13s %9s %9s %9s" edge port measure flat view difference]
dict for {key value} $view {
    lassign $key edge port check
    if {![dict exists $flat $key]} {
        error "view_timing: $port $check has no flat figure"
    }
    set difference [expr {$value - [dict get $flat $key]}]
    set optimism [expr {$check eq "output_late" ? -$difference : $difference}]
    set mark ""
    if {$optimism > $optimism_limit} {
        set mark " optimistic"
        incr misses
    } elseif {-$optimism > $pessimism_limit} {
        set mark " pessimistic"
        incr misses
    }
    set largest [expr {max($largest, abs($difference))}]
    puts [format "%-6s %-16s %-13s %9.1f %9.1f %+9.1f%s" $edge $port $check [dict get $flat $key] $value $difference $mark]
}
puts [format "view_timing: %s largest difference %.1f ps, %d of %d measures outside %.0f ps optimistic or %.0f ps pessimistic" \
    $corner $largest $misses [dict size $view] $optimism_limit $pessimism_limit]

# The fast view's clock-to-output must sit well below the slow corner's
if {[info exists ::env(CHECK_SLOW_TABLE)] && $::env(CHECK_SLOW_TABLE) ne ""} {
    set slow [read_table $::env(CHECK_SLOW_TABLE)]
    set ratios {}
    dict for {key value} $view {
        if {[lindex $key 2] eq "output_late"} {
            lappend ratios [expr {$value / [dict get $slow $key]}]
        }
    }
    set highest [tcl::mathfunc::max {*}$ratios]
    puts [format "view_timing: %s clock-to-output at most %.2f of SS_aged's" $corner $highest]
    if {$highest > 0.9} {
        incr misses
    }
}

if {$misses == 0} {
    puts "view_timing: $corner PASS"
} else {
    puts "view_timing: $corner FAIL"
}
