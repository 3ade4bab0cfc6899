# ==============================================================
# eco_picture.tcl    PNG of an ECO's cells on the routed block
# ==============================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file     $::env(LAYOUT_DEF)
set cells_file   $::env(ECO_CELLS)
set png_file     $::env(LAYOUT_PNG)
set width        [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 600}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_256x32} {
    read_lef $platform_dir/lef/$master.lef
}
read_def $def_file

# Macro outlines and highlighted cells. Routing and the other cells would
# hide them.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false

# Spare cells in one colour, the cells that an ECO added or took from the
# spares in another
set block [ord::get_db_block]
proc highlight_file {file_name pattern group} {
    set count 0
    set record [open $file_name]
    while {[gets $record line] >= 0} {
        if {![regexp $pattern $line -> name]} {
            continue
        }
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            error "picture: $name is not in $::def_file"
        }
        gui::highlight_inst [$inst getName] $group
        incr count
    }
    close $record
    return $count
}
if {[info exists ::env(SPARE_CELLS)]} {
    set spares [highlight_file $::env(SPARE_CELLS) {^(spare_\S+)} 1]
    puts "picture: $spares spare cells highlighted"
}
set added [highlight_file $cells_file {^(?:added\s+|(?:register|gate|buffer)\s+\S+\s+)(\S+)} 2]
puts "picture: $added added or used cells highlighted"

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -resolution [expr {[lindex $area 2] / $width}] $png_file
puts "picture: $png_file"
