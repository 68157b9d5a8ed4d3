# ---------------------------------------------------------------------------
# check_final.tcl  Routed design against flavour, grade, slew and clock layers
# ---------------------------------------------------------------------------

set project_dir [file normalize [file join [file dirname [info script]] .. ..]]
set design      [file join $project_dir build sch_plane final 6_final.odb]
set settings    [file join $project_dir flow settings.tcl]
set mode_sdc    [file join $project_dir flow sdc sch_plane_func.sdc]
set grade_sdcs  [list $mode_sdc [file join $project_dir flow sdc sch_plane_shift.sdc]]
set reports     [file join $project_dir build sch_plane reports]
set corner      ss
set parasitics  extract
set clock_names {core_clk hclk}
set groups      {cells slew layers arcs}
set liberty     {}

foreach {variable name} {CHECK_DESIGN design CHECK_SETTINGS settings CHECK_SDC mode_sdc
                         CHECK_GRADE_SDC grade_sdcs CHECK_REPORTS reports CHECK_CORNER corner
                         CHECK_PARASITICS parasitics CHECK_CLOCKS clock_names CHECK_ONLY groups
                         CHECK_LIBERTY liberty} {
    if {[info exists ::env($variable)]} { set $name $::env($variable) }
}

proc give_up {message} {
    puts "check_final: $message"
    exit 2
}

# ===========================================================================
# Limits
# ===========================================================================

# SLVT share in percent of standard cells, slews in ps, pin access in um
set slvt_limit         35.0
set data_slew_limit    150.0
set clock_slew_limit   80.0
set clock_layers       {M6 M7}
set pin_access_reach   0.5

# Nets listed for each class in the transition report
set worst_count        25

foreach name {slvt_limit data_slew_limit clock_slew_limit clock_layers pin_access_reach worst_count} {
    set variable CHECK_[string toupper $name]
    if {[info exists ::env($variable)]} { set $name $::env($variable) }
}

# End-of-life grade of each corner role. The SRAM has a typical view only,
# so it takes 10% each way, and at SS the 6% aging share on top.
#                   data late  data early  clock late  clock early  net late  net early  SRAM late  SRAM early
set grade(slow)    {1.11       0.95        1.14        0.92         1.05      0.95       1.16       0.90}
set grade(fast)    {1.05       0.95        1.08        0.92         1.05      0.95       1.10       0.90}
set grade(typical) {1.05       0.95        1.08        0.92         1.05      0.95       1.10       0.90}

# Ratios of derated to bare arc delays may stray by this much plus 0.002 ps,
# from the report's rounding and a small fixed part of wire delays.
set grade_tolerance 0.002

# ===========================================================================
# Inputs
# ===========================================================================

if {$corner ni {ss ff}} { give_up "CHECK_CORNER is $corner, not ss or ff" }
set role [dict get {ss slow ff fast} $corner]
foreach group $groups {
    if {$group ni {cells slew layers arcs grade}} { give_up "CHECK_ONLY names an unknown group $group" }
}

# An input delay with a reference pin cannot be replaced in OpenSTA, so
# the grade reads every SDC in a session of its own, before any tree timing.
set timed [lmap group {slew layers arcs} {expr {$group in $groups ? $group : [continue]}}]
if {"grade" in $groups && [llength $timed]} { give_up "grade runs without slew, layers and arcs" }
set left_out [lmap group {cells slew layers arcs grade} {expr {$group in $groups ? [continue] : $group}}]
if {[llength $left_out]} { puts "check_final: left out by CHECK_ONLY: $left_out" }

set inputs [list $settings $design $mode_sdc {*}$grade_sdcs]
if {$parasitics ni {extract placement} && [llength $timed]} { lappend inputs $parasitics }
foreach file $inputs {
    if {![file readable $file]} { give_up "cannot read $file" }
}
if {[catch {source $settings} message]} {
    give_up "cannot parse $settings: $message"
}
if {![info exists sram_master]} { give_up "$settings does not set sram_master" }

if {[catch {read_db $design} message] || [ord::get_db_block] eq "NULL"} {
    give_up "cannot read $design: $message"
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
foreach layer $clock_layers {
    if {[$tech findLayer $layer] eq "NULL"} { give_up "the technology has no layer $layer" }
}
set failures 0

proc report {name passed detail} {
    global failures
    puts [format "check %-16s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
    if {!$passed} { incr failures }
}

proc verdict {} {
    global failures
    if {$failures} {
        puts "check_final: $failures checks failed"
        exit 1
    }
    puts "check_final: all checks passed"
    exit 0
}

proc sta_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { give_up "the timer knows no pin $name" }
    return $pin
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return "[$term getName] ([[[$term getInst] getMaster] getName])"
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} { return "port [$port getName]" }
    }
    return none
}

# ===========================================================================
# Cell flavours
# ===========================================================================

# Taps, fill, decap and antenna cells have no function and are not counted.
# Tie cells are.
if {"cells" in $groups} {
    set cells     0
    set slvt      0
    set physical  0
    set macros    0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type   [$master getType]
        if {$type eq "BLOCK"} {
            incr macros
        } elseif {$type in {CORE CORE_TIEHIGH CORE_TIELOW}} {
            incr cells
            if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
        } else {
            incr physical
        }
    }
    if {$cells == 0} { give_up "$design holds no standard cells" }
    set share [expr {100.0 * $slvt / $cells}]
    report slvt_share [expr {$share <= $slvt_limit}] \
        [format "%d SLVT of %d standard cells, %.1f%%, limit %.1f%%, %d physical-only cells and %d macros not counted" \
            $slvt $cells $share $slvt_limit $physical $macros]
}

# ===========================================================================
# Libraries
# ===========================================================================

if {"grade" ni $groups && ![llength $timed]} { verdict }
file mkdir $reports

# The kit's cells go first, so the session works in ps and fF as the SDC
# expects. The SRAM has one typical view, read at both corners.
if {![llength $liberty]} {
    set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
    set view    [string toupper $corner]
    foreach flavour {L R SL} {
        set vt ${flavour}VT
        lappend liberty [file join $lib_dir asap7sc7p5t_AO_${vt}_${view}_nldm_211120.lib.gz]
        lappend liberty [file join $lib_dir asap7sc7p5t_INVBUF_${vt}_${view}_nldm_220122.lib.gz]
        lappend liberty [file join $lib_dir asap7sc7p5t_OA_${vt}_${view}_nldm_211120.lib.gz]
        lappend liberty [file join $lib_dir asap7sc7p5t_SIMPLE_${vt}_${view}_nldm_211120.lib.gz]
        lappend liberty [file join $lib_dir asap7sc7p5t_SEQ_${vt}_${view}_nldm_220123.lib]
    }
    lappend liberty [file join $lib_dir $sram_master.lib]
}
foreach file $liberty {
    if {![file readable $file]} { give_up "cannot read $file" }
    if {[catch {read_liberty $file} message]} { give_up "cannot read $file: $message" }
}

# A constraint that matches nothing stops the check, as it stops the stages.
proc read_constraints {file sdc_role} {
    set ::SIGNOFF_ROLE      $sdc_role
    set ::env(SIGNOFF_ROLE) $sdc_role
    utl::teeStringBegin
    set failed [catch {read_sdc $file} message]
    set messages [utl::teeStringEnd]
    if {$failed} { give_up "cannot read $file at the $sdc_role role: $message" }
    if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $messages warning]} {
        give_up "$file does not read cleanly at the $sdc_role role: $warning"
    }
}

# ===========================================================================
# Derates held by the timer
# ===========================================================================

# write_sdc gives back the derates as the timer holds them after each SDC
# is read at each corner role. A derate that is missing, unexpected or off
# the grade fails.
proc applied_derates {file} {
    set derates [dict create]
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    foreach line $lines {
        if {![string match set_timing_derate* $line]} continue
        if {![regexp {^set_timing_derate((?:\s+-[a-z_]+)+)\s+([0-9.]+)(?:\s+\[get_lib_cells \{?([^\]\}]+)\}?\])?$} \
                $line -> flags value object]} {
            give_up "cannot parse the derate line '$line'"
        }
        set object [lindex [split $object /] end]
        set types  [lmap flag $flags {expr {$flag in {-cell_delay -net_delay -cell_check} ? [string range $flag 1 end] : [continue]}}]
        set sides  [lmap flag $flags {expr {$flag in {-early -late} ? [string range $flag 1 end] : [continue]}}]
        set paths  [lmap flag $flags {expr {$flag in {-clock -data} ? [string range $flag 1 end] : [continue]}}]
        set edges  [lmap flag $flags {expr {$flag in {-rise -fall} ? [string range $flag 1 end] : [continue]}}]
        if {[llength $types] != 1} { give_up "cannot parse the derate line '$line'" }
        if {![llength $sides]} { set sides {early late} }
        if {![llength $paths]} { set paths {clock data} }
        if {![llength $edges]} { set edges {rise fall} }
        foreach side $sides {
            foreach path $paths {
                foreach edge $edges {
                    dict set derates [list $types $side $path $edge $object] $value
                }
            }
        }
    }
    return $derates
}

if {"grade" in $groups} {
    set written [file join $reports applied_derates.sdc]
    foreach file $grade_sdcs {
        set mode [lindex [split [file rootname [file tail $file]] _] end]
        foreach sdc_role {slow fast typical} {
            lassign $grade($sdc_role) data_late data_early clock_late clock_early net_late net_early sram_late sram_early
            set expected [dict create]
            foreach edge {rise fall} {
                foreach path {clock data} {
                    dict set expected [list cell_delay late  $path $edge ""] [set ${path}_late]
                    dict set expected [list cell_delay early $path $edge ""] [set ${path}_early]
                    dict set expected [list net_delay  late  $path $edge ""] $net_late
                    dict set expected [list net_delay  early $path $edge ""] $net_early
                    dict set expected [list cell_delay late  $path $edge $sram_master] $sram_late
                    dict set expected [list cell_delay early $path $edge $sram_master] $sram_early
                }
            }

            unset_timing_derate
            read_constraints $file $sdc_role
            write_sdc -no_timestamp -digits 6 $written
            set applied [applied_derates $written]

            set faults {}
            dict for {key value} $expected {
                lassign $key type side path edge object
                set label "$type $side $path $edge[expr {$object eq "" ? "" : " on $object"}]"
                if {![dict exists $applied $key]} {
                    lappend faults "$label missing"
                } elseif {abs([dict get $applied $key] - $value) > 1e-6} {
                    lappend faults "$label [format %.2f [dict get $applied $key]], not $value"
                }
            }
            dict for {key value} $applied {
                lassign $key type side path edge object
                if {![dict exists $expected $key]} { lappend faults "$type $side $path $edge $object $value unexpected" }
            }
            set held [lmap {path object} [list data "" clock "" net "" sram $sram_master] {
                set type [expr {$path eq "net" ? "net_delay" : "cell_delay"}]
                set kind [expr {$path in {clock data} ? $path : "data"}]
                set late  [list $type late $kind rise $object]
                set early [list $type early $kind rise $object]
                set values [lmap key [list $late $early] {
                    if {[dict exists $applied $key]} { format %.2f [dict get $applied $key] } else { string cat none }
                }]
                format "%s %s" $path [join $values /]
            }]
            report grade_${mode}_$sdc_role [expr {[llength $faults] == 0}] \
                "derates held by the timer after write_sdc: [join $held {, }]; [llength $faults] faults [list [lrange $faults 0 2]]"
        }
    }
    file delete $written
    verdict
}

# ===========================================================================
# Mode constraints
# ===========================================================================

read_constraints $mode_sdc $role
foreach name $clock_names {
    if {[sta::find_clock $name] eq "NULL"} { give_up "$mode_sdc defines no clock $name" }
}
set_propagated_clock [all_clocks]

# Clock nets are those that the timer propagates a clock along, through
# buffers, inverters, clock gates and the clock multiplexer.
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] $net
}
if {![dict size $clock_nets]} { give_up "no clock reaches a net of $design" }

# ===========================================================================
# Clock layers
# ===========================================================================

# The layers are read ahead of extraction, which drops the router's patch
# shapes from the wires in memory.

# Shapes of a routed wire: {segment layer box length} and {via bottom top box}
proc wire_shapes {wire} {
    set shapes {}
    set walker [odb::dbWirePathItr]
    set path   [odb::dbWirePath]
    set step   [odb::dbWirePathShape]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $step]} {
            set shape [$step cget -shape]
            set box   [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lappend shapes [list via [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $box]
            } else {
                lappend shapes [list segment [[$shape getTechLayer] getName] $box [$shape getLength]]
            }
        }
    }
    return $shapes
}

# Pin access is any wire or via below the clock layers that lies wholly
# within pin_access_reach of a pin of its own net, which is enough for a
# via stack and its landing jogs.
proc pin_boxes {net} {
    set boxes {}
    foreach term [$net getITerms] {
        set box [$term getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

proc near_pin {box pins reach} {
    lassign $box llx lly urx ury
    foreach pin $pins {
        lassign $pin pin_llx pin_lly pin_urx pin_ury
        if {$llx >= $pin_llx - $reach && $lly >= $pin_lly - $reach &&
            $urx <= $pin_urx + $reach && $ury <= $pin_ury + $reach} {
            return 1
        }
    }
    return 0
}

# A leaf net drives a register clock pin directly, as the timer and the
# global router define one: flip-flops, latches and the SRAMs. A clock
# gate's CLK is not a register clock, so a net that drives only clock
# gates lies above the leaves.
proc is_leaf {net} {
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        if {[get_property [sta_pin [$term getName]] is_register_clock]} { return 1 }
    }
    return 0
}

# Level in the tree: the net on a clock port is level 0, and a net driven
# by a buffer, inverter, gate or mux on a net of level n is level n + 1.
proc tree_levels {clock_nets} {
    set levels [dict create]
    set front  {}
    dict for {name net} $clock_nets {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                dict set levels $name [list 0 [$port getName]]
                lappend front $name
            }
        }
    }
    while {[llength $front]} {
        set next {}
        foreach name $front {
            lassign [dict get $levels $name] level root
            foreach term [[dict get $clock_nets $name] getITerms] {
                if {![$term isInputSignal]} continue
                foreach output [[$term getInst] getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                    set child [[$output getNet] getName]
                    if {![dict exists $clock_nets $child] || [dict exists $levels $child]} continue
                    dict set levels $child [list [expr {$level + 1}] $root]
                    lappend next $child
                }
            }
        }
        set front $next
    }
    return $levels
}

if {"layers" in $groups} {
    set lowest [tcl::mathfunc::min {*}[lmap layer $clock_layers {[$tech findLayer $layer] getRoutingLevel}]]
    set reach  [expr {round($pin_access_reach * $dbu)}]
    set levels [tree_levels $clock_nets]

    set leaves 0
    set rows   {}
    set faulty {}
    set longest 0.0
    set used_levels [lmap layer $clock_layers {[$tech findLayer $layer] getRoutingLevel}]
    foreach name [lsort [dict keys $clock_nets]] {
        set net [dict get $clock_nets $name]
        if {[is_leaf $net]} {
            incr leaves
            continue
        }

        set driver [net_driver $net]
        set fanout 0
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} { incr fanout }
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] ne "INPUT"} { incr fanout }
        }
        set level {? none}
        if {[dict exists $levels $name]} { set level [dict get $levels $name] }

        # Shapes wholly on the clock layers pass. Shapes on lower layers, or
        # vias into them, pass as pin access. Anything else is a stray.
        set lengths [dict create]
        set on      0
        set access  0
        set outside 0
        set strays  0
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            lappend faulty "$name unrouted"
        } else {
            set pins [pin_boxes $net]
            foreach shape [wire_shapes $wire] {
                if {[lindex $shape 0] eq "segment"} {
                    lassign $shape kind layer box length
                    dict incr lengths $layer $length
                    set layers [list $layer]
                } else {
                    lassign $shape kind bottom top box
                    set layers [list $bottom $top]
                    set length 0
                }
                set used [lmap layer $layers {[$tech findLayer $layer] getRoutingLevel}]
                lappend used_levels {*}$used
                set off [lmap layer $layers {expr {$layer in $clock_layers ? [continue] : $layer}}]
                if {![llength $off]} {
                    incr on $length
                    continue
                }
                set below [expr {[tcl::mathfunc::max {*}[lmap layer $off {[$tech findLayer $layer] getRoutingLevel}]] < $lowest}]
                if {$below && [near_pin $box $pins $reach]} {
                    incr access $length
                    continue
                }
                incr strays
                incr outside $length
            }
            if {$strays} { lappend faulty "$name $strays shapes" }
        }
        set longest [expr {max($longest, [microns $outside])}]
        lappend rows [list $name {*}$level $driver $fanout [microns $on] [microns $access] [microns $outside] $strays $lengths]
    }
    set passed [expr {[llength $rows] > 0 && [llength $faulty] == 0}]
    set detail [format "%d clock nets above the leaves, %d with shapes off %s beyond %.2f um pin access %s, worst %.2f um of wire off them, %d leaf nets" \
        [llength $rows] [llength $faulty] [join $clock_layers /] $pin_access_reach [list [lrange $faulty 0 2]] \
        $longest $leaves]

    # Verdict, a line per level, then a line per net, lengths in um
    set columns {}
    foreach layer [$tech getLayers] {
        set level [$layer getRoutingLevel]
        if {$level > 0 && $level <= [tcl::mathfunc::max {*}$used_levels]} { lappend columns [$layer getName] }
    }
    set rows  [lsort -dictionary -index 1 [lsort -index 2 [lsort -index 0 $rows]]]
    set table [file join $reports clock_layers.rpt]
    set out [open $table w]
    puts $out "Clock nets above the leaves of sch_plane, [file tail $design]"
    puts $out "Clock layers [join $clock_layers /]. Pin access is wire or vias below them that lie wholly within"
    puts $out "[format %.2f $pin_access_reach] um of a pin of their own net. Anything else off the clock layers is a stray."
    puts $out [format "verdict %s  %s" [expr {$passed ? "PASS" : "FAIL"}] $detail]

    puts $out ""
    puts $out [format "%-8s %5s %6s %9s %10s %12s %9s" clock level nets "with off" "on layers" "pin access" "off"]
    set summary [dict create]
    foreach row $rows {
        lassign $row name level root driver fanout on access outside strays
        set key [list $root $level]
        if {![dict exists $summary $key]} { dict set summary $key {0 0 0.0 0.0 0.0} }
        lassign [dict get $summary $key] count off_count on_sum access_sum outside_sum
        dict set summary $key [list [incr count] [expr {$off_count + ($strays > 0)}] \
            [expr {$on_sum + $on}] [expr {$access_sum + $access}] [expr {$outside_sum + $outside}]]
    }
    set total {0 0 0.0 0.0 0.0}
    foreach key [lsort -dictionary -index 1 [lsort -index 0 [dict keys $summary]]] {
        lassign $key root level
        puts $out [format "%-8s %5s %6d %9d %10.1f %12.1f %9.1f" $root $level {*}[dict get $summary $key]]
        set total [lmap sum $total value [dict get $summary $key] {expr {$sum + $value}}]
    }
    puts $out [format "%-8s %5s %6d %9d %10.1f %12.1f %9.1f" all "" {*}$total]

    puts $out ""
    puts $out [format "%-60s %-8s %5s %-60s %6s %9s %10s %8s %6s %s" net clock level driver fanout \
        "on layers" "pin access" off strays [join [lmap layer $columns {format %8s $layer}] ""]]
    foreach row $rows {
        lassign $row name level root driver fanout on access outside strays lengths
        set cells [lmap layer $columns {
            format %8.2f [microns [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]]
        }]
        puts $out [format "%-60s %-8s %5s %-60s %6d %9.2f %10.2f %8.2f %6d %s" $name $root $level $driver $fanout \
            $on $access $outside $strays [join $cells ""]]
    }
    close $out

    report clock_layers $passed "$detail, report $table"
}

# ===========================================================================
# Parasitics
# ===========================================================================

if {"slew" in $groups || "arcs" in $groups} {
    if {$parasitics eq "extract"} {
        set rules [file join $::env(FLOW_HOME) platforms asap7 rcx_patterns.rules]
        set spef  [file join $reports final_$corner.spef]
        if {![file readable $rules]} { give_up "cannot read $rules" }
        define_process_corner -ext_model_index 0 X
        if {[catch {extract_parasitics -ext_model_file $rules} message]} {
            give_up "extraction failed: $message"
        }
        write_spef $spef
        read_spef $spef
        set parasitics_source "parasitics extracted from the routed wires into $spef"
    } elseif {$parasitics eq "placement"} {
        source [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]
        estimate_parasitics -placement
        set parasitics_source "parasitics estimated from placement, not from routed wires"
    } else {
        if {![file readable $parasitics]} { give_up "cannot read $parasitics" }
        read_spef $parasitics
        set parasitics_source "parasitics read from $parasitics"
    }

    puts "check_final: $parasitics_source"

    # Every net with a load must carry parasitics, or its slew is that of a
    # bare pin. Outputs left open have none.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found \d+ unannotated drivers} $annotation]} {
        give_up "cannot read the parasitic annotation report"
    }
    set bare {}
    foreach line [lrange [split $annotation \n] 1 end] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set net [[sta_pin $name] net]
        if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            lappend bare $name
        }
    }
    if {[llength $bare] && $parasitics ne "placement"} {
        give_up "[llength $bare] drivers of loaded nets have no parasitics [lrange $bare 0 2]"
    }
}

# ===========================================================================
# Transitions
# ===========================================================================

# The slew of a net is the worst maximum slew at any of its pins. Nets go
# by their database names, which keep the escapes that the timer drops.
if {"slew" in $groups} {
    sta::find_delays
    set worst      [dict create]
    set pins_over  [dict create data 0 clock 0]
    set pins [concat [get_pins */*] [lmap port [get_ports *] {sta::get_port_pin $port}]]
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        set net  [$pin net]
        if {$slew eq "" || $net eq "NULL"} continue
        set name [[sta::sta_to_db_net $net] getName]
        set kind [expr {[dict exists $clock_nets $name] ? "clock" : "data"}]
        if {$slew > [set ${kind}_slew_limit]} { dict incr pins_over $kind }
        if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
            dict set worst $name [list $slew [get_full_name $pin]]
        }
    }

    set table [file join $reports transitions_$corner.rpt]
    set out [open $table w]
    puts $out "Transitions of sch_plane at [string toupper $corner], $role grade, $parasitics_source"
    puts $out "The slew of a net is the worst maximum slew at any of its pins, in ps."
    set verdicts {}
    set listings {}
    foreach kind {data clock} {
        set limit [set ${kind}_slew_limit]
        set rows {}
        set over 0
        dict for {name entry} $worst {
            if {[dict exists $clock_nets $name] != ($kind eq "clock")} continue
            lappend rows [list $name {*}$entry]
            if {[lindex $entry 0] > $limit} { incr over }
        }
        if {![llength $rows]} { give_up "no $kind net has a slew" }
        set rows [lsort -real -decreasing -index 1 $rows]
        lassign [lindex $rows 0] top_net top_slew
        set detail [format "%d of %d %s nets over %.0f ps (%d pins), worst %.1f ps on %s" \
            $over [llength $rows] $kind $limit [dict get $pins_over $kind] $top_slew $top_net]
        report slew_${kind}_$corner [expr {$over == 0}] $detail
        lappend verdicts [format "verdict %-5s %s  %s" $kind [expr {$over ? "FAIL" : "PASS"}] $detail]

        lappend listings "" "Worst $kind nets, limit [format %.0f $limit] ps" \
            [format "%-60s %8s %8s  %-60s %s" net slew margin "worst pin" driver]
        foreach row [lrange $rows 0 [expr {$worst_count - 1}]] {
            lassign $row name slew pin
            set driver [net_driver [$block findNet $name]]
            lappend listings [format "%-60s %8.1f %8.1f  %-60s %s" $name $slew [expr {$limit - $slew}] $pin $driver]
        }
    }
    puts $out [join $verdicts \n]
    puts $out [join $listings \n]
    close $out
    puts "check_final: transition report $table"
}

# ===========================================================================
# Derates on timed arcs
# ===========================================================================

# Each point of a reported path: {part pin incr}, part being arrival or
# required. Any line that is not understood stops the check.
proc path_points {arguments} {
    sta::redirect_string_begin
    report_checks {*}$arguments -format full_clock_expanded -fields input_pin -digits 4
    set text [sta::redirect_string_end]
    set points {}
    set part arrival
    set known {^(Startpoint|Endpoint|Path Group|Path Type):|^\s+\(|^\s*Delay\s+Time\s+Description$|^-+$|^\s*$|clock \S+ \((rise|fall) edge\)$|clock source latency$|clock network delay \(propagated\)$|clock uncertainty$|clock reconvergence pessimism$|(max|min)_delay$|library (setup|hold) time$|(input|output) external delay$|data required time$|slack \((MET|VIOLATED)\)$}
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([v^])\s+(\S+)\s+\(([^)]+)\)$} $line -> incr time edge pin cell]} {
            lappend points [list $part $pin $incr $cell [expr {$edge eq "^" ? "rise" : "fall"}]]
        } elseif {[regexp {data arrival time$} $line]} {
            set part required
        } elseif {![regexp $known $line]} {
            give_up "cannot parse the path report line '$line'"
        }
    }
    if {![llength $points]} { give_up "no path for report_checks $arguments" }
    return $points
}

# The kind of derate that the timer should apply to one point of a path:
# cell delays by the clock or data grade of their output net, or by the
# SRAM's own factor, and wire delays by the net grade.
proc point_class {point} {
    global clock_nets sram_master
    lassign $point part pin incr cell
    if {$cell eq "in"} { return "" }
    if {$cell eq "out"} { return net }
    set driver [sta_pin $pin]
    if {![$driver is_driver]} { return net }
    if {$cell eq $sram_master} { return sram }
    set net [$driver net]
    if {$net ne "NULL" && [dict exists $clock_nets [[sta::sta_to_db_net $net] getName]]} { return clock }
    return data
}

if {"arcs" in $groups} {
    lassign $grade($role) data_late data_early clock_late clock_early net_late net_early sram_late sram_early
    set expected [dict create "data late" $data_late "data early" $data_early "clock late" $clock_late \
        "clock early" $clock_early "net late" $net_late "net early" $net_early "sram late" $sram_late \
        "sram early" $sram_early]
    set clock [lindex $clock_names 0]
    set from  [all_registers -clock $clock -edge_triggered -clock_pins]
    set to    [all_registers -clock $clock -edge_triggered -data_pins]

    # The clock pins of flip-flops alone. The worst hold path of all
    # registers can start at an SRAM and end at a flip-flop with no data
    # cell between them (run 18), so the worst setup and hold paths that
    # start at a flip-flop are read as well.
    set flops {}
    foreach pin $from {
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { lappend flops $pin }
    }
    if {![llength $flops]} { give_up "no flip-flop of $clock" }

    # Worst setup and hold paths between registers of the first clock, and
    # from its flip-flops, derated
    set derated {}
    foreach launch [list $from $flops] {
        foreach check {max min} {
            lappend derated $check [path_points [list -path_delay $check -from $launch -to $to]]
        }
    }

    # The same paths without derates, held to the same pins. The launch
    # register's clock pin is the first register clock pin on the path.
    unset_timing_derate
    set ratios [dict create]
    foreach {check points} $derated {
        set start   {}
        set through {}
        foreach point $points {
            lassign $point part pin incr cell edge
            if {$part ne "arrival" || $cell eq "in"} continue
            set point_pin [sta_pin $pin]
            if {![llength $start]} {
                if {[get_property $point_pin is_register_clock]} { set start [list -${edge}_from $point_pin] }
                continue
            }
            if {[$point_pin is_driver]} { lappend through -${edge}_through $point_pin }
            set last [list -${edge}_to $point_pin]
        }
        if {![llength $start]} { give_up "the worst $check path starts at no register clock pin" }
        set plain [path_points [list -path_delay $check {*}$start {*}$through {*}$last]]
        set route [lmap point $points {list [lindex $point 0] [lindex $point 1] [lindex $point 4]}]
        if {[lmap point $plain {list [lindex $point 0] [lindex $point 1] [lindex $point 4]}] ne $route} {
            give_up "the worst $check path takes other pins without derates"
        }

        foreach point $points bare $plain {
            set class [point_class $point]
            set base  [lindex $bare 2]
            if {$class eq "" || $base < 0.2} continue
            set side  [expr {([lindex $point 0] eq "arrival") == ($check eq "max") ? "late" : "early"}]
            dict lappend ratios "$class $side" [list [expr {[lindex $point 2] / $base}] $base]
        }
    }

    set faults {}
    set seen   {}
    foreach key {"data late" "data early" "clock late" "clock early" "net late" "net early" "sram late" "sram early"} {
        if {![dict exists $ratios $key]} {
            if {![string match sram* $key]} { lappend faults "no $key arc" }
            continue
        }
        set arcs   [dict get $ratios $key]
        set values [lmap arc $arcs {lindex $arc 0}]
        set low    [tcl::mathfunc::min {*}$values]
        set high   [tcl::mathfunc::max {*}$values]
        set wanted [dict get $expected $key]
        lappend seen [format "%s %.3f to %.3f (%d arcs)" $key $low $high [llength $arcs]]
        set off 0
        foreach arc $arcs {
            lassign $arc ratio base
            if {abs($ratio - $wanted) > $grade_tolerance + 0.002 / $base} { incr off }
        }
        if {$off} { lappend faults [format "%d %s arcs off %.2f" $off $key $wanted] }
    }
    report grade_arcs_$role [expr {[llength $faults] == 0}] \
        "[file tail $mode_sdc] on the worst setup and hold paths, from all registers and from flip-flops, against the same paths without derates:\
         [join $seen {, }]; faults [list $faults]"
}

# ===========================================================================
# Verdict
# ===========================================================================

verdict
