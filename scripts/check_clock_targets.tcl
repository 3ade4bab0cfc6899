# ==============================================================
# check_clock_targets.tcl    skew, insertion delay and utilization
# ==============================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file     $::env(CHECK_DEF)
set corner       $::env(CHECK_CORNER)
set libs         $::env(CHECK_LIBS)
set spef_file    [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set own_spef     [expr {[info exists ::env(CHECK_OWN_SPEF)] ? $::env(CHECK_OWN_SPEF) : ""}]
set sdc_file     constraints/wae_func.sdc

# Skew at every corner; insertion delay and utilization at the slow one
set skew_limit       80.0
set insertion_limits {core_clk 350.0 cfg_clk 420.0}
set slow_corner      SS_aged

set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "clock_targets: FAIL $message"
}

proc note {message} {
    puts "clock_targets: $message"
}

foreach file [list $def_file $sdc_file {*}$libs] {
    if {![file readable $file]} {
        puts "clock_targets: FAIL cannot read $file"
        exit 1
    }
}
if {[llength $libs] == 0} {
    puts "clock_targets: FAIL no Liberty files for corner $corner"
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
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_256x32}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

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
    set_wire_rc -clock -layers {M6 M7}
    estimate_parasitics -placement
    note "parasitics estimated from placement, clock wires on M6 and M7"
}

# ==============================================================
# Clock arrivals
# ==============================================================

# Skew is the spread of the late arrivals of the rising edge at register
# and SRAM clock pins. The timer's OCV derate scales every arrival alike
# and is not counted a second time as early against late.
set scale [expr {[sta::unit_scale time] / 1e-12}]
set sink_count 0
set macro_sinks 0
foreach pin [get_pins *] {
    if {![get_property $pin is_register_clock]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        fail "no clock arrives at [get_full_name $pin]"
        continue
    }
    set arrival [expr {$arrival * $scale}]
    incr sink_count
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
        incr macro_sinks
    }
    foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        if {![info exists earliest($name)] || $arrival < $earliest($name)} {
            set earliest($name) $arrival
            set earliest_pin($name) [get_full_name $pin]
        }
        if {![info exists latest($name)] || $arrival > $latest($name)} {
            set latest($name) $arrival
            set latest_pin($name) [get_full_name $pin]
        }
    }
}
note "$corner: $sink_count register and SRAM clock pins, $macro_sinks of them on SRAMs"
if {$macro_sinks != 12} {
    fail "$macro_sinks SRAM clock pins are clocked, the block has 12"
}

foreach name {core_clk cfg_clk} {
    if {![info exists latest($name)]} {
        fail "no register is clocked by $name at $corner"
        continue
    }
    note [format "%s %s: arrivals %.1f ps (%s) to %.1f ps (%s)" $corner $name \
        $earliest($name) $earliest_pin($name) $latest($name) $latest_pin($name)]
}

# ==============================================================
# Skew
# ==============================================================

if {[info exists latest(core_clk)]} {
    set skew [expr {$latest(core_clk) - $earliest(core_clk)}]
    note [format "%s core_clk skew %.1f ps, limit %.0f ps" $corner $skew $skew_limit]
    if {$skew > $skew_limit} {
        fail [format "%s core_clk skew %.1f ps over %.0f ps" $corner $skew $skew_limit]
    }
}

# ==============================================================
# Insertion delay
# ==============================================================

# cfg_clk counts from the core_clk port, through the divider's gate
if {$corner eq $slow_corner} {
    dict for {name limit} $insertion_limits {
        if {![info exists latest($name)]} {
            continue
        }
        note [format "%s %s insertion delay %.1f ps, limit %.0f ps" $corner $name $latest($name) $limit]
        if {$latest($name) > $limit} {
            fail [format "%s %s insertion delay %.1f ps over %.0f ps at %s" $corner $name \
                $latest($name) $limit $latest_pin($name)]
        }
    }
}

# ==============================================================
# Utilization
# ==============================================================

# Cells, taps and macros over the core, as the floorplan was sized. Fill
# and decap cells only take up what is left.
if {$corner eq $slow_corner} {
    set area(cells)  0.0
    set area(taps)   0.0
    set area(macros) 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        set type   [$master getType]
        set size   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set kind macros
        } elseif {$type eq "CORE_WELLTAP"} {
            set kind taps
        } elseif {$type eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
            continue
        } else {
            set kind cells
        }
        set area($kind) [expr {$area($kind) + $size}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    if {$core_area <= 0} {
        fail "the layout has no core area"
    } else {
        note [format "utilization %.1f%%: cells %.0f, taps %.0f and macros %.0f um2 over a core of %.0f um2" \
            [expr {100.0 * ($area(cells) + $area(taps) + $area(macros)) / $core_area}] \
            $area(cells) $area(taps) $area(macros) $core_area]
    }
    if {$area(cells) == 0 || $area(macros) == 0} {
        fail "the layout holds no standard cells or no macros"
    }
}

# ==============================================================
# Verdict
# ==============================================================

if {[llength $failures] > 0} {
    puts "clock_targets: $corner FAILED with [llength $failures] findings"
    exit 1
}
puts "clock_targets: $corner PASS"
