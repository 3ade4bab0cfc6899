# ==============================================================
# report_port_reference.tcl    clock arrival behind the port budgets
# ==============================================================

set corner   $::env(CHECK_CORNER)
set libs     $::env(CHECK_LIBS)
set netlist  $::env(CHECK_NETLIST)
set spef     $::env(CHECK_SPEF)
set view_sdc $::env(CHECK_SDC)
set sdc_file constraints/wae_func.sdc

suppress_msg 1212

if {[llength $libs] == 0} {
    error "port_reference: no Liberty files for $corner"
}
foreach name [list $netlist $spef $view_sdc $sdc_file {*}$libs] {
    if {![file exists $name]} {
        error "port_reference: $name is missing"
    }
}

foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
link_design wae
read_spef $spef

# The mode's own constraints measure the mean once the tree is built
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Reference register of each clock in the hand-off file
set source [open $view_sdc]
set references {}
foreach line [split [read $source] \n] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} \
            $line -> direction clock pin]} {
        dict set references $clock $pin 1
    }
}
close $source
if {[dict size $references] == 0} {
    error "port_reference: $view_sdc has no port delay with a reference pin"
}

# Mean over the clock's registers, and the reference register's early
# and late arrival with the derates in
dict for {clock pins} $references {
    set mean [mean_clock_arrival $clock]
    foreach name [dict keys $pins] {
        set pin [get_pins $name]
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        puts [format "port_reference: %s %s mean %.1f ps, %s early %.1f late %.1f midway %.1f ps" \
            $corner $clock $mean $name $early $late [expr {($early + $late) / 2}]]
    }
}
