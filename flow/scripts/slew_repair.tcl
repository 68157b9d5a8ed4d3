# ---------------------------------------------------------------------------
# slew_repair.tcl  Slew repair on the parasitics that the session holds
# ---------------------------------------------------------------------------

# The resizer's repair_design estimates each net that it visits from a
# Steiner tree, so on a routed block it misses the slews that only the
# extracted wires show: after run 14's post-route repair, 128 data pins
# were still over 150 ps on extraction, and 126 after the ECO repair.
# This repair reads the violators from the timer, on whatever parasitics
# are loaded (extracted ones in the post-route stage), and works on their
# drivers: a combinational driver takes the next stronger cell of its own
# family, and a net whose driver is sequential or already the strongest
# of its family gets a buffer near its violating loads. Each round times
# again before it decides, so a net is never changed on the strength of
# an estimate. Clock pins (a limit under 100 ps) are left to the tree.

namespace eval slew_repair {
    variable families [dict create]
    # Limits from this value up are those of data pins
    variable data_limit 100.0
}

# Pins over their slew limit at SS: a list of {pin limit slew}
proc slew_repair::violators {} {
    # With no scene of that name the report is empty, as with no violator
    if {[llength [get_scenes ss]] != 1} {
        error "slew repair: no scene ss to read the violators from"
    }
    with_output_to_variable text {
        report_check_types -max_slew -violators -scenes ss -digits 2 -no_line_splits
    }
    set pins {}
    foreach line [split $text \n] {
        if {![string match *(VIOLATED)* $line]} continue
        if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\(VIOLATED\)$} $line -> pin limit slew]} {
            error "slew violator line not understood: $line"
        }
        if {![string is double -strict $limit] || ![string is double -strict $slew]} {
            error "slew violator line not understood: $line"
        }
        lappend pins [list $pin $limit $slew]
    }
    return $pins
}

# Drive strength of an ASAP7 cell name: BUFx12f 12, NAND2xp33 0.33,
# NAND2x1p5 1.5
proc slew_repair::parse_cell {name} {
    if {![regexp {^([A-Z][A-Za-z0-9]*?)x(p?)([0-9]+)(?:p([0-9]+))?([a-zA-Z]*)_ASAP7_75t_([A-Z]+)$} \
              $name -> prefix point whole fraction variant vt]} {
        return {}
    }
    if {$point eq "p"} {
        set strength [expr {double("0.$whole")}]
    } elseif {$fraction ne ""} {
        set strength [expr {double("$whole.$fraction")}]
    } else {
        set strength [expr {double($whole)}]
    }
    return [list $prefix $vt $strength]
}

# Cells that the repair leaves as they are: sequential cells, clock gates,
# delay cells, ties, taps and fill
proc slew_repair::kept_master {name} {
    foreach pattern {DFF* SDF* DHL* DLL* ICG* HB* TIE* TAP* FILL* DECAP*} {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Cells that the repair may not pick: the kept ones and the repair's
# dont-use list
proc slew_repair::barred_master {name} {
    global repair_dont_use
    if {[kept_master $name]} { return 1 }
    foreach pattern $repair_dont_use {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# The next stronger cell of the same family and threshold flavour, or ""
proc slew_repair::stronger {name} {
    variable families
    set parsed [parse_cell $name]
    if {$parsed eq "" || [kept_master $name]} {
        return ""
    }
    lassign $parsed prefix vt strength
    set key $prefix/$vt
    if {![dict exists $families $key]} {
        set members {}
        foreach cell [get_lib_cells -quiet */${prefix}x*_ASAP7_75t_$vt] {
            set cell_name [get_name $cell]
            set cell_parsed [parse_cell $cell_name]
            if {$cell_parsed eq "" || [lindex $cell_parsed 0] ne $prefix} continue
            if {[barred_master $cell_name]} continue
            if {[[ord::get_db] findMaster $cell_name] eq "NULL"} continue
            lappend members [list $cell_name [lindex $cell_parsed 2]]
        }
        dict set families $key [lsort -unique -real -index 1 $members]
    }
    foreach member [dict get $families $key] {
        if {[lindex $member 1] > $strength} {
            return [lindex $member 0]
        }
    }
    return ""
}

# Driver pin of a net (an instance pin), or "" for a port or no driver
proc slew_repair::driver {net} {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        return $pin
    }
    return ""
}

# rounds: times the violators are read and acted on
# buffer_cell: the buffer placed near violating loads
# Returns a dict of counts: before, after, resized, buffered
proc slew_repair::run {rounds buffer_cell} {
    variable data_limit
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set before -1
    set resized 0
    set buffered 0
    # Buffers and nets that the repair made, by name. A later round leaves
    # them alone: in run 15 every attempt that let a second round work on
    # them stopped on signal 11 in the timer, while a probe that kept later
    # rounds off them ran four rounds through (runs/post_route.rst,
    # section 10).
    set made [dict create]
    for {set round 0} {$round <= $rounds} {incr round} {
        set data {}
        foreach entry [violators] {
            if {[lindex $entry 1] >= $data_limit} {
                lappend data $entry
            }
        }
        if {$before < 0} {
            set before [llength $data]
        }
        puts "slew repair round $round: [llength $data] data pins over their limit"
        if {$round == $rounds || ![llength $data]} break

        # Violating pins by net
        set by_net [dict create]
        foreach entry $data {
            set pin [get_pins -quiet [lindex $entry 0]]
            if {$pin eq ""} {
                # A port over its limit has no cell to change here
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            dict lappend by_net [get_full_name $net] [get_full_name $pin]
        }

        dict for {net_name pins} $by_net {
            # Nets and buffers that an earlier round made are left alone
            if {[dict exists $made $net_name]} continue
            set net    [get_nets $net_name]
            set driver [driver $net]
            if {$driver eq ""} continue
            set inst   [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            set inst_name [$inst getName]
            if {[dict exists $made $inst_name]} continue
            set master [[$inst getMaster] getName]
            if {[$inst isDoNotTouch]} continue
            set next [stronger $master]
            if {$next ne ""} {
                replace_cell $inst_name $next
                incr resized
                continue
            }
            # Driver sequential or at the top of its family: the violating
            # loads, or the farther half of all loads when only the driver
            # pin is over, get a buffer at their centre.
            set driver_name [get_full_name $driver]
            set loads {}
            foreach pin $pins {
                if {$pin ne $driver_name} { lappend loads $pin }
            }
            if {![llength $loads]} {
                lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok dx dy
                set ranked {}
                foreach pin [get_pins -of_objects $net -filter "direction == input"] {
                    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
                    lappend ranked [list [get_full_name $pin] [expr {abs($x - $dx) + abs($y - $dy)}]]
                }
                set ranked [lsort -real -index 1 $ranked]
                foreach item [lrange $ranked [expr {[llength $ranked] / 2}] end] {
                    lappend loads [lindex $item 0]
                }
            }
            if {![llength $loads]} continue
            set sx 0.0
            set sy 0.0
            foreach pin $loads {
                lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] ok x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
            }
            set cx [expr {$sx / [llength $loads] / $dbu}]
            set cy [expr {$sy / [llength $loads] / $dbu}]
            set made_inst [insert_buffer -load_pins [get_pins $loads] \
                -buffer_cell $buffer_cell -location [list $cx $cy] \
                -buffer_name slew_buffer -net_name slew_net]
            if {$made_inst eq "" || $made_inst eq "NULL"} {
                error "slew repair: insert_buffer made no buffer on $net_name"
            }
            set made_name [get_full_name $made_inst]
            dict set made $made_name 1
            foreach made_net [get_nets -of_objects [get_pins $made_name/*]] {
                dict set made [get_full_name $made_net] 1
            }
            incr buffered
        }
    }
    return [dict create before $before after [llength $data] resized $resized buffered $buffered]
}
