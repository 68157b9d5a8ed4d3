# ---------------------------------------------------------------------------
# routed_timing.tcl  Timing reports of a rerouted stage
# ---------------------------------------------------------------------------

# Run by post_route.tcl under glibc's malloc on the saved stage and its
# extraction, so the router's session holds no timer. The stage comes
# from TIMING_STAGE.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] routed_reports.tcl]

set stage   $::env(TIMING_STAGE)
set reports [file join $build_dir reports]
file mkdir $reports

set database [file join $build_dir $stage.odb]
read_db $database
read_routed $database [file join $build_dir $stage.spef] ${stage}_rerouted

report_corners $stage
report_electrical $stage

# ===========================================================================
# Path reports
# ===========================================================================

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -format end -digits 1 -scenes ss > [file join $reports ${stage}_setup_ends.txt]
report_checks -path_delay min -group_path_count 20 -format end -digits 1 -scenes ff \
    > [file join $reports ${stage}_hold_ends.txt]
report_checks -path_delay min -group_path_count 20 -format end -digits 1 \
    -scenes {ss_shift ff_shift} > [file join $reports ${stage}_shift_hold_ends.txt]

# Worst paths with the clock network in full, whose last lines give the
# clock reconvergence pessimism that the timer removed
report_checks -path_delay max -format full_clock_expanded -digits 1 -scenes ss \
    > [file join $reports ${stage}_setup_path.txt]
report_checks -path_delay min -format full_clock_expanded -digits 1 -scenes ss \
    > [file join $reports ${stage}_hold_path_ss.txt]
report_checks -path_delay min -format full_clock_expanded -digits 1 -scenes ff \
    > [file join $reports ${stage}_hold_path_ff.txt]
report_checks -path_delay min -format full_clock_expanded -digits 1 -scenes ss_shift \
    > [file join $reports ${stage}_shift_hold_path_ss.txt]
report_checks -path_delay min -format full_clock_expanded -digits 1 -scenes ff_shift \
    > [file join $reports ${stage}_shift_hold_path_ff.txt]
