# ---------------------------------------------------------------------------
# compare_paths.tcl  Worst routed paths on estimate and extraction
# ---------------------------------------------------------------------------

# Environment: COMPARE_STEP (extracted or estimated), COMPARE_DATABASE,
# COMPARE_SPEF (extracted step), COMPARE_PATHS (a Tcl file, written by the
# extracted step and read by the estimated one), COMPARE_REPORT.
#
# The extracted step times the routed database on its SPEF and writes the
# pins of the worst setup paths at SS. The estimated step routes the global
# route database again with the flow's settings and reports the same paths
# on the estimate that the repair of global routing worked on.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] names.tcl]
source [file join [file dirname [info script]] corners.tcl]

foreach name {COMPARE_STEP COMPARE_DATABASE COMPARE_PATHS COMPARE_REPORT} {
    if {![info exists ::env($name)]} {
        error "compare_paths: cannot run: $name is not set"
    }
}
set step $::env(COMPARE_STEP)
if {$step ni {extracted estimated}} {
    error "compare_paths: unknown step $step"
}

read_db $::env(COMPARE_DATABASE)
puts "instances renamed apart from nets: [rename_cells_apart_from_nets]"
read_libraries
read_constraints
set_layers

# ===========================================================================
# Parasitics
# ===========================================================================

if {$step eq "extracted"} {
    if {![info exists ::env(COMPARE_SPEF)]} {
        error "compare_paths: cannot run: COMPARE_SPEF is not set"
    }
    read_spef -corner ss $::env(COMPARE_SPEF)
    read_spef -corner ff $::env(COMPARE_SPEF)
} else {
    set_routing_layers -signal $signal_bottom_layer-$signal_top_layer \
                       -clock  $clock_bottom_layer-$clock_top_layer
    set_global_routing_layer_adjustment M2 $route_adjustment_m2
    set_global_routing_layer_adjustment M3-M7 $route_adjustment_upper
    pin_access
    global_route -congestion_iterations $route_congestion_iterations -allow_congestion
    estimate_parasitics -global_routing
}
report_corners $step

# ===========================================================================
# Paths
# ===========================================================================

set count 20
if {[info exists ::env(COMPARE_COUNT)]} {
    set count $::env(COMPARE_COUNT)
}

if {$step eq "extracted"} {
    set paths {}
    foreach end [find_timing_paths -path_delay max -group_path_count $count \
                     -endpoint_path_count 1 -sort_by_slack -scenes ss] {
        set pins {}
        foreach point [get_property $end points] {
            lappend pins [get_full_name [get_property $point pin]]
        }
        lappend paths $pins
    }
    set channel [open $::env(COMPARE_PATHS) w]
    puts $channel [list set paths $paths]
    close $channel
} else {
    source $::env(COMPARE_PATHS)
}

proc pin_or_port {name} {
    set found [get_pins -quiet $name]
    if {![llength $found]} {
        set found [get_ports -quiet $name]
    }
    if {![llength $found]} {
        error "compare_paths: no pin or port $name"
    }
    return $found
}

set out [open $::env(COMPARE_REPORT) w]
set index 0
foreach pins $paths {
    set through {}
    foreach pin [lrange $pins 1 end-1] {
        lappend through -through [pin_or_port $pin]
    }
    sta::redirect_string_begin
    report_checks -path_delay max -from [pin_or_port [lindex $pins 0]] {*}$through \
        -to [pin_or_port [lindex $pins end]] -fields {capacitance slew fanout} \
        -format full_clock_expanded -digits 1 -scenes ss
    puts $out "path $index $step"
    puts $out [sta::redirect_string_end]
    incr index
}
close $out
puts "compare_paths: [llength $paths] paths written to $::env(COMPARE_REPORT)"
