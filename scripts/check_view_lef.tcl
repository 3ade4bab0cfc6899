# ==============================================================
# check_view_lef.tcl    LEF abstract against die and floorplan
# ==============================================================

set lef_file  $::env(CHECK_LEF)
set def_file  $::env(CHECK_DEF)
set tech_lef  $::env(CHECK_TECH_LEF)
set bump_file $::env(CHECK_BUMPS)

foreach name [list $lef_file $def_file $tech_lef $bump_file] {
    if {![file exists $name]} {
        error "view_lef: $name is missing"
    }
}

set failures 0
proc miss {message} {
    puts "view_lef: $message"
    incr ::failures
}

# ==============================================================
# Die from the layout
# ==============================================================

set def [open $def_file]
set die {}
while {[gets $def line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
    }
    if {[regexp {^PINS (\d+)} $line -> def_pins]} {
        break
    }
}
close $def
if {$die eq "" || ![info exists def_pins]} {
    error "view_lef: no DIEAREA or PINS in $def_file"
}
set die_width  [expr {([lindex $die 2] - [lindex $die 0]) / double($def_units)}]
set die_height [expr {([lindex $die 3] - [lindex $die 1]) / double($def_units)}]

# ==============================================================
# Abstract
# ==============================================================

read_lef $tech_lef
read_lef $lef_file

set master [[ord::get_db] findMaster wae]
if {$master eq "NULL"} {
    error "view_lef: $lef_file holds no macro wae"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

set width  [um [$master getWidth]]
set height [um [$master getHeight]]
puts [format "view_lef: size %.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    miss "size differs from the die"
}

# ==============================================================
# Signal pins
# ==============================================================

# Edge and layer of each interface, south-edge test pins included
set pin_sides {
    mac_*           west  M4
    wan_*           east  M4
    cfg_*           south M5
    core_*          south M5
    scan_*          south M5
    test_mode       south M5
}

proc expected_side {name} {
    foreach {pattern edge layer} $::pin_sides {
        if {[string match $pattern $name]} {
            return [list $edge $layer]
        }
    }
    return {}
}

proc shape_edge {box} {
    set edges {}
    if {[$box xMin] == 0} { lappend edges west }
    if {[$box xMax] == [$::master getWidth]} { lappend edges east }
    if {[$box yMin] == 0} { lappend edges south }
    if {[$box yMax] == [$::master getHeight]} { lappend edges north }
    return $edges
}

set counts [dict create west 0 east 0 south 0]
set signal_pins 0
set supply_terms {}
foreach term [$master getMTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        dict set supply_terms $name $term
        continue
    }
    incr signal_pins
    set expected [expected_side $name]
    if {$expected eq ""} {
        miss "$name belongs to no interface"
        continue
    }
    lassign $expected edge layer
    set shapes 0
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            incr shapes
            set found_layer [[$box getTechLayer] getName]
            set found_edges [shape_edge $box]
            if {$found_layer ne $layer || $found_edges ne $edge} {
                miss "$name lies on $found_layer at edge '$found_edges', not $layer $edge"
            }
        }
    }
    if {$shapes == 0} {
        miss "$name has no shape"
    }
    dict incr counts $edge
}
puts [format "view_lef: %d signal pins, %d west on M4, %d east on M4, %d south on M5" \
    $signal_pins [dict get $counts west] [dict get $counts east] [dict get $counts south]]
if {$signal_pins + [dict size $supply_terms] != $def_pins} {
    miss "[expr {$signal_pins + [dict size $supply_terms]}] pins against $def_pins in the layout"
}

# ==============================================================
# Obstructions
# ==============================================================

# Each routing layer from M1 to M7 must be blocked over the whole die,
# sampled at the centre of every 1 um square.
set columns [expr {int(floor($width))}]
set rows    [expr {int(floor($height))}]
set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
foreach layer $obstruction_layers {
    array unset covered
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] ne $layer} {
            continue
        }
        set first_column [expr {max(0, int(ceil([um [$box xMin]] - 0.5)))}]
        set last_column  [expr {min($columns - 1, int(floor([um [$box xMax]] - 0.5)))}]
        set first_row    [expr {max(0, int(ceil([um [$box yMin]] - 0.5)))}]
        set last_row     [expr {min($rows - 1, int(floor([um [$box yMax]] - 0.5)))}]
        for {set row $first_row} {$row <= $last_row} {incr row} {
            for {set column $first_column} {$column <= $last_column} {incr column} {
                set covered($column,$row) 1
            }
        }
    }
    set share [expr {100.0 * [array size covered] / ($columns * $rows)}]
    puts [format "view_lef: obstruction on %s covers %.1f%% of the die" $layer $share]
    if {[array size covered] < $columns * $rows} {
        miss "$layer is open over [expr {$columns * $rows - [array size covered]}] um2 of the die"
    }
}

# ==============================================================
# Supply pins under the bumps
# ==============================================================

# The bump sites are the sign-off configuration's supply sources
set bumps [dict create VDD {} VSS {}]
set source [open $bump_file]
set net ""
foreach line [split [read $source] \n] {
    if {[regexp {^sources\.(\w+)\s*=} $line -> net]} {
        continue
    }
    if {$net ne "" && [regexp {\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]} $line -> layer x y]} {
        dict lappend bumps $net [list $layer $x $y]
    }
    if {[regexp {^\]} $line]} {
        set net ""
    }
}
close $source

foreach {net type} {VDD POWER VSS GROUND} {
    if {![dict exists $supply_terms $net]} {
        miss "no supply pin $net"
        continue
    }
    set term [dict get $supply_terms $net]
    if {[$term getSigType] ne $type} {
        miss "$net is [$term getSigType], not $type"
    }
    set boxes {}
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$layer ne "M9"} {
                miss "$net has a shape on $layer"
            }
            lappend boxes $box
        }
    }
    set fed 0
    set sites [dict get $bumps $net]
    foreach site $sites {
        lassign $site layer x y
        set on_strap 0
        foreach box $boxes {
            if {$x >= [um [$box xMin]] && $x <= [um [$box xMax]] && $y >= [um [$box yMin]] && $y <= [um [$box yMax]]} {
                set on_strap 1
                break
            }
        }
        if {$layer eq "M9" && $on_strap} {
            incr fed
        } else {
            miss "$net bump point $x $y on $layer meets no $net pin shape"
        }
    }
    puts [format "view_lef: %s %d shapes on M9, %d of %d bump points on them" $net [llength $boxes] $fed [llength $sites]]
    if {[llength $sites] == 0} {
        miss "no $net bump points in $bump_file"
    }
}

if {$failures == 0} {
    puts "view_lef: PASS"
} else {
    puts "view_lef: FAIL ($failures)"
}
