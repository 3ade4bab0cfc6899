# ==============================================================
# finish.tcl    final checks and the database's hand-off files
# ==============================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
read_mode_stage $build_dir/6_eco.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================
# Supplies
# ==============================================================

global_connect
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
puts "finish: $unconnected supply pins without a net"

# ==============================================================
# Placement, taps and fill
# ==============================================================

check_placement

# Every site of every row must hold a cell, a tap or a filler
set sites {}
set taps  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
    }
    set box [$inst getBBox]
    dict lappend sites [$box yMin] [list [$box xMin] [$box xMax]]
}
set open_rows 0
set open_width 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set spans [expr {[dict exists $sites [$box yMin]] ? [dict get $sites [$box yMin]] : {}}]
    set covered [$box xMin]
    set gap 0
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span x0 x1
        if {$x1 <= [$box xMin] || $x0 >= [$box xMax]} {
            continue
        }
        if {$x0 > $covered} {
            incr gap [expr {$x0 - $covered}]
        }
        set covered [expr {max($covered, $x1)}]
    }
    if {$covered < [$box xMax]} {
        incr gap [expr {[$box xMax] - $covered}]
    }
    if {$gap > 0} {
        incr open_rows
        incr open_width $gap
    }
}
puts [format "finish: %d taps, %d of %d rows with open sites (%.2f um)" $taps $open_rows \
    [llength [$block getRows]] [expr {$open_width / double($dbu)}]]
if {$open_rows > 0} {
    error "finish: rows with open sites"
}

# ==============================================================
# Routing
# ==============================================================

set antenna_count [check_antennas -report_file $build_dir/6_final_antenna.rpt]
puts "finish: $antenna_count antenna violations"

# ==============================================================
# Final database and netlist
# ==============================================================

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical_only [$master getName]
        }
    }
}

write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# ==============================================================
# Parasitics and timing
# ==============================================================

# The port budgets take their reference register from the extracted
# tree, as in the ECO round
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/6_final.spef
set spef_files [dict create SS_aged $build_dir/6_final.spef FF $build_dir/6_final.spef FF_aged $build_dir/6_final.spef]
read_mode_parasitics $spef_files
read_mode_constraints
read_mode_parasitics $spef_files
write_sdc $build_dir/6_final.sdc
report_clock_arrivals final
report_stage_figures final
report_mode_slacks final
report_clock_skew
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $build_dir/6_final_setup.rpt
report_checks -path_delay min -group_path_count 20 > $build_dir/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/6_final_limits.rpt
