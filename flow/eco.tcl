# ==============================================================
# eco.tcl    one repair round on the routed block
# ==============================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
read_stage $build_dir/5_route.odb all

set_dont_use [dont_use_list]
set_max_transition $max_slew_data [current_design]
set_max_transition $max_slew_clock -clock_path [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# ==============================================================
# Parasitics of the sign-off run
# ==============================================================

# The round starts from what sign-off extracted, one file a corner
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : "build/signoff/$design_name/parasitics"}]
foreach corner {SS_aged FF FF_aged} {
    read_spef -corner $corner $spef_dir/$corner.spef
}

# ==============================================================
# Edits
# ==============================================================

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
    source $::env(ECO_EDITS)
} else {
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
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

# Nets whose pins changed or moved lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets routed again"

global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -output_drc           $build_dir/6_eco_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer

filler_placement $fill_cells
global_connect
check_placement

write_db  $build_dir/6_eco.odb
write_def $build_dir/6_eco.def
