# ==============================================================
# scan.tcl    scan flop swap and chain stitching by location
# ==============================================================

# Buffers and inverters that repair may put on a chain or on the enable
proc repeater_kind {master_name} {
    foreach pattern {BUF* HB*} {
        if {[string match $pattern $master_name]} {
            return buffer
        }
    }
    foreach pattern {INV* CKINV*} {
        if {[string match $pattern $master_name]} {
            return inverter
        }
    }
    return ""
}

# ==============================================================
# Swap, after the floorplan
# ==============================================================

proc scan_twin {master_name} {
    if {![regexp {^([A-Za-z]+x\d+)_(ASAP7_\w+)$} $master_name -> base suffix]} {
        return ""
    }
    if {![dict exists $::scan_twins $base]} {
        return ""
    }
    return "[dict get $::scan_twins $base]_$suffix"
}

# The kit's scan flops have pins of their own (SE, SI), so each flop is
# rebuilt under its old name rather than swapped in place.
proc scan_swap_flops {} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $::scan_enable_port] getNet]
    set swapped 0

    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} {
            continue
        }
        set twin_master [$db findMaster $twin]
        if {$twin_master eq "NULL"} {
            error "scan twin $twin of [$inst getName] is not in the libraries"
        }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
                continue
            }
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }

        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $twin_master $name]
        dict for {pin net} $nets {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr swapped
    }

    set left 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[string match DFF* $master_name] || [string match DHL* $master_name]
            || [string match DLL* $master_name]} {
            puts "scan: no scan twin for [$inst getName] ($master_name)"
            incr left
        }
    }
    puts [format "scan: %d flops swapped for their scan twins, %d registers left without" $swapped $left]
    if {$left > 0} {
        error "scan: registers without a scan twin"
    }

    # Clock gates that synthesis added have their test enable tied low, so
    # in shift their registers would get no clock
    set ties {}
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match $::cts_gate_pattern [[$inst getMaster] getName]]} {
            continue
        }
        set test_pin [$inst findITerm SE]
        set driver [[$test_pin getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        $test_pin disconnect
        $test_pin connect $enable_net
        lappend ties [$driver getInst]
        incr gates
    }
    remove_dead_drivers [lsort -unique $ties]
    puts "scan: $gates clock gates take $::scan_enable_port on their test enable"
}

# ==============================================================
# Stitch, after global placement
# ==============================================================

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master findMTerm SI] eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    return $flops
}

# Removes ties, buffers and inverters that drive no load any more, and
# those behind them. Other cells are left for the checks to find.
proc remove_dead_drivers {insts} {
    while {[llength $insts] > 0} {
        set inst [lindex $insts 0]
        set insts [lrange $insts 1 end]
        set master_name [[$inst getMaster] getName]
        if {![string match TIE* $master_name] && [repeater_kind $master_name] eq ""} {
            continue
        }
        set loaded 0
        set inputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                    set loaded 1
                }
            } else {
                lappend inputs $net
            }
        }
        if {$loaded} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                $iterm disconnect
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
        foreach net $inputs {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend insts [$iterm getInst]
                }
            }
        }
    }
}

proc scan_stitch_chains {} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set flops [lsort -integer -index 1 [scan_flops]]
    set total [llength $flops]
    set chains $::scan_chains
    set buffer_master [$db findMaster $::scan_out_buffer]

    # Chains are cut from the flops in order of x, so each covers a column
    # of the core; within a column the chain runs north on its west half
    # and back south on its east half, so both ends lie near the south pins.
    set start 0
    set lengths {}
    for {set k 0} {$k < $chains} {incr k} {
        set length [expr {$total / $chains + ($k < $total % $chains ? 1 : 0)}]
        set column [lrange $flops $start [expr {$start + $length - 1}]]
        incr start $length
        set half [expr {$length / 2}]
        set up   [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 2 [lrange $column $half end]]
        set chain [concat $up $down]

        # A flop whose output nothing reads gets a net for its successor
        set in_net [[$block findBTerm "$::scan_in_port\[$k\]"] getNet]
        set previous $in_net
        set position 0
        foreach flop $chain {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_link_${k}_$position"]
                $output connect $previous
            }
            incr position
        }

        # The constant that held the scan output gives way to a buffer
        # from the last flop of the chain.
        set out_net [[$block findBTerm "$::scan_out_port\[$k\]"] getNet]
        set old_drivers {}
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend old_drivers [$iterm getInst]
                $iterm disconnect
            }
        }
        remove_dead_drivers $old_drivers
        set last [lindex $chain end]
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        $buffer setLocation [lindex $last 1] [lindex $last 2]
        $buffer setPlacementStatus PLACED

        lappend lengths $length
    }

    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    puts [format "scan: %d flops in %d chains of %d to %d" $total $chains $shortest $longest]
    if {$longest - $shortest > 1} {
        error "scan: chains differ by more than one register"
    }
}

# ==============================================================
# Trace, after repair
# ==============================================================

# Loads of a net, seen through the buffers and inverters that repair put
# in, with the inversions on the way to each.
proc scan_reach {net} {
    set reached {}
    set front [list [list $net 0]]
    for {set depth 0} {$depth < 12 && [llength $front] > 0} {incr depth} {
        set next {}
        foreach entry $front {
            lassign $entry net inversions
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend reached [list port $bterm $inversions]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master_name [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend reached [list flop $inst $inversions]
                } elseif {[repeater_kind $master_name] ne ""} {
                    set output [[$inst getFirstOutput] getNet]
                    if {$output ne "NULL"} {
                        lappend next [list $output [expr {$inversions + ([repeater_kind $master_name] eq "inverter")}]]
                    }
                }
            }
        }
        set front $next
    }
    return $reached
}

# Each chain as {length inversions flops problem}, from scan_in to scan_out
proc scan_trace_chains {} {
    set block [ord::get_db_block]
    set chains {}
    for {set k 0} {$k < $::scan_chains} {incr k} {
        set in_port [$block findBTerm "$::scan_in_port\[$k\]"]
        set out_name "$::scan_out_port\[$k\]"
        set net [$in_port getNet]
        set flops {}
        set seen {}
        set inversions 0
        set problem ""
        while {$problem eq ""} {
            set reached [scan_reach $net]
            set next_flops [lsearch -all -inline -index 0 $reached flop]
            set ports [lsearch -all -inline -index 0 $reached port]
            if {[llength $next_flops] == 1} {
                lassign [lindex $next_flops 0] kind inst hop
                if {[dict exists $seen [$inst getName]]} {
                    set problem "passes [$inst getName] twice"
                    break
                }
                dict set seen [$inst getName] 1
                lappend flops [$inst getName]
                incr inversions [expr {$hop + 1}]
                set net [[$inst findITerm QN] getNet]
            } elseif {[llength $next_flops] > 1} {
                set problem "forks after [llength $flops] registers"
            } elseif {[set end [lsearch -inline -exact -index 1 [lmap port $ports {
                    list [lindex $port 2] [[lindex $port 1] getName]}] $out_name]] ne ""} {
                incr inversions [lindex $end 0]
                break
            } else {
                set problem "ends after [llength $flops] registers short of $out_name"
            }
        }
        lappend chains [list [llength $flops] $inversions $flops $problem]
    }
    return $chains
}

proc scan_write_record {record_file} {
    set record [open $record_file w]
    puts $record [format "%-6s %-7s %-11s %s" chain length inversions registers]
    set k 0
    foreach chain [scan_trace_chains] {
        lassign $chain length inversions flops problem
        if {$problem ne ""} {
            close $record
            error "scan: chain $k $problem"
        }
        puts $record [format "%-6d %-7d %-11d %s" $k $length $inversions [join $flops " "]]
        incr k
    }
    close $record
}

# ==============================================================
# Restitch by clock leaf, after the tree
# ==============================================================

# A shift path between flops of two leaf buffers carries their skew and
# the derate of every clock stage that they do not share, and so needed a
# hold buffer on about one link in three. Within each chain the flops are
# taken leaf by leaf, the leaves in the order in which the chain first met
# them, so that only the steps between leaves can need one.
proc scan_restitch_by_leaf {} {
    set block [ord::get_db_block]
    set links 0
    set crossings 0
    set k 0
    foreach chain [scan_trace_chains] {
        lassign $chain length inversions names problem
        if {$problem ne ""} {
            error "scan: chain $k $problem"
        }

        # Flops grouped by the net on their clock pin. The first and last
        # flops keep their places, so the ends of the chain stay as wired.
        set first [lindex $names 0]
        set last  [lindex $names end]
        set groups {}
        foreach name $names {
            set inst [$block findInst $name]
            dict lappend groups [[[$inst findITerm CLK] getNet] getName] $name
        }
        set head [dict get $groups [[[[$block findInst $first] findITerm CLK] getNet] getName]]
        set tail [dict get $groups [[[[$block findInst $last] findITerm CLK] getNet] getName]]
        set order {}
        dict for {net members} $groups {
            if {$members ne $head && $members ne $tail} {
                lappend order {*}$members
            }
        }
        set head [concat $first [lsearch -all -inline -exact -not $head $first]]
        if {$tail eq [dict get $groups [[[[$block findInst $first] findITerm CLK] getNet] getName]]} {
            set order [concat [lsearch -all -inline -exact -not $head $last] $order $last]
        } else {
            set tail [concat [lsearch -all -inline -exact -not $tail $last] $last]
            set order [concat $head $order $tail]
        }
        if {[llength $order] != $length} {
            error "scan: chain $k has $length flops but $order restitched"
        }
        incr crossings [expr {[dict size $groups] - 1}]

        # Old shift links, with the repeaters that only served them
        set old_drivers {}
        foreach name [lrange $order 1 end] {
            set si [[$block findInst $name] findITerm SI]
            set driver [[$si getNet] getFirstOutput]
            if {$driver ne "NULL"} {
                lappend old_drivers [$driver getInst]
            }
            $si disconnect
        }

        # New links
        set previous ""
        foreach name $order {
            set inst [$block findInst $name]
            if {$previous ne ""} {
                [$inst findITerm SI] connect $previous
            }
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_relink_${k}_[incr links]"]
                $output connect $previous
            }
        }

        # Repeaters and link nets that no longer drive anything
        remove_dead_drivers [lsort -unique $old_drivers]
        foreach name $order {
            set output [[$block findInst $name] findITerm QN]
            set net [$output getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                $output disconnect
                odb::dbNet_destroy $net
            }
        }
        incr k
    }
    puts [format "scan: chains restitched by clock leaf, %d steps between leaves" $crossings]
}

# ==============================================================
# Chain record, for an ECO's target netlist
# ==============================================================

# flop CHAIN POSITION NAME MASTER INVERSIONS for each register, and
# out CHAIN INVERSIONS BUFFER MASTER for each scan output
proc scan_write_chain_record {record_file} {
    set block [ord::get_db_block]
    set record [open $record_file w]
    for {set k 0} {$k < $::scan_chains} {incr k} {
        set net [[$block findBTerm "$::scan_in_port\[$k\]"] getNet]
        set position 0
        while 1 {
            set reached [scan_reach $net]
            set next_flops [lsearch -all -inline -index 0 $reached flop]
            if {[llength $next_flops] == 0} {
                break
            }
            if {[llength $next_flops] > 1} {
                error "scan: chain $k forks after $position registers"
            }
            lassign [lindex $next_flops 0] kind inst inversions
            puts $record "flop $k $position [$inst getName] [[$inst getMaster] getName] $inversions"
            set net [[$inst findITerm QN] getNet]
            incr position
        }
        set out_name "$::scan_out_port\[$k\]"
        set end [lsearch -inline -exact -index 1 [lmap port [lsearch -all -inline -index 0 $reached port] {
            list [lindex $port 2] [[lindex $port 1] getName]}] $out_name]
        if {$end eq ""} {
            error "scan: chain $k ends short of $out_name"
        }
        set out_driver [[[[$block findBTerm $out_name] getNet] getFirstOutput] getInst]
        puts $record "out $k [lindex $end 0] [$out_driver getName] [[$out_driver getMaster] getName]"
    }
    close $record
}
