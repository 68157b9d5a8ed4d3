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

# scan_en reaches every scan flop and clock gate. The repair in detail_place
# left long nets to the gates' SE pins (run 9, 251 gates and 386 flops over
# the 150 ps limit after routing), so the tree is built here by location.
# Leaf buffers each drive a small cluster of SE pins, branch buffers each a
# cluster of leaves, and the branches hang on scan_en for the port buffer.

# Splits located items {object x y} at the median of their longer side
# until each group holds at most the given number within the extent, um.
proc cluster {items most extent} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count  [llength $items]
    set groups [expr {($count + $most - 1) / $most}]
    if {$groups == 1} {
        if {max($width, $height) <= [to_dbu $extent] || $count == 1} {
            return [list $items]
        }
        set groups 2
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set split  [expr {$count * ($groups / 2) / $groups}]
    return [concat [cluster [lrange $sorted 0 [expr {$split - 1}]] $most $extent] \
                   [cluster [lrange $sorted $split end] $most $extent]]
}

# One buffer for each cluster of pins, at the cluster's centre. Returns the
# buffers' input pins. insert_buffer appends a number to each name.
proc buffer_clusters {pins master most extent prefix} {
    set items {}
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend items [list $pin $x $y]
    }
    set inputs {}
    set index  0
    foreach group [cluster $items $most $extent] {
        set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
        set buffer [insert_buffer -buffer_cell $master \
                        -load_pins [lmap item $group {lindex $item 0}] \
                        -location [list [to_microns $x] [to_microns $y]] \
                        -buffer_name ${prefix}_ -net_name ${prefix}_net_]
        lappend inputs [get_pins -of_objects $buffer -filter "direction == input"]
        incr index
    }
    puts "scan enable: $index $prefix buffers ($master) for [llength $pins] loads"
    return $inputs
}

# The scan flops' SE pins are open since the swap.
set enable_cells [get_cells -filter "ref_name =~ SDFH* || ref_name =~ ICG*"]
set enable_pins  [get_pins -of_objects $enable_cells -filter "name == SE"]
foreach pin $enable_pins {
    if {[[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
        connect_pin scan_en $pin
    }
}

set leaves [buffer_clusters $enable_pins $scan_enable_leaf_master \
                $scan_enable_leaf_loads $scan_enable_leaf_extent scan_enable_leaf]
buffer_clusters $leaves $scan_enable_branch_master \
    $scan_enable_branch_loads $scan_enable_branch_extent scan_enable_branch

global_connect

save_stage scan_stitch
