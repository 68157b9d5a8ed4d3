# ---------------------------------------------------------------------------
# global_place.tcl  Timing-driven global placement
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

open_stage scan_swap

set block [ord::get_db_block]

# ===========================================================================
# Checks
# ===========================================================================

# Every endpoint constrained, one clock a register, no loop. The scan
# inputs of the flops stay open until the chains are stitched.
with_output_to_variable report { check_setup -verbose }
set faults {}
foreach line [split $report "\n"] {
    if {[regexp {^Warning: (.*)} $line -> warning]} continue
    if {[regexp {^\s+(\S+)$} $line -> item] && ![regexp {/(SE|SI)$} $item]} {
        lappend faults "$warning: $item"
    }
}
if {[llength $faults]} {
    puts [join $faults "\n"]
    error "check_setup is not clean"
}

# Every macro fixed inside the core and clear of the others
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
        error "macro [$macro getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$macro getName] lies outside the core"
    }
    foreach other $macros {
        set them [$other getBBox]
        if {$other ne $macro && [$box xMax] > [$them xMin] && [$box xMin] < [$them xMax] &&
            [$box yMax] > [$them yMin] && [$box yMin] < [$them yMax]} {
            error "macro [$macro getName] overlaps [$other getName]"
        }
    }
}

# Every supply pin on its net
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$term getMTerm] getName] is unconnected"
        }
    }
}

# ===========================================================================
# Placement
# ===========================================================================

# The congestion pass estimates with the capacity that global routing
# will have, so it spreads the cells where routing will crowd.
set_global_routing_layer_adjustment M2 $route_adjustment_m2
set_global_routing_layer_adjustment M3-M7 $route_adjustment_upper

# CI places for the structural checks alone, without the timing-driven
# passes that take most of an hour at this size.
if {[info exists ::env(PLACE_MODE)] && $::env(PLACE_MODE) eq "quick"} {
    global_placement -density $place_density
} else {
    global_placement -timing_driven -routability_driven -density $place_density
}

save_stage global_place
