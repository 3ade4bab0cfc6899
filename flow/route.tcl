# ==============================================================
# route.tcl    global and detailed routing with repair
# ==============================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
read_stage $build_dir/4_cts.odb all

set_dont_use [dont_use_list]
set_max_transition $max_slew_data [current_design]
set_max_transition $max_slew_clock -clock_path [all_clocks]
set_max_fanout $max_fanout [current_design]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# M8 and M9 carry no resistance in the platform, which stops the grid's
# drop analysis: they take the extraction rules' values.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# ==============================================================
# Global routing and repair
# ==============================================================

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build_dir/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_figures global_route

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_route_congestion.rpt

estimate_parasitics -global_routing
report_stage_figures global_route_repair

# ==============================================================
# Fill and detailed routing
# ==============================================================

# Fill goes in ahead of the router, since decaps placed after it can
# break the spacing to its wires.
filler_placement $fill_cells
global_connect
check_placement

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -output_drc           $build_dir/5_route_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer

write_db  $build_dir/5_route.odb
write_def $build_dir/5_route.def
report_stage_figures route
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 > $build_dir/5_route_setup.rpt
report_checks -path_delay min -group_path_count 20 > $build_dir/5_route_hold.rpt
