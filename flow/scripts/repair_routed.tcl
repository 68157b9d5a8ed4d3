# ---------------------------------------------------------------------------
# repair_routed.tcl  Repair of a routed database on extracted parasitics
# ---------------------------------------------------------------------------

# Run by post_route.tcl, for the post-route and the ECO stage, in a session
# of its own under glibc's malloc: in run 15 every post-route repair whose
# slew repair changed cells stopped on signal 11 under jemalloc (six
# attempts, in the timer and the resizer), and the same repair under
# glibc ran through three times (runs/post_route.rst, section 11). It
# extracts the routed database, repairs, legalizes, unwires the nets that
# the repair changed, routes them globally, and saves the database with
# those routes and the count of unwired nets for the router's session.
# The func and shift modes are timed together (modes.tcl), so the repair
# keeps the shift mode's hold on the routed wires as well. The stage comes
# from REPAIR_STAGE and ROUTED_STAGE.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] names.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] slew_repair.tcl]
source [file join [file dirname [info script]] routed_reports.tcl]

set repair_stage $::env(REPAIR_STAGE)
set routed_stage $::env(ROUTED_STAGE)
set slew_rounds  [set ${repair_stage}_slew_rounds]

set reports [file join $build_dir reports]
file mkdir $reports

# ===========================================================================
# Parasitics of the routed block
# ===========================================================================

set routed_spef [file join $build_dir $routed_stage.spef]
set env(EXTRACT_DATABASE) [file join $build_dir $routed_stage.odb]
set env(EXTRACT_SPEF)     $routed_spef
exec openroad -no_init -no_splash -exit -threads $post_route_repair_threads \
    [file join [file dirname [info script]] extract_routed.tcl] \
    >& [file join $build_dir logs ${repair_stage}_extract.log]

set routed_database [file join $build_dir $routed_stage.odb]
read_db $routed_database
set_thread_count $post_route_repair_threads
puts "instances renamed apart from nets: [rename_cells_apart_from_nets]"
read_routed $routed_database $routed_spef $repair_stage

report_corners ${repair_stage}_routed
report_electrical ${repair_stage}_routed

# ===========================================================================
# Cells before the repair
# ===========================================================================

# Master, place and signal nets of each cell
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        set nets {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [[$term getMTerm] getName] [$net getName]
            }
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient] $nets]
    }
    return $states
}

set block  [ord::get_db_block]
set before [cell_states $block]

# ===========================================================================
# Repair
# ===========================================================================

set_dont_use $repair_dont_use
unset_dont_use $hold_delay_cells

# The layers and capacity of the global routing stage
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer \
                   -clock  $clock_bottom_layer-$clock_top_layer
set_global_routing_layer_adjustment M2 $route_adjustment_m2
set_global_routing_layer_adjustment M3-M7 $route_adjustment_upper

global_route -start_incremental

# Threshold swaps come first. The three flavours of a cell share one layout
# apart from their implant layers, so a swap keeps every wire, and only the
# misses that it leaves are repaired with cells that need rerouting.
repair_timing -setup -setup_margin $post_route_setup_margin -sequence vt_swap \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
    -skip_size_down -skip_last_gasp
report_corners ${repair_stage}_vt_swap


# On a routed database repair_timing makes the routed wires the source of
# parasitics, and repair_design then builds each net's buffer tree from the
# global router's routes. The router keeps no route for a net that is
# routed in detail (a global routing run on run 14's routed database
# routed 0 nets), so the first net to be buffered stopped the repair with
# RSZ-0074 ("found route to 1 pins, expected 4"). The trees are built from
# Steiner trees instead, and the nets that the repair makes or changes are
# estimated with the corrected wire resistance and capacitance; every other
# net keeps its extracted parasitics. Once the new nets are unrouted,
# repair_timing keeps that source.
est::set_parasitics_src placement

# Slews that the extracted wires show are found on those wires, before
# repair_design works on its estimate (slew_repair.tcl). It runs with
# the placement source already set: under the detailed-routing source
# that repair_timing leaves, each insert_buffer made the global router
# take the routed wires of the net off its grid, and run 15's stage
# stopped there on signal 11 (grt::GlobalRouter::removeWireUsage, from
# est::EstimateParasitics::updateParasitics). Under the placement source
# a changed net is estimated again and every other net keeps its
# extraction. The timer runs on one thread there, as in the three runs of
# this repair under glibc that ran through.
set_thread_count 1
set slew [slew_repair::run $slew_rounds $post_route_slew_buffer]
set_thread_count $post_route_repair_threads
puts "slew repair on extracted parasitics: [dict get $slew before] data pins over before,\
 [dict get $slew after] after, [dict get $slew resized] drivers resized,\
 [dict get $slew buffered] buffers placed"
report_corners ${repair_stage}_slew

repair_design -slew_margin $repair_slew_margin
report_corners ${repair_stage}_design

# Buffer removal is left out. Removing a buffer joins its two nets, and the
# global router, which follows every change in its incremental mode, then
# merges the two nets' routes; a net routed in detail has none, and the
# repair stopped on GRT-0703 ("No segment was found in the routing that
# connects to the pin position") at its first step on run 14.
repair_timing -setup -hold -skip_buffer_removal \
    -setup_margin $post_route_setup_margin -hold_margin $hold_margin \
    -max_buffer_percent $hold_buffer_percent
report_corners ${repair_stage}_timing

# ===========================================================================
# Legalization
# ===========================================================================

# Only new and resized cells move. Every other placed cell is locked for the
# legalization and placed again after it.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $legal_displacement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ===========================================================================
# Nets to reroute
# ===========================================================================

# Pin and obstruction shapes on the routing and cut layers, and the size,
# of a master
proc master_layout {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [$mterm getName] [box_shape $box]
            }
        }
    }
    foreach box [$master getObstructions] {
        lappend shapes OBS [box_shape $box]
    }
    return [lsearch -all -inline -not -exact $shapes {}]
}

proc box_shape {box} {
    if {[$box isVia]} {
        return [list via [[$box getTechVia] getName] [$box xMin] [$box yMin]]
    }
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} {
        return {}
    }
    return [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A cell whose master alone changed, to one of the same layout, keeps its
# wires. Any other change makes its nets dirty.
set layouts [dict create]
proc same_layout {old new} {
    global layouts
    foreach name [list $old $new] {
        if {![dict exists $layouts $name]} {
            set master [[ord::get_db] findMaster $name]
            if {$master eq "NULL"} {
                error "master $name not found"
            }
            dict set layouts $name [master_layout $master]
        }
    }
    return [expr {[dict get $layouts $old] eq [dict get $layouts $new]}]
}

# A net is rerouted when its pins changed (a cell added to it or taken off
# it, or pins swapped), or when a cell on it is new or was moved or resized
# to another layout. A cell whose output alone went to a new net keeps the
# wires of its other pins: run 14 unwired every net of each changed cell,
# 4,854 nets for 2,835 cells.
set after [cell_states $block]

# Pins of each signal net, before and after the repair
proc net_pins {states} {
    set pins [dict create]
    dict for {name state} $states {
        foreach {pin net} [lindex $state 3] {
            dict lappend pins $net $name/$pin
        }
    }
    return $pins
}
set pins_before [net_pins $before]
set pins_after  [net_pins $after]

set dirty [dict create]
set changed 0
set swapped 0
set moved 0
dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    incr changed
    set relaid 1
    if {[dict exists $before $name]} {
        set old [dict get $before $name]
        if {[lrange $old 1 2] eq [lrange $state 1 2] &&
            [same_layout [lindex $old 0] [lindex $state 0]]} {
            set relaid 0
            if {[lindex $old 0] ne [lindex $state 0]} {
                incr swapped
            }
        }
    }
    if {$relaid} {
        incr moved
        foreach {pin net} [lindex $state 3] {
            dict set dirty $net 1
        }
    }
}
dict for {net pins} $pins_after {
    if {![dict exists $pins_before $net] ||
        [lsort [dict get $pins_before $net]] ne [lsort $pins]} {
        dict set dirty $net 1
    }
}
dict for {net pins} $pins_before {
    if {![dict exists $pins_after $net]} {
        dict set dirty $net 1
    }
}
foreach name [dict keys $before] {
    if {![dict exists $after $name]} {
        incr changed
    }
}

set unwired 0
foreach name [dict keys $dirty] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}
puts "cells changed by the repair: $changed, of them swapped in place: $swapped, new, moved or relaid: $moved, nets unwired: $unwired"

# Routed around the detailed wires, the changed nets leave overflow, and
# with the default of 50 iterations this step took three quarters of an
# hour on run 9's routed database. It takes the count of the global routing
# stage and keeps a congested result.
global_route -end_incremental -allow_congestion \
    -congestion_iterations $route_congestion_iterations \
    -congestion_report_file [file join $reports congestion_$repair_stage.rpt]

# The repaired database, with the global routes of the unwired nets, and
# the count of those nets for the router's session
save_stage ${repair_stage}_repaired
set channel [open [file join $build_dir ${repair_stage}_repaired.txt] w]
puts $channel "unwired $unwired"
close $channel
