# ---------------------------------------------------------------------------
# m8_mesh.tcl  M8 straps centred on rails of their own supply
# ---------------------------------------------------------------------------
#
# The grid joins every M2 rail to the M9 straps that cross it by a stack
# of vias from M2 to M9, so each rail's stacks pass through M8. A horizontal
# M8 strap lies over whole rails, and one wider than a row covers rails of
# the other supply, whose stacks it would short. The straps here are
# therefore narrower than a row and centred on a rail of their own supply:
# the stacks of the rails either side pass clear of them, and only the
# stacks of the rail below meet the strap, which joins them. Each crossing
# of a strap with an M9 strap of its supply gets an array of single cuts
# at the grid's cut pitch in place of the stack's own cuts there. Straps
# stop at the SRAMs' halos, as the rows do.
#
# Procedures, all in database units of the block:
#   m8_mesh_remove            takes out M8 straps and their arrays to M9
#   m8_mesh_build w p o halo  builds the straps and arrays
#   m8_mesh_conflicts         counts other-supply shapes on M8 that touch
#                             or come within spacing of a strap

namespace eval m8_mesh {
    variable supplies  {VDD VSS}
    # M8 spacing below 0.5 um of width, from the kit's technology LEF
    variable spacing   40
    # V8 cut, and the distance kept from a cut to the strap's edges
    variable cut       40
    variable cut_margin 20
    variable cut_pitch 114
}

# Rectangles that a special-wire shape covers on a layer
proc m8_mesh::rects {box layer} {
    if {![$box isVia]} {
        if {[[$box getTechLayer] getName] ne $layer} { return {} }
        return [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    lassign [$box getViaXY] x y
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    set found {}
    foreach piece [$via getBoxes] {
        set piece_layer [$piece getTechLayer]
        if {$piece_layer eq "NULL" || [$piece_layer getName] ne $layer} continue
        lappend found [list [expr {$x + [$piece xMin]}] [expr {$y + [$piece yMin]}] \
                            [expr {$x + [$piece xMax]}] [expr {$y + [$piece yMax]}]]
    }
    return $found
}

proc m8_mesh::via_layers {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

proc m8_mesh::is_strap {box layer} {
    expr {![$box isVia] && [$box getWireShapeType] eq "STRIPE" &&
          [[$box getTechLayer] getName] eq $layer}
}

# M8 straps of a net, as rectangles
proc m8_mesh::straps {net layer} {
    set found {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[is_strap $box $layer]} {
                lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $found
}

# Every M8 rectangle of a net that is not one of its straps
proc m8_mesh::pieces {net} {
    set found {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[is_strap $box M8]} continue
            lappend found {*}[rects $box M8]
        }
    }
    return $found
}

# An array under a strap is as tall as the strap; a stack's cuts to M9 sit
# on a pad of two cut rows at most. Where a strap was centred on a rail of
# its supply, its array and that rail's stack share a point.
proc m8_mesh::tall {box} {
    foreach rect [rects $box M8] {
        if {[lindex $rect 3] - [lindex $rect 1] > 200} { return 1 }
    }
    return 0
}

proc m8_mesh::remove {} {
    variable supplies
    set block [ord::get_db_block]
    set straps 0
    set arrays 0
    foreach name $supplies {
        set net [$block findNet $name]
        # A stack has a cut from M7 to M8 at its point; an array to M9 has none.
        set stack_points [dict create]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] && [via_layers $box] eq {M7 M8}} {
                    dict set stack_points [$box getViaXY] 1
                }
            }
        }
        foreach swire [$net getSWires] {
            set doomed {}
            foreach box [$swire getWires] {
                if {[is_strap $box M8]} {
                    lappend doomed $box
                    incr straps
                } elseif {[$box isVia] && [via_layers $box] eq {M8 M9} &&
                          (![dict exists $stack_points [$box getViaXY]] || [tall $box])} {
                    lappend doomed $box
                    incr arrays
                }
            }
            foreach box $doomed { odb::dbSBox_destroy $box }
        }
    }
    puts "M8 mesh removed: $straps straps, $arrays arrays to M9"
}

# Intervals of {lo hi} less one interval
proc m8_mesh::subtract {intervals lo hi} {
    set kept {}
    foreach interval $intervals {
        lassign $interval a b
        if {$hi <= $a || $lo >= $b} {
            lappend kept $interval
            continue
        }
        if {$lo > $a} { lappend kept [list $a $lo] }
        if {$hi < $b} { lappend kept [list $hi $b] }
    }
    return $kept
}

proc m8_mesh::build {width pitch offset halo} {
    variable supplies
    variable spacing
    variable cut
    variable cut_margin
    variable cut_pitch
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set m8    [$tech findLayer M8]
    set cut_via [$tech findVia VIA89]
    set core  [$block getCoreArea]
    set half  [expr {$width / 2}]

    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set bbox [$inst getBBox]
        lappend macros [list [expr {[$bbox xMin] - $halo}] [expr {[$bbox yMin] - $halo}] \
                             [expr {[$bbox xMax] + $halo}] [expr {[$bbox yMax] + $halo}]]
    }

    set total_straps 0
    set total_cuts   0
    set total_freed  0
    foreach name $supplies index {0 1} {
        set net    [$block findNet $name]
        set others {}
        foreach other $supplies {
            if {$other ne $name} { lappend others {*}[pieces [$block findNet $other]] }
        }
        set rails {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getWireShapeType] eq "FOLLOWPIN" &&
                    [[$box getTechLayer] getName] eq "M2"} {
                    lappend rails [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
        }
        set rails [lsort -integer -unique $rails]
        if {![llength $rails]} { error "$name has no M2 rails" }
        set columns [lsort -integer -index 0 [straps $net M9]]
        if {![llength $columns]} { error "$name has no M9 straps" }
        # The net's cuts from M8 to M9, by the M9 strap that they meet
        set column_cuts [dict create]
        foreach column $columns { dict set column_cuts [lindex $column 0] {} }
        foreach old_swire [$net getSWires] {
            foreach box [$old_swire getWires] {
                if {![$box isVia] || [via_layers $box] ne {M8 M9}} continue
                lassign [$box getViaXY] vx vy
                foreach column $columns {
                    if {$vx >= [lindex $column 0] && $vx <= [lindex $column 2]} {
                        dict lappend column_cuts [lindex $column 0] [list $vx $vy $box]
                        break
                    }
                }
            }
        }
        set swire [odb::dbSWire_create $net ROUTED]

        set target [expr {[$core yMin] + $offset + $index * $pitch / 2}]
        while {$target < [$core yMax]} {
            set centre [lindex $rails 0]
            foreach rail $rails {
                if {abs($rail - $target) < abs($centre - $target)} { set centre $rail }
            }
            set target [expr {$target + $pitch}]
            set y1 [expr {$centre - $half}]
            set y2 [expr {$centre + $half}]
            set lo [expr {$y1 - $spacing}]
            set hi [expr {$y2 + $spacing}]

            set intervals [list [list [$core xMin] [$core xMax]]]
            foreach macro $macros {
                lassign $macro x1 my1 x2 my2
                if {$my1 < $hi && $my2 > $lo} {
                    set intervals [subtract $intervals $x1 $x2]
                }
            }
            foreach piece $others {
                lassign $piece x1 py1 x2 py2
                if {$py1 < $hi && $py2 > $lo} {
                    set intervals [subtract $intervals [expr {$x1 - $spacing}] [expr {$x2 + $spacing}]]
                }
            }

            foreach interval $intervals {
                lassign $interval x1 x2
                set crossings {}
                foreach column $columns {
                    lassign $column cx1 cy1 cx2 cy2
                    if {$cx1 >= $x1 && $cx2 <= $x2 && $cy1 <= $y1 && $cy2 >= $y2} {
                        lappend crossings $column
                    }
                }
                # A piece that meets no M9 strap of its supply would float.
                if {![llength $crossings]} continue
                odb::dbSBox_create $swire $m8 $x1 $y1 $x2 $y2 STRIPE
                incr total_straps
                foreach column $crossings {
                    lassign $column cx1 cy1 cx2 cy2
                    # The stack cuts under the crossing give way to the array.
                    set kept {}
                    foreach entry [dict get $column_cuts $cx1] {
                        lassign $entry vx vy box
                        if {$vy >= $y1 - $cut_pitch && $vy <= $y2 + $cut_pitch} {
                            odb::dbSBox_destroy $box
                            incr total_freed
                        } else {
                            lappend kept $entry
                        }
                    }
                    dict set column_cuts $cx1 $kept
                    set first_x [expr {$cx1 + $cut_margin + $cut / 2}]
                    set last_x  [expr {$cx2 - $cut_margin - $cut / 2}]
                    set first_y [expr {$y1 + $cut_margin + $cut / 2}]
                    set last_y  [expr {$y2 - $cut_margin - $cut / 2}]
                    set columns_n [expr {($last_x - $first_x) / $cut_pitch + 1}]
                    set rows_n    [expr {($last_y - $first_y) / $cut_pitch + 1}]
                    set x0 [expr {($cx1 + $cx2) / 2 - ($columns_n - 1) * $cut_pitch / 2}]
                    set y0 [expr {$centre - ($rows_n - 1) * $cut_pitch / 2}]
                    for {set row 0} {$row < $rows_n} {incr row} {
                        for {set col 0} {$col < $columns_n} {incr col} {
                            odb::dbSBox_create $swire $cut_via \
                                [expr {$x0 + $col * $cut_pitch}] [expr {$y0 + $row * $cut_pitch}] STRIPE
                            incr total_cuts
                        }
                    }
                }
            }
        }
    }
    puts "M8 mesh built: $total_straps straps, $total_cuts cuts to M9, $total_freed stack cuts replaced"
}

proc m8_mesh::conflicts {} {
    variable supplies
    variable spacing
    set block [ord::get_db_block]
    set count 0
    foreach name $supplies {
        set net [$block findNet $name]
        set straps [straps $net M8]
        foreach other $supplies {
            if {$other eq $name} continue
            foreach piece [pieces [$block findNet $other]] {
                lassign $piece x1 y1 x2 y2
                foreach strap $straps {
                    lassign $strap sx1 sy1 sx2 sy2
                    if {$x1 < $sx2 + $spacing && $x2 > $sx1 - $spacing &&
                        $y1 < $sy2 + $spacing && $y2 > $sy1 - $spacing} {
                        incr count
                        break
                    }
                }
            }
        }
    }
    puts "M8 shapes of one supply on or within spacing of the other's straps: $count"
    return $count
}
