# ==============================================================
# view_sdc.tcl    hand-off constraints of one mode
# ==============================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

set view_file $::env(VIEW_SDC)
file mkdir [file dirname $view_file]

# The port budgets take their reference register from the routed tree,
# so the parasitics are read before the constraints are read again.
read_stage $build_dir/6_final.odb all
read_corner_parasitics $build_dir/6_final.spef
read_tree_constraints

set written_file $build_dir/[file rootname [file tail $view_file]]_written.sdc
write_sdc $written_file

# ==============================================================
# Comments of the exceptions
# ==============================================================

# Case analysis, exceptions and clocks on inner pins by command and value
proc exception_key {line} {
    set commands {set_case_analysis set_disable_timing set_false_path set_multicycle_path
                  set_max_delay set_min_delay set_clock_groups create_generated_clock}
    set command [lindex [split $line] 0]
    if {$command ni $commands} {
        return ""
    }
    if {[regexp {\s-name\s+\{?([^\s\}]+)} $line -> name]} {
        return "$command $name"
    }
    if {[regexp {^\S+\s+(?:-\S+\s+)*([0-9.]+)(\s|$)} $line -> value]} {
        return "$command [expr {double($value)}]"
    }
    return $command
}

# The comment block right above each exception, from the mode's file and
# the project files that it sources
proc exception_notes {file_name} {
    set notes {}
    set block {}
    set source [open $file_name]
    foreach line [split [read $source] \n] {
        set line [string trim $line]
        if {[string match "#*" $line]} {
            if {![regexp {^#\s*[-=]+$} $line]} {
                lappend block $line
            }
            continue
        }
        set key [exception_key $line]
        if {[regexp {^source .*\m(\w+\.sdc)\]?$} $line -> name]} {
            set notes [dict merge [exception_notes [file join [file dirname $file_name] $name]] $notes]
        } elseif {$key ne "" && [llength $block] && ![dict exists $notes $key]} {
            dict set notes $key $block
        }
        set block {}
    }
    close $source
    return $notes
}

set notes [exception_notes $sdc_file]

# ==============================================================
# Library names and comments
# ==============================================================

# The writer names each lib cell by the library of every corner in the
# session, and the aged libraries have names of their own. The chip reads
# the file with other libraries, so lib cells keep their cell name alone,
# and the lines that become equal are kept once.
set source [open $written_file]
set text [read $source]
close $source

set kept {}
set seen {}
set delays_noted 0
foreach line [split [string trimright $text \n] \n] {
    if {[string match "# libraries:*" $line]} {
        continue
    }
    set bare [regsub {^set_driving_cell -library \S+ } $line {set_driving_cell }]
    set bare [regsub -all {(get_lib_cells \{)[^/\}]+/} $bare {\1*/}]
    if {$bare ne $line} {
        if {[dict exists $seen $bare]} {
            continue
        }
        dict set seen $bare 1
    }

    # Comments above their lines
    set key [exception_key $bare]
    if {$key ne "" && [dict exists $notes $key]} {
        lappend kept {*}[dict get $notes $key]
        dict unset notes $key
    }
    if {!$delays_noted && [regexp {^set_(input|output)_delay .*-reference_pin} $bare]} {
        lappend kept "# Port delays count from the clock arrival at the reference register, the" \
                     "# one nearest the mean arrival over the clock's registers at every corner."
        set delays_noted 1
    }
    lappend kept $bare
}

# A comment without its line would leave an exception unexplained
if {[dict size $notes]} {
    error "views: no written line for the comments of [dict keys $notes]"
}

set target [open $view_file w]
puts $target [join $kept \n]
close $target
puts "views: $view_file, [llength $kept] lines"
