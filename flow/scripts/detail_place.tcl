# ---------------------------------------------------------------------------
# detail_place.tcl  Port buffers, electrical repair and legal placement
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

open_stage scan_stitch

# ===========================================================================
# Port buffers
# ===========================================================================

buffer_ports -buffer_cell $port_buffer

# buffer_ports passes over inputs under case analysis.
foreach port {test_mode scan_en} {
    insert_buffer -net $port -buffer_cell $port_buffer -buffer_name ${port}_buffer
}

# ===========================================================================
# Electrical repair
# ===========================================================================

# The test controls are constants in the functional SDC, and the repair
# leaves constant nets alone. The scan enable tree must still meet the slew
# limit for shift, so the case analysis is lifted while it runs.
# A quick placement (CI) feeds only the constraint, floorplan and scan
# checks, which read no repair. Without the timing-driven passes of global
# placement the repair had most to do there: CI's stage took 10 minutes
# with it and under 1 without, so it is left out there.
if {![info exists ::env(PLACE_MODE)] || $::env(PLACE_MODE) ne "quick"} {
    unset_case_analysis [get_ports {test_mode scan_en}]
    estimate_parasitics -placement
    repair_design
    set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# ===========================================================================
# Legal placement
# ===========================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

# With the chains stitched, every endpoint is constrained.
with_output_to_variable report { check_setup -verbose }
if {[string trim $report] ne ""} {
    puts $report
    error "check_setup is not clean"
}

save_stage detail_place
