# ==============================================================
# check_view_sdc.tcl    one mode's hand-off SDC read alone
# ==============================================================

set mode     $::env(CHECK_MODE)
set sdc_file $::env(CHECK_SDC)
set netlist  $::env(CHECK_NETLIST)
set spef     $::env(CHECK_SPEF)
set libs     $::env(CHECK_LIBS)

suppress_msg 1212

set failures 0
proc miss {message} {
    puts "view_sdc: $::mode $message"
    incr ::failures
}

if {[llength $libs] == 0} {
    error "view_sdc: no Liberty files given"
}
foreach name [list $sdc_file $netlist $spef {*}$libs] {
    if {![file exists $name]} {
        error "view_sdc: $name is missing"
    }
}

# ==============================================================
# Files that the SDC would read
# ==============================================================

# The chip reads the file in its own folder, without the project's
# constraints or the sign-off install of this machine
set file_commands {source read_sdc open exec load package glob file cd}
set source [open $sdc_file]
set number 0
while {[gets $source line] >= 0} {
    incr number
    set code [string trim $line]
    if {$code eq "" || [string index $code 0] eq "#"} {
        continue
    }
    foreach command $file_commands {
        if {[regexp "(^|\[\\\[;\])\\s*$command\\M" $code]} {
            miss "line $number runs $command: [string range $code 0 80]"
        }
    }
    if {[regexp {(^|[\s\{\["])~?/[^\s/\}\]"]} $code]} {
        miss "line $number names an absolute path: [string range $code 0 80]"
    }
}
close $source

# ==============================================================
# Design
# ==============================================================

foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
link_design wae
read_spef $spef

# Every message while the file is read counts. An object not found is a
# name that the view netlist lacks, whose constraint is lost.
sta::redirect_string_begin
set status [catch {read_sdc $sdc_file} result]
set messages [sta::redirect_string_end]
if {$status} {
    miss "read_sdc stopped: $result"
}
set warnings [lsearch -all -inline -regexp [split $messages \n] {^(Warning|Error)}]
foreach warning [lrange $warnings 0 9] {
    miss $warning
}
if {[llength $warnings] > 10} {
    miss "[expr {[llength $warnings] - 10}] more warnings"
}
puts "view_sdc: $mode [llength $warnings] warnings while reading [file tail $sdc_file]"

# ==============================================================
# Clocks and endpoints
# ==============================================================

sta::redirect_string_begin
set clean [check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -multiple_clock -loops -generated_clocks]
set report [sta::redirect_string_end]
set listed 0
foreach line [split $report \n] {
    if {[regexp {^Warning} $line]} {
        miss $line
        set listed 0
    } elseif {[regexp {^\s+(\S.*)$} $line -> name] && $listed < 3} {
        puts "view_sdc: $mode   $name"
        incr listed
    }
}
if {!$clean} {
    miss "check_setup is not clean"
}

if {[llength [all_clocks]] == 0} {
    miss "defines no clock"
}
foreach clock [all_clocks] {
    set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
    set kind [expr {[$clock is_generated] ? "generated clock" : "clock"}]
    puts [format "view_sdc: %s %s %s, period %.1f, at %s" $mode $kind [get_name $clock] \
        [get_property $clock period] [join $sources]]
}

if {$failures == 0} {
    puts "view_sdc: $mode PASS"
} else {
    puts "view_sdc: $mode FAIL ($failures)"
}
