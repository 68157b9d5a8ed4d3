# ---------------------------------------------------------------------------
# names.tcl  Cells renamed apart from their output nets
# ---------------------------------------------------------------------------

# The clock balance chains and the scan hold cells were created with the
# names of their output nets. Netlist readers refuse a cell and a wire of
# one name, and a SPEF reader takes the wire's nodes for the cell's pins.
proc rename_cells_apart_from_nets {} {
    set block   [ord::get_db_block]
    set renamed 0
    foreach inst [$block getInsts] {
        if {[$block findNet [$inst getName]] ne "NULL"} {
            $inst rename "[$inst getName]_cell"
            incr renamed
        }
    }
    return $renamed
}
