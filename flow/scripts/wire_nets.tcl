# ---------------------------------------------------------------------------
# wire_nets.tcl  Nets with pins over a transition bar, at one corner
# ---------------------------------------------------------------------------

# Run by skew_eco.tcl under glibc's malloc, a session for each corner, on a
# routed stage and its extraction, in the func mode. The transition bars
# are the session's own: the clock bar applies to every pin of a clock
# net, register clock pins among them, and the data bar to every other
# pin; ports are left out. Each net that holds a pin over its bar is
# written to a file, one line each:
#
#   net NAME corner CORNER kind clock|data pins N worst PS
#
# and the session ends with one line "pins over CORNER: N pins on M nets".
# The environment gives WIRE_STAGE (database and SPEF name), WIRE_CORNER
# (ss, tt or ff), WIRE_CLOCK_PS, WIRE_DATA_PS and WIRE_NETS (the file).

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $eco_timer_threads

foreach name {WIRE_STAGE WIRE_CORNER WIRE_CLOCK_PS WIRE_DATA_PS WIRE_NETS} {
    if {![info exists ::env($name)]} { error "wire_nets: $name is not set" }
}
set stage  $::env(WIRE_STAGE)
set corner $::env(WIRE_CORNER)
set views  {ss {SS slow} tt {TT typical} ff {FF fast}}
if {![dict exists $views $corner]} { error "WIRE_CORNER is $corner, not ss, tt or ff" }
lassign [dict get $views $corner] view role
set ::SIGNOFF_ROLE      $role
set ::env(SIGNOFF_ROLE) $role

set database [file join $build_dir $stage.odb]
set spef     [file join $build_dir $stage.spef]
foreach file [list $database $spef] {
    if {![file readable $file]} { error "wire_nets: $file not found" }
}
read_db $database
foreach file [library_files $view] {
    read_liberty $file
}
read_spef $spef
read_constraints

set clock_bar $::env(WIRE_CLOCK_PS)
set data_bar  $::env(WIRE_DATA_PS)

# The clock network's nets, by database name. A pin of one of them takes
# the clock bar, and every other pin the data bar. Each pin's worst slew is
# read directly: report_check_types left every clock pin out in a probe on
# the ECO stage of run 18, where the slews of 57 register clock pins at TT
# were over 60 ps.
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
}
if {![dict size $clock_nets]} { error "the timer finds no clock net" }

sta::find_delays
set nets [dict create]
set count 0
set read 0
foreach pin [get_pins */*] {
    set slew [get_property $pin slew_max]
    set net  [$pin net]
    if {$slew eq "" || $net eq "NULL"} continue
    if {![string is double -strict $slew]} { error "slew of [get_full_name $pin] not understood: $slew" }
    incr read
    set db_name [[sta::sta_to_db_net $net] getName]
    set kind [expr {[dict exists $clock_nets $db_name] ? "clock" : "data"}]
    if {$slew <= [set ${kind}_bar]} continue
    incr count
    if {[dict exists $nets $db_name]} {
        lassign [dict get $nets $db_name] old_kind pins worst
        dict set nets $db_name [list $old_kind [incr pins] [expr {max($worst, $slew)}]]
    } else {
        dict set nets $db_name [list $kind 1 $slew]
    }
}
if {$read == 0} { error "no pin has a slew" }

set channel [open $::env(WIRE_NETS) w]
dict for {name entry} $nets {
    lassign $entry kind pins worst
    puts $channel [format "net %s corner %s kind %s pins %d worst %.2f" $name $corner $kind $pins $worst]
}
close $channel
puts "pins over $corner: $count pins on [dict size $nets] nets (clock bar $clock_bar ps, data bar $data_bar ps)"
