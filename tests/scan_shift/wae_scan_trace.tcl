# ==============================================================
# wae_scan_trace.tcl    scan chains and their inversions
# ==============================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design_file  $::env(SCAN_DESIGN)
set header_file  $::env(SCAN_HEADER)
set chain_count  16

if {![file readable $design_file]} {
    puts "scan_shift: FAIL cannot read $design_file"
    exit 1
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_256x32} {
    read_lef $platform_dir/lef/$master.lef
}

# A layout gives the netlist that the simulation runs
if {[string match *.def $design_file]} {
    read_def $design_file
    write_verilog $::env(SCAN_NETLIST)
} else {
    read_verilog $design_file
    link_design wae
}
set block [ord::get_db_block]

proc repeater_kind {master_name} {
    if {[string match BUF* $master_name] || [string match HB* $master_name]} {
        return buffer
    }
    if {[string match INV* $master_name] || [string match CKINV* $master_name]} {
        return inverter
    }
    return ""
}

# Every way a net leads on in shift mode: a scan input, a scan output
# port, or a cell that is neither buffer, inverter nor scan register
proc next_stops {net inversions} {
    set stops {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend stops [list port [$bterm getName] $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name eq "SI"} {
            lappend stops [list flop $inst $inversions]
            continue
        }
        set kind [repeater_kind $master_name]
        if {$kind eq ""} {
            continue
        }
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            lappend stops [list open "[$inst getName] ($master_name)" $inversions]
            continue
        }
        lappend stops {*}[next_stops [$output getNet] [expr {$inversions + ($kind eq "inverter")}]]
    }
    return $stops
}

# ==============================================================
# Trace
# ==============================================================

set failures 0
set lengths {}
set parities {}
set on_chain {}
for {set k 0} {$k < $chain_count} {incr k} {
    set in_port [$block findBTerm "scan_in\[$k\]"]
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
        puts "scan_shift: FAIL scan_in\[$k\] is not connected"
        incr failures
        lappend lengths 0
        lappend parities 0
        continue
    }
    set net [$in_port getNet]
    set length 0
    set inversions 0
    set problem ""
    while {1} {
        set stops [next_stops $net 0]
        set flops [lsearch -all -inline -index 0 $stops flop]
        set ports [lsearch -all -inline -index 0 $stops port]
        set opens [lsearch -all -inline -index 0 $stops open]
        if {[llength $opens] > 0} {
            set problem "ends in the unconnected output of [lindex $opens 0 1]"
            break
        }
        if {[llength $flops] > 1} {
            set problem "forks into [llength $flops] scan inputs after $length registers"
            break
        }
        if {[llength $flops] == 1} {
            lassign [lindex $flops 0] kind inst hop
            set name [$inst getName]
            if {[dict exists $on_chain $name]} {
                set problem "passes $name a second time"
                break
            }
            dict set on_chain $name $k
            incr length
            incr inversions [expr {$hop + 1}]
            set output [$inst findITerm QN]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                set problem "ends at $name, whose QN drives nothing"
                break
            }
            set net [$output getNet]
            continue
        }
        set end [lsearch -inline -exact -index 1 $ports "scan_out\[$k\]"]
        if {$end eq ""} {
            set problem "ends after $length registers short of scan_out\[$k\]"
        } else {
            incr inversions [lindex $end 2]
        }
        break
    }
    if {$problem ne ""} {
        puts "scan_shift: FAIL chain $k $problem"
        incr failures
    }
    if {$length == 0 && $problem eq ""} {
        puts "scan_shift: FAIL chain $k holds no register"
        incr failures
    }
    puts [format "scan_shift: chain %2d: %4d registers, %4d inversions" $k $length $inversions]
    lappend lengths $length
    lappend parities [expr {$inversions % 2}]
}

# Registers that no chain reaches cannot be shifted
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        incr scan_flops
    }
}
set chained [dict size $on_chain]
puts "scan_shift: $chained of $scan_flops scan registers on the chains"
if {$chained != $scan_flops} {
    puts "scan_shift: FAIL [expr {$scan_flops - $chained}] scan registers are on no chain"
    incr failures
}
if {$scan_flops == 0} {
    puts "scan_shift: FAIL the netlist has no scan register"
    incr failures
}

if {$failures > 0} {
    exit 1
}

# ==============================================================
# Testbench header
# ==============================================================

set header [open $header_file w]
puts $header "localparam int CHAIN_LENGTH \[16\] = '{[join $lengths {, }]};"
puts $header "localparam bit CHAIN_INVERTS \[16\] = '{[join $parities {, }]};"
close $header
puts "scan_shift: chains written to $header_file"
