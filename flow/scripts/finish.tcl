# ---------------------------------------------------------------------------
# finish.tcl  Fill, final database, DEF, netlist and parasitics
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] names.tcl]
source [file join [file dirname [info script]] corners.tcl]

open_stage eco

set final_dir [file join $build_dir final]
set reports   [file join $build_dir reports]
file mkdir $final_dir $reports

# ===========================================================================
# M8 straps
# ===========================================================================

# No shape of one supply on M8 may touch or come within spacing of the
# other supply's straps (m8_mesh.tcl).
source [file join [file dirname [info script]] m8_mesh.tcl]
if {[m8_mesh::conflicts] != 0} {
    error "M8 straps meet the other supply's stacks"
}

# ===========================================================================
# Fill
# ===========================================================================

filler_placement $fill_masters
global_connect
check_placement -verbose

# ===========================================================================
# Names
# ===========================================================================

set block   [ord::get_db_block]
set renamed [rename_cells_apart_from_nets]
puts "instances renamed apart from nets: $renamed"

# ===========================================================================
# Views
# ===========================================================================

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db [file join $final_dir 6_final.odb]

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL} ||
            [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]] ||
            [string match TAPCELL* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells [lsort -unique $physical] [file join $final_dir 6_final.v]

# Routing blockages of the keep-out stay in the database and are left out
# of the DEF that the GDS is streamed from.
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def [file join $final_dir 6_final.def]

# ===========================================================================
# Parasitics and timing
# ===========================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $final_dir 6_final.spef]
read_spef -corner ss [file join $final_dir 6_final.spef]
read_spef -corner ff [file join $final_dir 6_final.spef]

report_corners final
report_clock_skew -setup -digits 1
report_clock_latency -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
    > [file join $reports final_electrical.txt]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 -scenes ss \
    > [file join $reports final_setup_paths.txt]
report_checks -path_delay min -group_path_count 20 -format end -digits 1 -scenes ff \
    > [file join $reports final_hold_ends.txt]
