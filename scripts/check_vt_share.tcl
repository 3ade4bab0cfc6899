# ==============================================================
# check_vt_share.tcl    SLVT share of the standard cells
# ==============================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design_file  $::env(CHECK_DESIGN)
set slvt_limit   32.0

if {![file readable $design_file]} {
    puts "vt_share: FAIL cannot read $design_file"
    exit 1
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_256x32} {
    read_lef $platform_dir/lef/$master.lef
}

# A layout (DEF) or a netlist
if {[string match *.def $design_file]} {
    read_def $design_file
} else {
    read_verilog $design_file
    link_design wae
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "vt_share: FAIL no design in $design_file"
    exit 1
}

# ==============================================================
# Count
# ==============================================================

# Taps, fill and decap cells are counted apart as well, since they carry
# no logic and only dilute the share. Both shares are held to the limit.
foreach group {all logic} {
    foreach vt {SLVT LVT RVT} {
        set count($group,$vt) 0
    }
}
set macros 0
set unknown {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    switch -regexp -- $name {
        {_ASAP7_75t_SL$} { set vt SLVT }
        {_ASAP7_75t_L$}  { set vt LVT }
        {_ASAP7_75t_R$}  { set vt RVT }
        default {
            lappend unknown "[$inst getName] ($name)"
            continue
        }
    }
    incr count(all,$vt)
    set type [$master getType]
    if {$type ni {CORE_WELLTAP CORE_SPACER} && ![string match FILLER* $name] && ![string match DECAP* $name]
        && ![string match TAPCELL* $name]} {
        incr count(logic,$vt)
    }
}

# ==============================================================
# Verdict
# ==============================================================

set failed 0
if {[llength $unknown] > 0} {
    puts "vt_share: FAIL [llength $unknown] cells of no known threshold flavour, such as [lindex $unknown 0]"
    set failed 1
}

foreach group {all logic} label {"standard cells" "logic cells"} {
    set total [expr {$count($group,SLVT) + $count($group,LVT) + $count($group,RVT)}]
    if {$total == 0} {
        puts "vt_share: FAIL no $label in $design_file"
        set failed 1
        continue
    }
    set share [expr {100.0 * $count($group,SLVT) / $total}]
    puts [format "vt_share: %d %s: SLVT %d (%.1f%%), LVT %d, RVT %d; limit %.0f%% SLVT" \
        $total $label $count($group,SLVT) $share $count($group,LVT) $count($group,RVT) $slvt_limit]
    if {$share > $slvt_limit} {
        puts [format "vt_share: FAIL SLVT is %.1f%% of the %s, over %.0f%%" $share $label $slvt_limit]
        set failed 1
    }
}
puts "vt_share: $macros macros not counted"

if {$failed} {
    exit 1
}
puts "vt_share: PASS"
