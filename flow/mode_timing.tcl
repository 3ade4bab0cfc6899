# ==============================================================
# mode_timing.tcl    routed timing by sign-off mode and corner
# ==============================================================

source flow/settings.tcl

set timing_threads  4
set timing_dir      $build_dir/mode_timing
set spef_dir        $::env(MODE_TIMING_SPEF_DIR)
set timing_modes {
    func   constraints/wae_func.sdc
    shift  constraints/wae_shift.sdc
}
set timing_corners [dict create \
    SS_aged  $slow_libs \
    TT       $::env(FLOW_TYPICAL_LIBS) \
    FF       $fast_libs \
    FF_aged  $fast_aged_libs]

file mkdir $timing_dir

# Each mode and corner is timed in a session of its own. With several
# corners loaded, the port budgets' reference register is chosen against
# all of them at once, which moved shift hold at FF by 1 ps.
if {[info exists ::env(MODE_TIMING_MODE)]} {

    # ==========================================================
    # One mode at one corner
    # ==========================================================

    set mode      $::env(MODE_TIMING_MODE)
    set corner    $::env(MODE_TIMING_CORNER)
    set sdc       [dict get $timing_modes $mode]
    set libs      [dict get $timing_corners $corner]
    set spef_file $spef_dir/$corner.spef
    if {[llength $libs] == 0} {
        error "mode_timing: no Liberty files for $corner"
    }
    foreach file [concat $libs [list $spef_file $sdc $build_dir/6_final.odb]] {
        if {![file readable $file]} {
            error "mode_timing: $file is missing"
        }
    }
    if {[file mtime $spef_file] < [file mtime $build_dir/6_final.odb]} {
        error "mode_timing: $spef_file is older than the database"
    }

    foreach lib $libs {
        read_liberty $lib
    }
    read_db $build_dir/6_final.odb
    set_thread_count $timing_threads

    # The port budgets pick their reference register from the extracted
    # tree, so the SPEF is read ahead of the constraints. Read before it,
    # the shift budgets counted from a register 7 ps early at FF. The SPEF
    # is read again afterwards, because the arrival lookup keeps each
    # net's reduced model and a later set_load does not reach it.
    read_spef $spef_file
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1
    read_spef $spef_file

    # Reports
    set report_base $timing_dir/${mode}_$corner
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > ${report_base}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > ${report_base}_hold.rpt
    foreach report [list ${report_base}_setup.rpt ${report_base}_hold.rpt] {
        set channel [open $report]
        set text [read $channel]
        close $channel
        if {![string match "*slack (*" $text]} {
            error "mode_timing: $report holds no path"
        }
    }

    set setup [worst_slack -max]
    set hold  [worst_slack -min]
    if {abs($setup) > 1e6 || abs($hold) > 1e6} {
        error "mode_timing: $mode at $corner has no constrained path"
    }
    puts [format "mode_timing: %s %s setup %.1f ps hold %.1f ps" $mode $corner $setup $hold]

} else {

    # ==========================================================
    # Sessions
    # ==========================================================

    set script [file normalize [info script]]
    dict for {mode sdc} $timing_modes {
        foreach corner [dict keys $timing_corners] {
            set ::env(MODE_TIMING_MODE)   $mode
            set ::env(MODE_TIMING_CORNER) $corner
            set log_file $timing_dir/${mode}_$corner.log
            set failed [catch {exec [info nameofexecutable] -no_splash -threads $timing_threads -exit $script >& $log_file}]
            set channel [open $log_file]
            set text [read $channel]
            close $channel
            if {$failed || ![regexp -line {^mode_timing: .*$} $text line]} {
                error "mode_timing: $mode at $corner did not finish, see $log_file"
            }
            puts $line
        }
    }
    unset ::env(MODE_TIMING_MODE) ::env(MODE_TIMING_CORNER)
}
