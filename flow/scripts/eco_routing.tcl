# ---------------------------------------------------------------------------
# eco_routing.tcl  Guides, routing and timing of nets changed on a routed
#                  database
# ---------------------------------------------------------------------------

# Sourced by skew_eco.tcl after load.tcl and corners.tcl.

# ===========================================================================
# Nets over transition bars
# ===========================================================================

# Runs wire_nets.tcl on a stage at each corner of bars, given as
# {corner {clock ps data ps} ...}, side by side. Prints each session's
# count and returns the lines of the net files.
proc nets_over {database bars tag} {
    global build_dir eco_script_dir eco_timer_threads
    set script [file join $eco_script_dir wire_nets.tcl]
    set commands {}
    set files {}
    dict for {corner bar} $bars {
        set file [file join $build_dir ${tag}_$corner.txt]
        set log  [file join $build_dir logs ${tag}_$corner.log]
        file delete -force $file
        lappend files $file $log
        lappend commands "env -u LD_PRELOAD WIRE_STAGE=$database WIRE_CORNER=$corner\
            WIRE_CLOCK_PS=[dict get $bar clock] WIRE_DATA_PS=[dict get $bar data]\
            WIRE_NETS=$file openroad -no_init -no_splash -exit\
            -threads $eco_timer_threads $script > $log 2>&1"
    }
    set shell ""
    set index 0
    foreach command $commands {
        append shell "$command & pid$index=\$!; "
        incr index
    }
    append shell "status=0; "
    for {set i 0} {$i < $index} {incr i} {
        append shell "wait \$pid$i || status=1; "
    }
    append shell "exit \$status"
    if {[catch {exec sh -c $shell} message]} {
        error "a wire_nets session failed ($message); see [join [lmap {file log} $files {set log}] {, }]"
    }
    set lines {}
    foreach {file log} $files {
        set channel [open $log]
        set text [read $channel]
        close $channel
        if {![regexp {(?n)^pins over .*$} $text count]} {
            error "no count in $log"
        }
        puts "$tag: $count"
        set channel [open $file]
        foreach line [split [read $channel] \n] {
            if {$line ne ""} { lappend lines $line }
        }
        close $channel
    }
    return $lines
}

# ===========================================================================
# Routing
# ===========================================================================

# Takes the wires off the signal nets that a router report's markers name.
# Returns how many nets lost wires.
proc unwire_marker_nets {report} {
    set block [ord::get_db_block]
    if {![file readable $report]} { error "router report $report not found" }
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    set names [dict create]
    foreach line $lines {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        foreach source [regexp -all -inline {\S+} $sources] {
            if {![regexp {^(net|inst|iterm|bterm|obs):(.+)$} $source -> kind name]} {
                error "marker source not understood in $report: $source"
            }
            if {$kind ne "net"} continue
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "net $name of a marker in $report not found" }
            if {[$net getSigType] in {POWER GROUND}} continue
            dict set names $name 1
        }
    }
    set count 0
    foreach name [dict keys $names] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    puts "unwired for markers: $count of [dict size $names] nets"
    return $count
}

# As in eco.tcl: a run of the router ends with no violation, on a pin
# without an access point (its net loses its wires), or with violations
# (the nets of the markers lose their wires); either of the last two starts
# it again, at most post_route_access_reruns times. Violations left stop
# the stage.
proc route_unwired {stage} {
    global reports post_route_threads post_route_end_iteration post_route_access_reruns
    set block [ord::get_db_block]
    set_thread_count $post_route_threads
    set drc_report [file join $reports ${stage}_drc.rpt]
    set violations 0
    for {set run 0} {1} {incr run} {
        file delete -force $drc_report
        utl::teeStringBegin
        set failed [catch {
            detailed_route \
                -output_drc $drc_report \
                -droute_end_iter $post_route_end_iteration \
                -save_guide_updates \
                -verbose 1
        } message]
        set output [utl::teeStringEnd]
        if {$failed} {
            set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
            if {![llength $pins] || $run >= $post_route_access_reruns} {
                error "detailed routing failed: $message"
            }
            foreach {line pin} $pins {
                set term [$block findITerm $pin]
                if {$term eq "NULL" || [$term getNet] eq "NULL"} {
                    error "pin $pin without access point belongs to no net"
                }
                set wire [[$term getNet] getWire]
                if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
                puts "unwired for pin access: [[$term getNet] getName] at $pin"
            }
            continue
        }
        set violations [drt::detailed_route_num_drvs]
        puts "router run $run: violations $violations"
        if {$violations == 0 || $run >= $post_route_access_reruns} break
        if {[unwire_marker_nets $drc_report] == 0} break
    }
    puts "router violations: $violations"
    if {$violations > 0} {
        error "the router left $violations violations (see $drc_report)"
    }
}

# ===========================================================================
# Timing
# ===========================================================================

# Extraction of the saved stage, then both modes timed at SS and FF in a
# session of their own (routed_timing.tcl), whose slack lines are printed
proc time_stage {stage} {
    global build_dir platform_dir eco_script_dir post_route_repair_threads
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
    write_spef [file join $build_dir $stage.spef]

    set timing_log [file join $build_dir logs ${stage}_timing.log]
    if {[catch {
        exec env -u LD_PRELOAD TIMING_STAGE=$stage \
            openroad -no_init -no_splash -exit -threads $post_route_repair_threads \
            [file join $eco_script_dir routed_timing.tcl] >& $timing_log
    } message]} {
        error "timing of $stage failed (see $timing_log): $message"
    }
    set channel [open $timing_log]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(slack|electrical) } $line]} { puts $line }
    }
    close $channel
}
