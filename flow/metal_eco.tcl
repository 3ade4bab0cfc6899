# ==============================================================
# metal_eco.tcl    metal-only ECO on spare cells
# ==============================================================

# The patch's gates and registers take the nearest free spare of their
# kind, and only nets are changed: no cell is added, removed, moved or
# resized. The changed nets are routed on M2 to M5, so that the masks of
# M6 to M9 and their vias stay as they are.

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl

set start_odb $::env(ECO_START_ODB)
set plan_file $::env(ECO_PLAN)
set eco_name  $::env(ECO_NAME)
read_stage $start_odb all
set_max_transition $max_slew_data [current_design]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set eco_gates {}
set eco_flops {}
set eco_loads {}
source $plan_file
puts "metal_eco: [llength $eco_gates] gates, [llength $eco_flops] registers and [llength $eco_loads] release pins in the plan"

# ==============================================================
# Release state
# ==============================================================

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Root of a clock net, through the tree's buffers and inverters
proc clock_root {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        if {[repeater_kind [[$inst getMaster] getName]] eq ""} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
    error "metal_eco: no root within 40 levels"
}

# Spares by master, each with its place, group and clock root
set spares {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $spare_prefix* $name] || [string match *_tie_* $name]} {
        continue
    }
    regexp "^${spare_prefix}(\\d+)_" $name -> group
    lassign [$inst getLocation] x y
    set root ""
    if {[$inst findITerm CLK] ne "NULL"} {
        set root [[clock_root [[$inst findITerm CLK] getNet]] getName]
    }
    dict lappend spares [[$inst getMaster] getName] [list $inst $x $y $group $root]
}
set used {}

# The spare whose longest reach to the given places is shortest
proc central_spare {master places} {
    set best_entry ""
    set best 0
    foreach entry [dict get $::spares $master] {
        lassign $entry inst sx sy
        if {[dict exists $::used [$inst getName]]} {
            continue
        }
        set longest 0
        foreach place $places {
            lassign $place px py
            set longest [expr {max($longest, abs($sx - $px) + abs($sy - $py))}]
        }
        if {$best_entry eq "" || $longest < $best} {
            set best_entry $entry
            set best $longest
        }
    }
    if {$best_entry eq ""} {
        error "metal_eco: no free spare of kind $master"
    }
    dict set ::used [[lindex $best_entry 0] getName] 1
    return [concat $best_entry [expr {double($best) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# The distance to the nearest free spare of a kind, or nothing
proc nearest_free {master x y} {
    set best ""
    foreach entry [dict get $::spares $master] {
        lassign $entry inst sx sy
        if {[dict exists $::used [$inst getName]]} {
            continue
        }
        set distance [expr {(abs($sx - $x) + abs($sy - $y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

proc nearest_spare {master x y {root ""}} {
    if {![dict exists $::spares $master]} {
        error "metal_eco: no spare of kind $master"
    }
    set nearest ""
    set best 0
    foreach entry [dict get $::spares $master] {
        lassign $entry inst sx sy group spare_root
        if {[dict exists $::used [$inst getName]] || ($root ne "" && $spare_root ne $root)} {
            continue
        }
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $entry
            set best $distance
        }
    }
    if {$nearest eq ""} {
        error "metal_eco: no free spare of kind $master on clock $root"
    }
    dict set ::used [[lindex $nearest 0] getName] 1
    return [concat $nearest [expr {double($best) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# ==============================================================
# Spares for the registers
# ==============================================================

# Each register takes the nearest free spare register on its clock,
# measured from where the netlist step put it
set assigned {}
set record [open $build_dir/eco_spares.txt w]
puts $record "# Written by flow/metal_eco.tcl: each patch cell, its spare and the distance (um)"
foreach entry $eco_flops {
    lassign $entry name master x y clock_net data
    set net [$block findNet $clock_net]
    if {$net eq "NULL"} {
        error "metal_eco: register $name is clocked from $clock_net, which the release lacks"
    }
    set root [[clock_root $net] getName]
    lassign [nearest_spare [spare_master_of_kind flop] [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $root] \
        spare sx sy group spare_root distance
    dict set assigned "flop $name" $spare
    puts $record [format "register %-44s %-20s %8.1f  clock %s" $name [$spare getName] $distance $root]
}

# ==============================================================
# Spares for the gates
# ==============================================================

# A gate takes the free spare of its kind whose longest reach to the
# cells that drive its inputs and to its loads is shortest
proc token_place {token} {
    lassign $token kind name
    switch $kind {
        base {
            set net [[ord::get_db_block] findNet $name]
            if {$net eq "NULL"} {
                return {}
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                return {}
            }
            return [[$driver getInst] getLocation]
        }
        flop {
            if {[dict exists $::assigned "flop $name"]} {
                return [[dict get $::assigned "flop $name"] getLocation]
            }
        }
        new {
            if {[dict exists $::new_drivers $name] && [dict exists $::assigned "gate [dict get $::new_drivers $name]"]} {
                return [[dict get $::assigned "gate [dict get $::new_drivers $name]"] getLocation]
            }
        }
    }
    return {}
}

set new_drivers {}
foreach entry $eco_gates {
    lassign $entry name master pins
    dict for {pin token} $pins {
        if {[lindex $token 0] eq "new" && [output_pin $master $pin]} {
            dict set new_drivers [lindex $token 1] $name
        }
    }
}

# Gates are taken in order of their inputs, so that each finds its
# drivers placed; a pass that places none takes the rest as they stand
proc gate_places {pins master} {
    set places {}
    set ready 1
    dict for {pin token} $pins {
        if {[output_pin $master $pin]} {
            continue
        }
        set place [token_place $token]
        if {$place ne ""} {
            lappend places $place
        } elseif {[lindex $token 0] in {new flop}} {
            set ready 0
        }
    }
    dict for {pin token} $pins {
        if {![output_pin $master $pin]} {
            continue
        }
        foreach load $::eco_loads {
            lassign $load instance load_pin load_token
            if {$load_token eq $token} {
                lappend places [[[ord::get_db_block] findInst $instance] getLocation]
            }
        }
        foreach entry $::eco_flops {
            if {[lindex $entry 5] eq $token && [dict exists $::assigned "flop [lindex $entry 0]"]} {
                lappend places [[dict get $::assigned "flop [lindex $entry 0]"] getLocation]
            }
        }
    }
    return [list $ready $places]
}

set pending $eco_gates
set forced 0
while {[llength $pending] > 0} {
    set waiting {}
    foreach entry $pending {
        lassign $entry name master pins
        lassign [gate_places $pins $master] ready places
        if {(!$ready && !$forced) || [llength $places] == 0} {
            lappend waiting $entry
            continue
        }
        lassign [central_spare $master $places] spare sx sy group spare_root distance
        dict set assigned "gate $name" $spare
        puts $record [format "gate     %-44s %-20s %8.1f  %s" $name [$spare getName] $distance $master]
    }
    if {[llength $waiting] == [llength $pending]} {
        if {$forced} {
            error "metal_eco: no place for gates [lmap entry $waiting {lindex $entry 0}]"
        }
        set forced 1
    } else {
        set forced 0
    }
    set pending $waiting
}

# ==============================================================
# Rewiring
# ==============================================================

global_route -start_incremental

set touched {}
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

proc spare_tie_net {spare level} {
    regexp "^($::spare_prefix\\d+_)" [$spare getName] -> prefix
    return [[ord::get_db_block] findNet "${prefix}$level"]
}

proc resolve {token spare} {
    lassign $token kind name
    set block [ord::get_db_block]
    switch $kind {
        base {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "metal_eco: the release has no net $name"
            }
            return $net
        }
        flop {
            set flop [dict get $::assigned "flop $name"]
            set output [$flop findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "${::eco_name}_[$flop getName]_qn"]
            }
            return [$output getNet]
        }
        new {
            set net_name "${::eco_name}_$name"
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $net_name]
            }
            return $net
        }
        tie {
            return [spare_tie_net $spare $name]
        }
    }
    error "metal_eco: unknown net token $token"
}

set patch_pins {}
proc rewire {iterm net} {
    set inst [$iterm getInst]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
    dict lappend ::patch_pins [$net getName] $iterm
    $inst setDoNotTouch $keep
}

# Spares leave their ties for the patch's nets
foreach entry $eco_gates {
    lassign $entry name master pins
    set spare [dict get $assigned "gate $name"]
    dict for {pin token} $pins {
        rewire [$spare findITerm $pin] [resolve $token $spare]
    }
}
foreach entry $eco_flops {
    lassign $entry name master x y clock_net data
    set spare [dict get $assigned "flop $name"]
    rewire [$spare findITerm D] [resolve $data $spare]
    touch [[$spare findITerm QN] getNet]
}

# Release pins that take a patch net
foreach load $eco_loads {
    lassign $load instance pin token
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        error "metal_eco: the release has no cell $instance"
    }
    rewire [$inst findITerm $pin] [resolve $token $inst]
}

# ==============================================================
# Spare buffers on stretched nets
# ==============================================================

# A net that the patch stretches beyond its driver's reach gets the spare
# buffer nearest its driver, which takes the loads that the patch added.
# The release's drivers were sized for their own loads, and a spare can
# stand tens of microns away. The placement estimate is held to a target
# below the limit, since routed wires come out longer.
proc slew_violators {report_file} {
    report_check_types -max_slew -max_capacitance -violators > $report_file
    set nets {}
    foreach line [split [read [set handle [open $report_file]]] \n] {
        if {[regexp {^(\S+)/(\w+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> instance pin]} {
            set inst [[ord::get_db_block] findInst $instance]
            if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
                set net [[$inst findITerm $pin] getNet]
                dict set nets [$net getName] $net
            }
        }
    }
    close $handle
    return $nets
}

set buffer_master [spare_master_of_kind buf]
set buffered 0
estimate_parasitics -placement
set_max_transition $eco_slew_target [current_design]
set stretched {}
dict for {name net} [slew_violators $build_dir/eco_slew.rpt] {
    if {[dict exists $patch_pins $name]} {
        dict set stretched $name $net
    }
}
set_max_transition $max_slew_data [current_design]
puts "metal_eco: [dict size $stretched] patch nets over $eco_slew_target ps in the placement estimate"
dict for {name net} $stretched {
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] dx dy
    set candidate [nearest_free $buffer_master $dx $dy]
    if {$candidate eq "" || $candidate > $eco_buffer_reach} {
        puts "metal_eco: $name has no free spare buffer within $eco_buffer_reach um of its driver"
        continue
    }
    lassign [nearest_spare $buffer_master $dx $dy] buffer sx sy group spare_root distance
    set branch [odb::dbNet_create $block "${eco_name}_buffered_$buffered"]
    rewire [$buffer findITerm A] $net
    rewire [$buffer findITerm Y] $branch
    foreach iterm [dict get $patch_pins $name] {
        if {[$iterm getNet] eq $net && [$iterm isInputSignal] && [$iterm getInst] ne $buffer} {
            rewire $iterm $branch
        }
    }
    puts $record [format "buffer   %-44s %-20s %8.1f  %s" $name [$buffer getName] $distance $buffer_master]
    incr buffered
}
close $record
puts "metal_eco: $buffered spare buffers put on stretched nets"

# ==============================================================
# Release cells unchanged
# ==============================================================

set added 0
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
        puts "metal_eco: $name added"
        continue
    }
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr changed
        puts "metal_eco: $name moved or resized"
    }
}
set removed [expr {[dict size $before] - ([llength [$block getInsts]] - $added)}]
puts "metal_eco: $added cells added, $removed removed, $changed moved or resized"
if {$added + $removed + $changed > 0} {
    error "metal_eco: the base layers changed"
}

# ==============================================================
# Routing of the changed nets
# ==============================================================

# Nets with no pin left but their driver keep no wire
set routed {}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend routed $name
    }
}
keep_nets_on_layers $routed $eco_layers
puts "metal_eco: [dict size $touched] nets changed, [llength $routed] routed again on $eco_layers"

file delete -force $build_dir/eco_congestion.rpt
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
set overflow [count_overflow $build_dir/eco_congestion.rpt]
puts "metal_eco: $overflow gcell edges over capacity on the global routes"
if {$overflow > 0} {
    error "metal_eco: $overflow gcell edges over capacity before detailed routing"
}

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -output_drc           $build_dir/eco_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer
puts "metal_eco: [count_route_markers $build_dir/eco_drc.rpt] routing violations left"

set antenna_count [check_antennas -report_file $build_dir/eco_antenna.rpt]
puts "metal_eco: $antenna_count antenna violations"

# The routed patch nets within the limits
extract_routed_parasitics $build_dir/6_eco.spef
set over 0
dict for {name net} [slew_violators $build_dir/eco_limits.rpt] {
    if {[dict exists $touched $name]} {
        puts "metal_eco: $name over its slew or load limit"
        incr over
    }
}
puts "metal_eco: $over changed nets over their slew or load limit once routed"
if {$over > 0} {
    error "metal_eco: changed nets over their limits"
}

write_db  $build_dir/6_eco.odb
write_def $build_dir/6_eco.def
