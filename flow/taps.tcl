# ==============================================================
# taps.tcl    well taps and the rows beside macros
# ==============================================================

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   [lindex $macro_halo 0] \
    -halo_width_y   [lindex $macro_halo 1]

# Rows beside macros and in the channels are cut short, and a piece that
# got no tap would hold cells out of a tap's reach: none may be left.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set row_taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        lassign [$inst getLocation] x y
        dict lappend row_taps $y $x
    }
}
set untapped 0
set widest_gap 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set xs [lsort -integer [expr {[dict exists $row_taps $y] ? [dict get $row_taps $y] : {}}]]
    set inside {}
    foreach x $xs {
        if {$x >= [$box xMin] && $x < [$box xMax]} {
            lappend inside $x
        }
    }
    if {[llength $inside] == 0} {
        puts "taps: row [$row getName] has no tap"
        incr untapped
        continue
    }
    set previous [$box xMin]
    foreach x [concat $inside [$box xMax]] {
        set widest_gap [expr {max($widest_gap, $x - $previous)}]
        set previous $x
    }
}
puts [format "taps: %d rows, %d without a tap, widest gap in a row %.2f um" \
    [llength [$block getRows]] $untapped [expr {$widest_gap / double($dbu)}]]
if {$untapped > 0} {
    error "taps: rows without a tap"
}
