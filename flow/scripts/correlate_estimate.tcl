# ---------------------------------------------------------------------------
# correlate_estimate.tcl  Global-route wire estimate against extraction
# ---------------------------------------------------------------------------

# Environment: CORRELATE_DATABASE (a globally routed database), CORRELATE_SPEF
# (extracted from the same netlist once routed), CORRELATE_REPORT.

source [file join [file dirname [info script]] load.tcl]

foreach name {CORRELATE_DATABASE CORRELATE_SPEF CORRELATE_REPORT} {
    if {![info exists ::env($name)]} {
        error "correlate_estimate: cannot run: $name is not set"
    }
}

read_db $::env(CORRELATE_DATABASE)
read_libraries
read_constraints
set_layers
if {[info exists ::env(CORRELATE_LAYER_RC)]} {
    source $::env(CORRELATE_LAYER_RC)
}
set_global_routing_layer_adjustment M2 $route_adjustment_m2
set_global_routing_layer_adjustment M3-M7 $route_adjustment_upper
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer \
                   -clock  $clock_bottom_layer-$clock_top_layer

global_route -congestion_iterations $route_congestion_iterations -allow_congestion
estimate_parasitics -global_routing

# Every seventh signal net by name, as correlate_rc.py samples
set block [ord::get_db_block]
set names {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    lappend names [$net getName]
}
set names [lsort $names]
set sample {}
for {set index 0} {$index < [llength $names]} {incr index 7} {
    lappend sample [lindex $names $index]
}

proc wire_cap {name} {
    sta::redirect_string_begin
    report_net -digits 4 $name
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance:\s+([0-9.]+(?:[eE][+-]?[0-9]+)?)} $text -> cap]} {
        error "correlate_estimate: no wire capacitance for $name"
    }
    return $cap
}

set estimated {}
foreach name $sample {
    dict set estimated $name [wire_cap $name]
}

read_spef $::env(CORRELATE_SPEF)

set out [open $::env(CORRELATE_REPORT) w]
puts $out "net estimated_ff extracted_ff"
foreach name $sample {
    puts $out "$name [dict get $estimated $name] [wire_cap $name]"
}
close $out
puts "correlate_estimate: [llength $sample] nets written to $::env(CORRELATE_REPORT)"
