# ==============================================================
# cts.tcl    clock tree, SRAM clocks and timing repair
# ==============================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
read_stage $build_dir/3_place.odb all

set_dont_use [dont_use_list]
set_max_transition $max_slew_data [current_design]
set_max_transition $max_slew_clock -clock_path [all_clocks]
set_max_fanout $max_fanout [current_design]

set block [ord::get_db_block]
set db    [ord::get_db]

# ==============================================================
# SRAM clocks off the tree
# ==============================================================

# The tree builder gives macros a tree of their own that runs well ahead
# of the registers, so their clock pins join the register tree afterwards.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm clk] disconnect
        lappend macros $inst
    }
}

# ==============================================================
# Tree
# ==============================================================

# The trunks are routed on M6 and M7 and estimated on those layers. The
# divider's clock gate is a sink of the core_clk tree, and cfg_clk gets
# its own branch behind it, balanced against the rest.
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
# SRAM clocks on the register tree
# ==============================================================

# Each SRAM gets a buffer of its own, fed from the net above the leaf
# buffer nearest to its clock pin, so that it sits at the leaves' depth.
# Its 25 fF pin on a leaf of registers would break the 70 ps limit.
set leaves {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$inst findITerm SI] eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        dict set leaves [[$driver getInst] getName] [$driver getInst]
    }
}

set macro_buffer [$db findMaster $cts_macro_buffer]
set index 0
foreach macro $macros {
    set clock_pin [$macro findITerm clk]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set nearest ""
    set best 0
    dict for {name leaf} $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    set parent [[$nearest findITerm A] getNet]
    set buffer [odb::dbInst_create $block $macro_buffer "sram_clock_buffer_$index"]
    set net [odb::dbNet_create $block "sram_clock_$index"]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    set below [expr {[[$macro getBBox] yMin] - round(([lindex $macro_halo 1] + 0.5) * [$block getDbUnitsPerMicron])}]
    $buffer setLocation [expr {round($pin_x)}] $below
    $buffer setPlacementStatus PLACED
    incr index
}
puts "cts: $index SRAM clock pins joined the register tree"
detailed_placement

# ==============================================================
# Port budgets against the tree
# ==============================================================

# The constraints measure port delays from the mean clock arrival at the
# registers, which exists only now.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_stage_figures tree

# ==============================================================
# Timing repair
# ==============================================================

# New cells can land far from their loads once legal, so a second pass
# of repair_design clears the slew misses that this brings.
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
report_stage_figures cts
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 > $build_dir/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 > $build_dir/4_cts_hold.rpt

write_db  $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
