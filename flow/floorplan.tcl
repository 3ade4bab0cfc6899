# ==============================================================
# floorplan.tcl    outline, macro row, pins and scan flops
# ==============================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/scan.tcl

read_libraries
read_verilog $netlist_file
link_design $design_name
read_sdc $sdc_file
set_thread_count $thread_count
set_dont_use [dont_use_list]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# ==============================================================
# Outline from the measured area
# ==============================================================

# Flops count at the area of their scan twins, which replace them below
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set tap        [$db findMaster $tap_master]
set tap_area   [expr {[um [$tap getWidth]] * [um [$tap getHeight]]}]

# Taps come one every tap distance along each row, with one at each end
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
    set core_width  [expr {sqrt($core_area * $core_aspect)}]
    set core_height [expr {$core_width / $core_aspect}]
    set tap_count   [expr {$core_height / $row_height * ($core_width / $tap_distance + 2)}]
    set core_area   [expr {($cell_area + $macro_area + $tap_count * $tap_area) / $core_utilization}]
}
if {[llength $core_size] == 2} {
    lassign $core_size core_width core_height
}
set core_width  [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]
set die_urx  [expr {$core_urx + $core_margin}]
set die_ury  [expr {$core_ury + $core_margin}]

initialize_floorplan \
    -die_area  [list 0 0 $die_urx $die_ury] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury] \
    -site      $site_name
source $platform_dir/openRoad/make_tracks.tcl

set outline [open $build_dir/outline.txt w]
puts $outline [format "cell_area_um2    %.1f" $cell_area]
puts $outline [format "macro_area_um2   %.1f" $macro_area]
puts $outline [format "tap_area_um2     %.1f" [expr {$tap_count * $tap_area}]]
puts $outline [format "core_size        {%.3f %.3f}" $core_width $core_height]
puts $outline [format "die_size         {%.3f %.3f}" $die_urx $die_ury]
close $outline
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]

# ==============================================================
# Macro row
# ==============================================================

set track_grid [$block findTrackGrid [[$db getTech] findLayer $macro_pin_layer]]
lassign [$track_grid getGridPatternY 0] track_origin track_count track_step

# The row's clock pin sets the height: flipped, it must fall on a track
# of the pin layer with the macro's top at or below the core's top. A
# macro goes on the site grid, but one that backs onto its neighbour
# abuts it exactly, since their M4 obstructions may not stand closer
# than the M4 spacing.
proc place_in_row {inst x orientation {abut 0}} {
    global block track_origin track_step core_llx core_ury site_width
    set master [$inst getMaster]
    set height [$master getHeight]
    set clock_box [[lindex [[$master findMTerm clk] getMPins] 0] getBBox]
    set pin_center [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
    set offset [expr {$height - $pin_center}]
    set top [dbu $core_ury]
    set track [expr {($top - $height + $offset - $track_origin) / $track_step}]
    set y [expr {$track_origin + $track * $track_step - $offset}]
    if {$abut} {
        set x [dbu $x]
    } else {
        set sites [expr {ceil(($x - $core_llx) / $site_width - 1e-6)}]
        set x [dbu [expr {$core_llx + $sites * $site_width}]]
    }
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    return [um [expr {$x + [$master getWidth]}]]
}

proc row_members {master_name} {
    set names {}
    foreach cell [get_cells -hierarchical -filter "ref_name == $master_name" *] {
        lappend names [get_full_name $cell]
    }
    set insts {}
    foreach name [lsort -dictionary $names] {
        lappend insts [sta::sta_to_db_inst [get_cells $name]]
    }
    return $insts
}

# Each group faces its channels: a single macro faces east (R180), and in
# a pair the first faces east and the second west (MX), across one channel.
set x $core_llx
set channels {}
foreach group $macro_row {
    lassign $group master_name arrangement
    set members [row_members $master_name]
    if {[llength $members] == 0} {
        error "floorplan: no instance of $master_name"
    }
    if {$x > $core_llx} {
        set x [expr {$x + $group_gap}]
    }
    if {$arrangement eq "single"} {
        foreach inst $members {
            set east [place_in_row $inst $x R180]
            set x [expr {$east + $channel_width}]
            lappend channels [list $east $x [um [[$inst getBBox] yMin]]]
        }
    } else {
        if {[llength $members] % 2} {
            error "floorplan: $master_name has no partner for each macro"
        }
        set abut 0
        foreach {first second} $members {
            set east [place_in_row $first $x R180 $abut]
            set abut 1
            set x [expr {$east + $channel_width}]
            set x [place_in_row $second $x MX]
            set west [um [[$second getBBox] xMin]]
            set bottom [um [expr {min([[$first getBBox] yMin], [[$second getBBox] yMin])}]]
            lappend channels [list $east $west $bottom]
        }
    }
}
set row_end [expr {max($x, [lindex $channels end 1])}]
if {$row_end > $core_urx} {
    error [format "floorplan: macro row of %.1f um does not fit the core width %.1f um" \
        [expr {$row_end - $core_llx}] $core_width]
}

# The last channel runs on to the core's east edge
lset channels end 1 $core_urx

# Channels are kept free for the macro pins' wires, but for buffers that
# repair places there later.
foreach channel $channels {
    lassign $channel west east bottom
    create_blockage -region [list $west $bottom $east $core_ury] -soft
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "floorplan: %-32s %-5s at %8.3f %8.3f" [get_full_name [sta::db_inst_to_sta $inst]] \
            [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
    }
}

# ==============================================================
# Pins
# ==============================================================

# Ports of one interface, in bit order
proc interface_ports {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

proc on_track {value origin step} {
    return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# West and east edges: interfaces from north to south, spread evenly
# below the macro row.
proc place_side_pins {edge patterns top bottom} {
    global db block side_pin_layer interface_gap die_urx
    set grid [$block findTrackGrid [[$db getTech] findLayer $side_pin_layer]]
    lassign [$grid getGridPatternY 0] origin count step
    set origin [um $origin]
    set step [um $step]
    set groups {}
    set count 0
    foreach pattern $patterns {
        set ports [interface_ports $pattern]
        lappend groups $ports
        incr count [llength $ports]
    }
    set span [expr {$top - $bottom - ([llength $groups] - 1) * $interface_gap}]
    set pitch [expr {max(2, floor($span / ($count - 1) / $step)) * $step}]
    set x [expr {$edge eq "west" ? 0.0 : $die_urx}]
    set y $top
    foreach ports $groups {
        foreach port $ports {
            place_pin -pin_name $port -layer $side_pin_layer \
                -location [list $x [on_track $y $origin $step]] -force_to_die_boundary
            set y [expr {$y - $pitch}]
        }
        set y [expr {$y + $pitch - $interface_gap}]
    }
    puts [format "pins: %d on the %s edge at a pitch of %.3f um" $count $edge $pitch]
}

# South edge: x positions on the pin layer's tracks that stay clear of
# the supply straps on the same layer.
proc clear_of_straps {x} {
    global core_llx m5_strap_width m5_strap_spacing m5_strap_pitch m5_strap_offset
    set pair [expr {2 * $m5_strap_width + $m5_strap_spacing}]
    set first_edge [expr {$core_llx + $m5_strap_offset - $m5_strap_width / 2}]
    set phase [expr {fmod($x - $first_edge, $m5_strap_pitch)}]
    if {$phase < 0} {
        set phase [expr {$phase + $m5_strap_pitch}]
    }
    return [expr {$phase > $pair + 0.1 && $phase < $m5_strap_pitch - 0.1}]
}

proc place_south_pins {patterns start direction} {
    global db block south_pin_layer south_pin_pitch interface_gap
    set grid [$block findTrackGrid [[$db getTech] findLayer $south_pin_layer]]
    lassign [$grid getGridPatternX 0] origin count step
    set origin [um $origin]
    set step [um $step]
    set x $start
    set placed 0
    foreach pattern $patterns {
        foreach port [interface_ports $pattern] {
            while {![clear_of_straps [on_track $x $origin $step]]} {
                set x [expr {$x + $direction * $step}]
            }
            place_pin -pin_name $port -layer $south_pin_layer \
                -location [list [on_track $x $origin $step] 0.0] -force_to_die_boundary
            set x [expr {$x + $direction * $south_pin_pitch}]
            incr placed
        }
        set x [expr {$x + $direction * ($interface_gap - $south_pin_pitch)}]
    }
    puts [format "pins: %d on the south edge, from %.1f to %.1f um" $placed $start $x]
}

set west_top [um [[[lindex [row_members [lindex $macro_row 0 0]] 0] getBBox] yMin]]
set east_top [um [[[lindex [row_members [lindex $macro_row end 0]] end] getBBox] yMin]]
set west_top [expr {$west_top - [lindex $macro_halo 1] - $interface_gap}]
set east_top [expr {$east_top - [lindex $macro_halo 1] - $interface_gap}]
place_side_pins west $pins_west $west_top $corner_keepout
place_side_pins east $pins_east $east_top $corner_keepout

set centre [expr {$die_urx / 2}]
set m5_grid [$block findTrackGrid [[$db getTech] findLayer $south_pin_layer]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step
place_pin -pin_name $clock_port -layer $south_pin_layer \
    -location [list [on_track $centre [um $m5_origin] [um $m5_step]] 0.0] -force_to_die_boundary
place_south_pins [lreverse $pins_south_west] [expr {$centre - $interface_gap}] -1
place_south_pins $pins_south_east [expr {$centre + $interface_gap}] 1

# ==============================================================
# Routing layers, taps and scan flops
# ==============================================================

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
source $flow_dir/taps.tcl
scan_swap_flops

report_design_area
write_db  $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
