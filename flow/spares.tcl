# ==============================================================
# spares.tcl    spare cells for metal-only changes
# ==============================================================

# Spare groups stand on a staggered grid over the logic band. Each group
# holds the kinds of $spare_group, with every input on one of the group's
# two tie cells and every output open. Spare registers are scan registers
# on a free-running clock and join the chains when they are stitched. A
# group's registers take in turn the clocks of the registers within reach,
# so that groups beside the small cfg_clk domain get one of each.

proc spare_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $::spare_prefix* [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return $names
}

proc spare_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $::spare_prefix* [$inst getName]] && [[$inst getMaster] findMTerm SI] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

# Spare gates are kept from repair at once. The registers are left free
# until the tree is built and the chains restitched, since both rewire
# their clock and shift pins.
proc spare_keep {kinds} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $::spare_prefix* [$inst getName]]} {
            continue
        }
        set flop [expr {[[$inst getMaster] findMTerm SI] ne "NULL"}]
        if {$kinds eq "all" || ($kinds eq "gates" && !$flop)} {
            $inst setDoNotTouch 1
            incr count
        } elseif {$kinds eq "free_flops" && $flop} {
            $inst setDoNotTouch 0
        }
    }
    return $count
}

# Free-running register clocks: the clock port's net and the nets that the
# divider's gates drive
proc spare_clock_roots {} {
    set block [ord::get_db_block]
    set roots [list [[$block findBTerm $::clock_port] getNet]]
    foreach name $::spare_clock_gates {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "spares: no clock gate $name"
        }
        lappend roots [[$inst findITerm GCLK] getNet]
    }
    return $roots
}

proc place_spares {} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    # Registers on a free-running clock, by place
    set roots [spare_clock_roots]
    set clocked {}
    foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$inst findITerm SI] eq "NULL"} {
            continue
        }
        if {[lsearch -exact $roots [$clock_pin getNet]] >= 0} {
            lassign [$inst getLocation] x y
            lappend clocked [list $x $y [$clock_pin getNet]]
        }
    }
    if {[llength $clocked] == 0} {
        error "spares: no register on a free-running clock"
    }
    set enable_net [[$block findBTerm $::scan_enable_port] getNet]
    set reach [expr {round($::spare_clock_reach * $dbu)}]

    # Keep-outs: macros with their halos, and placement blockages
    set halo_x [expr {round([lindex $::macro_halo 0] * $dbu)}]
    set halo_y [expr {round([lindex $::macro_halo 1] * $dbu)}]
    set keepouts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                                   [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # Group footprint, two rows high
    set site_height 0
    set group_width 0
    set masters {}
    foreach {kind master_name count} $::spare_group {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        lappend masters $kind $master $count
        set site_height [$master getHeight]
        incr group_width [expr {[$master getWidth] * $count}]
    }
    set footprint_x [expr {$group_width / 2 + round(2.0 * $dbu)}]
    set footprint_y [expr {2 * $site_height}]

    # Rows as boxes
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set pitch_x [expr {round([lindex $::spare_pitch 0] * $dbu)}]
    set pitch_y [expr {round([lindex $::spare_pitch 1] * $dbu)}]
    set core [$block getCoreArea]
    set groups 0
    set cells 0
    set record [open $::build_dir/spares.txt w]
    puts $record "# Written by flow/spares.tcl: spare cells with their masters, places (um) and clocks"
    for {set j 0} {[$core yMin] + ($j + 0.5) * $pitch_y < [$core yMax]} {incr j} {
        set y [expr {round([$core yMin] + ($j + 0.5) * $pitch_y)}]
        set offset [expr {($j % 2) * $pitch_x / 2}]
        for {set i 0} {[$core xMin] + $offset + ($i + 0.5) * $pitch_x < [$core xMax]} {incr i} {
            set x [expr {round([$core xMin] + $offset + ($i + 0.5) * $pitch_x)}]
            set x1 [expr {$x + $footprint_x}]
            set y1 [expr {$y + $footprint_y}]

            # The footprint lies on rows and clear of every keep-out
            set on_rows 0
            foreach box $rows {
                lassign $box rx0 ry0 rx1 ry1
                if {$x >= $rx0 && $x1 <= $rx1 && $y >= $ry0 && $y < $ry1} {
                    set on_rows 1
                    break
                }
            }
            if {!$on_rows || $y1 > [$core yMax]} {
                continue
            }
            set clear 1
            foreach box $keepouts {
                lassign $box kx0 ky0 kx1 ky1
                if {$x < $kx1 && $x1 > $kx0 && $y < $ky1 && $y1 > $ky0} {
                    set clear 0
                    break
                }
            }
            if {!$clear} {
                continue
            }

            # Clocks with registers in reach, the most common first. The
            # group's registers take them in turn.
            set counts {}
            foreach entry $clocked {
                lassign $entry rx ry net
                if {abs($rx - $x) + abs($ry - $y) <= $reach} {
                    dict incr counts $net
                }
            }
            if {[dict size $counts] == 0} {
                set nearest ""
                set best 0
                foreach entry $clocked {
                    lassign $entry rx ry net
                    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
                    if {$nearest eq "" || $distance < $best} {
                        set nearest $net
                        set best $distance
                    }
                }
                dict set counts $nearest 1
            }
            set domains [lmap {net count} [lsort -integer -decreasing -stride 2 -index 1 $counts] {set net}]

            # Ties
            set prefix "$::spare_prefix${groups}_"
            set tie_nets {}
            foreach {level master_name} [list lo $::spare_tie_lo hi $::spare_tie_hi] {
                set tie [odb::dbInst_create $block [$db findMaster $master_name] "${prefix}tie_$level"]
                set net [odb::dbNet_create $block "${prefix}$level"]
                foreach iterm [$tie getITerms] {
                    if {[$iterm isOutputSignal]} {
                        $iterm connect $net
                    }
                }
                dict set tie_nets $level [list $tie $net]
            }

            # The group's cells, side by side on two rows
            set place_x $x
            set place_y $y
            set placed [list [lindex [dict get $tie_nets lo] 0] [lindex [dict get $tie_nets hi] 0]]
            foreach {kind master count} $masters {
                for {set k 0} {$k < $count} {incr k} {
                    set inst [odb::dbInst_create $block $master "${prefix}${kind}_$k"]
                    set level [dict get $::spare_tie_level $kind]
                    set tie_net [lindex [dict get $tie_nets $level] 1]
                    foreach iterm [$inst getITerms] {
                        if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} {
                            continue
                        }
                        set pin [[$iterm getMTerm] getName]
                        if {$pin eq "CLK"} {
                            $iterm connect [lindex $domains [expr {$k % [llength $domains]}]]
                        } elseif {$pin eq "SE"} {
                            $iterm connect $enable_net
                        } elseif {$pin ne "SI"} {
                            $iterm connect $tie_net
                        }
                    }
                    lappend placed $inst
                }
            }
            foreach inst $placed {
                if {$place_x + [[$inst getMaster] getWidth] > $x1} {
                    set place_x $x
                    set place_y [expr {$place_y + $site_height}]
                }
                $inst setLocation $place_x $place_y
                $inst setPlacementStatus PLACED
                set clock [$inst findITerm CLK]
                puts $record [format "%-28s %-24s %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] \
                    [expr {double($place_x) / $dbu}] [expr {double($place_y) / $dbu}] \
                    [expr {$clock eq "NULL" ? "-" : [[$clock getNet] getName]}]]
                set place_x [expr {$place_x + [[$inst getMaster] getWidth]}]
                incr cells
            }
            incr groups
        }
    }
    close $record
    spare_keep gates
    puts [format "spares: %d groups of %d cells on a %.1f x %.1f um grid, %d cells" $groups \
        [expr {[llength $placed]}] [lindex $::spare_pitch 0] [lindex $::spare_pitch 1] $cells]
}

proc spare_master_of_kind {kind} {
    foreach {name master count} $::spare_group {
        if {$name eq $kind} {
            return $master
        }
    }
    error "spares: no kind $kind"
}

proc output_pin {master_name pin} {
    set mterm [[[ord::get_db] findMaster $master_name] findMTerm $pin]
    if {$mterm eq "NULL"} {
        error "spares: $master_name has no pin $pin"
    }
    return [expr {[$mterm getIoType] eq "OUTPUT"}]
}
