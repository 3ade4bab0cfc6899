# ==============================================================
# check_clock_tree.tcl    clock layers and transition at one corner
# ==============================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file     $::env(CHECK_DEF)
set corner       $::env(CHECK_CORNER)
set mode         $::env(CHECK_MODE)
set libs         $::env(CHECK_LIBS)
set spef_file    [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set own_spef     [expr {[info exists ::env(CHECK_OWN_SPEF)] ? $::env(CHECK_OWN_SPEF) : ""}]
set check_layers [expr {[info exists ::env(CHECK_LAYERS)] ? $::env(CHECK_LAYERS) : 1}]
set sdc_file     constraints/wae_$mode.sdc

set trunk_layers {M6 M7}
set clock_limit  70.0
set data_limit   100.0

# A trunk reaches each cell pin (M1) or the clock port (M5) through a via
# stack, and the router may add a jog of a few tracks on M2 to M5 to reach
# an access point. Shapes below M6 within this distance of a pin of their
# own net count as that access; anything farther is routing.
set access_um    1.5

set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "clock_tree: FAIL $message"
}

proc note {message} {
    puts "clock_tree: $message"
}

foreach file [list $def_file $sdc_file {*}$libs] {
    if {![file readable $file]} {
        puts "clock_tree: FAIL cannot read $file"
        exit 1
    }
}
if {[llength $libs] == 0} {
    puts "clock_tree: FAIL no Liberty files for corner $corner"
    exit 1
}

# ==============================================================
# Layout and constraints
# ==============================================================

foreach lib $libs {
    read_liberty $lib
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_256x32} {
    read_lef $platform_dir/lef/$master.lef
}
read_def $def_file

set block [ord::get_db_block]
set tech  [$block getTech]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ==============================================================
# Clock network
# ==============================================================

# The network is traced from each clock's source port through every cell
# that is not a register or a macro, so clock gates and muxes pass it on.
proc is_sink {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        return 1
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    return [expr {$pin ne "NULL" && [get_property $pin is_register_clock]}]
}

set clock_nets {}
set leaf_nets  {}
set sources    {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port]} {
            lappend sources [get_full_name $source]
        }
    }
}
set sources [lsort -unique $sources]
if {[llength $sources] == 0} {
    fail "no clock starts at a port in mode $mode"
}

set front {}
foreach name $sources {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "clock port $name is not in the layout"
        continue
    }
    lappend front [$bterm getNet]
}

set sink_count 0
set gate_count 0
set feeds_tree {}
while {[llength $front] > 0} {
    set next {}
    foreach net $front {
        set name [$net getName]
        if {[dict exists $clock_nets $name]} {
            continue
        }
        dict set clock_nets $name $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_sink $iterm]} {
                dict set leaf_nets $name 1
                incr sink_count
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[string match ICG* $master_name]} {
                dict set leaf_nets $name 1
                incr gate_count
            }
            if {[string match BUF* $master_name] || [string match *INV* $master_name]} {
                dict set feeds_tree $name 1
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set front $next
}
# A net that drives a buffer or inverter of the tree is above the leaf
# level, whatever sinks it also reaches
dict for {name flag} $feeds_tree {
    dict unset leaf_nets $name
}
note [format "%d clock nets, %d of them at the leaf level, %d register and macro clock pins, %d clock gates" \
    [dict size $clock_nets] [dict size $leaf_nets] $sink_count $gate_count]
if {$sink_count == 0} {
    fail "the clock network reaches no register"
}

# ==============================================================
# Trunk layers
# ==============================================================

proc routing_level {name} {
    return [[$::tech findLayer $name] getRoutingLevel]
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# Distance in dbu from a point to the nearest pin of its net
proc point_distance {x y terminals} {
    set best ""
    foreach terminal $terminals {
        lassign $terminal x0 y0 x1 y1
        set dx [expr {max(0, $x0 - $x, $x - $x1)}]
        set dy [expr {max(0, $y0 - $y, $y - $y1)}]
        set distance [expr {max($dx, $dy)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# Largest distance in um from any point of a shape's centre line to the
# nearest pin, so that a short hop between two pins counts for both
proc pin_distance {box terminals} {
    set x0 [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[$box getDX] >= [$box getDY]} {
        set start [$box xMin]
        set end   [$box xMax]
    } else {
        set start [$box yMin]
        set end   [$box yMax]
    }
    set length [expr {$end - $start}]
    if {$length > 4 * $::access_um * $::dbu} {
        return [um $length]
    }
    set steps [expr {max(1, int(ceil($length / (0.05 * $::dbu))))}]
    set worst 0
    for {set i 0} {$i <= $steps} {incr i} {
        set along [expr {$start + $length * $i / double($steps)}]
        if {[$box getDX] >= [$box getDY]} {
            set distance [point_distance $along $y0 $terminals]
        } else {
            set distance [point_distance $x0 $along $terminals]
        }
        set worst [expr {max($worst, $distance)}]
    }
    return [um $worst]
}

if {$check_layers} {
    set low_level  [routing_level [lindex $trunk_layers 0]]
    set high_level [routing_level [lindex $trunk_layers end]]
    set lengths    {}
    set trunk_nets 0
    set unrouted   {}
    set strays     0
    set path       [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set paths      [odb::dbWirePathItr]

    dict for {name net} $clock_nets {
        if {[dict exists $leaf_nets $name]} {
            continue
        }
        incr trunk_nets
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            lappend unrouted $name
            continue
        }

        set terminals {}
        foreach iterm [$net getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                set box [$iterm getBBox]
                lappend terminals [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend terminals [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }

        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set layer [$via getBottomLayer]
                    set length 0
                } else {
                    set layer [$shape getTechLayer]
                    set length [expr {max([$shape getDX], [$shape getDY])}]
                }
                set level [$layer getRoutingLevel]
                dict incr lengths [$layer getName] $length
                if {$level >= $low_level && $level <= $high_level} {
                    continue
                }
                set distance [pin_distance $shape $terminals]
                if {$level > $high_level || $distance > $access_um} {
                    incr strays
                    if {$strays <= 20} {
                        fail [format "clock net %s has %s on %s at (%.2f, %.2f) um, %.2f um from its nearest pin" \
                            $name [expr {[$shape isVia] ? "a via" : "wire"}] [$layer getName] \
                            [um [$shape xMin]] [um [$shape yMin]] $distance]
                    }
                }
            }
        }
    }

    if {$strays > 20} {
        fail "$strays shapes of clock nets above the leaf level lie off $trunk_layers and away from pins"
    }
    if {[llength $unrouted] > 0} {
        fail [format "%d of %d clock nets above the leaf level have no wires (%s)" \
            [llength $unrouted] $trunk_nets [join [lrange $unrouted 0 4] ", "]]
    }
    if {$trunk_nets == 0} {
        fail "no clock net above the leaf level"
    }
    set summary {}
    foreach layer [lsort [dict keys $lengths]] {
        lappend summary [format "%s %.1f um" $layer [um [dict get $lengths $layer]]]
    }
    note [format "%d clock nets above the leaf level: %s" $trunk_nets [join $summary ", "]]
}

# ==============================================================
# Parasitics
# ==============================================================

source $platform_dir/setRC.tcl
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# A SPEF older than the layout belongs to another layout. The extractor's
# results reach the timer only through a SPEF, so its own is written and
# read back, and later sessions on the same layout read it again. It takes
# its name only once the timer has read it whole.
proc current_spef {file} {
    return [expr {$file ne "" && [file exists $file] && [file mtime $file] >= [file mtime $::def_file]}]
}

if {[current_spef $spef_file]} {
    read_spef $spef_file
    note "parasitics from $spef_file"
} elseif {[current_spef $own_spef]} {
    read_spef $own_spef
    note "parasitics from $own_spef, extracted from the routed layout"
} elseif {$routed && $own_spef ne ""} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    file mkdir [file dirname $own_spef]
    write_spef $own_spef.partial
    read_spef $own_spef.partial
    file rename -force $own_spef.partial $own_spef
    note "parasitics extracted from the routed layout with the kit's rules into $own_spef"
} else {
    set_wire_rc -clock -layers $trunk_layers
    estimate_parasitics -placement
    note "parasitics estimated from placement, clock wires on [join $trunk_layers { and }]"
}

# ==============================================================
# Transition
# ==============================================================

# Slews in ps, whatever time unit the first Liberty file set. Names are
# compared without the escapes that the DEF and the timer add.
set scale [expr {[sta::unit_scale time] / 1e-12}]

set clock_pins {}
dict for {name net} $clock_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            dict set clock_pins [string map {\\ ""} $key] 1
        }
    }
    foreach bterm [$net getBTerms] {
        dict set clock_pins [string map {\\ ""} [$bterm getName]] 1
    }
}

foreach kind {clock data} {
    set count($kind) 0
    set worst($kind) 0.0
    set where($kind) ""
    set over($kind)  {}
}
set unmeasured {}

foreach pin [concat [get_pins *] [get_ports *]] {
    set name [get_full_name $pin]
    set key [string map {\\ ""} $name]
    if {[dict exists $clock_pins $key]} {
        set kind clock
        set limit $clock_limit
        dict set clock_pins $key 2
    } else {
        set kind data
        set limit $data_limit
    }
    set slew [expr {[get_property $pin slew_max] * $scale}]
    if {$kind eq "clock" && $slew <= 0.0} {
        lappend unmeasured $name
        continue
    }
    incr count($kind)
    if {$slew > $worst($kind)} {
        set worst($kind) $slew
        set where($kind) $name
    }
    if {$slew > $limit} {
        lappend over($kind) [list $slew $name]
    }
}

# Every pin that the trace found must have been read
dict for {key state} $clock_pins {
    if {$state != 2} {
        lappend unmeasured $key
    }
}
if {[llength $unmeasured] > 0} {
    fail [format "%d clock-tree pins have no slew in %s at %s (%s)" [llength $unmeasured] $mode $corner \
        [join [lrange $unmeasured 0 4] ", "]]
}

foreach kind {clock data} limit [list $clock_limit $data_limit] {
    set sorted [lsort -real -decreasing -index 0 $over($kind)]
    note [format "%s %s: %d %s pins, worst %.1f ps at %s, limit %.0f ps, %d over" $corner $mode \
        $count($kind) $kind $worst($kind) $where($kind) $limit [llength $sorted]]
    foreach entry [lrange $sorted 0 9] {
        lassign $entry slew name
        fail [format "%s %s: %s pin %s has %.1f ps of transition, limit %.0f ps" $corner $mode $kind $name $slew $limit]
    }
    if {$count($kind) == 0} {
        fail "no $kind pin was measured"
    }
}

# ==============================================================
# Verdict
# ==============================================================

if {[llength $failures] > 0} {
    puts "clock_tree: $corner $mode FAILED with [llength $failures] findings"
    exit 1
}
puts "clock_tree: $corner $mode PASS"
