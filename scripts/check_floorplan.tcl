# ==============================================================
# check_floorplan.tcl    floorplan and scan targets of a layout
# ==============================================================

source flow/settings.tcl
source flow/scan.tcl

set stage    $::env(CHECK_STAGE)
set def_file $::env(CHECK_DEF)

read_lef $tech_lef
foreach vt $vt_list {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $def_file

set block [ord::get_db_block]
set tech  [$block getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures {}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc dbu_value {value} {
    return [expr {round($value * $::dbu)}]
}

proc fail {message} {
    lappend ::failures $message
    puts "check: FAIL $message"
}

proc note {message} {
    puts "check: $message"
}

proc port_names {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# ==============================================================
# Utilization
# ==============================================================

set area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
        continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$area / $core_area}]
note [format "%s utilization %.1f%% (cells, taps and macros over a core of %.1f x %.1f um)" \
    $stage [expr {100 * $utilization}] [um [$core dx]] [um [$core dy]]]
# Once the outline is frozen the core keeps its size, and utilization
# follows the netlist
if {[llength $core_size] == 2} {
    lassign $core_size frozen_width frozen_height
    if {abs([um [$core dx]] - $frozen_width) > 0.001 || abs([um [$core dy]] - $frozen_height) > 0.001} {
        fail [format "core %.3f x %.3f um, frozen outline %.3f x %.3f um" \
            [um [$core dx]] [um [$core dy]] $frozen_width $frozen_height]
    }
} elseif {$stage eq "floorplan" && abs($utilization - $core_utilization) > 0.01} {
    fail [format "utilization %.1f%% at the floorplan, target %.0f%%" \
        [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - $core_aspect) > 0.05} {
    fail [format "core aspect %.2f, target %.1f" $aspect $core_aspect]
}

# ==============================================================
# Macro row
# ==============================================================

set expected {}
foreach group $macro_row {
    lassign $group master_name arrangement
    set members {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend members [$inst getName]
        }
    }
    set index 0
    foreach name [lsort -dictionary $members] {
        set orientation R180
        if {$arrangement eq "pairs" && $index % 2 == 1} {
            set orientation MX
        }
        lappend expected [list $master_name $name $orientation]
        incr index
    }
}

set placed {}
foreach inst $macros {
    lappend placed [list [[$inst getBBox] xMin] $inst]
}
set placed [lsort -integer -index 0 $placed]
if {[llength $placed] != [llength $expected]} {
    fail "[llength $placed] macros, the row names [llength $expected]"
}

set pin_grid [$block findTrackGrid [$tech findLayer $macro_pin_layer]]
lassign [$pin_grid getGridPatternY 0] track_origin track_count track_step
set halo_x [dbu_value [lindex $macro_halo 0]]
set halo_y [dbu_value [lindex $macro_halo 1]]
set channel [dbu_value $channel_width]
set previous_east ""
set previous_orientation ""
foreach entry $placed want $expected {
    set inst [lindex $entry 1]
    lassign $want master_name name orientation
    set box [$inst getBBox]
    if {[$inst getName] ne $name} {
        fail "macro [$inst getName] stands where the row wants $name"
    }
    if {[$inst getOrient] ne $orientation} {
        fail "macro [$inst getName] is [$inst getOrient], the row wants $orientation"
    }
    if {[$core yMax] - [$box yMax] >= [dbu_value 0.048] || [$box yMax] > [$core yMax]} {
        fail [format "macro %s top at %.3f um, core top at %.3f um" [$inst getName] \
            [um [$box yMax]] [um [$core yMax]]]
    }
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    if {($pin_y - $track_origin) % $track_step != 0} {
        fail "clock pin of macro [$inst getName] is off the $macro_pin_layer tracks"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
        fail "macro [$inst getName] is not inside the core"
    }
    if {$previous_east ne "" && $previous_orientation eq "R180"
        && [$box xMin] - $previous_east < $channel - 1} {
        fail [format "channel east of the macro before %s is %.2f um" [$inst getName] \
            [um [expr {[$box xMin] - $previous_east}]]]
    }
    if {$previous_east ne "" && [$box xMin] < $previous_east} {
        fail "macro [$inst getName] overlaps its west neighbour"
    }
    if {$previous_east ne "" && [$box xMin] > $previous_east && [$box xMin] - $previous_east < [dbu_value 0.1]} {
        fail [format "macro %s stands %.3f um from its west neighbour, closer than their obstructions allow" \
            [$inst getName] [um [expr {[$box xMin] - $previous_east}]]]
    }
    set previous_east [$box xMax]
    set previous_orientation [$inst getOrient]
}
if {$previous_orientation eq "R180" && [$core xMax] - $previous_east < $channel - 1} {
    fail "the last macro has no channel to the east edge"
}
note [format "%d macros in the row, west to east: %s" [llength $placed] [join [lmap entry $placed {
    set inst [lindex $entry 1]
    format "%s %s" [[$inst getMaster] getName] [$inst getOrient]
}] ", "]]

# ==============================================================
# Halos
# ==============================================================

set intruders 0
foreach inst $cells {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x
            && [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
            incr intruders
            if {$intruders <= 5} {
                fail "cell [$inst getName] lies in the halo of [$macro getName]"
            }
        }
    }
}
if {$intruders > 5} {
    fail "$intruders cells in all lie in macro halos"
}
note [format "halos of %.2f x %.2f um: %d cells inside" [lindex $macro_halo 0] [lindex $macro_halo 1] $intruders]

# ==============================================================
# Pins
# ==============================================================

proc pin_shape {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return {}
}

proc pin_edge {shape} {
    lassign $shape layer x0 y0 x1 y1
    set die $::die
    if {$x0 <= [$die xMin]} { return west }
    if {$x1 >= [$die xMax]} { return east }
    if {$y0 <= [$die yMin]} { return south }
    if {$y1 >= [$die yMax]} { return north }
    return inside
}

# Interfaces on one edge: each on its side and layer, in bit order, and
# the interfaces in the order given.
proc check_edge {edge patterns layer axis direction} {
    set last ""
    set count 0
    foreach pattern $patterns {
        set ports [port_names $pattern]
        if {[llength $ports] == 0} {
            fail "no port matches $pattern"
        }
        foreach port $ports {
            set shape [pin_shape $port]
            if {[llength $shape] == 0} {
                fail "port $port has no pin"
                continue
            }
            set side [pin_edge $shape]
            if {$side ne $edge} {
                fail "port $port is on the $side edge, not the $edge edge"
            }
            if {[lindex $shape 0] ne $layer} {
                fail "port $port is on [lindex $shape 0], not $layer"
            }
            set position [expr {$axis eq "x" ? [lindex $shape 1] : [lindex $shape 2]}]
            if {$last ne "" && ($position - $last) * $direction <= 0} {
                fail "port $port is out of bit or interface order on the $edge edge"
            }
            set last $position
            incr count
            dict incr ::pins_checked $port
        }
    }
    return $count
}

set pins_checked {}
set west_count  [check_edge west $pins_west $side_pin_layer y -1]
set east_count  [check_edge east $pins_east $side_pin_layer y -1]
set south_count [check_edge south [lreverse $pins_south_west] $south_pin_layer x -1]
incr south_count [check_edge south $pins_south_east $south_pin_layer x 1]

set clock_shape [pin_shape $clock_port]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
if {[pin_edge $clock_shape] ne "south" || abs(([lindex $clock_shape 1] + [lindex $clock_shape 3]) / 2 - $centre) > [dbu_value 1.0]} {
    fail "clock port $clock_port is not at the centre of the south edge"
}
dict incr pins_checked $clock_port

# West and east pins lie below the macro row
set west_macro [lindex $placed 0 1]
set east_macro [lindex $placed end 1]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set shape [pin_shape $name]
    set side [pin_edge $shape]
    if {$side eq "north"} {
        fail "port $name is on the north edge"
    }
    if {![dict exists $pins_checked $name]} {
        fail "port $name belongs to no interface of the pin plan"
    }
    if {($side eq "west" && [lindex $shape 4] > [[$west_macro getBBox] yMin])
        || ($side eq "east" && [lindex $shape 4] > [[$east_macro getBBox] yMin])} {
        fail "port $name lies beside the macro row"
    }
}
note "pins: $west_count west ($side_pin_layer), $east_count east ($side_pin_layer),\
$south_count and $clock_port south ($south_pin_layer), none north"

# ==============================================================
# Routing layers
# ==============================================================

proc layer_number {name} {
    return [[$::tech findLayer $name] getRoutingLevel]
}
set top_level [layer_number $top_signal_layer]
foreach range [list $signal_layers $clock_trunk_layers] {
    lassign [split $range -] low high
    if {[layer_number $high] > $top_level} {
        fail "the flow's layer range $range reaches above $top_signal_layer"
    }
}

# Supply wires on M6 and M7 are only the pads of stacked vias
set strap_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            set length [expr {max([$box getDX], [$box getDY])}]
            if {$length <= [dbu_value 1.0]} {
                continue
            }
            if {$layer in {M6 M7}} {
                fail [format "supply strap of %.1f um on %s (%s)" [um $length] $layer [$net getName]]
                break
            }
            dict set strap_layers $layer 1
        }
    }
}
foreach layer {M8 M9} {
    if {$stage ne "floorplan" && ![dict exists $strap_layers $layer]} {
        fail "no supply straps on $layer"
    }
}

# Signal wires, once routed, keep to the signal layers
set routed_layers {}
set def [open $def_file]
set in_nets 0
while {[gets $def line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        set in_nets 0
    } elseif {$in_nets && [regexp {(?:ROUTED|NEW)\s+(\S+)} $line -> layer]} {
        dict set routed_layers $layer 1
    }
}
close $def
foreach layer [dict keys $routed_layers] {
    if {[$tech findLayer $layer] ne "NULL" && [[$tech findLayer $layer] getRoutingLevel] > $top_level} {
        fail "signal wires on $layer"
    }
}
foreach bterm [$block getBTerms] {
    set layer [lindex [pin_shape [$bterm getName]] 0]
    if {[$bterm getSigType] ni {POWER GROUND} && $layer ne "" && [layer_number $layer] > $top_level} {
        fail "port [$bterm getName] is on $layer"
    }
}
note "layers: signals up to $top_signal_layer, supply straps on [join [lsort [dict keys $strap_layers]] {, }]"

# ==============================================================
# Scan chains
# ==============================================================

if {$stage eq "place"} {
    set scan_flops {}
    set plain_flops 0
    foreach inst $cells {
        set master [$inst getMaster]
        if {[$master findMTerm SI] ne "NULL"} {
            dict set scan_flops [$inst getName] 0
        } elseif {[string match DFF* [$master getName]]} {
            incr plain_flops
        }
    }
    if {$plain_flops > 0} {
        fail "$plain_flops registers are not scan registers"
    }

    set lengths {}
    set k 0
    foreach chain [scan_trace_chains] {
        lassign $chain length inversions flops problem
        if {$problem ne ""} {
            fail "chain $k $problem"
        }
        foreach name $flops {
            dict set scan_flops $name 1
        }
        lappend lengths $length
        incr k
    }
    set missed 0
    dict for {name seen} $scan_flops {
        if {!$seen} {
            incr missed
        }
    }
    if {$missed > 0} {
        fail "$missed scan registers are on no chain"
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    if {[llength $lengths] != $scan_chains} {
        fail "[llength $lengths] chains, the settings give $scan_chains"
    }
    if {$longest - $shortest > 1} {
        fail "chains of $shortest to $longest registers differ by more than one"
    }
    note "scan: [dict size $scan_flops] registers in [llength $lengths] chains of $shortest to $longest"

    # Every scan enable is driven from scan_en through buffers alone. The
    # repair builds the tree by load over the die's long wires, up to 18
    # levels deep, so the walk up stops only at 64.
    set enable_net [[$block findBTerm $scan_enable_port] getNet]
    set wrong 0
    set widest 0
    set deepest 0
    set tree_nets {}
    foreach inst $cells {
        set se [$inst findITerm SE]
        if {$se eq "NULL" || [[$inst getMaster] findMTerm SI] eq "NULL"} {
            continue
        }
        set net [$se getNet]
        set inversions 0
        for {set hop 0} {$hop < 64 && $net ne "NULL" && $net ne $enable_net} {incr hop} {
            dict set tree_nets [$net getName] $net
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                set net "NULL"
                break
            }
            set kind [repeater_kind [[[$driver getInst] getMaster] getName]]
            if {$kind eq ""} {
                set net "NULL"
                break
            }
            if {$kind eq "inverter"} {
                incr inversions
            }
            set net [[[$driver getInst] getFirstInput] getNet]
        }
        if {$net ne $enable_net || $inversions % 2} {
            incr wrong
        }
        set deepest [expr {max($deepest, $hop)}]
    }
    dict set tree_nets [$enable_net getName] $enable_net
    dict for {name net} $tree_nets {
        set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
    }
    if {$wrong > 0} {
        fail "$wrong scan enables are not driven from $scan_enable_port through buffers"
    }
    if {$widest > $max_fanout} {
        fail "a net of the $scan_enable_port tree drives $widest pins, more than $max_fanout"
    }
    note "scan: $scan_enable_port reaches every scan enable through [dict size $tree_nets] nets of at most $widest loads, $deepest levels deep"
}

# ==============================================================
# Result
# ==============================================================

if {[llength $failures] > 0} {
    puts "check: $stage FAILED, [llength $failures] findings"
    exit 1
}
puts "check: $stage passed"
