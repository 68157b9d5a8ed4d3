# ---------------------------------------------------------------------------
# global_route.tcl  Global routing and repair on its parasitics
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]

open_stage shift_repair

set reports [file join $build_dir reports]
file mkdir $reports

# ===========================================================================
# Layers
# ===========================================================================

# The router keeps the clock range only for nets with no register clock pin
# in Liberty terms, and an ICG's CLK is one. The guides of nets into clock
# gates are redrawn on M6 and M7 at the end.
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer \
                   -clock  $clock_bottom_layer-$clock_top_layer
set_global_routing_layer_adjustment M2 $route_adjustment_m2
set_global_routing_layer_adjustment M3-M7 $route_adjustment_upper

# The tree builder gives the root net of every subtree a rule of double
# spacing. Confined to M6 and M7, the 1,938 such nets put up to 589 tracks
# of demand into single cells of the routing grid around the clusters of
# clock gates, and the first routing overflowed on 9,399 edges against
# 6,508 without the rule. The rule is taken off every net.
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "non-default rules taken off: $cleared nets"

# ===========================================================================
# Routing
# ===========================================================================

# The router keeps a congested result rather than stop, so that the
# congestion report and the map can be read, and detailed routing can
# resolve a small overflow. The overflow left is in the log's final
# congestion table.
pin_access
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
    -congestion_report_file [file join $reports congestion.rpt] -verbose

estimate_parasitics -global_routing
report_corners global_route

# ===========================================================================
# Repair on routed parasitics
# ===========================================================================

set_dont_use $repair_dont_use
unset_dont_use $hold_delay_cells

repair_design -slew_margin $repair_slew_margin
global_route -start_incremental
detailed_placement -max_displacement $legal_displacement
global_route -end_incremental -congestion_report_file [file join $reports congestion_repair_design.rpt]

# Hold is left to the repair on extracted parasitics after routing. On
# these parasitics every inserted buffer is routed again at once, and in
# run 10 the hold repair of 4,258 endpoints had not reported its hundredth
# step after an hour.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
global_route -start_incremental
detailed_placement -max_displacement $legal_displacement
global_route -end_incremental -congestion_report_file [file join $reports congestion_repair_timing.rpt]

check_placement -verbose
estimate_parasitics -global_routing
report_corners global_route_repair
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

# ===========================================================================
# Clock guides
# ===========================================================================

# The guides of clock nets above the leaves that leave the clock layers are
# redrawn on them, after the timing reports, which still read the router's
# own routes. The stage stops on any such net that is left.
set layers [list $clock_bottom_layer $clock_top_layer]
set clock_trunks [clock_nets_above_leaves]
lassign [check_clock_guides $clock_trunks $layers] passed detail lengths faulty stray
puts "clock guides as routed: $detail"
puts "clock guide length as routed, um: [format_lengths $lengths]"

set demand [lift_guides $stray $layers]
lassign [demand_overflow $demand] before after
puts "clock guides redrawn: [llength $stray] nets, [dict size $demand] grid edges more on [join $layers /], overflow there $before before and $after after"

lassign [check_clock_guides $clock_trunks $layers] passed detail lengths faulty stray
puts "clock guide length, um: [format_lengths $lengths]"
foreach line $faulty {
    puts "clock guides outside pin cells: $line"
}
puts [format "check %-16s %s  %s" clock_guides [expr {$passed ? "PASS" : "FAIL"}] $detail]
if {!$passed} { error "clock nets above the leaves leave the clock layers" }

save_stage global_route
