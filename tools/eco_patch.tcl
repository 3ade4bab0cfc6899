# ==============================================================
# eco_patch.tcl    gatesyn script: an ECO's patch on spare kinds
# ==============================================================

set out_file  [lindex $argv 0]
set grade_dir [lindex $argv 1]
set source    [lindex $argv 2]
set kinds     [lrange $argv 3 end]

foreach lib [lsort [glob $grade_dir/SS_aged/asap7sc7p5t_*_RVT_SS_nldm_*.lib]] {
    read_liberty $lib
}

# Only the kinds that the spare groups hold
set_dont_use [get_lib_cells *]
unset_dont_use $kinds
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

read_rtl -top eco_patch $source
synthesize -goal area
write_netlist $out_file
report_cell_usage
