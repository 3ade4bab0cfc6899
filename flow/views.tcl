# ==============================================================
# views.tcl    Liberty view of one corner, or the LEF abstract
# ==============================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

set view_corner $::env(VIEW_CORNER)
set view_libs   $::env(VIEW_LIBS)
set view_sdc    $::env(VIEW_SDC)
file mkdir $views_dir

# One corner a session: with several loaded, a fast view took the slow
# corner's clock-to-output.
foreach lib $view_libs {
    read_liberty $lib
}
read_db $build_dir/6_final.odb
set_thread_count $thread_count

# ==============================================================
# LEF abstract or Liberty
# ==============================================================

# The abstract blocks every layer in use over the whole die. With only the
# block's own shapes grown, M7 was open over 82% of the die and the chip's
# router could run signals across the clock trunks.
if {$view_corner eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
    puts "views: $views_dir/$design_name.lef"
} else {
    # The constraints are the functional mode's with no driving cell on the
    # ports, which the model would otherwise count into every arc.
    read_sdc $view_sdc
    set_propagated_clock [all_clocks]
    read_spef $build_dir/6_final.spef
    write_timing_model \
        -library_name ${design_name}_$view_corner \
        -cell_name    $design_name \
        $views_dir/${design_name}_$view_corner.lib
    puts "views: $views_dir/${design_name}_$view_corner.lib"
}
