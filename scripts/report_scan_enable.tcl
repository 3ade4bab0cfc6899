# ==============================================================
# report_scan_enable.tcl    scan enable paths in shift mode
# ==============================================================

set corner  $::env(CHECK_CORNER)
set libs    $::env(CHECK_LIBS)
set netlist $::env(CHECK_NETLIST)
set spef    $::env(CHECK_SPEF)
set sdc     constraints/wae_shift.sdc

suppress_msg 1212

if {[llength $libs] == 0} {
    error "scan_enable: no Liberty files for $corner"
}
foreach name [list $netlist $spef $sdc {*}$libs] {
    if {![file exists $name]} {
        error "scan_enable: $name is missing"
    }
}

foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
link_design wae
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Every endpoint that scan_en reaches, with its worst path
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
                   -group_path_count 1000000 -endpoint_path_count 1]
    set count [llength $paths]
    if {$count == 0} {
        error "scan_enable: $corner $check: no path from scan_en is timed"
    }
    set worst [get_property [lindex $paths 0] slack]
    set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < $worst} {
            set worst    $slack
            set endpoint [get_full_name [get_property $path endpoint]]
        }
    }
    puts [format "scan_enable: %s shift %s: %d endpoints, worst slack %.1f ps at %s" \
              $corner $check $count $worst $endpoint]
}
