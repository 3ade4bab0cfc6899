# ==============================================================
# settings.tcl    layout settings of the wae block by stage
# ==============================================================

# ==============================================================
# Inputs
# ==============================================================

set design_name            wae
set platform_dir           $::env(FLOW_HOME)/platforms/asap7
set build_dir              $::env(FLOW_BUILD)
set netlist_file           $::env(FLOW_NETLIST)
set sdc_file               $::env(FLOW_SDC)
set slow_libs              $::env(FLOW_SLOW_LIBS)
set fast_libs              $::env(FLOW_FAST_LIBS)
set fast_aged_libs         $::env(FLOW_FAST_AGED_LIBS)
set thread_count           8

set tech_lef               $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_list                {R L SL}
set macro_masters          {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_256x32}

# ==============================================================
# Floorplan
# ==============================================================

# Outline
set core_utilization       0.52
set core_aspect            2.0
set core_margin            1.08
set core_size              {294.732 147.420}
set site_name              asap7sc7p5t

# Macro row, west to east
set macro_row {
    {fakeram_256x64   single}
    {fakeram_256x128  pairs}
    {fakeram7_256x34  pairs}
    {fakeram7_256x32  single}
}
set channel_width          12.0
set group_gap              2.0
set macro_halo             {1.08 1.08}
set macro_pin_layer        M4

# Pins, west and east edges from north to south, south edge from west to east
set pins_west              {mac_rx_* mac_link_up mac_tx_*}
set pins_east              {wan_tx_* wan_link_up wan_rx_*}
set pins_south_west        {cfg_aw* cfg_w* cfg_b* cfg_ar* cfg_rvalid cfg_rready cfg_rdata* cfg_rresp* cfg_irq}
set pins_south_east        {core_rst_n cfg_rst_n core_cfg_phase test_mode scan_en scan_in* scan_out*}
set clock_port             core_clk
set side_pin_layer         M4
set south_pin_layer        M5
set south_pin_pitch        0.48
set interface_gap          2.0
set corner_keepout         5.0

# Routing layers
set signal_layers          M2-M7
set clock_trunk_layers     M6-M7
set trunk_access           1.5
set top_signal_layer       M7

# ==============================================================
# Taps
# ==============================================================

set tap_master             TAPCELL_ASAP7_75t_R
set tap_distance           25

# ==============================================================
# Power grid
# ==============================================================

set supply_pin_layer       M9
set rail_width             0.018
set m5_strap_width         0.12
set m5_strap_spacing       0.072
set m5_strap_pitch         5.4
set m5_strap_offset        0.3
set m8_strap_width         1.6
set m8_strap_spacing       3.4
set m8_strap_pitch         10.0
set m8_strap_offset        2.0
set m9_strap_width         1.6
set m9_strap_spacing       3.4
set m9_strap_pitch         10.0
set m9_vdd_centre          15.0
set m5_m8_cut_pitch        0.078
set m5_m8_cut_rows         2
set m8_m9_cut_pitch        0.114
set macro_grid_halo        1.0

# ==============================================================
# Scan
# ==============================================================

set scan_chains            16
set scan_enable_port       scan_en
set scan_in_port           scan_in
set scan_out_port          scan_out
set scan_out_buffer        BUFx2_ASAP7_75t_R
set scan_twins {
    DFFHQNx1  SDFHx1
    DFFHQNx2  SDFHx2
    DFFHQNx3  SDFHx3
    DFFLQNx1  SDFLx1
    DFFLQNx2  SDFLx2
    DFFLQNx3  SDFLx3
}

# ==============================================================
# Placement
# ==============================================================

# Release 2.0's netlist is 8% smaller at the same outline. At 0.60 the
# setup repair of the read mux crowded one gcell edge east of the banks
# over capacity; 0.55 leaves the repair room in the band.
set place_density          0.55
set max_slew_data          100
set max_slew_clock         70
set max_fanout             64
set dont_use_cells {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_*
    DFFLQx4_*
    DFFASRHQNx1_*
}

# Spare cells, derived in the specification's floorplan section. Each
# kind's inputs go to the group's low or high tie, which splits the
# ties' fanout about evenly.
set spare_prefix           spare_
set spare_pitch            {20.0 20.0}
set spare_group {
    inv    INVx2_ASAP7_75t_R     2
    nand2  NAND2x1_ASAP7_75t_R   2
    nor2   NOR2x1_ASAP7_75t_R    2
    aoi21  AOI21x1_ASAP7_75t_R   1
    oai21  OAI21x1_ASAP7_75t_R   1
    mux    AO22x2_ASAP7_75t_R    2
    buf    BUFx4_ASAP7_75t_R     2
    flop   SDFHx2_ASAP7_75t_R    2
}
set spare_tie_level        {inv lo nand2 hi nor2 lo aoi21 lo oai21 hi mux hi buf lo flop lo}
set spare_tie_lo           TIELOx1_ASAP7_75t_R
set spare_tie_hi           TIEHIx1_ASAP7_75t_R
set spare_clock_gates      {u_clocks.u_cfg_gate.u_icg}
set spare_clock_reach      30.0

# A metal-only ECO routes its nets below the clock trunks and the grid
set eco_layers             M2-M5
set eco_slew_target        80
set eco_buffer_reach       12.0

# ==============================================================
# Clock tree
# ==============================================================

# A leaf may drive about 48 fF at SS_aged for a 70 ps edge. The fanout
# limit of 24 binds first: 24 clock pins of 0.45 fF with about 1 fF of
# wire each come to 35 fF. The tree is built of LVT buffers, because an
# RVT tree of eight levels came to 362 ps at the latest register once
# routed, against the 350 ps insertion limit.
set cts_buffers            {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer        BUFx16f_ASAP7_75t_L
set cts_cluster_size       24
set cts_cluster_diameter   20
set cts_wire_layers        {M6 M7}
set cts_tool_options       {}

# An SRAM clock pin takes 25 fF. ICGx8DC leaves about 45 ps on it at
# SS_aged, where ICGx5 would leave about 70.
set cts_macro_gate         ICGx8DC_ASAP7_75t_L
set cts_macro_buffer       BUFx4_ASAP7_75t_L
set cts_macro_branch       15.0
set cts_macro_pin          clk
set cts_gate_pattern       ICG*

# Ports
set port_buffer            BUFx2_ASAP7_75t_R

# Repair margins
set setup_margin           0
set hold_margin            10

# ==============================================================
# Routing
# ==============================================================

# Capacity held back from the global router for the detailed router, by
# layer. M6 and M7 carry no cell pins and only the grid's via stacks, so
# the detailed router can fill more of them.
set route_adjustment {
    M2-M5    0.25
    M6-M7    0.15
}
set fill_masters           {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
set fill_cells             {}
foreach vt $vt_list {
    foreach fill $fill_masters {
        lappend fill_cells ${fill}_ASAP7_75t_$vt
    }
}
set m8_resistance          8.4e-3
set m9_resistance          8.9e-3
set rc_rules               $platform_dir/rcx_patterns.rules

# Detailed routing starts only from a global route without overflow and
# with setup within this much of met at SS_aged
set route_start_slack      -20

# ==============================================================
# ECO
# ==============================================================

# The ECO round times both modes at once. Its extraction read port hold
# paths about 5 ps above sign-off's in release 2.0 (run record "Release
# 3.0: hold in shift mode"), against 0.3 ps on paths between registers,
# so its hold margin keeps 5 ps on top of that.
set eco_setup_margin       5
set eco_hold_margin        10

# Modes of the ECO round, and the constraints of each. Functional timing
# takes the layout constraints, shift timing sign-off's own.
set timing_modes {
    func   {}
    shift  constraints/wae_shift.sdc
}

# ==============================================================
# Hand-off views
# ==============================================================

set views_dir              $build_dir/views

# Options that only one router takes go in a file named by
# FLOW_TOOL_SETTINGS, which is read last
if {[info exists ::env(FLOW_TOOL_SETTINGS)] && $::env(FLOW_TOOL_SETTINGS) ne ""} {
    source $::env(FLOW_TOOL_SETTINGS)
}

# ==============================================================
# Loading
# ==============================================================

proc read_libraries {} {
    read_lef $::tech_lef
    foreach vt $::vt_list {
        read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $::macro_masters {
        read_lef $::platform_dir/lef/$master.lef
    }
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

# Placement reads the slow corner alone; the tree and routing also read
# the fast ones for hold.
proc read_stage {odb {corners slow}} {
    if {$corners eq "slow"} {
        foreach lib $::slow_libs {
            read_liberty $lib
        }
    } else {
        define_corners SS_aged FF FF_aged
        foreach corner {SS_aged FF FF_aged} libs [list $::slow_libs $::fast_libs $::fast_aged_libs] {
            foreach lib $libs {
                read_liberty -corner $corner $lib
            }
        }
    }
    read_db $odb
    read_sdc $::sdc_file
    set_thread_count $::thread_count
    source $::platform_dir/setRC.tcl
    set_routing_layers -signal $::signal_layers -clock $::clock_trunk_layers
}

# Both modes in one session, each with a scene for every corner: the
# functional scenes take the corners' names, the shift scenes a prefix.
# Setup repair then keeps to functional timing while hold repair meets
# both modes.
proc mode_scene {mode corner} {
    return [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
}

proc mode_sdc {mode} {
    set sdc [dict get $::timing_modes $mode]
    return [expr {$sdc eq "" ? $::sdc_file : $sdc}]
}

proc read_mode_stage {odb} {
    foreach lib [concat $::slow_libs $::fast_libs $::fast_aged_libs] {
        read_liberty $lib
    }
    read_db $odb
    set_thread_count $::thread_count
    source $::platform_dir/setRC.tcl
    set_routing_layers -signal $::signal_layers -clock $::clock_trunk_layers
    foreach mode [dict keys $::timing_modes] {
        set_mode $mode
    }
    foreach mode [dict keys $::timing_modes] {
        foreach corner {SS_aged FF FF_aged} libs [list $::slow_libs $::fast_libs $::fast_aged_libs] {
            define_scene [mode_scene $mode $corner] -mode $mode -liberty $libs
        }
    }
    set_mode func
}

proc read_mode_constraints {} {
    set ::clock_tree_built 1
    foreach mode [dict keys $::timing_modes] {
        read_sdc -mode $mode [mode_sdc $mode]
        set_mode $mode
        set_propagated_clock [all_clocks]
        set_max_fanout $::max_fanout [current_design]
    }
    set_mode func
}

# One SPEF a corner, for the scenes of every mode
proc read_mode_parasitics {spef_files} {
    foreach mode [dict keys $::timing_modes] {
        dict for {corner spef_file} $spef_files {
            read_spef -corner [mode_scene $mode $corner] $spef_file
        }
    }
}

proc report_mode_slacks {stage} {
    foreach mode [dict keys $::timing_modes] {
        set slow     [mode_scene $mode SS_aged]
        set fast     [mode_scene $mode FF]
        set fast_old [mode_scene $mode FF_aged]
        puts [format "%s: %s setup at SS_aged %.1f ps (TNS %.1f ps), hold at FF %.1f ps, at FF_aged %.1f ps" \
            $stage $mode [worst_slack -max -scene $slow] [total_negative_slack -max -scene $slow] \
            [worst_slack -min -scene $fast] [worst_slack -min -scene $fast_old]]
    }
}

# Port budgets count from the mean clock arrival at the port registers,
# which exists only once the tree is built: the constraints are read again.
proc read_tree_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::sdc_file
    set_propagated_clock [all_clocks]
}

# The extraction reaches the timer through a SPEF, read for each corner
proc read_corner_parasitics {spef_file} {
    foreach corner {SS_aged FF FF_aged} {
        read_spef -corner $corner $spef_file
    }
}

proc extract_routed_parasitics {spef_file} {
    extract_parasitics -ext_model_file $::rc_rules
    write_spef $spef_file
    read_corner_parasitics $spef_file
}

# Markers that the router left, one "violation type" entry each
proc count_route_markers {report_file} {
    set count 0
    set report [open $report_file]
    foreach line [split [read $report] \n] {
        if {[string match "*violation type*" $line]} {
            incr count
        }
    }
    close $report
    return $count
}

# Gcell edges over capacity after a global route. The router writes its
# congestion report only where some are, and stops with an error where it
# cannot finish, so no report after a finished route means none.
proc count_overflow {report_file} {
    if {![file exists $report_file]} {
        return 0
    }
    return [count_route_markers $report_file]
}

# A clock net is at the leaf level where it reaches a register, an SRAM or
# a clock gate and drives no buffer or inverter of the tree
proc is_leaf_clock_net {net} {
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[string match BUF* [$master getName]] || [string match *INV* [$master getName]]} {
            return 0
        }
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
            set leaf 1
            continue
        }
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "NULL" && [get_property $pin is_register_clock]} {
            set leaf 1
        }
    }
    return $leaf
}

# The stage stops where its report of slew, load and fanout limits lists
# a miss, since the repair does not mend clock nets
proc stop_on_limits {stage report_file odb_file} {
    set report [open $report_file]
    set misses [llength [regexp -all -inline {\(VIOLATED\)} [read $report]]]
    close $report
    puts "$stage: $misses pins over their slew, load or fanout limit"
    if {$misses > 0} {
        file rename -force $odb_file [file rootname $odb_file]_failed.odb
        error "$stage: pins over their limits, see $report_file"
    }
}

# Clock nets above the leaf level keep to the trunk layers but for their
# pin access. The router's own clock layer range covers only nets that
# reach no register clock pin, which leaves out a net that feeds leaf
# buffers and a clock gate both.
proc keep_clock_trunks {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK" && ![is_leaf_clock_net $net]} {
            lappend names [$net getName]
        }
    }
    keep_nets_on_layers $names $::clock_trunk_layers
    puts "clock trunk nets held to $::clock_trunk_layers: [llength $names]"
}

# Routed clock nets above the leaf level with a shape off the trunk layers
# away from their pins
proc stray_clock_trunks {} {
    set block [ord::get_db_block]
    set levels {}
    foreach layer [split $::clock_trunk_layers -] {
        lappend levels [[[$block getTech] findLayer $layer] getRoutingLevel]
    }
    lassign $levels low high
    set access [expr {round($::trunk_access * [$block getDbUnitsPerMicron])}]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL" || [is_leaf_clock_net $net]} {
            continue
        }
        if {[stray_trunk_shapes $net $low $high $access] > 0} {
            lappend nets $net
        }
    }
    return $nets
}

# Shapes of a net outside a range of routing levels with an end farther
# than a distance from every pin of the net
proc stray_trunk_shapes {net low high distance} {
    set terminals {}
    foreach iterm [$net getITerms] {
        lappend terminals [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend terminals [$bterm getBBox]
    }
    set strays 0
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set shape_item [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape_item]} {
            set shape [$shape_item cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set level [[$via getBottomLayer] getRoutingLevel]
            } else {
                set level [[$shape getTechLayer] getRoutingLevel]
            }
            if {$level >= $low && $level <= $high} {
                continue
            }
            foreach {x y} [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
                set near 0
                foreach box $terminals {
                    set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
                    set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
                    if {max($dx, $dy) <= $distance} {
                        set near 1
                        break
                    }
                }
                if {!$near} {
                    incr strays
                    break
                }
            }
        }
    }
    return $strays
}

proc dont_use_list {} {
    set cells {}
    foreach pattern $::dont_use_cells {
        lappend cells {*}[get_lib_cells -quiet */$pattern]
    }
    return $cells
}

# ==============================================================
# Reports
# ==============================================================

source [file join [file dirname [info script]] path_classes.tcl]

proc report_stage_figures {stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set counts [dict create cells 0 flops 0 buffers 0 taps 0 macros 0 slvt 0]
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            dict incr counts macros
            continue
        }
        if {[$master getType] eq "CORE_WELLTAP" || $name eq $::tap_master} {
            dict incr counts taps
            continue
        }
        if {[$master getType] eq "CORE_SPACER" || [string match DECAP* $name] || [string match FILLER* $name]} {
            continue
        }
        dict incr counts cells
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master findMTerm SI] ne "NULL"} {
            dict incr counts flops
        }
        if {[string match BUF* $name]} {
            dict incr counts buffers
        }
        if {[string match *_SL $name]} {
            dict incr counts slvt
        }
    }
    puts [format "%s: %d cells (%d flops, %d buffers), %d taps, %d macros, cell area %.0f um2" $stage \
        [dict get $counts cells] [dict get $counts flops] [dict get $counts buffers] \
        [dict get $counts taps] [dict get $counts macros] $cell_area]
    puts [format "%s: SLVT %.1f%% of cells" $stage \
        [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
    puts [format "%s: worst slack %.1f ps, total negative slack %.1f ps" $stage \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    report_design_area
}

# Setup at the slow corner, hold at both fast ones
proc report_corner_slacks {stage} {
    puts [format "%s: setup at SS_aged %.1f ps (TNS %.1f ps), hold at FF %.1f ps, at FF_aged %.1f ps" $stage \
        [worst_slack -max -corner SS_aged] [total_negative_slack -max -corner SS_aged] \
        [worst_slack -min -corner FF] [worst_slack -min -corner FF_aged]]
}

# Earliest and latest clock arrival at register and SRAM clock pins, late
# derate included, as the insertion limits count them
proc report_clock_arrivals {stage} {
    set scale [expr {[sta::unit_scale time] / 1e-12}]
    foreach pin [get_pins *] {
        if {![get_property $pin is_register_clock]} {
            continue
        }
        set arrival [expr {[get_property $pin arrival_max_rise] * $scale}]
        foreach clock [get_property $pin clocks] {
            set name [get_name $clock]
            if {![info exists earliest($name)] || $arrival < $earliest($name)} {
                set earliest($name) $arrival
            }
            if {![info exists latest($name)] || $arrival > $latest($name)} {
                set latest($name) $arrival
            }
        }
    }
    foreach name [lsort [array names latest]] {
        puts [format "%s: %s arrivals %.1f to %.1f ps, skew %.1f ps" $stage $name \
            $earliest($name) $latest($name) [expr {$latest($name) - $earliest($name)}]]
    }
}
