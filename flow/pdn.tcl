# ==============================================================
# pdn.tcl    power grid from M1 rails to M9 straps
# ==============================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
read_stage $build_dir/1_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================
# Supplies
# ==============================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================
# Core grid
# ==============================================================

# M6 and M7 carry no straps, because the clock trunks and the long
# buses need their tracks. M5 joins M8 through stacked vias whose
# pads on M6 and M7 are held to a few cuts for the same reason.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 \
    -width   $m5_strap_width \
    -spacing $m5_strap_spacing \
    -pitch   $m5_strap_pitch \
    -offset  $m5_strap_offset
add_pdn_stripe -grid core -layer M8 \
    -width   $m8_strap_width \
    -spacing $m8_strap_spacing \
    -pitch   $m8_strap_pitch \
    -offset  $m8_strap_offset

# The bumps stand 50 um apart for each rail, with VSS midway between the
# VDD columns: VDD straps every 10 um with VSS 5 um east of each put a
# strap of the right net under every bump.
set core_llx  [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m9_offset [expr {fmod($m9_vdd_centre - $core_llx, $m9_strap_pitch)}]
add_pdn_stripe -grid core -layer M9 -starts_with POWER \
    -width   $m9_strap_width \
    -spacing $m9_strap_spacing \
    -pitch   $m9_strap_pitch \
    -offset  $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $m5_m8_cut_pitch -max_rows $m5_m8_cut_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ==============================================================
# Macro grids
# ==============================================================

# The core's M5 straps run on over the macros and meet their M4 pins
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo $macro_grid_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ==============================================================
# Checks
# ==============================================================

foreach net {VDD VSS} {
    check_power_grid -net $net
}

foreach net {VDD VSS} {
    set count 0
    set m9_centres {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            incr count
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend m9_centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
    }
    set m9_centres [lsort -real $m9_centres]
    puts [format "pdn: %s has %d shapes, M9 straps at x = %.2f, %.2f .. %.2f um" $net $count \
        [lindex $m9_centres 0] [lindex $m9_centres 1] [lindex $m9_centres end]]
}

# Each macro's supply pins meet the M5 straps through V4 cuts
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach net {VDD VSS} {
    set cuts {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            foreach cut [$box getViaBoxes] {
                if {[[$cut getTechLayer] getName] ne "V4"} {
                    continue
                }
                foreach inst $macros {
                    set outline [$inst getBBox]
                    if {[$cut xMin] >= [$outline xMin] && [$cut xMax] <= [$outline xMax]
                        && [$cut yMin] >= [$outline yMin] && [$cut yMax] <= [$outline yMax]} {
                        dict incr cuts [$inst getName]
                    }
                }
            }
        }
    }
    foreach inst $macros {
        set count [expr {[dict exists $cuts [$inst getName]] ? [dict get $cuts [$inst getName]] : 0}]
        if {$count == 0} {
            error "pdn: macro [$inst getName] has no $net cut to the M5 straps"
        }
    }
    puts [format "pdn: %s reaches all %d macros through %d V4 cuts" $net [llength $macros] \
        [tcl::mathop::+ {*}[dict values $cuts]]]
}

write_db $build_dir/2_pdn.odb
