# ---------------------------------------------------------------------------
# clock_tree.tcl  Clock trees, SRAM clocks and functional repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]

# The placed database is read with ideal clocks first.
set ::clock_tree_built 0
open_stage detail_place

set block [ord::get_db_block]

# ===========================================================================
# SRAM clock pins
# ===========================================================================

# The tree builder would give the SRAMs a macro tree of their own, which
# clocks them well ahead of the flops around them. Their clock pins are
# taken off before the tree and hung on the register tree after it.
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set term [$inst findITerm $sram_clock_pin]
    lappend srams [list $inst $term [[$term getNet] getName]]
    $term disconnect
}
puts "srams off the tree: [llength $srams]"

# ===========================================================================
# Trees
# ===========================================================================

# Wires above the leaves are estimated on M6, where they will be routed.
set_wire_rc -clock -layer $clock_trunk_rc_layer

set_dont_use $repair_dont_use
unset_dont_use $hold_delay_cells

# By default the builder puts the clock gates on a tree of their own and
# balances the register tree against it with delay buffers at the root.
# The two then share no clock path, so at the graded corners every path
# between a gated and a free flop carries the whole early and late spread
# of the tree as hold pessimism (28,000 failing endpoints). Without the
# insertion delay, gates and registers hang on one tree.
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -no_insertion_delay \
    -dont_use_dummy_load \
    -repair_clock_nets

# ===========================================================================
# Long leaf nets
# ===========================================================================

# The builder stops a small gated tree at 15 sinks a leaf, however far they
# lie apart. In run 9 the lane clock of reader 2 had 8 sinks over 169 um,
# routed on the leaf layers at 161 ps of transition. The buffer of such a
# leaf net, or of a net of clock gates, is cloned, each copy driving the
# sinks of one stretch of the net from its centre, so that the sinks keep
# their number of buffers in the clock path.
proc leaf_sinks {net} {
    set sinks {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lassign [$term getAvgXY] found x y
            lappend sinks [list $term $x $y]
        }
    }
    return $sinks
}

set span_limit [to_dbu $clock_leaf_span]
set cloned 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] < 3} continue
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set sinks [leaf_sinks $net]
    set end_sinks 0
    foreach sink $sinks {
        if {![string match {BUF*} [[[[lindex $sink 0] getInst] getMaster] getName]]} {
            incr end_sinks
        }
    }
    if {$end_sinks == 0} continue
    set box [$net getTermBBox]
    set span [expr {max([$box dx], [$box dy])}]
    if {$span <= $span_limit} continue

    set axis  [expr {[$box dx] >= [$box dy] ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set parts [expr {int(ceil(double($span) / $span_limit))}]
    set size  [expr {int(ceil(double([llength $sinks]) / $parts))}]
    set input [[$driver findITerm A] getNet]
    for {set part 1} {$part < $parts} {incr part} {
        set group [lrange $sinks [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        if {![llength $group]} break
        set name   clock_leaf_$cloned
        set clone  [odb::dbInst_create $block [$driver getMaster] ${name}_buffer]
        set output [odb::dbNet_create $block $name]
        $output setSigType CLOCK
        [$clone findITerm A] connect $input
        [$clone findITerm Y] connect $output
        set x 0
        set y 0
        foreach sink $group {
            lassign $sink term sink_x sink_y
            $term disconnect
            $term connect $output
            set x [expr {$x + $sink_x}]
            set y [expr {$y + $sink_y}]
        }
        $clone setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $clone setPlacementStatus PLACED
        incr cloned
    }

    # The original keeps the first stretch, and moves to its centre.
    set x 0
    set y 0
    set kept [lrange $sinks 0 [expr {$size - 1}]]
    foreach sink $kept {
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
    }
    $driver setLocation [expr {$x / [llength $kept]}] [expr {$y / [llength $kept]}]
}
puts "leaf buffers cloned on long leaf nets: $cloned"

# ===========================================================================
# SRAM clocks on the register tree
# ===========================================================================

# Each SRAM gets a buffer of its own beside its clock pin, driven from the
# net that feeds the nearest leaf buffer of its former tree. Its 25 fF pin
# then arrives with the leaves instead of loading one of them. Leaf nets
# are found by walking down from the former net through the tree.
proc tree_leaves {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set buffers {}
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set master [[$term getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                lappend buffers [$term getInst]
            }
        }
        if {![llength $buffers]} {
            lappend leaves $net
            continue
        }
        foreach buffer $buffers {
            lappend pending [[$buffer findITerm Y] getNet]
        }
    }
    return $leaves
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}

set leaves_by_net [dict create]
set index 0
foreach sram $srams {
    lassign $sram inst term net_name
    if {![dict exists $leaves_by_net $net_name]} {
        set net [$block findNet $net_name]
        dict set leaves_by_net $net_name [tree_leaves $net]
    }
    lassign [$term getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves_by_net $net_name] {
        set driver [driver_of $leaf]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf buffer of $net_name for [$inst getName]"
    }
    set parent [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$best getMaster] sram_clock_buffer_$index]
    set output [odb::dbNet_create $block sram_clock_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $output
    $term connect $output
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "sram %s from %s, beside leaf %s %.1f um away" \
        [$inst getName] [$parent getName] [$best getName] [to_microns $best_distance]]
    incr index
}

# ===========================================================================
# Free registers balanced against gated ones
# ===========================================================================

# The gated registers hang a clock gate and its subtree below the leaves,
# so they arrive about 100 ps after the free registers (on the 8-engine
# netlist and this one alike). Each group of free register sinks on a leaf
# net is moved behind a chain of buffers of that delay. The SRAMs stay
# ahead by that much: their inputs need 50 ps of hold, which the early
# clock gives at the cost of setup on a write path of one mux from its
# registers, and their read data leaves the earlier.
proc behind_gate {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        if {![string match BUF* $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
}

set free_groups [dict create]
foreach pin [all_registers -clock_pins] {
    set term   [sta::sta_to_db_pin $pin]
    set master [[$term getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set net [$term getNet]
    if {$net eq "NULL" || [behind_gate $net]} continue
    dict lappend free_groups [$net getName] $term
}

# The stages of a chain abut in one row, each output pin within a few tens
# of nm of the next input, so the nets between them need no wire beyond pin
# access. Left to the legalizer, the stages spread over a few um and those
# nets were routed on M2 to M5, off the clock layers. The chains stay FIRM.
set delay_master [[ord::get_db] findMaster $clock_balance_buffer]
set chain_width  [expr {$clock_balance_stages * [$delay_master getWidth]}]

# Fixed cells, placement blockages and chains already placed, as x
# intervals by row height
set rows [lsort -command {apply {{a b} {
    expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} [$block getRows]]
set row_ys     [lmap row $rows {lindex [$row getOrigin] 1}]
set row_height [[lindex $rows 0] getBBox]
set row_height [$row_height dy]
set row_base   [lindex $row_ys 0]
set taken      [dict create]

proc take_box {box} {
    global taken row_height row_base
    set first [expr {int(floor(double([$box yMin] - $row_base) / $row_height))}]
    set last  [expr {int(ceil(double([$box yMax] - $row_base) / $row_height)) - 1}]
    for {set index $first} {$index <= $last} {incr index} {
        dict lappend taken [expr {$row_base + $index * $row_height}] [list [$box xMin] [$box xMax]]
    }
}

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        take_box [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    take_box [$blockage getBBox]
}

# Nearest free span of the chain's width to a point, searched row by row
# outwards from the point's row, on the row's site grid
proc chain_spot {x y} {
    global rows row_ys taken chain_width
    set nearest 0
    foreach row_y $row_ys {
        if {abs($row_y - $y) < abs([lindex $row_ys $nearest] - $y)} {
            set nearest [lsearch -exact $row_ys $row_y]
        }
    }
    for {set distance 0} {$distance < 40} {incr distance} {
        foreach index [list [expr {$nearest - $distance}] [expr {$nearest + $distance}]] {
            if {$index < 0 || $index >= [llength $rows]} continue
            set row    [lindex $rows $index]
            set row_y  [lindex $row_ys $index]
            set box    [$row getBBox]
            set site   [[$row getSite] getWidth]
            set start  [expr {[$box xMin] + (($x - $chain_width / 2 - [$box xMin]) / $site) * $site}]
            set used   [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
            for {set step 0} {$step < 200} {incr step} {
                foreach left [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
                    set right [expr {$left + $chain_width}]
                    if {$left < [$box xMin] || $right > [$box xMax]} continue
                    set free 1
                    foreach span $used {
                        if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
                            set free 0
                            break
                        }
                    }
                    if {$free} {
                        dict lappend taken $row_y [list $left $right]
                        return [list $left $row_y [$row getOrient]]
                    }
                }
            }
        }
    }
    error "no free row span for a balance chain near [to_microns $x] [to_microns $y] um"
}

set group 0
set moved 0
dict for {net_name terms} $free_groups {
    set x 0
    set y 0
    foreach term $terms {
        lassign [$term getAvgXY] found term_x term_y
        set x [expr {$x + $term_x}]
        set y [expr {$y + $term_y}]
    }
    set x [expr {$x / [llength $terms]}]
    set y [expr {$y / [llength $terms]}]

    lassign [chain_spot $x $y] x y orient
    set input [$block findNet $net_name]
    for {set stage 0} {$stage < $clock_balance_stages} {incr stage} {
        set name   clock_balance_${group}_$stage
        set buffer [odb::dbInst_create $block $delay_master $name]
        set output [odb::dbNet_create $block $name]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        $buffer setOrient $orient
        $buffer setLocation [expr {$x + $stage * [$delay_master getWidth]}] $y
        $buffer setPlacementStatus FIRM
        set input $output
    }
    foreach term $terms {
        $term disconnect
        $term connect $input
        incr moved
    }
    incr group
}
puts "free sinks behind balance chains: $moved in $group groups"

# ===========================================================================
# Scan chains in tree order
# ===========================================================================

# The chains were stitched by location before the tree. Neighbours on
# different branches keep only their common clock path against the grade,
# which left about 20,000 scan inputs below the hold margin. Each chain now
# keeps its flops, its ends and its hclk segment with the lockup latches,
# and its core_clk flops are put in the order in which a depth-first walk
# of the tree reaches their clock nets, flops on one net in their order by
# location. Neighbours then share a leaf net, or the nearest branch that
# the chain's strip allows.

# Clock nets in depth-first order from the clock ports, through buffers,
# inverters, clock gates and the clock mux
proc tree_order {roots} {
    set order [dict create]
    set stack [lreverse $roots]
    while {[llength $stack]} {
        set net   [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $order [$net getName]]} continue
        dict set order [$net getName] [dict size $order]
        set children {}
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {![string match {BUF*} [[$inst getMaster] getName]] &&
                ![string match {INV*} [[$inst getMaster] getName]] &&
                ![string match {ICG*} [[$inst getMaster] getName]] &&
                ![string match {AO22*} [[$inst getMaster] getName]]} continue
            if {[string match {ICG*} [[$inst getMaster] getName]] &&
                [[$term getMTerm] getName] ne "CLK"} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend children [$output getNet]
                }
            }
        }
        foreach child [lreverse $children] {
            lappend stack $child
        }
    }
    return $order
}

# The scan inputs, lockup latches and scan_out ports that a net reaches
# through buffers only
proc chain_reach {net} {
    global scan_lockup_master
    set found   {}
    set pending [list $net]
    while {[llength $pending]} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach port [$net getBTerms] {
            if {[string match {scan_out*} [$port getName]]} {
                lappend found [list port $port]
            }
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst   [$term getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$term getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list element $inst]
            } elseif {$master eq $scan_lockup_master && $pin eq "D"} {
                lappend found [list element $inst]
            } elseif {[string match BUF* $master] || [string match HB* $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# The chain element after a net
proc chain_next {net} {
    set found [chain_reach $net]
    if {[llength $found] != 1} {
        error "[llength $found] chain elements follow net [$net getName]"
    }
    return [lindex $found 0]
}

proc chain_output {inst} {
    global scan_lockup_master
    set pin [expr {[[$inst getMaster] getName] eq $scan_lockup_master ? "Q" : "QN"}]
    return [[$inst findITerm $pin] getNet]
}

proc chain_input {inst} {
    global scan_lockup_master
    set pin [expr {[[$inst getMaster] getName] eq $scan_lockup_master ? "D" : "SI"}]
    return [$inst findITerm $pin]
}

# Buffers left driving nothing are removed, up the chain of buffers.
proc remove_idle_buffer {net} {
    global block
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [[lindex [$net getITerms] 0] getInst]
        set master [[$driver getMaster] getName]
        if {![string match BUF* $master] && ![string match HB* $master]} return
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

# Flops by the rank of their clock net in the walk. lsort is a merge sort,
# so flops of one clock net keep their order.
proc tree_sort {elements} {
    global order unreached
    set keyed {}
    foreach element $elements {
        set clock [[$element findITerm CLK] getNet]
        if {[dict exists $order [$clock getName]]} {
            set rank [dict get $order [$clock getName]]
        } else {
            set rank [dict size $order]
            incr unreached
        }
        lappend keyed [list $element $rank]
    }
    return [lmap item [lsort -integer -index 1 $keyed] {lindex $item 0}]
}

set order [tree_order [list [[$block findBTerm core_clk] getNet] [[$block findBTerm hclk] getNet]]]
set listing [open [file join $build_dir scan_chains_tree.txt] w]
set relinked  0
set unreached 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set entry    [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set elements {}
    set net      $entry
    while {1} {
        lassign [chain_next $net] kind item
        if {$kind eq "port"} break
        lappend elements $item
        set net [chain_output $item]
    }
    set entry [[chain_input [lindex $elements 0]] getNet]

    # The hclk segment, its lockup latches and the core_clk flop that clocks
    # the first latch keep their places. The core_clk flops before and
    # after them are put in tree order, each run on its own.
    set latches [lsearch -all -exact [lmap element $elements {[$element getMaster] getName}] $scan_lockup_master]
    if {[llength $latches]} {
        set fixed_first [expr {max(0, [lindex $latches 0] - 1)}]
        set fixed_last  [lindex $latches end]
    } else {
        set fixed_first [llength $elements]
        set fixed_last  [expr {[llength $elements] - 1}]
    }
    set ordered [concat \
        [tree_sort [lrange $elements 0 [expr {$fixed_first - 1}]]] \
        [lrange $elements $fixed_first $fixed_last] \
        [tree_sort [lrange $elements [expr {$fixed_last + 1}] end]]]

    # A chain must not end on the first stage of a synchroniser.
    set last [lindex $ordered end]
    if {[string match *first_stage* [$last getName]]} {
        for {set index [expr {[llength $ordered] - 2}]} {$index >= 0} {incr index -1} {
            if {![string match *first_stage* [[lindex $ordered $index] getName]]} break
        }
        set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]
    }

    # The scan_out port, or the buffer in front of it, moves to the new end.
    set old_end [chain_output [lindex $elements end]]
    set new_end [chain_output [lindex $ordered end]]
    if {$old_end ne $new_end} {
        set moved_end 0
        foreach port [$old_end getBTerms] {
            if {[string match {scan_out*} [$port getName]]} {
                $port disconnect
                $port connect $new_end
                incr moved_end
            }
        }
        foreach term [$old_end getITerms] {
            set master [[[$term getInst] getMaster] getName]
            if {[$term isInputSignal] && [string match BUF* $master]} {
                set after [[[$term getInst] findITerm Y] getNet]
                if {[lsearch -index 0 [chain_reach $after] port] >= 0} {
                    $term disconnect
                    $term connect $new_end
                    incr moved_end
                }
            }
        }
        if {$moved_end != 1} {
            error "chain $chain: the scan_out connection was not found once ($moved_end)"
        }
    }

    # Each scan input is joined to the output of its new predecessor, unless
    # the predecessor is unchanged.
    set previous_old [dict create]
    set before ""
    foreach element $elements {
        dict set previous_old $element $before
        set before $element
    }
    set before ""
    foreach element $ordered {
        if {[dict get $previous_old $element] ne $before} {
            set input [chain_input $element]
            set old   [$input getNet]
            $input disconnect
            $input connect [expr {$before eq "" ? $entry : [chain_output $before]}]
            remove_idle_buffer $old
            incr relinked
        }
        set kind [expr {[[$element getMaster] getName] eq $scan_lockup_master ? "lockup" : "flop"}]
        puts $listing "chain $chain $kind [$element getName]"
        set before $element
    }
}
close $listing
puts "scan chains in tree order: $relinked scan inputs joined anew, $unreached flops off the walk"

# ===========================================================================
# Constraints on the built tree
# ===========================================================================

# Port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_corners tree

# Mean latency at SS of the gated and the free sinks of each clock
set latencies [::clock_arrival::latencies]
dict for {clock pins} $latencies {
    set sums [dict create]
    dict for {pin corners} $pins {
        set class [expr {[behind_gate [[sta::sta_to_db_pin $pin] getNet]] ? "gated" : "free"}]
        dict lappend sums $class [expr {[dict get $corners ss] * 1e12}]
    }
    dict for {class values} $sums {
        set values [lsort -real $values]
        puts [format "latency %s %s sinks %d mean %.0f ps, from %.0f to %.0f ps" $clock $class \
            [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [lindex $values 0] [lindex $values end]]
    }
}

# ===========================================================================
# Functional repair
# ===========================================================================

# The clock nets keep the 80 ps limit through repair_design, which leaves
# them alone, so the tree's own repair above must meet it.
repair_design -slew_margin $repair_slew_margin
repair_timing -setup -hold \
    -setup_margin $setup_margin -hold_margin $hold_margin \
    -max_buffer_percent $hold_buffer_percent

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_corners clock_tree
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

save_stage clock_tree
