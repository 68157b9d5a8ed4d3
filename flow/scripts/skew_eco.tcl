# ---------------------------------------------------------------------------
# skew_eco.tcl  ECO on the routed database: port registers late on their
#               clock tree get a buffer of their own
# ---------------------------------------------------------------------------

# Two port registers of run 18, the heads of two scan chains in a gated
# column clock of the weight quantiser, arrive 77 ps after the mean of the
# port registers at SS, behind three buffers under their clock gate. The
# stage
#
#   1. gives the registers of skew_eco_registers a buffer of their own,
#      fed from the net two buffer levels above their leaf net, so that
#      they sit behind two buffers;
#   2. places a delay cell before each scan input that such a register
#      drives, directly or through buffers, since the earlier launch takes
#      that much from the scan path's hold;
#   3. legalizes the new cells alone, takes the wires off every net that
#      changed, and routes those nets globally and then in detail, the
#      router rerun on its own markers as in the ECO stage, stopping on any
#      violation left;
#   4. extracts, times both modes at SS and FF (routed_timing.tcl), and
#      counts the pins over the transition limits at SS, TT and FF
#      (wire_nets.tcl).

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] names.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_routing.tcl]

set stage          skew_eco
set routed_stage   eco
set eco_script_dir [file dirname [info script]]
set reports [file join $build_dir reports]
file mkdir $reports [file join $build_dir logs]

open_stage $routed_stage
set block [ord::get_db_block]
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer \
                   -clock  $clock_bottom_layer-$clock_top_layer
set_global_routing_layer_adjustment M2 $route_adjustment_m2
set_global_routing_layer_adjustment M3-M7 $route_adjustment_upper

# The global router follows every change from here on
global_route -start_incremental

# ===========================================================================
# Helpers
# ===========================================================================

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc centre {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net that feeds the buffer driving a net
proc buffer_input {net} {
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        if {![string match BUF* [[[$term getInst] getMaster] getName]]} break
        return [[[$term getInst] findITerm A] getNet]
    }
    error "net [$net getName] is not driven by a buffer"
}

# A new cell of a master, fed by a net, driving a new net of the same
# signal type, placed at a point; returns {cell net}
proc new_buffer {master input x y name} {
    set block [ord::get_db_block]
    set cell [odb::dbInst_create $block $master $name]
    set made [odb::dbNet_create $block ${name}_net]
    if {$cell eq "NULL" || $made eq "NULL"} { error "cell $name not made" }
    $made setSigType [$input getSigType]
    [$cell findITerm A] connect $input
    [$cell findITerm Y] connect $made
    $cell setOrient R0
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    return [list $cell $made]
}

# Scan inputs (SI) that a register drives, directly or through buffers:
# the hold repair of earlier stages put BUFx2 cells on some scan paths
# (run 18: two between column_grade[8] of column 3 and the next scan
# flop)
proc scan_loads {inst} {
    set found {}
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend nets [$term getNet] }
    }
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set master [[[$load getInst] getMaster] getName]
            if {[[$load getMTerm] getName] eq "SI"} {
                lappend found $load
            } elseif {[string match BUF* $master] || [string match HB* $master]} {
                set out [[$load getInst] findITerm Y]
                if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    return $found
}

# ===========================================================================
# Port registers fed higher on their tree
# ===========================================================================

# Registers grouped by the net two buffer levels above their leaf net
set groups [dict create]
foreach name $skew_eco_registers {
    set inst [$block findInst [escaped $name]]
    if {$inst eq "NULL"} { error "register $name of skew_eco_registers not found" }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { error "register $name has no clock net" }
    set upper [buffer_input [buffer_input [$clock getNet]]]
    dict lappend groups [$upper getName] $inst
}

set buffer_master [[ord::get_db] findMaster $skew_eco_buffer]
set delay_master  [[ord::get_db] findMaster $skew_eco_delay_cell]
if {$buffer_master eq "NULL"} { error "buffer $skew_eco_buffer not found" }
if {$delay_master eq "NULL"}  { error "delay cell $skew_eco_delay_cell not found" }
set new_cells {}
set changed   {}
set buffers   0
set delays    0
dict for {upper_name insts} $groups {
    set upper [$block findNet $upper_name]
    set sx 0
    set sy 0
    foreach inst $insts {
        lassign [centre [$inst findITerm CLK]] x y
        incr sx $x
        incr sy $y
    }
    set count [llength $insts]
    lassign [new_buffer $buffer_master $upper [expr {$sx / $count}] [expr {$sy / $count}] \
        skew_eco_buffer_$buffers] cell made
    lappend new_cells $cell
    lappend changed $upper $made
    incr buffers
    foreach inst $insts {
        set clock [$inst findITerm CLK]
        lappend changed [$clock getNet]
        puts "clock of [$inst getName] moved from [[$clock getNet] getName] to [$made getName], fed from $upper_name"
        $clock disconnect
        $clock connect $made

        foreach load [scan_loads $inst] {
            set net  [$load getNet]
            set host [$load getInst]
            lassign [$host getLocation] x y
            lassign [new_buffer $delay_master $net $x $y skew_eco_delay_$delays] delay after
            $load disconnect
            $load connect $after
            puts "delay cell [$delay getName] ([$delay_master getName]) before [$host getName]/SI"
            lappend new_cells $delay
            lappend changed $net $after
            incr delays
        }
    }
}

# ===========================================================================
# Legalization
# ===========================================================================

global_connect
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $legal_displacement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach cell $new_cells {
    lassign [$cell getLocation] x y
    puts [format "placed %s at (%.3f, %.3f)" [$cell getName] [to_microns $x] [to_microns $y]]
}

# ===========================================================================
# Routing and timing
# ===========================================================================

set unwired 0
foreach net [lsort -unique $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}
puts "new cells: [llength $new_cells], nets changed: [llength [lsort -unique $changed]], unwired: $unwired"

global_route -end_incremental -allow_congestion \
    -congestion_iterations $route_congestion_iterations \
    -congestion_report_file [file join $reports congestion_$stage.rpt]

route_unwired $stage
save_stage $stage
time_stage $stage

# Pins over the transition limits: the SDC's 150 ps on data and 80 ps on
# clock pins, and 60 ps on register clock pins at TT
set left [nets_over $stage $skew_eco_limits ${stage}_left]
set channel [open [file join $reports ${stage}_left.txt] w]
foreach line $left { puts $channel $line }
close $channel
puts "nets over the transition limits after the stage: [llength $left] net and corner pairs"
