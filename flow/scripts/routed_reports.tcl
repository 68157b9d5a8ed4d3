# ---------------------------------------------------------------------------
# routed_reports.tcl  Electrical counts of a routed stage
# ---------------------------------------------------------------------------

# Pins over their limits at SS, counted from the violator report
proc report_electrical {stage} {
    global reports
    set file [file join $reports ${stage}_electrical.txt]
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        -digits 1 -scenes ss > $file
    set counts [dict create slew_data 0 slew_clock 0 capacitance 0 fanout 0]
    set check ""
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        switch -regexp -- $line {
            {^max slew}        { set check slew }
            {^max capacitance} { set check capacitance }
            {^max fanout}      { set check fanout }
        }
        if {![string match *(VIOLATED)* $line]} continue
        if {$check eq "" || ![regexp {(\S+)\s+\S+\s+\S+\s+\(VIOLATED\)$} $line -> limit]} {
            error "violator line not understood in $file: $line"
        }
        if {$check eq "slew"} {
            dict incr counts [expr {$limit < 100.0 ? "slew_clock" : "slew_data"}]
        } else {
            dict incr counts $check
        }
    }
    close $channel
    set text {}
    dict for {key value} $counts {
        lappend text $key $value
    }
    puts "electrical $stage ss $text"
}
