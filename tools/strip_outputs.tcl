# ==============================================================
# strip_outputs.tcl    netlist copy without the scan outputs
# ==============================================================

set source [lindex $argv 0]
set target [lindex $argv 1]
set ports  [lrange $argv 2 end]

set input [open $source r]
set text [read $input]
close $input

# The netlist's first module is its top
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> header]} {
    puts stderr "strip_outputs: no module header in $source"
    exit 1
}
lassign $header first last
set names [lmap name [split [string range $text $first $last] ","] { string trim $name }]

# eqcheck compares every output of the reference, and the reference is written
# with --remove-port for each port named here. The named outputs leave the
# top's port list and become plain wires, so whatever drives them stays in place.
foreach port $ports {
    set at [lsearch -exact $names $port]
    if {$at < 0} {
        puts stderr "strip_outputs: $source has no port $port"
        exit 1
    }
    set names [lreplace $names $at $at]
    if {![regsub -line "^(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $text "\\1wire\\2 $port;" text]} {
        puts stderr "strip_outputs: $port is no output of $source"
        exit 1
    }
}

regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> header
lassign $header first last
set text [string replace $text $first $last [join $names ", "]]

set output [open $target w]
puts -nonewline $output $text
close $output
