# ==============================================================
# place.tcl    timing-driven placement, scan chains and repair
# ==============================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/scan.tcl
read_stage $build_dir/2_pdn.odb

set_dont_use [dont_use_list]
set_max_transition $max_slew_data [current_design]
set_max_transition $max_slew_clock -clock_path [all_clocks]
set_max_fanout $max_fanout [current_design]

# ==============================================================
# Global placement
# ==============================================================

# The placer judges congestion from global routes with the router's own
# capacity, and swells cells where routes crowd.
foreach {layers share} $route_adjustment {
    set_global_routing_layer_adjustment $layers $share
}
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_stage_figures global_placement

# ==============================================================
# Spare cells and scan chains
# ==============================================================

source $flow_dir/spares.tcl
place_spares
scan_stitch_chains
spare_keep all

# ==============================================================
# Repair and legal placement
# ==============================================================

# Placement alone leaves long wires behind chains of small repeaters, as
# on the 8:1 read mux under the banks; setup repair sizes them up. Its
# new cells can land far from their loads once legal, so a second pass
# clears the slew misses that this brings.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_figures place
report_path_classes place $build_dir/3_place_classes.rpt
report_buffer_causes place
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $build_dir/3_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/3_place_limits.rpt

scan_write_record $build_dir/scan_chains.txt
write_db      $build_dir/3_place.odb
write_def     $build_dir/3_place.def
write_verilog $build_dir/3_place.v

# ==============================================================
# Congestion estimate
# ==============================================================

# The routes only measure the overflow and are not kept
global_route -allow_congestion -verbose -congestion_report_file $build_dir/3_place_congestion.rpt
