# ==============================================================
# global_route.tcl    global routing, repair and fill
# ==============================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
read_stage $build_dir/4_cts.odb all

set_dont_use [dont_use_list]
set_max_transition $max_slew_data [current_design]
set_max_transition $max_slew_clock -clock_path [all_clocks]
set_max_fanout $max_fanout [current_design]
read_tree_constraints

# M8 and M9 carry no resistance in the platform, which stops the grid's
# drop analysis: they take the extraction rules' values.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# ==============================================================
# Global routing
# ==============================================================

# The router ends with a few gcell edges over the reduced capacity where
# their tracks are free, without an error: the stage stops below on any.
foreach {layers share} $route_adjustment {
    set_global_routing_layer_adjustment $layers $share
}
keep_clock_trunks
file delete -force $build_dir/5_1_grt_congestion.rpt
global_route -congestion_report_file $build_dir/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
read_tree_constraints
estimate_parasitics -global_routing
report_stage_figures global_route
report_corner_slacks global_route
report_path_classes global_route $build_dir/5_1_grt_start_classes.rpt SS_aged
report_hold_endpoints global_route $hold_margin

# ==============================================================
# Repair on global routes
# ==============================================================

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
repair_design
detailed_placement
file delete -force $build_dir/5_1_grt_congestion.rpt
global_route -end_incremental -congestion_report_file $build_dir/5_1_grt_congestion.rpt

estimate_parasitics -global_routing
report_clock_arrivals global_route_repair
report_stage_figures global_route_repair
report_corner_slacks global_route_repair
report_path_classes global_route_repair $build_dir/5_1_grt_classes.rpt SS_aged
report_buffer_causes global_route_repair
report_hold_endpoints global_route_repair $hold_margin

# ==============================================================
# Antennas
# ==============================================================

set antenna_count [check_antennas -report_file $build_dir/5_1_grt_antenna.rpt]
puts "route: $antenna_count antenna violations on the global routes"
if {$antenna_count > 0} {
    repair_antennas -jumper_only
    puts "route: [check_antennas] antenna violations after repair"
}

# ==============================================================
# Fill
# ==============================================================

# Fill goes in ahead of the router, since decaps placed after it can
# break the spacing to its wires.
filler_placement $fill_cells
global_connect
check_placement

report_checks -path_delay max -group_path_count 20 > $build_dir/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 20 > $build_dir/5_1_grt_hold.rpt

# Detailed routing starts only with timing nearly met; the database is
# written either way so that the paths can be read.
write_db $build_dir/5_1_grt.odb
set overflow [count_overflow $build_dir/5_1_grt_congestion.rpt]
puts "route: $overflow gcell edges over capacity on the global routes"
if {$overflow > 0} {
    file rename -force $build_dir/5_1_grt.odb $build_dir/5_1_grt_failed.odb
    error "route: $overflow gcell edges over capacity before detailed routing"
}
set worst [worst_slack -max -corner SS_aged]
if {$worst < $route_start_slack} {
    file rename -force $build_dir/5_1_grt.odb $build_dir/5_1_grt_failed.odb
    error [format "route: setup at SS_aged is %.1f ps on global routes, below %.1f ps" $worst $route_start_slack]
}
