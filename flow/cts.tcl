# ==============================================================
# cts.tcl    clock tree, SRAM clocks and timing repair
# ==============================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl
read_stage $build_dir/3_place.odb all

set_dont_use [dont_use_list]
set_max_transition $max_slew_data [current_design]
set_max_transition $max_slew_clock -clock_path [all_clocks]
set_max_fanout $max_fanout [current_design]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================
# Port buffers
# ==============================================================

# Sign-off wants a buffer between each switching port and its logic, and
# placement left about a hundred inputs on a gate (the AXI4-Lite address
# and the MAC stream's data and keep). The clock input is left out.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement

# ==============================================================
# SRAM clock gates off the tree
# ==============================================================

# Each SRAM's clock comes from a gate of its own. The tree builder gives
# macros and their gates a tree of their own that runs well ahead of the
# registers, so the gates join the register tree afterwards.
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set gate [[[$inst findITerm $cts_macro_pin] getNet] getFirstOutput]
    if {$gate eq "NULL" || ![string match $cts_gate_pattern [[[$gate getInst] getMaster] getName]]} {
        error "cts: the clock pin of [$inst getName] is not driven by a clock gate"
    }
    set gate [$gate getInst]
    [$gate findITerm CLK] disconnect
    lappend macro_gates [list $inst $gate]
}

# ==============================================================
# Tree
# ==============================================================

# The root is the core_clk pin at the middle of the south edge. Nets above
# the leaves are estimated and routed on M6 and M7. The divider's clock
# gate and the functional gates are sinks of the core_clk tree, and each
# gets a tree of its own behind it, cfg_clk's included, balanced against
# the ungated branches.
spare_keep free_flops
set_wire_rc -clock -layers $cts_wire_layers
clock_tree_synthesis \
    -root_buf                     $cts_root_buffer \
    -buf_list                     $cts_buffers \
    -sink_clustering_enable \
    -sink_clustering_size         $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -balance_levels \
    -repair_clock_nets \
    {*}$cts_tool_options

# ==============================================================
# SRAM clock gates on the register tree
# ==============================================================

# True if a clock gate lies between the net and the clock port
proc behind_gate {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {[string match $::cts_gate_pattern [[$inst getMaster] getName]]} {
            return 1
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# Leaf buffers of ungated register clocks, which an SRAM may share a
# parent with
set leaves {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$inst findITerm SI] eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set leaf [$driver getInst]
    if {[dict exists $leaves [$leaf getName]] || ![string match BUF* [[$leaf getMaster] getName]]} {
        continue
    }
    if {![behind_gate [[$leaf findITerm A] getNet]]} {
        dict set leaves [$leaf getName] $leaf
    }
}

# Each SRAM's gate stands under the SRAM's clock pin, sized to drive the
# pin's 25 fF within the clock slew limit, and hangs on the nearest net
# above the leaf buffers, so that it sits at the leaves' depth. Where that
# net's nearest pin is over $cts_macro_branch um away (a 30 um branch took
# the gate's clock pin and the net's other sinks to 79 ps at SS_aged in
# this stage's estimate), the gate gets a buffer of its own
# beside it, fed from the nearest net one level higher: the buffer takes
# the place of the leaf level, so the SRAM's clock keeps the leaves'
# arrival. No two SRAMs share a net, since each gate's clock pin takes
# 5.7 fF.
proc pin_distance {net x y} {
    set best -1
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} {
            continue
        }
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$best < 0 || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

proc nearest_net {nets x y taken} {
    set nearest ""
    set best 0
    dict for {name net} $nets {
        if {[dict exists $taken $name]} {
            continue
        }
        set distance [pin_distance $net $x $y]
        if {$distance >= 0 && ($nearest eq "" || $distance < $best)} {
            set nearest $net
            set best $distance
        }
    }
    return [list $nearest $best]
}

set parent_nets {}
set upper_nets {}
dict for {name leaf} $leaves {
    set parent [[$leaf findITerm A] getNet]
    dict set parent_nets [$parent getName] $parent
    set driver [$parent getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
        set upper [[[$driver getInst] findITerm A] getNet]
        if {$upper ne "NULL"} {
            dict set upper_nets [$upper getName] $upper
        }
    }
}

set gate_master   [$db findMaster $cts_macro_gate]
set buffer_master [$db findMaster $cts_macro_buffer]
set branch_limit  [expr {round($cts_macro_branch * $dbu)}]
set taken {}
set index 0
set buffered 0
foreach pair $macro_gates {
    lassign $pair macro gate
    lassign [[$macro findITerm $cts_macro_pin] getAvgXY] found pin_x pin_y
    set below [expr {[[$macro getBBox] yMin] - round(([lindex $macro_halo 1] + 0.5) * $dbu)}]
    $gate swapMaster $gate_master
    $gate setLocation [expr {round($pin_x)}] $below
    $gate setPlacementStatus PLACED
    lassign [nearest_net $parent_nets $pin_x $below $taken] parent distance
    if {$distance <= $branch_limit} {
        dict set taken [$parent getName] 1
        [$gate findITerm CLK] connect $parent
        puts [format "cts: %s gated by %s, clocked from %s, %.1f um from its nearest pin" \
            [$macro getName] [$gate getName] [$parent getName] [expr {$distance / double($dbu)}]]
    } else {
        lassign [nearest_net $upper_nets $pin_x $below $taken] upper upper_distance
        dict set taken [$upper getName] 1
        set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_$buffered"]
        set branch [odb::dbNet_create $block "clknet_sram_$buffered"]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $upper
        [$buffer findITerm Y] connect $branch
        [$gate findITerm CLK] connect $branch
        $buffer setLocation [expr {round($pin_x) - [$buffer_master getWidth]}] $below
        $buffer setPlacementStatus PLACED
        puts [format "cts: %s gated by %s behind %s, clocked from %s, %.1f um from its nearest pin (the leaves' parent %s was %.1f um)" \
            [$macro getName] [$gate getName] [$buffer getName] [$upper getName] \
            [expr {$upper_distance / double($dbu)}] [$parent getName] [expr {$distance / double($dbu)}]]
        incr buffered
    }
    incr index
}
puts "cts: $index SRAM clock gates joined the register tree"
if {$index != [llength $macro_gates]} {
    error "cts: [llength $macro_gates] SRAMs but $index clock gates"
}

# Shift links within a leaf
scan_restitch_by_leaf
scan_write_record $build_dir/scan_chains.txt
puts "cts: [spare_keep all] spare cells kept from repair"

detailed_placement

# ==============================================================
# Port budgets against the tree
# ==============================================================

# The port budgets take their reference register from the tree with its
# wires, so the constraints are read once the parasitics are in
estimate_parasitics -placement
read_tree_constraints
estimate_parasitics -placement
report_clock_skew
report_clock_arrivals tree
report_stage_figures tree
report_path_classes tree $build_dir/4_tree_classes.rpt SS_aged
report_hold_endpoints tree $hold_margin

# ==============================================================
# Timing repair
# ==============================================================

# Setup at SS_aged and hold at FF and FF_aged, all three corners loaded.
# New cells can land far from their loads once legal, so a second pass of
# repair_design clears the slew misses that this brings.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_clock_arrivals cts
report_stage_figures cts
report_corner_slacks cts
report_path_classes cts $build_dir/4_cts_classes.rpt SS_aged
report_buffer_causes cts
report_hold_endpoints cts $hold_margin
report_checks -path_delay max -group_path_count 20 > $build_dir/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 > $build_dir/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/4_cts_limits.rpt

write_db  $build_dir/4_cts.odb
write_def $build_dir/4_cts.def

# A slew miss on the clock network is not mended later
stop_on_limits cts $build_dir/4_cts_limits.rpt $build_dir/4_cts.odb
