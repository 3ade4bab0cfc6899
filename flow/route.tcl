# ==============================================================
# route.tcl    detailed routing and extracted timing
# ==============================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
read_stage $build_dir/5_1_grt.odb all

set_max_transition $max_slew_data [current_design]
set_max_transition $max_slew_clock -clock_path [all_clocks]
set_max_fanout $max_fanout [current_design]
read_tree_constraints

# ==============================================================
# Detailed routing
# ==============================================================

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -output_drc           $build_dir/5_route_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer
puts "route: [count_route_markers $build_dir/5_route_drc.rpt] routing violations left"

set antenna_count [check_antennas -report_file $build_dir/5_route_antenna.rpt]
puts "route: $antenna_count antenna violations"

write_db  $build_dir/5_route.odb
write_def $build_dir/5_route.def

# ==============================================================
# Extracted timing
# ==============================================================

extract_routed_parasitics $build_dir/5_route.spef
report_clock_arrivals route
report_stage_figures route
report_corner_slacks route
report_checks -path_delay max -group_path_count 20 > $build_dir/5_route_setup.rpt
report_checks -path_delay min -group_path_count 20 > $build_dir/5_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/5_route_limits.rpt
