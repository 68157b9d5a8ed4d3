# ---------------------------------------------------------------------------
# check_clock_guides.tcl  Guides of the clock nets above the leaves
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]

set design [file join $build_dir global_route.odb]
set sdc    [file join $project_dir flow sdc sch_plane_func.sdc]
set layers [list $clock_bottom_layer $clock_top_layer]
if {[info exists ::env(CHECK_DESIGN)]}       { set design $::env(CHECK_DESIGN) }
if {[info exists ::env(CHECK_SDC)]}          { set sdc    $::env(CHECK_SDC) }
if {[info exists ::env(CHECK_CLOCK_LAYERS)]} { set layers $::env(CHECK_CLOCK_LAYERS) }

proc give_up {message} {
    puts "check_clock_guides: $message"
    exit 2
}

# ===========================================================================
# Inputs
# ===========================================================================

foreach file [list $design $sdc] {
    if {![file readable $file]} { give_up "cannot read $file" }
}
if {[catch {read_db $design} message] || [ord::get_db_block] eq "NULL"} {
    give_up "cannot read $design: $message"
}

# The tree is built, so the SDC takes its propagated-clock branch.
set ::clock_tree_built 1
if {[catch {
    read_libraries
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
} message]} {
    give_up "cannot read the libraries or $sdc: $message"
}
if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $messages warning]} {
    give_up "$sdc does not read cleanly: $warning"
}
if {![llength [all_clocks]]} { give_up "no clock net above the leaves, since $sdc defines no clock" }
set_propagated_clock [all_clocks]

# ===========================================================================
# Check
# ===========================================================================

if {[catch {clock_nets_above_leaves} nets]} { give_up $nets }
if {![llength $nets]} { give_up "no clock net above the leaves in $design" }
if {[catch {check_clock_guides $nets $layers} result]} { give_up $result }
lassign $result passed detail lengths faulty

puts "clock guide length, um: [format_lengths $lengths]"
foreach line $faulty {
    puts "clock guides outside pin cells: $line"
}
puts [format "check %-16s %s  %s" clock_guides [expr {$passed ? "PASS" : "FAIL"}] $detail]
exit [expr {$passed ? 0 : 1}]
