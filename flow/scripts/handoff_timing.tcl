# ---------------------------------------------------------------------------
# handoff_timing.tcl  Graded timing and plain SDC of one mode and corner
# ---------------------------------------------------------------------------

# load.tcl applies the stages' own thread count, and a hand-off session
# keeps the one given on the command line.
set threads_given [ord::thread_count]
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $threads_given

set ::sdc_mode $::env(HANDOFF_MODE)
set corner     $::env(HANDOFF_CORNER)
set handoff    [file join $build_dir handoff]
if {[info exists ::env(HANDOFF_DIR)]} { set handoff $::env(HANDOFF_DIR) }

set views {ss {SS slow} tt {TT typical} ff {FF fast}}
if {$::sdc_mode ni {func shift}} { error "HANDOFF_MODE is $::sdc_mode, not func or shift" }
if {![dict exists $views $corner]} { error "HANDOFF_CORNER is $corner, not ss, tt or ff" }
lassign [dict get $views $corner] view role
set ::SIGNOFF_ROLE      $role
set ::env(SIGNOFF_ROLE) $role

# ===========================================================================
# Session
# ===========================================================================

# The parasitics go in ahead of the SDC, so the port budgets count from the
# register nearest the mean arrival of the extracted tree, as at sign-off.
# The kit's clock gates time CLK to GCLK only when ENA or SE is 1, and
# OpenSTA passes no clock edge through that arc once case analysis holds SE
# at 1, so shift would leave every gated register untimed. The session
# reads run-time copies of the sequential views without the condition.
proc ungated_views {files dir} {
    file mkdir $dir
    set found {}
    foreach file $files {
        if {![string match *_SEQ_* [file tail $file]]} {
            lappend found $file
            continue
        }
        set channel [open $file]
        set text [read $channel]
        close $channel
        set dropped [regsub -all {\n[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
        if {!$dropped} { error "$file has no clock gate arc with the ENA or SE condition" }
        # Sessions of one corner may run side by side, so each copy is
        # written under a name of its own and then moved into place.
        set copy [file join $dir [file tail $file]]
        set channel [open $copy.[pid] w]
        puts -nonewline $channel $text
        close $channel
        file rename -force $copy.[pid] $copy
        lappend found $copy
    }
    return $found
}

set final_dir [file join $build_dir final]
set spef      [file join $final_dir 6_final.spef]
read_db [file join $final_dir 6_final.odb]
foreach file [ungated_views [library_files $view] [file join $build_dir liberty]] {
    read_liberty $file
}
read_spef $spef
read_constraints

# ===========================================================================
# Plain SDC
# ===========================================================================

# write_sdc gives back every constraint with the grade of this corner and
# the reference registers as the helper chose them, in ps and fF.
set name    sch_plane_${::sdc_mode}_$corner
set sdc_dir [file join $handoff sdc]
file mkdir $sdc_dir
set written [file join $sdc_dir $name.sdc.new]
write_sdc -no_timestamp -digits 3 $written

set channel [open $written]
set body [read $channel]
close $channel
# The SDC is the target of the session, so it is moved into place only
# once the report is complete.
set plain [file join $sdc_dir $name.sdc]
set channel [open $plain.part w]
puts $channel "# sch_plane, mode $::sdc_mode at $view with the $role grade, written by write_sdc"
puts $channel "# from flow/sdc/sch_plane_$::sdc_mode.sdc on the routed block. Read it after the"
puts $channel "# kit's Liberty, which sets ps and fF."
puts $channel "set_units -time ps -capacitance fF"
puts -nonewline $channel $body
close $channel
file delete $written

# ===========================================================================
# Report
# ===========================================================================

set timing_dir [file join $handoff timing]
file mkdir $timing_dir
set report [file join $timing_dir $name.rpt]

set setup        [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold         [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns          [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set setup_missed [sta::endpoint_violation_count max]
set hold_missed  [sta::endpoint_violation_count min]
set summary [format "timing %s %s setup %.1f tns %.1f missed %d hold %.1f missed %d" \
    $::sdc_mode $corner $setup $tns $setup_missed $hold $hold_missed]

set channel [open $report w]
puts $channel "sch_plane, mode $::sdc_mode, corner $view, $role grade, times in ps"
puts $channel "database    [file join $final_dir 6_final.odb]"
puts $channel "parasitics  $spef"
puts $channel "constraints $plain"
puts $channel "Paths through $sram_master rest on its typical-only view and are estimates."
puts $channel "\n# Grade held by the timer\n"
foreach line [split $body \n] {
    if {[string match set_timing_derate* $line]} { puts $channel $line }
}

# Mean arrival at the registers of each clock, from which the SDC's port
# budgets count, and the register that stands for it
puts $channel "\n# Clock arrival at the registers\n"
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set reference [lsort [lmap key [array names ::clock_arrival::chosen $clock_name,*] {lindex [split $key ,] 1}]]
    puts $channel [format "clock %-8s mean arrival %.1f, reference register %s" \
        $clock_name [mean_clock_arrival $clock_name] [join $reference {, }]]
}
puts $channel "\n$summary"
close $channel

# Worst endpoints, worst paths by group, then the clocks
proc append_report {file command} {
    sta::redirect_string_begin
    uplevel #0 $command
    set text [sta::redirect_string_end]
    set channel [open $file a]
    puts $channel "\n# $command\n"
    puts -nonewline $channel $text
    close $channel
}

append_report $report {report_checks -path_delay max -format end -group_path_count 10 -digits 1}
append_report $report {report_checks -path_delay min -format end -group_path_count 10 -digits 1}
append_report $report {report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
append_report $report {report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
append_report $report {report_clock_skew -setup -digits 1}
append_report $report {report_clock_skew -hold -digits 1}
append_report $report {report_clock_latency -digits 1}

file rename -force $plain.part $plain
puts $summary
