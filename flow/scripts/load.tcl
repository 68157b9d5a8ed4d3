# ---------------------------------------------------------------------------
# load.tcl  Libraries, settings and stage databases
# ---------------------------------------------------------------------------

set project_dir  [file normalize [file join [file dirname [info script]] .. ..]]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set build_dir    [file join $project_dir build sch_plane]

source [file join $project_dir flow settings.tcl]
set_thread_count $threads

# ===========================================================================
# Corner
# ===========================================================================

# The stages time at the slow corner only, so the SDC applies its slow grade.
set ::SIGNOFF_ROLE     slow
set ::env(SIGNOFF_ROLE) slow

set flavours {L R SL}

proc read_views {} {
    global platform_dir flavours sram_master
    set lef_dir [file join $platform_dir lef]
    read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
    foreach flavour $flavours {
        read_lef [file join $lef_dir asap7sc7p5t_28_${flavour}_1x_220121a.lef]
    }
    read_lef [file join $lef_dir $sram_master.lef]
}

# The kit's cells go first, so the session works in ps and fF as the SDC
# expects. The SRAM's own Liberty is in ns and pF.
proc read_libraries {} {
    global platform_dir flavours sram_master
    set lib_dir [file join $platform_dir lib NLDM]
    foreach flavour $flavours {
        set vt ${flavour}VT
        read_liberty [file join $lib_dir asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz]
        read_liberty [file join $lib_dir asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz]
        read_liberty [file join $lib_dir asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
        read_liberty [file join $lib_dir asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
        read_liberty [file join $lib_dir asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
    }
    read_liberty [file join $lib_dir $sram_master.lib]
}

# ===========================================================================
# Parasitics and layers
# ===========================================================================

proc set_layers {} {
    global platform_dir signal_bottom_layer signal_top_layer
    source [file join $platform_dir setRC.tcl]
    set_routing_layers -signal $signal_bottom_layer-$signal_top_layer \
                       -clock  $signal_bottom_layer-$signal_top_layer

    # Clock wires are estimated on M5 rather than with the kit's average,
    # which is near M2's resistance.
    set_wire_rc -clock -layer M5
}

# ===========================================================================
# Stage databases
# ===========================================================================

# A constraint that matches nothing stops the stage.
proc read_constraints {} {
    global project_dir
    utl::teeStringBegin
    read_sdc [file join $project_dir flow sdc sch_plane_func.sdc]
    set messages [utl::teeStringEnd]
    if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $messages warning]} {
        error "the SDC does not read cleanly: $warning"
    }
}

proc open_stage {name} {
    global build_dir
    read_db [file join $build_dir $name.odb]
    read_libraries
    read_constraints
    set_layers
}

proc save_stage {name} {
    global build_dir
    write_db [file join $build_dir $name.odb]
}

proc to_dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc to_microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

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
