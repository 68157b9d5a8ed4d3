# ---------------------------------------------------------------------------
# clock_nets.tcl  Clock nets above the leaves, their routing and guides
# ---------------------------------------------------------------------------

# Sourced after the libraries and an SDC with propagated clocks

# ===========================================================================
# Nets above the leaves
# ===========================================================================

# A leaf net drives a register clock pin as the timer defines one:
# flip-flops, latches and the SRAMs. A clock gate's CLK is no register
# clock to the timer, so a net that drives only clock gates and buffers lies
# above the leaves. check_final.tcl uses the same definition.
proc clock_nets_above_leaves {} {
    set nets {}
    foreach net [sta::find_all_clk_nets] {
        set leaf 0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set pin [sta::find_pin [$term getName]]
            if {$pin eq "NULL"} { error "the timer knows no pin [$term getName]" }
            if {[get_property $pin is_register_clock]} {
                set leaf 1
                break
            }
        }
        if {!$leaf} { lappend nets $net }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $nets]
}

# ===========================================================================
# Guides on the clock layers
# ===========================================================================

# Routing-grid cell indices of a point, the last row and column reaching to
# the die edge
proc cell_index {x y grid} {
    lassign $grid tile die_llx die_lly columns rows
    set column [expr {min(($x - $die_llx) / $tile, $columns - 1)}]
    set row    [expr {min(($y - $die_lly) / $tile, $rows - 1)}]
    return [list $column $row]
}

proc cell_box {first_column first_row last_column last_row grid} {
    lassign $grid tile die_llx die_lly columns rows die_urx die_ury
    set urx [expr {$last_column == $columns - 1 ? $die_urx : $die_llx + ($last_column + 1) * $tile}]
    set ury [expr {$last_row == $rows - 1 ? $die_ury : $die_lly + ($last_row + 1) * $tile}]
    return [odb::new_Rect [expr {$die_llx + $first_column * $tile}] [expr {$die_lly + $first_row * $tile}] $urx $ury]
}

proc routing_grid {} {
    set block [ord::get_db_block]
    set tile  [$block getGCellTileSize]
    if {$tile <= 0} { error "the block has no routing grid" }
    set die [$block getDieArea]
    set columns [expr {max(1, [$die dx] / $tile)}]
    set rows    [expr {max(1, [$die dy] / $tile)}]
    return [list $tile [$die xMin] [$die yMin] $columns $rows [$die xMax] [$die yMax]]
}

# Runs of consecutive indices, as {first last} pairs
proc index_runs {indices} {
    set runs {}
    set first ""
    foreach index [lsort -integer -unique $indices] {
        if {$first eq ""} {
            set first $index
        } elseif {$index != $last + 1} {
            lappend runs [list $first $last]
            set first $index
        }
        set last $index
    }
    if {$first ne ""} { lappend runs [list $first $last] }
    return $runs
}

# The incremental router cannot move these nets up: it reroutes a net only
# when its pins move, and when made to, it still left parts of nets confined
# to M6 and M7 on M4 and M5. Their guides are redrawn instead, covering
# every cell of the route on both clock layers and stacking single-cell
# guides from M1 at each pin. Returns the demand added on the clock layers,
# {layer column row} to tracks.
proc lift_guides {nets layers} {
    set tech  [ord::get_db_tech]
    set grid  [routing_grid]
    set lowest [tcl::mathfunc::min {*}[lmap name $layers {[$tech findLayer $name] getRoutingLevel}]]
    set stack {}
    for {set level 1} {$level < $lowest} {incr level} {
        lappend stack [$tech findRoutingLayer $level]
    }
    foreach name $layers {
        set layer [$tech findLayer $name]
        if {[$layer getDirection] eq "HORIZONTAL"} { set across $layer } else { set along $layer }
    }
    if {![info exists across] || ![info exists along]} {
        error "the clock layers [join $layers /] do not hold one horizontal and one vertical layer"
    }

    set demand [dict create]
    foreach net $nets {
        # Route cells and the clock-layer edges already held
        set cells [dict create]
        set held  [dict create]
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lassign [cell_index [$box xMin] [$box yMin] $grid] first_column first_row
            lassign [cell_index [expr {[$box xMax] - 1}] [expr {[$box yMax] - 1}] $grid] last_column last_row
            set layer [$guide getLayer]
            for {set column $first_column} {$column <= $last_column} {incr column} {
                for {set row $first_row} {$row <= $last_row} {incr row} {
                    dict set cells [list $column $row] 1
                    if {$layer eq $across && $column < $last_column} { dict set held [list [$across getName] $column $row] 1 }
                    if {$layer eq $along  && $row < $last_row}       { dict set held [list [$along getName] $column $row] 1 }
                }
            }
        }

        set pins {}
        foreach term [$net getITerms] {
            set box [$term getBBox]
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach port [$net getBTerms] {
            foreach pin [$port getBPins] {
                foreach box [$pin getBoxes] {
                    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        set pin_cells [dict create]
        foreach pin $pins {
            lassign $pin llx lly urx ury
            lassign [cell_index $llx $lly $grid] first_column first_row
            lassign [cell_index [expr {max($llx, $urx - 1)}] [expr {max($lly, $ury - 1)}] $grid] last_column last_row
            for {set column $first_column} {$column <= $last_column} {incr column} {
                for {set row $first_row} {$row <= $last_row} {incr row} {
                    dict set pin_cells [list $column $row] 1
                    dict set cells [list $column $row] 1
                }
            }
        }

        # Runs along each clock layer, stacks at the pins
        $net clearGuides
        set by_row    [dict create]
        set by_column [dict create]
        foreach cell [dict keys $cells] {
            lassign $cell column row
            dict lappend by_row $row $column
            dict lappend by_column $column $row
        }
        dict for {row columns} $by_row {
            foreach run [index_runs $columns] {
                lassign $run first last
                odb::dbGuide_create $net $across $across [cell_box $first $row $last $row $grid] 0
                for {set column $first} {$column < $last} {incr column} {
                    if {![dict exists $held [list [$across getName] $column $row]]} {
                        dict incr demand [list [$across getName] $column $row]
                    }
                }
            }
        }
        dict for {column rows} $by_column {
            foreach run [index_runs $rows] {
                lassign $run first last
                odb::dbGuide_create $net $along $along [cell_box $column $first $column $last $grid] 0
                for {set row $first} {$row < $last} {incr row} {
                    if {![dict exists $held [list [$along getName] $column $row]]} {
                        dict incr demand [list [$along getName] $column $row]
                    }
                }
            }
        }
        foreach cell [dict keys $pin_cells] {
            lassign $cell column row
            set box [cell_box $column $row $column $row $grid]
            foreach layer $stack {
                odb::dbGuide_create $net $layer [$layer getUpperLayer] $box 0
            }
        }
    }
    return $demand
}

# Overflow that the extra demand causes on the router's grid, in tracks
# over capacity, from the capacity and usage that global routing left in
# the database
proc demand_overflow {demand} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set cells [$block getGCellGrid]
    if {$cells eq "NULL"} { error "the block holds no congestion grid" }
    set before 0
    set after  0
    dict for {key tracks} $demand {
        lassign $key name column row
        set layer    [$tech findLayer $name]
        set capacity [$cells getCapacity $layer $column $row]
        set usage    [$cells getUsage $layer $column $row]
        set before [expr {$before + max(0, $usage - $capacity)}]
        set after  [expr {$after + max(0, $usage + $tracks - $capacity)}]
    }
    return [list [expr {round($before)}] [expr {round($after)}]]
}

# ===========================================================================
# Guides
# ===========================================================================

# Routing-grid cells around a box, as llx lly urx ury in DBU. The last row
# and column of cells reach to the die edge, as the router's guides do.
proc cell_hull {box tile die} {
    lassign $box llx lly urx ury
    lassign $die die_llx die_lly die_urx die_ury
    set llx [expr {$die_llx + (($llx - $die_llx) / $tile) * $tile}]
    set lly [expr {$die_lly + (($lly - $die_lly) / $tile) * $tile}]
    set urx [expr {$die_llx + (($urx - $die_llx + $tile - 1) / $tile) * $tile}]
    set ury [expr {$die_lly + (($ury - $die_lly + $tile - 1) / $tile) * $tile}]
    if {$die_urx - $urx < $tile} { set urx $die_urx }
    if {$die_ury - $ury < $tile} { set ury $die_ury }
    return [list $llx $lly $urx $ury]
}

proc pin_cells {net tile die} {
    set hulls {}
    foreach term [$net getITerms] {
        set box [$term getBBox]
        lappend hulls [cell_hull [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $tile $die]
    }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                lappend hulls [cell_hull [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $tile $die]
            }
        }
    }
    return $hulls
}

proc inside_any {box hulls} {
    lassign $box llx lly urx ury
    foreach hull $hulls {
        lassign $hull hull_llx hull_lly hull_urx hull_ury
        if {$llx >= $hull_llx && $lly >= $hull_lly && $urx <= $hull_urx && $ury <= $hull_ury} {
            return 1
        }
    }
    return 0
}

# Every guide of the nets must lie on the clock layers, or on other layers
# only within the routing-grid cells of the net's own pins. Returns
# {passed detail lengths lines nets}: lengths holds the guide length of
# each layer in um, counted between cell centres as the router counts wire,
# and nets the failing nets.
proc check_clock_guides {nets layers} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$tech getDbUnitsPerMicron]
    set tile  [$block getGCellTileSize]
    if {$tile <= 0} { error "the block has no routing grid" }
    set area  [$block getDieArea]
    set die   [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
    foreach layer $layers {
        if {[$tech findLayer $layer] eq "NULL"} { error "the technology has no layer $layer" }
    }

    set lengths [dict create]
    set faulty   {}
    set unrouted {}
    set stray    {}
    set guides  0
    set pin_access 0
    foreach net $nets {
        set net_guides [$net getGuides]
        if {![llength $net_guides]} {
            lappend unrouted [$net getName]
            continue
        }
        set hulls [pin_cells $net $tile $die]
        set outside 0
        set worst ""
        foreach guide $net_guides {
            incr guides
            set layer [[$guide getLayer] getName]
            set box   [$guide getBox]
            set span  [expr {abs([$box dx] - [$box dy])}]
            dict incr lengths $layer $span
            if {$layer in $layers} continue
            if {[inside_any [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $hulls]} {
                incr pin_access
                continue
            }
            incr outside
            set worst $layer
        }
        if {$outside} {
            lappend faulty "[$net getName] $outside guides, $worst"
            lappend stray $net
        }
    }

    set microns [dict create]
    dict for {layer length} $lengths {
        dict set microns $layer [expr {double($length) / $dbu}]
    }
    set passed [expr {[llength $faulty] == 0 && [llength $unrouted] == 0}]
    set detail [format "%d clock nets above the leaves, %d guides, %d off %s within their pin cells, %d nets with guides outside them %s, %d nets without guides %s" \
        [llength $nets] $guides $pin_access [join $layers /] [llength $faulty] [list [lrange $faulty 0 4]] \
        [llength $unrouted] [list [lrange $unrouted 0 4]]]
    return [list $passed $detail $microns $faulty $stray]
}

# Guide length by layer in um, one line
proc format_lengths {microns} {
    set words {}
    foreach layer [lsort [dict keys $microns]] {
        lappend words [format "%s %.1f" $layer [dict get $microns $layer]]
    }
    return [join $words ", "]
}
