# ---------------------------------------------------------------------------
# extract_routed.tcl  Parasitics of a routed database
# ---------------------------------------------------------------------------

# Extraction orders every wire again and drops the router's patches on the
# way, so a stage that goes on routing runs it here, in a session of its
# own, and reads the SPEF.
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] names.tcl]
set_thread_count $post_route_repair_threads

read_db $::env(EXTRACT_DATABASE)
puts "instances renamed apart from nets: [rename_cells_apart_from_nets]"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $::env(EXTRACT_SPEF)
