# ---------------------------------------------------------------------------
# check_handoff_sdc.tcl  Hand-off SDC in a plain OpenSTA session
# ---------------------------------------------------------------------------

# Run by sta, not openroad, so that nothing of the flow is loaded.

proc give_up {message} {
    puts "check_handoff_sdc: cannot run: $message"
    exit 2
}

foreach variable {CHECK_SDC CHECK_NETLIST CHECK_CORNER} {
    if {![info exists ::env($variable)]} { give_up "$variable is not set" }
}
set sdc     $::env(CHECK_SDC)
set netlist $::env(CHECK_NETLIST)
set corner  $::env(CHECK_CORNER)
set name    [file rootname [file tail $sdc]]
set views   {ss SS tt TT ff FF}
if {![dict exists $views $corner]} { give_up "CHECK_CORNER is $corner, not ss, tt or ff" }
foreach file [list $sdc $netlist] {
    if {![file readable $file]} { give_up "cannot read $file" }
}

# ===========================================================================
# Plain values
# ===========================================================================

# Every command must be an SDC command with literal arguments: no variable,
# no expression and no file that the session would have to find.
set sdc_commands {
    create_clock create_generated_clock current_design group_path set_case_analysis
    set_clock_gating_check set_clock_groups set_clock_latency set_clock_transition
    set_clock_uncertainty set_disable_timing set_drive set_driving_cell set_false_path
    set_fanout_load set_input_delay set_input_transition set_load set_max_capacitance
    set_max_delay set_max_fanout set_max_transition set_min_delay set_multicycle_path
    set_output_delay set_propagated_clock set_timing_derate set_units
}

set channel [open $sdc]
set lines [split [read $channel] \n]
close $channel

set plain_faults {}
set command ""
set first   0
set count   0
foreach line $lines {
    incr count
    if {$command eq ""} { set first $count }
    append command $line
    if {[string index $command end] eq "\\"} {
        set command [string range $command 0 end-1]
        continue
    }
    set text [string trim $command]
    set command ""
    if {$text eq "" || [string index $text 0] eq "#"} continue
    set word [lindex [split $text] 0]
    if {$word ni $sdc_commands} {
        lappend plain_faults "line $first: $word is not an SDC command"
    } elseif {[regexp {\$|\[expr} [regsub -all {\{[^{}]*\}} $text {}]] || [string match */opt/* $text]} {
        lappend plain_faults "line $first: not a plain value: [string range $text 0 60]"
    }
}

# ===========================================================================
# Fresh session
# ===========================================================================

# Nothing of the sign-off installation may be reached: source is refused,
# and the corner role is unset.
rename source source_refused
proc source {args} { error "source $args is refused in a plain session" }
array unset ::env SIGNOFF_*

# The sequential views may come from a folder of run-time copies, such as
# those without the clock gates' arc condition that the timing reports read.
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set seq_dir $lib_dir
if {[info exists ::env(CHECK_SEQ_DIR)]} { set seq_dir $::env(CHECK_SEQ_DIR) }
set view    [dict get $views $corner]
set libraries {}
foreach flavour {L R SL} {
    set vt ${flavour}VT
    lappend libraries [file join $lib_dir asap7sc7p5t_AO_${vt}_${view}_nldm_211120.lib.gz]
    lappend libraries [file join $lib_dir asap7sc7p5t_INVBUF_${vt}_${view}_nldm_220122.lib.gz]
    lappend libraries [file join $lib_dir asap7sc7p5t_OA_${vt}_${view}_nldm_211120.lib.gz]
    lappend libraries [file join $lib_dir asap7sc7p5t_SIMPLE_${vt}_${view}_nldm_211120.lib.gz]
    lappend libraries [file join $seq_dir asap7sc7p5t_SEQ_${vt}_${view}_nldm_220123.lib]
}
lappend libraries [file join $lib_dir fakeram_256x128.lib]

suppress_msg 1212
foreach file $libraries {
    if {![file readable $file]} { give_up "cannot read $file" }
    if {[catch {read_liberty $file} message]} { give_up "cannot read $file: $message" }
}
if {[catch {read_verilog $netlist; link_design sch_plane} message]} {
    give_up "cannot link $netlist: $message"
}

set faults {}
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set warnings [sta::redirect_string_end]
if {$failed} { lappend faults "read_sdc stopped: $message" }
foreach line [split $warnings \n] {
    if {[regexp {^(Warning|Error)} $line]} { lappend faults $line }
}
if {[namespace exists ::clock_arrival]} { lappend faults "the sign-off helper was loaded" }

# ===========================================================================
# Constraints held
# ===========================================================================

# The session must hold what the file says: write_sdc gives back the same
# commands, apart from the header and set_units.
proc commands {file} {
    set channel [open $file]
    set text [string map [list "\\\n" ""] [read $channel]]
    close $channel
    set found {}
    foreach line [split $text \n] {
        set line [regsub -all {\s+} [string trim $line] " "]
        if {$line eq "" || [string index $line 0] eq "#" || [string match set_units* $line]} continue
        lappend found $line
    }
    return [lsort $found]
}

set clocks [llength [all_clocks]]
if {!$failed} {
    set written [file join [file dirname $sdc] $name.check.sdc]
    write_sdc -no_timestamp -digits 3 $written
    set given [commands $sdc]
    set held  [commands $written]
    file delete $written
    set given_set [dict create]
    set held_set  [dict create]
    foreach line $given { dict set given_set $line 1 }
    foreach line $held  { dict set held_set $line 1 }
    set missing [lmap line $given {expr {[dict exists $held_set $line] ? [continue] : $line}}]
    set added   [lmap line $held {expr {[dict exists $given_set $line] ? [continue] : $line}}]
    if {[llength $missing] || [llength $added]} {
        lappend faults "[llength $missing] commands not held, [llength $added] held beyond the file, such as\
            [list [lrange [concat $missing $added] 0 1]]"
    }
    if {$clocks == 0} { lappend faults "no clock is defined" }
}

# ===========================================================================
# Timing
# ===========================================================================

# With the parasitics, the plain session must give the worst setup and hold
# slack of the report that the SDC was written with, to its 0.1 ps.
set timed ""
if {!$failed && [info exists ::env(CHECK_SPEF)] && [info exists ::env(CHECK_REPORT)]} {
    foreach file [list $::env(CHECK_SPEF) $::env(CHECK_REPORT)] {
        if {![file readable $file]} { give_up "cannot read $file" }
    }
    set channel [open $::env(CHECK_REPORT)]
    set text [read $channel]
    close $channel
    if {![regexp -line {^timing \S+ \S+ setup (\S+) tns \S+ missed \d+ hold (\S+) missed \d+$} $text -> want_setup want_hold]} {
        give_up "no timing line in $::env(CHECK_REPORT)"
    }
    if {[catch {read_spef $::env(CHECK_SPEF)} message]} { give_up "cannot read $::env(CHECK_SPEF): $message" }
    set setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    set hold  [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    foreach check {setup hold} {
        if {abs([set $check] - [set want_$check]) > 0.11} {
            lappend faults "$check slack [set $check] ps, the report has [set want_$check] ps"
        }
    }
    set timed ", setup $setup and hold $hold ps with [file tail $::env(CHECK_SPEF)]"
}

set count   [expr {[llength $plain_faults] + [llength $faults]}]
set verdict [expr {$count ? "FAIL" : "PASS"}]
puts [format "check sdc_%-12s %s  %d commands, %d clocks, read at %s in a plain session%s; %d faults %s" \
    $name $verdict [llength [commands $sdc]] $clocks $view $timed $count \
    [list [concat [lrange $plain_faults 0 1] [lrange $faults 0 1]]]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
