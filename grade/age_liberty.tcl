# ==============================================================
# age_liberty.tcl    aged copy of one Liberty file
# ==============================================================

lassign $argv source target factor
if {$factor eq "" || ![string is double -strict $factor]} {
    puts stderr "usage: tclsh age_liberty.tcl SOURCE TARGET FACTOR"
    exit 2
}

proc scale_quoted {line factor} {
    set result ""
    set start 0
    foreach {whole inner} [regexp -all -inline -indices {"([^"]*)"} $line] {
        lassign $whole from to
        lassign $inner inner_from inner_to
        set numbers {}
        foreach word [split [string range $line $inner_from $inner_to] ","] {
            lappend numbers [format %.6g [expr {[string trim $word] * $factor}]]
        }
        append result [string range $line $start [expr {$from - 1}]] \"[join $numbers ", "]\"
        set start [expr {$to + 1}]
    }
    append result [string range $line $start end]
}

set input [open $source r]
if {[string match *.gz $source]} {
    zlib push gunzip $input
}
fconfigure $input -translation auto -buffersize 1048576
set output [open $target.part w]
fconfigure $output -translation lf -buffersize 1048576

# Table states
set in_table 0
set in_values 0
set tables 0

while {[gets $input line] >= 0} {
    if {!$in_table} {
        if {[regexp {^\s*library\s*\(\s*([^\s)]+)\s*\)} $line -> name]} {
            puts $output [string map [list $name ${name}_aged] $line]
            puts $output "  /* timing arcs aged: cell delays and output transitions x $factor */"
            continue
        }
        # Output transitions are aged with the delays, because lower drive
        # current slows the edge as much as the delay. Setup, hold, recovery,
        # removal and pulse-width tables are copied unchanged. The grade names
        # cell delays, and one factor would move a check table's negative
        # entries the easy way.
        if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(} $line]} {
            set in_table 1
            incr tables
        }
        puts $output $line
        continue
    }

    if {!$in_values && [regexp {^\s*values\s*\(} $line]} {
        set in_values 1
    }
    if {$in_values} {
        set line [scale_quoted $line $factor]
        if {[string first ")" [regsub -all {"[^"]*"} $line ""]] >= 0} {
            set in_values 0
        }
    } elseif {[regexp {^\s*\}} $line]} {
        set in_table 0
    }
    puts $output $line
}

close $input
close $output
if {$tables == 0} {
    file delete $target.part
    puts stderr "age_liberty: $source holds no delay table"
    exit 1
}
file rename -force $target.part $target
puts "[file tail $target]: $tables tables x $factor"
