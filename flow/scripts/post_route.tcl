# ---------------------------------------------------------------------------
# post_route.tcl  Repair on extracted parasitics and rerouting
# ---------------------------------------------------------------------------

# The repair runs in a session of its own under glibc's malloc
# (repair_routed.tcl), and the router here, under the jemalloc that the
# flow gives every stage, on the database that the repair saved. The
# router's session thus holds neither the timer's nor the resizer's state:
# run 15's post-route stage, one session under jemalloc, reached 46.7 GB
# resident in the router's first iteration.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] names.tcl]
source [file join [file dirname [info script]] corners.tcl]

# The ECO stage runs this script again on the repaired database.
if {![info exists repair_stage]} {
    set repair_stage post_route
    set routed_stage detail_route
}

set reports [file join $build_dir reports]
file mkdir $reports

# ===========================================================================
# Repair
# ===========================================================================

set counts [file join $build_dir ${repair_stage}_repaired.txt]
file delete -force $counts [file join $build_dir ${repair_stage}_repaired.odb]
set repair_log [file join $build_dir logs ${repair_stage}_repair.log]
if {[catch {
    exec env -u LD_PRELOAD REPAIR_STAGE=$repair_stage ROUTED_STAGE=$routed_stage \
        openroad -no_init -no_splash -exit -threads $post_route_repair_threads \
        [file join [file dirname [info script]] repair_routed.tcl] >& $repair_log
} message]} {
    error "repair of $repair_stage failed (see $repair_log): $message"
}
set channel [open $counts]
set text [read $channel]
close $channel
if {![regexp {^unwired ([0-9]+)\s*$} $text -> unwired]} {
    error "repair count not understood in $counts: $text"
}
puts "$repair_stage repair: nets unwired $unwired (log in $repair_log)"

open_stage ${repair_stage}_repaired
set block [ord::get_db_block]
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer \
                   -clock  $clock_bottom_layer-$clock_top_layer

# ===========================================================================
# Routing
# ===========================================================================

set_thread_count $post_route_threads

# When the router runs, the nets of the pins on which it stopped before
# (settings) are routed from the start. The database writes "[" and "]"
# in instance names with a backslash.
foreach pin [expr {$unwired > 0 ? $post_route_unwire_pins : {}}] {
    set term [$block findITerm [string map {[ \\[ ] \\]} $pin]]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "pin $pin of post_route_unwire_pins not found on a net"
    }
    set wire [[$term getNet] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
        puts "unwired before routing: [[$term getNet] getName] at $pin"
    }
}

# The router can stop on a pin without an access point on a net that the
# repair did not touch. That net's wires are taken off too, and the router
# runs again. Its snapshot writes each iteration's wires to the database,
# so a new run goes on from the last iteration that ended instead of from
# the repair's wires: run 13's first stop came in the third iteration, and
# its second run began again with 51,878 violations.
set snapshots [file join $build_dir ${repair_stage}_snapshots]
file delete -force $snapshots
file mkdir $snapshots
detailed_route_debug -snapshot_dir $snapshots
set_debug_level DRT snapshot 1
for {set run 0} {$unwired > 0} {incr run} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -output_drc [file join $reports ${repair_stage}_drc.rpt] \
            -droute_end_iter $post_route_end_iteration \
            -save_guide_updates \
            -verbose 1
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {![llength $pins] || $run >= $post_route_access_reruns} {
        error "detailed routing failed: $message"
    }
    foreach {line pin} $pins {
        set term [$block findITerm $pin]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            error "pin $pin without access point belongs to no net"
        }
        set wire [[$term getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts "unwired for pin access: [[$term getNet] getName] at $pin"
    }
}
set_debug_level DRT snapshot 0
file delete -force $snapshots
if {$unwired > 0} {
    puts "router violations: [drt::detailed_route_num_drvs]"
} else {
    puts "router violations: none, nothing was rerouted"
}

save_stage $repair_stage

# ===========================================================================
# Timing on the rerouted block
# ===========================================================================

# Extraction drops the router's patches, so it follows the saved database.
# Both modes are then timed in a session of their own (routed_timing.tcl).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir $repair_stage.spef]

set timing_log [file join $build_dir logs ${repair_stage}_timing.log]
if {[catch {
    exec env -u LD_PRELOAD TIMING_STAGE=$repair_stage \
        openroad -no_init -no_splash -exit -threads $post_route_repair_threads \
        [file join [file dirname [info script]] routed_timing.tcl] >& $timing_log
} message]} {
    error "timing of $repair_stage failed (see $timing_log): $message"
}
set channel [open $timing_log]
foreach line [split [read $channel] \n] {
    if {[regexp {^(slack|electrical) } $line]} {
        puts $line
    }
}
close $channel
