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

# Macro outlines, with the ECO's added cells highlighted. Routing and the
# other cells would hide them.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false

set block [ord::get_db_block]
set added 0
set record [open $cells_file]
while {[gets $record line] >= 0} {
    if {![regexp {^added\s+(\S+)} $line -> name]} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "picture: $name is not in $def_file"
    }
    gui::highlight_inst [$inst getName] 2
    incr added
}
close $record
puts "picture: $added added cells highlighted"

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -resolution [expr {[lindex $area 2] / $width}] $png_file
puts "picture: $png_file"
