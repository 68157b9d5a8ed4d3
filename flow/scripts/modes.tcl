# ---------------------------------------------------------------------------
# modes.tcl  Func and shift timed together on a routed block
# ---------------------------------------------------------------------------

# Sourced after corners.tcl by the sessions that repair and report a routed
# block. Its readers replace the single-mode ones of corners.tcl with four
# scenes, so that one repair works on both modes:
#
#   scene      mode   library
#   ss         func   SS
#   ff         func   FF
#   ss_shift   shift  SS
#   ff_shift   shift  FF
#
# The scenes must exist before the wire parasitics are set: scenes added to
# a session whose layer resistance is set stop the parasitics estimator on
# an assertion (a probe on a three-cell block).

set ::sdc_mode func

# ===========================================================================
# Libraries
# ===========================================================================

# Each file is read once; the SRAM's single view serves both corners.
proc read_libraries {} {
    set read {}
    foreach view {SS FF} {
        foreach file [library_files $view] {
            if {$file ni $read} {
                read_liberty $file
                lappend read $file
            }
        }
    }
}

# ===========================================================================
# Constraints
# ===========================================================================

set modes_dir [file dirname [info script]]

# Each mode's SDC is first read alone on the stage and its parasitics, so
# that the port budgets count from the registers that a single-mode stage
# finds (resolve_sdc.tcl). The two sessions run side by side.
proc resolve_constraints {database spef name} {
    global build_dir modes_dir resolved_sdc
    set sdc_dir [file join $build_dir sdc]
    file mkdir $sdc_dir
    set script [file join $modes_dir resolve_sdc.tcl]
    set commands {}
    foreach mode {func shift} {
        set file [file join $sdc_dir ${name}_$mode.sdc]
        set log  [file join $build_dir logs ${name}_resolve_$mode.log]
        file delete -force $file
        dict set resolved_sdc $mode $file
        lappend commands "env -u LD_PRELOAD RESOLVE_DATABASE=$database RESOLVE_SPEF=$spef\
            RESOLVE_MODE=$mode RESOLVE_SDC=$file openroad -no_init -no_splash -exit\
            -threads 4 $script > $log 2>&1"
    }
    exec sh -c "[lindex $commands 0] & first=\$!; [lindex $commands 1]; second=\$?;\
        wait \$first && test \$second -eq 0"
}

# As in the shift repair before global routing, scan_en is left free in
# shift. With it held at 1 the clock gates' test enable is a constant and
# the timer passes no clock edge through them, so the gated flops would go
# untimed in that mode.
proc read_constraints {} {
    global resolved_sdc
    foreach mode {func shift} {
        utl::teeStringBegin
        read_sdc -mode $mode [dict get $resolved_sdc $mode]
        set messages [utl::teeStringEnd]
        if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $messages warning]} {
            error "the $mode SDC does not read cleanly: $warning"
        }
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode shift
    unset_case_analysis [get_ports scan_en]
    set_mode func
}

# ===========================================================================
# Routed database
# ===========================================================================

# Libraries, both modes and one copy of the extracted parasitics, shared by
# the four scenes. The database must be read already, and the scenes are
# defined after the SDCs: scenes defined first took the constraints of the
# wrong mode in a probe on a three-cell block.
proc read_routed {database spef name} {
    resolve_constraints $database $spef $name
    read_libraries
    read_constraints
    read_spef -name routed $spef
    foreach corner {ss ff} view {SS FF} {
        define_scene $corner -mode func -liberty [library_files $view] -spef routed
        define_scene ${corner}_shift -mode shift -liberty [library_files $view] -spef routed
    }
    set_mode func
    set_layers
}

# ===========================================================================
# Reports
# ===========================================================================

# Worst slack and TNS of each check, mode and corner, one line each
proc report_corners {stage} {
    foreach mode {func shift} suffix {"" _shift} {
        foreach corner {ss ff} {
            set scene [sta::find_scene $corner$suffix]
            set setup [sta::worst_slack_scene $scene max]
            set hold  [sta::worst_slack_scene $scene min]
            set tns   [sta::total_negative_slack_scene_cmd $scene max]
            puts [format "slack %s %s %s setup %.1f tns %.1f hold %.1f" \
                $stage $mode $corner [sta::time_sta_ui $setup] \
                [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
        }
    }
}
