# ---------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

open_stage global_place

set db    [ord::get_db]
set block [ord::get_db_block]

# ===========================================================================
# Scan flops by clock branch
# ===========================================================================

set ahb_domain {}
foreach cell [all_registers -clock hclk -cells] {
    dict set ahb_domain [sta::sta_to_db_inst $cell] 1
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core_flops {}
set ahb_flops  {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set entry [list $inst {*}[centre $inst]]
    if {[dict exists $ahb_domain $inst]} {
        lappend ahb_flops $entry
    } else {
        lappend core_flops $entry
    }
}

set total [expr {[llength $core_flops] + [llength $ahb_flops]}]
set base  [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend lengths [expr {$base + ($chain < $extra ? 1 : 0)}]
}
puts "scan: $total flops, [llength $ahb_flops] on hclk, chains of $base to [expr {$base + ($extra > 0)}]"

# ===========================================================================
# Chain order
# ===========================================================================

# Core flops are cut into strips from west to east, one strip a chain. Each
# chain runs north up the west half of its strip and back south down the
# east half, so that it starts and ends near the south pins.
set core_flops [lsort -integer -index 1 $core_flops]

set ahb_x 0
foreach entry $ahb_flops {
    set ahb_x [expr {$ahb_x + [lindex $entry 1]}]
}
set ahb_x [expr {$ahb_x / max(1, [llength $ahb_flops])}]

set host  [expr {$scan_chains - 1}]
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$first + [lindex $lengths $chain]}]
    set edge  [lindex $core_flops [expr {min($first, [llength $core_flops]) - 1}] 1]
    if {$ahb_x <= $edge} {
        set host $chain
        break
    }
}
if {[llength $ahb_flops] + 2 > [lindex $lengths $host]} {
    error "the hclk segment of [llength $ahb_flops] flops does not fit inside a chain"
}

proc distance {from to} {
    expr {abs([lindex $from 1] - [lindex $to 1]) + abs([lindex $from 2] - [lindex $to 2])}
}

set chains {}
set first  0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set count [lindex $lengths $chain]
    if {$chain == $host} {
        set count [expr {$count - [llength $ahb_flops]}]
    }
    set strip [lrange $core_flops $first [expr {$first + $count - 1}]]
    set first [expr {$first + $count}]

    set half  [expr {[llength $strip] / 2}]
    set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set order [concat $north $south]

    # A chain must not end on the first stage of a synchroniser, whose
    # output would reach scan_out. The last other flop takes its place.
    if {[string match *first_stage* [[lindex $order end 0] getName]]} {
        for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
            if {![string match *first_stage* [[lindex $order $index 0] getName]]} break
        }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }

    # The hclk flops go in as one segment between two core_clk flops, at
    # the gap where they add the least wire. A segment at the head of the
    # chain put scan_in on an hclk flop, whose shift hold needs buffers
    # that its functional bound can't take.
    if {$chain == $host} {
        set segment [lsort -integer -index 1 $ahb_flops]
        set best    ""
        for {set index 1} {$index < [llength $order]} {incr index} {
            set before [lindex $order [expr {$index - 1}]]
            set after  [lindex $order $index]
            foreach candidate [list $segment [lreverse $segment]] {
                set added [expr {[distance $before [lindex $candidate 0]] + [distance [lindex $candidate end] $after]
                                 - [distance $before $after]}]
                if {$best eq "" || $added < $best} {
                    set best   $added
                    set gap    $index
                    set chosen $candidate
                }
            }
        }
        set order [linsert $order $gap {*}$chosen]
        puts "chain $chain: hclk segment after flop $gap of [expr {[llength $order] - [llength $ahb_flops]}]"
    }
    lappend chains [lmap entry $order {lindex $entry 0}]
}

# ===========================================================================
# Stitching
# ===========================================================================

proc port_net {name} {
    global block
    set port [$block findBTerm $name]
    set net  [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {inst pin} {
    global block
    set term [$inst findITerm $pin]
    set net  [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $term connect $net
    }
    return $net
}

# A lockup latch at each change of clock branch takes the clock of the flop
# before it. DLLx1 is open while its clock is low, so the launching flop's
# new data passes only at the falling edge, half a cycle after the rising
# edge on which the flops shift. That covers the late arrival of the
# clk_mux branch after a core_clk flop.
set lockup_master [$db findMaster $scan_lockup_master]
set listing [open [file join $build_dir scan_chains.txt] w]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set data     [port_net "scan_in\[$chain\]"]
    set previous ""
    set lockups  0
    foreach flop [lindex $chains $chain] {
        set ahb [dict exists $ahb_domain $flop]
        if {$previous ne "" && $ahb != [dict exists $ahb_domain $previous]} {
            set name  "scan_lockup_${chain}_$lockups"
            set latch [odb::dbInst_create $block $lockup_master $name]
            $latch setLocation {*}[$previous getLocation]
            $latch setPlacementStatus PLACED
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $data
            set data [output_net $latch Q]
            puts $listing "chain $chain lockup $name"
            incr lockups
        }
        [$flop findITerm SI] connect $data
        set data     [output_net $flop QN]
        set previous $flop
        puts $listing "chain $chain flop [$flop getName]"
    }

    # scan_out was tied low in the RTL. Its tie cell goes with the old net.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
        $port disconnect
        if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
            odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
            odb::dbNet_destroy $tied
        }
    }
    $port connect $data
    puts "chain $chain: [llength [lindex $chains $chain]] flops, $lockups lockup latches"
}
close $listing

# ===========================================================================
# Scan enable tree
# ===========================================================================

# scan_en reaches every scan flop, too many loads for the repair to buffer
# in reasonable time. It is fanned out along the chains instead: a buffer
# for each chain, driving one buffer for each group of neighbouring flops.
set buffer_master [$db findMaster $scan_buffer]
set scan_enable   [port_net scan_en]

# Adds a buffer from the input net to the given load pins, at their centre.
proc add_buffer {name input loads} {
    global block buffer_master
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    set output [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set x 0
    set y 0
    foreach load $loads {
        lassign [centre [$load getInst]] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
        $load disconnect
        $load connect $output
    }
    $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops  [lindex $chains $chain]
    set leaves {}
    for {set first 0} {$first < [llength $flops]} {incr first $scan_enable_group} {
        set group [lrange $flops $first [expr {$first + $scan_enable_group - 1}]]
        set leaf  [add_buffer "scan_enable_${chain}_[llength $leaves]" $scan_enable \
                       [lmap flop $group {$flop findITerm SE}]]
        lappend leaves [$leaf findITerm A]
    }
    add_buffer "scan_enable_$chain" $scan_enable $leaves
}

global_connect

save_stage scan_stitch
