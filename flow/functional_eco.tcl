# ==============================================================
# functional_eco.tcl    functional ECO on the release's routed block
# ==============================================================

# The synthesized netlist of an ECO's patched RTL (ECO_SYNTH) is taken onto
# the routed database of the release (ECO_START_ODB): cells of the release
# keep their places and sizes, new cells take free sites, new registers
# join the scan chains and the changed nets are routed again. eco/eco.mk
# runs it for the ECO that make's variable ECO names.

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/scan.tcl

set start_odb    $::env(ECO_START_ODB)
set synth_file   $::env(ECO_SYNTH)
set target_file  $build_dir/eco_target.v
set chains_file  $build_dir/eco_chains.txt
read_stage $start_odb all

set_dont_use [dont_use_list]
set_max_transition $max_slew_data [current_design]
set_max_transition $max_slew_clock -clock_path [all_clocks]
set_max_fanout $max_fanout [current_design]
read_tree_constraints
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
extract_routed_parasitics $build_dir/eco_start.spef
report_corner_slacks eco_start

set block [ord::get_db_block]
set db    [ord::get_db]

# ==============================================================
# Release state
# ==============================================================

# Name, master and place of every cell, and the nets of each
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

# Input ports that reach the logic through one buffer
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [repeater_kind [[[[lindex $loads 0] getInst] getMaster] getName]] eq "buffer"} {
        dict set port_buffers [$bterm getName] [[lindex $loads 0] getInst]
    }
}

# Chains as they run, with the inverters in front of each SI pin
scan_write_chain_record $chains_file

# ==============================================================
# Netlist change
# ==============================================================

exec python3 $flow_dir/../scripts/eco_target.py $synth_file $chains_file $target_file >@ stdout

global_route -start_incremental

# The netlist step keeps every cell and wire that still serves, adds the
# gates of the changed logic and places them near their nets
source $::env(ECO_NETLIST_HOOK)

# New loads of an input port move behind the port's buffer, as the
# release's loads are
set moved_loads 0
dict for {port buffer} $port_buffers {
    set net [[$block findBTerm $port] getNet]
    set buffered [[$buffer getFirstOutput] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $buffer} {
            continue
        }
        $iterm disconnect
        $iterm connect $buffered
        incr moved_loads
    }
}
puts "eco: $moved_loads new loads of input ports moved behind their buffers"

# ==============================================================
# New registers on the chains
# ==============================================================

# Each new flop becomes its scan twin in place, and enters the chain in
# front of the nearest chained register.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set chained {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne "NULL" && [[$inst getMaster] findMTerm SI] ne "NULL"
        && [[$inst findITerm SI] getNet] ne "NULL"} {
        lappend chained $inst
    }
}
set stitched 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
        continue
    }
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable_net

    set nearest ""
    set distance 0
    foreach other $chained {
        lassign [$other getLocation] ox oy
        set d [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$nearest eq "" || $d < $distance} {
            set nearest $other
            set distance $d
        }
    }
    set successor_pin [$nearest findITerm SI]
    set link [$successor_pin getNet]
    [$flop findITerm SI] connect $link
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "eco_scan_link_$stitched"]
    }
    $successor_pin disconnect
    $successor_pin connect [$output getNet]
    puts "eco: $name enters the chain in front of [$nearest getName]"
    incr stitched
}
puts "eco: $stitched new registers stitched"
scan_write_record $build_dir/scan_chains.txt

# ==============================================================
# Placement and repair of the new cells
# ==============================================================

# Every cell of the release keeps its place and size: they are locked and
# left alone by repair while the new cells find free sites next to them.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        lappend locked $inst
    }
}
foreach inst $locked {
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
}
detailed_placement

# A new net can drive many cells of the release, so the new nets are
# buffered and timed before routing.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
report_corner_slacks eco_placed

foreach inst $locked {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
}

set moved 0
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend added $inst
        continue
    }
    if {[lindex [dict get $before $name] 1] ne [$inst getLocation]} {
        puts "eco: [$inst getName] moved"
        incr moved
    }
}
puts "eco: [llength $added] cells added, $moved cells of the release moved"

# Cells added, with their places, and cells removed, for the run record
set cell_record [open $build_dir/eco_cells.txt w]
puts $cell_record "# Written by flow/functional_eco.tcl: cells added with their masters and places (um), cells removed"
set dbu [$block getDbUnitsPerMicron]
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $cell_record [format "added   %-40s %-24s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
dict for {name state} $before {
    if {[$block findInst $name] eq "NULL" && ![string match FILLER* $name]} {
        puts $cell_record [format "removed %-40s %s" $name [lindex $state 0]]
    }
}
close $cell_record
if {$moved > 0} {
    error "eco: cells of the release moved"
}

# ==============================================================
# Routing of the changed nets
# ==============================================================

# Nets whose pins changed or moved lose their wires: those of new and
# changed cells, and the nets that a removed cell was on
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [$net getName]
        }
    }
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [dict get $nets_before $name] eq $nets} {
        continue
    }
    foreach net_name $nets {
        dict set touched $net_name [$block findNet $net_name]
    }
}
set removed 0
dict for {name nets} $nets_before {
    if {[$block findInst $name] ne "NULL" || [string match FILLER* $name]} {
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
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $removed cells removed, [dict size $touched] nets routed again"

file delete -force $build_dir/eco_congestion.rpt
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
set overflow [count_overflow $build_dir/eco_congestion.rpt]
puts "eco: $overflow gcell edges over capacity on the global routes"
if {$overflow > 0} {
    error "eco: $overflow gcell edges over capacity before detailed routing"
}

filler_placement $fill_cells
global_connect
check_placement

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -output_drc           $build_dir/eco_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer
puts "eco: [count_route_markers $build_dir/eco_drc.rpt] routing violations left"

set antenna_count [check_antennas -report_file $build_dir/eco_antenna.rpt]
puts "eco: $antenna_count antenna violations"

write_db  $build_dir/6_eco.odb
write_def $build_dir/6_eco.def

# ==============================================================
# Extracted timing
# ==============================================================

extract_routed_parasitics $build_dir/6_eco.spef
report_clock_arrivals eco
report_stage_figures eco
report_corner_slacks eco
report_checks -path_delay max -group_path_count 20 > $build_dir/6_eco_setup.rpt
report_checks -path_delay min -group_path_count 20 > $build_dir/6_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/6_eco_limits.rpt
