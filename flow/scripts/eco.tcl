# ---------------------------------------------------------------------------
# eco.tcl  Second repair and reroute on the post-route database
# ---------------------------------------------------------------------------

# Rerouting the repaired nets changes their neighbours' loads, so the
# repair runs once more on the parasitics of the post-route result, in a
# session of its own (repair_routed.tcl), as in post_route.tcl.
#
# The router here differs from post_route.tcl's in one respect: the nets
# named by the markers that the post-route router left, and by the markers
# of any of its own runs that ends with violations, lose their wires and
# are routed again. A run of the router works on the markers of the nets
# that it routes; a marker between two nets that were routed when it began
# stays. Run 18's post-route router, begun again after a pin without an
# access point (DRT-1231) from the wires of its first run, ended its
# iterations 8 to 24 in no time at 2,340 violations, between wires that
# the first run had left.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] names.tcl]
source [file join [file dirname [info script]] corners.tcl]

set repair_stage eco
set routed_stage post_route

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
# Markers
# ===========================================================================

# Signal and clock nets named by the markers of a router's report, in the
# database's spelling (brackets escaped). A report that cannot be read, or
# a marker whose sources cannot be parsed, stops the stage.
proc marker_nets {report} {
    global block
    if {![file readable $report]} {
        error "router report $report not found"
    }
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    set nets [dict create]
    set markers 0
    foreach line $lines {
        if {[regexp {^violation type:} $line]} {
            incr markers
            continue
        }
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        # The names keep the backslashes before brackets, so the line is
        # split on spaces and not read as a Tcl list.
        foreach source [regexp -all -inline {\S+} $sources] {
            if {![regexp {^(net|inst|iterm|bterm|obs):(.+)$} $source -> kind name]} {
                error "marker source not understood in $report: $source"
            }
            if {$kind ne "net"} continue
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "net $name of a marker in $report not found"
            }
            if {[$net getSigType] in {POWER GROUND}} continue
            dict set nets $name 1
        }
    }
    return [list $markers [dict keys $nets]]
}

# Takes the wires off the nets that a report's markers name, and returns
# how many nets lost wires
proc unwire_marker_nets {report} {
    global block
    lassign [marker_nets $report] markers names
    set count 0
    foreach name $names {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    puts "unwired for markers: $count of [llength $names] nets named by $markers markers of [file tail $report]"
    return $count
}

# ===========================================================================
# Routing
# ===========================================================================

set_thread_count $post_route_threads

incr unwired [unwire_marker_nets [file join $reports ${routed_stage}_drc.rpt]]

# When the router runs, the nets of the pins on which a router stopped
# before (settings) are routed from the start, as in post_route.tcl.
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

# A run of the router ends in one of three ways: with no violation; on a
# pin without an access point, whose net loses its wires; or with
# violations, whose nets lose their wires. Either of the last two starts
# the router again, at most post_route_access_reruns times.
set drc_report [file join $reports ${repair_stage}_drc.rpt]
set snapshots [file join $build_dir ${repair_stage}_snapshots]
file delete -force $snapshots
file mkdir $snapshots
detailed_route_debug -snapshot_dir $snapshots
set_debug_level DRT snapshot 1
set violations 0
for {set run 0} {$unwired > 0} {incr run} {
    file delete -force $drc_report
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -output_drc $drc_report \
            -droute_end_iter $post_route_end_iteration \
            -save_guide_updates \
            -verbose 1
    } message]
    set output [utl::teeStringEnd]
    if {$failed} {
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
        continue
    }
    set violations [drt::detailed_route_num_drvs]
    puts "router run $run: violations $violations"
    if {$violations == 0 || $run >= $post_route_access_reruns} break
    if {[unwire_marker_nets $drc_report] == 0} break
}
set_debug_level DRT snapshot 0
file delete -force $snapshots
if {$unwired > 0} {
    puts "router violations: $violations"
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
