# ==============================================================
# path_classes.tcl    setup paths by class, buffers by cause
# ==============================================================

# Classes by start and end point, the first rule that matches wins. A
# start or end is a pin name or a port name. The lists follow the known
# risks of the block: the bank row, the volume table and stamp, the
# failure broadcast, the splitter's context search, the ingress CRC and
# the reset and stop copies.
set path_class_rules {
    crossing          {}                                   {}
    port_west         {mac_*}                              {mac_*}
    port_east         {wan_*}                              {wan_*}
    port_axi          {cfg_*}                              {cfg_*}
    port_test         {core_rst_n cfg_rst_n scan_* test_mode core_cfg_phase} {core_cfg_phase scan_out*}
    bank_write        {}                                   {u_staging.u_bank_*.u_macro/*}
    bank_read         {u_staging.u_bank_*.u_macro/*}       {}
    volume_table      {u_sequencer.u_vol_ram_*}            {u_sequencer.u_vol_ram_* u_sequencer.vol_* u_sequencer.stamp_* u_staging.bank_addr*}
    context_table     {u_splitter.u_ctx_ram.*}             {u_splitter.u_ctx_ram.*}
    scoreboard        {u_status.u_sb_ram.*}                {u_status.u_sb_ram.*}
    failure_broadcast {u_status.stop_q* u_status.stop_seen_q*} {}
    reset_stop        {*reset_q* *stop_q* *stop_seen_q* *settle_q* u_clocks.*} {}
    group_counts      {}                                   {u_sequencer.count_q* u_sequencer.mode_q*}
    lowest_free       {u_splitter.u_free.* u_splitter.u_first.*} {u_splitter.u_free.* u_splitter.u_first.*}
    splitter          {u_splitter.*}                       {u_splitter.*}
    ingress_crc       {u_ingress.crc_q* u_ingress.*crc*}   {u_ingress.crc_q* u_ingress.*crc*}
    ingress           {u_ingress.*}                        {u_ingress.*}
    staging           {u_staging.*}                        {u_staging.*}
    sequencer         {u_sequencer.*}                      {u_sequencer.*}
    status            {u_status.*}                         {u_status.*}
    egress            {u_egress.*}                         {u_egress.*}
    mac_tx            {u_mac_tx.*}                         {u_mac_tx.*}
    control           {u_control.* u_cfg_bridge.*}         {u_control.* u_cfg_bridge.*}
    other             {*}                                  {*}
}

proc path_class_matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# The failure broadcast also counts the status unit's decision into the
# group modes; the crossing class takes a path between the two clocks.
proc path_class {start end start_clock end_clock} {
    if {$start_clock ne $end_clock} {
        return crossing
    }
    foreach {class starts ends} $::path_class_rules {
        if {$class eq "crossing"} {
            continue
        }
        if {[path_class_matches $start $starts] || [path_class_matches $end $ends]} {
            return $class
        }
    }
    return other
}

# An unclocked start has a null clock, which has no name
proc path_clock_name {clock} {
    if {[catch {get_name $clock} name]} {
        return ""
    }
    return $name
}

# Levels, cell and wire delay, wire length and the largest fanout along a
# path's data points, from the launch register's output to the endpoint
proc path_shape {path_end} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set scale  [expr {[sta::unit_scale time] / 1e-12}]
    set points [get_property $path_end points]
    set levels 0
    set cell   0.0
    set wire   0.0
    set length 0.0
    set fanout 0
    set previous ""
    foreach point $points {
        set pin     [get_property $point pin]
        set arrival [expr {[get_property $point arrival] * $scale}]
        if {$previous ne ""} {
            set step [expr {$arrival - $previous}]
            if {[get_property $pin direction] eq "output"} {
                set cell [expr {$cell + $step}]
                incr levels
            } else {
                set wire [expr {$wire + $step}]
            }
        }
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            set db_net [$block findNet [get_full_name [get_property $pin net]]]
            if {$db_net ne "NULL"} {
                set loads [expr {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]] - 1}]
                set fanout [expr {max($fanout, $loads)}]
                set length [expr {$length + [path_net_length $db_net] / double($dbu)}]
            }
        }
        set previous $arrival
    }
    return [list $levels $cell $wire $length $fanout]
}

# Routed length where the net has wires, else the half perimeter of its pins
proc path_net_length {db_net} {
    set wire [$db_net getWire]
    if {$wire ne "NULL"} {
        return [$wire getLength]
    }
    set xs {}
    set ys {}
    foreach iterm [$db_net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    foreach bterm [$db_net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    if {[llength $xs] < 2} {
        return 0
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# One line a class: endpoints below each margin, worst slack, TNS and the
# worst path's shape. The margins are 0, 100 ps and the 167 ps that the
# step from 1.0 to 0.833 ns takes away.
proc report_path_classes {stage report_file {corner ""}} {
    set scale [expr {[sta::unit_scale time] / 1e-12}]
    set corner_option [expr {$corner eq "" ? {} : [list -corner $corner]}]
    set ends [find_timing_paths -path_delay max {*}$corner_option -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $ends] == 0} {
        error "$stage: no setup paths found at $corner"
    }
    foreach {class starts finishes} $::path_class_rules {
        dict set table $class [dict create count 0 failing 0 below100 0 below167 0 tns 0.0 worst "" wns 1e9]
    }
    foreach path_end $ends {
        set slack [expr {[get_property $path_end slack] * $scale}]
        set start [get_full_name [get_property $path_end startpoint]]
        set end   [get_full_name [get_property $path_end endpoint]]
        set start_clock [path_clock_name [get_property $path_end startpoint_clock]]
        set end_clock   [path_clock_name [get_property $path_end endpoint_clock]]
        set class [path_class $start $end $start_clock $end_clock]
        dict with table $class {
            incr count
            if {$slack < 0} {
                incr failing
                set tns [expr {$tns + $slack}]
            }
            if {$slack < 100} {
                incr below100
            }
            if {$slack < 167} {
                incr below167
            }
            if {$slack < $wns} {
                set wns $slack
                set worst $path_end
            }
        }
    }
    set report [open $report_file w]
    puts $report [format "%-18s %7s %7s %7s %7s %9s %11s  %s" class endpoints failing "<100ps" "<167ps" "WNS ps" "TNS ps" \
        "worst path: start -> end, levels, cell ps, wire ps, wire um, largest fanout"]
    foreach {class starts finishes} $::path_class_rules {
        set row [dict get $table $class]
        if {[dict get $row count] == 0} {
            puts $report [format "%-18s %7d" $class 0]
            continue
        }
        set path_end [dict get $row worst]
        lassign [path_shape $path_end] levels cell wire length fanout
        puts $report [format "%-18s %7d %7d %7d %7d %9.1f %11.1f  %s -> %s, %d, %.0f, %.0f, %.0f, %d" $class \
            [dict get $row count] [dict get $row failing] [dict get $row below100] [dict get $row below167] \
            [dict get $row wns] [dict get $row tns] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
            $levels $cell $wire $length $fanout]
    }
    close $report
    puts "$stage: setup paths by class[expr {$corner eq "" ? "" : " at $corner"}] in [file tail $report_file], [llength $ends] endpoints"
}

# ==============================================================
# Buffers by cause
# ==============================================================

# The repair and tree commands name their buffers by purpose; the rest
# come from synthesis. The scan enable's tree, inverters included, counts
# apart.
set buffer_causes {
    clock_tree  {clkbuf*}
    hold        {hold*}
    setup       {rebuffer* split* gain*}
    slew_load   {load_slew* max_cap* max_length* wire*}
    ports       {input* output* scan_out_buffer*}
}

proc report_buffer_causes {stage} {
    set block [ord::get_db_block]
    set scan_tree [dict create]
    set nets [list [[$block findBTerm $::scan_enable_port] getNet]]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || !([string match BUF* $master] || [string match INV* $master])} {
                continue
            }
            if {![dict exists $scan_tree [$inst getName]]} {
                dict set scan_tree [$inst getName] 1
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    set counts [dict create synthesis 0 scan_enable 0]
    foreach {cause patterns} $::buffer_causes {
        dict set counts $cause 0
    }
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match HB* $master]} {
            continue
        }
        set name  [$inst getName]
        set cause synthesis
        foreach {label patterns} $::buffer_causes {
            if {[path_class_matches $name $patterns]} {
                set cause $label
                break
            }
        }
        dict incr counts $cause
    }
    dict set counts scan_enable [dict size $scan_tree]
    set line {}
    dict for {cause count} $counts {
        lappend line "$cause $count"
    }
    puts "$stage: buffers by cause: [join $line {, }] (scan_enable: buffers and inverters of the scan enable's tree, of all causes)"
}

# ==============================================================
# Hold endpoints
# ==============================================================

# Endpoints under the hold margin at each fast corner, as the hold repair
# sees them
proc report_hold_endpoints {stage margin} {
    set line {}
    foreach corner {FF FF_aged} {
        set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $margin]
        lappend line "[llength $ends] at $corner"
    }
    puts "$stage: endpoints under the hold margin of $margin ps: [join $line {, }]"
}
