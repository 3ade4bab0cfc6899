# ==============================================================
# eco.tcl    repair round on the routed block
# ==============================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

set eco_name 6_eco
read_mode_stage $build_dir/5_route.odb

set_dont_use [dont_use_list]
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# ==============================================================
# Parasitics
# ==============================================================

# A round starts from sign-off's own extraction where one is named,
# else from the kit's rules on the routed layout
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
set spef_files {}
if {$spef_dir ne ""} {
    foreach corner {SS_aged FF FF_aged} {
        dict set spef_files $corner $spef_dir/$corner.spef
    }
    puts "eco: parasitics from $spef_dir"
} else {
    extract_parasitics -ext_model_file $rc_rules
    write_spef $build_dir/${eco_name}_start.spef
    foreach corner {SS_aged FF FF_aged} {
        dict set spef_files $corner $build_dir/${eco_name}_start.spef
    }
}

# The port budgets take their reference register from the extracted
# tree, so the constraints are read once the SPEF is in. The SPEF is
# read again after them, as sign-off does.
read_mode_parasitics $spef_files
read_mode_constraints
read_mode_parasitics $spef_files
report_mode_slacks eco_start
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/${eco_name}_start_limits.rpt

# ==============================================================
# Edits
# ==============================================================

remove_fillers

set block [ord::get_db_block]
set before {}
set nets_before {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set before $name [list [[$inst getMaster] getName] [$inst getLocation]]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [$net getName]
        }
    }
    dict set nets_before $name $nets
}

keep_clock_trunks
global_route -start_incremental

if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
    source $::env(ECO_EDITS)
} else {
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
}

# Unchanged cells are locked while the new and resized ones find places
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved lose their wires and are routed again:
# those of new, resized and moved cells, and the nets that a removed cell
# was on.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
set removed 0
dict for {name nets} $nets_before {
    if {[$block findInst $name] ne "NULL"} {
        continue
    }
    incr removed
    foreach net_name $nets {
        set net [$block findNet $net_name]
        if {$net ne "NULL"} {
            dict set touched $net_name $net
        }
    }
}

# Clock nets above the leaves keep to the trunk layers. Where the router
# changed tracks through the layers below, away from any pin, the net is
# routed again with the rest.
set jogs [stray_clock_trunks]
foreach net $jogs {
    dict set touched [$net getName] $net
}
puts "eco: [llength $jogs] clock trunk nets leave the trunk layers away from their pins"

dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $removed cells removed, [dict size $touched] nets routed again"

file delete -force $build_dir/${eco_name}_congestion.rpt
global_route -end_incremental -congestion_report_file $build_dir/${eco_name}_congestion.rpt
set overflow [count_overflow $build_dir/${eco_name}_congestion.rpt]
puts "eco: $overflow gcell edges over capacity on the global routes"
if {$overflow > 0} {
    error "eco: $overflow gcell edges over capacity before detailed routing"
}

# ==============================================================
# Fill and detailed routing
# ==============================================================

filler_placement $fill_cells
global_connect
check_placement

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -output_drc           $build_dir/${eco_name}_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer
puts "eco: [count_route_markers $build_dir/${eco_name}_drc.rpt] routing violations left"

# A trunk net that the router took off the trunk layers again is routed
# once more on its own, for up to two rounds
for {set round 1} {$round <= 2} {incr round} {
    set jogs [stray_clock_trunks]
    puts "eco: round $round, [llength $jogs] clock trunk nets leave the trunk layers away from their pins"
    if {[llength $jogs] == 0} {
        break
    }
    global_route -start_incremental
    foreach net $jogs {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route \
        -output_drc           $build_dir/${eco_name}_drc.rpt \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer    $top_layer
    puts "eco: [count_route_markers $build_dir/${eco_name}_drc.rpt] routing violations left"
}

set antenna_count [check_antennas -report_file $build_dir/${eco_name}_antenna.rpt]
puts "eco: $antenna_count antenna violations"

write_db  $build_dir/${eco_name}.odb
write_def $build_dir/${eco_name}.def

# ==============================================================
# Extracted timing
# ==============================================================

extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/${eco_name}.spef
set spef_files [dict create SS_aged $build_dir/${eco_name}.spef FF $build_dir/${eco_name}.spef FF_aged $build_dir/${eco_name}.spef]
read_mode_parasitics $spef_files
read_mode_constraints
read_mode_parasitics $spef_files
report_clock_arrivals eco
report_stage_figures eco
report_mode_slacks eco
report_path_classes eco $build_dir/${eco_name}_classes.rpt SS_aged
report_buffer_causes eco
report_hold_endpoints eco $eco_hold_margin
report_checks -path_delay max -group_path_count 20 > $build_dir/${eco_name}_setup.rpt
report_checks -path_delay min -group_path_count 20 > $build_dir/${eco_name}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/${eco_name}_limits.rpt
