# ---------------------------------------------------------------------------
# corners.tcl  Two corners and propagated clocks after the tree
# ---------------------------------------------------------------------------

# Sourced after load.tcl by every stage from the clock tree on. It replaces
# the single-corner readers of load.tcl.

set ::clock_tree_built 1

if {![info exists ::sdc_mode]} {
    set ::sdc_mode func
}

# ===========================================================================
# Libraries
# ===========================================================================

proc library_files {view} {
    global platform_dir flavours sram_master
    set lib_dir [file join $platform_dir lib NLDM]
    set files {}
    foreach flavour $flavours {
        set vt ${flavour}VT
        lappend files [file join $lib_dir asap7sc7p5t_AO_${vt}_${view}_nldm_211120.lib.gz]
        lappend files [file join $lib_dir asap7sc7p5t_INVBUF_${vt}_${view}_nldm_220122.lib.gz]
        lappend files [file join $lib_dir asap7sc7p5t_OA_${vt}_${view}_nldm_211120.lib.gz]
        lappend files [file join $lib_dir asap7sc7p5t_SIMPLE_${vt}_${view}_nldm_211120.lib.gz]
        lappend files [file join $lib_dir asap7sc7p5t_SEQ_${vt}_${view}_nldm_220123.lib]
    }
    lappend files [file join $lib_dir $sram_master.lib]
    return $files
}

# SS and FF are loaded together, and both carry the slow grade of the SDC.
# That overstates hold at FF by the 6% of capture latency between the two
# late clock-cell factors, which errs on the safe side. The SRAM has one
# view, so it is read for both corners.
proc read_libraries {} {
    define_corners ss ff
    foreach corner {ss ff} view {SS FF} {
        foreach file [library_files $view] {
            read_liberty -corner $corner $file
        }
    }
}

# ===========================================================================
# Wire parasitics
# ===========================================================================

# The kit's resistance of M2 to M4 is replaced by the one fitted on the
# extracted wires of run 9 (runs/correlation.rst). Capacitance keeps the
# kit's values, whose global-route estimate matched extraction in sum on
# nets above 3 fF. set_layer_rc sets a capacitance that it is not given to
# zero, which from run 10 to run 13 left every wire on M2 to M4 without
# capacitance in the global-route estimate (runs/route.rst, section 23),
# while placement parasitics use set_wire_rc and were right. The kit's
# capacitance is therefore read from its own line and given again, and
# the estimate's capacitance must come out unchanged.
proc set_layers {} {
    global platform_dir signal_bottom_layer signal_top_layer layer_resistance
    set rc_file [file join $platform_dir setRC.tcl]
    source $rc_file
    set channel [open $rc_file]
    set rc_text [read $channel]
    close $channel
    foreach {layer resistance} $layer_resistance {
        if {![regexp "set_layer_rc -layer $layer -resistance \\S+ -capacitance (\\S+)" \
                  $rc_text -> capacitance]} {
            error "no capacitance of $layer in $rc_file"
        }
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        set kit [est::layer_capacitance $tech_layer [sta::cmd_scene]]
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
        set now [est::layer_capacitance $tech_layer [sta::cmd_scene]]
        if {$kit <= 0 || abs($now - $kit) > 1e-6 * $kit} {
            error "capacitance of $layer changed from $kit to $now"
        }
    }
    set_routing_layers -signal $signal_bottom_layer-$signal_top_layer \
                       -clock  $signal_bottom_layer-$signal_top_layer
    set_wire_rc -clock -layer M5
}

# ===========================================================================
# Constraints
# ===========================================================================

proc read_constraints {} {
    global project_dir
    utl::teeStringBegin
    read_sdc [file join $project_dir flow sdc sch_plane_$::sdc_mode.sdc]
    set messages [utl::teeStringEnd]
    if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $messages warning]} {
        error "the SDC does not read cleanly: $warning"
    }
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# ===========================================================================
# Reports
# ===========================================================================

# Worst slack and TNS of each check at each corner, one line each
proc report_corners {stage} {
    foreach corner {ss ff} {
        set scene [sta::find_scene $corner]
        set setup [sta::worst_slack_scene $scene max]
        set hold  [sta::worst_slack_scene $scene min]
        set tns   [sta::total_negative_slack_scene_cmd $scene max]
        puts [format "slack %s %s %s setup %.1f tns %.1f hold %.1f" \
            $stage $::sdc_mode $corner [sta::time_sta_ui $setup] \
            [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
    }
}
