# ==============================================================
# metal_eco_patch.tcl    logic that a metal-only ECO must add
# ==============================================================

# The patched RTL's netlist is taken onto a copy of the routed database,
# which is then thrown away: only the record of what the netlist step
# added and rewired is kept. flow/metal_eco.tcl builds that logic from
# spare cells on the real database.

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/scan.tcl

set start_odb   $::env(ECO_START_ODB)
set synth_file  $::env(ECO_SYNTH)
set target_file $build_dir/eco_target.v
set chains_file $build_dir/eco_chains.txt
set patch_file  $build_dir/eco_patch.txt
read_stage $start_odb

set block [ord::get_db_block]

# ==============================================================
# Release state
# ==============================================================

proc signal_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
            continue
        }
        lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
    return $pins
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [signal_pins $inst]
}

# ==============================================================
# Netlist change on the copy
# ==============================================================

scan_write_chain_record $chains_file
exec python3 $flow_dir/../scripts/eco_target.py $synth_file $chains_file $target_file >@ stdout
source $::env(ECO_NETLIST_HOOK)

# ==============================================================
# Cones of the changed registers
# ==============================================================

# Synthesis of the patched RTL also draws logic that the patch does not
# change (clock gating and names differ from one build to the next), so
# only the fan-in cones of the registers that the ECO lists are kept. The
# equivalence check of the ECO's netlist shows whether the list is whole.
proc plain_name {name} {
    return [string map {\\ {}} $name]
}

set wanted {}
foreach line [split [read [open $::env(ECO_REGISTERS)]] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        dict set wanted $line 0
    }
}
set registers {}
foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    regsub {\$_.*$} $name {} base_name
    if {[dict exists $wanted $base_name]} {
        dict incr wanted $base_name
        lappend registers $inst
    }
}
dict for {name count} $wanted {
    if {$count != 1} {
        error "eco_patch: $count registers named $name in the target"
    }
}

proc sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [string match TIE* [$master getName]]}]
}

proc rewired_pin {inst iterm} {
    set pins [dict get $::before [$inst getName]]
    set pin [[$iterm getMTerm] getName]
    set old [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : "-"}]
    return [expr {$old ne [[$iterm getNet] getName]}]
}

set cone_cells {}
set cone_base {}
set cone_pins {}
set front {}
foreach inst $registers {
    dict set cone_base [$inst getName] 1
    if {![dict exists $before [$inst getName]]} {
        dict set cone_cells [$inst getName] $inst
    } elseif {[rewired_pin $inst [$inst findITerm D]]} {
        dict set cone_pins "[$inst getName] D" [$inst findITerm D]
    }
    lappend front [[$inst findITerm D] getNet]
}
set seen {}
while {[llength $front] > 0} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    if {[sequential $inst]} {
        if {![dict exists $before [$inst getName]] && ![dict exists $cone_cells [$inst getName]]} {
            error "eco_patch: [$inst getName] is a new register that the ECO does not list"
        }
        continue
    }
    set new [expr {![dict exists $before [$inst getName]]}]
    if {$new} {
        dict set cone_cells [$inst getName] $inst
    } else {
        dict set cone_base [$inst getName] 1
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {!$new && [rewired_pin $inst $iterm]} {
            dict set cone_pins "[$inst getName] [[$iterm getMTerm] getName]" $iterm
        }
        lappend front [$iterm getNet]
    }
}

# ==============================================================
# Record
# ==============================================================

# cell NAME MASTER X Y, then pin PIN NET DIRECTION, for each new cell of
# the cones; rewired INSTANCE PIN OLD NEW for each pin of a release cell
# in the cones that is on another net; net NAME, then load INSTANCE PIN,
# for each net that a new cell drives, with its loads in the cones.
set dbu [$block getDbUnitsPerMicron]
set record [open $patch_file w]
puts $record "# Written by flow/metal_eco_patch.tcl from [file tail $target_file]"
set driven {}
dict for {name inst} $cone_cells {
    lassign [$inst getLocation] x y
    puts $record [format "cell %s %s %.3f %.3f" $name [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
            continue
        }
        set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
        puts $record "pin [[$iterm getMTerm] getName] [$net getName] $direction"
        if {$direction eq "out"} {
            dict set driven [$net getName] $net
        }
    }
}
dict for {key iterm} $cone_pins {
    lassign $key name pin
    set pins [dict get $before $name]
    puts $record "rewired $name $pin [dict get $pins $pin] [[$iterm getNet] getName]"
}
dict for {name net} $driven {
    puts $record "net $name"
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && ([dict exists $cone_cells $name] || [dict exists $cone_base $name])} {
            puts $record "load $name [[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        puts $record "port [$bterm getName]"
    }
}
close $record
puts "eco_patch: [llength $registers] registers listed, [dict size $cone_cells] new cells and [dict size $cone_pins] rewired release pins in their cones"
