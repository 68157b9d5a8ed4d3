# ---------------------------------------------------------------------------
# unit_cells.tcl  Cell count of each unit of a hierarchical netlist
# ---------------------------------------------------------------------------

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir      [file join $platform_dir lib NLDM]

foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        set file [lindex [glob [file join $lib_dir asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]] 0]
        yosys read_liberty -lib $file
    }
    yosys read_liberty -lib [file join $lib_dir asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib]
}
yosys read_liberty -lib [file join $lib_dir fakeram_256x128.lib]

yosys read_verilog $::env(UNITS_NETLIST)
yosys hierarchy -check -top sch_plane

# Hierarchical synthesis names each module copy by its instance path
# (bid_engine$sch_plane.u_matcher.g_engine[3].u_engine). A unit is the
# first instance name after any generate scope, so g_input[3].u_writer
# counts as u_writer.
proc unit_of {module} {
    if {![regexp {\$sch_plane\.(.*)$} $module -> path]} {
        return top
    }
    foreach part [split $path .] {
        if {[string match g_* $part]} continue
        return [regsub {\[[0-9]+\]$} $part {}]
    }
    return top
}

proc count_cells {listing pattern} {
    yosys tee -q -o $listing select -list {*}$pattern
    set counts [dict create]
    set fp [open $listing]
    while {[gets $fp line] >= 0} {
        if {![regexp {^\\?([^/]+)/} $line -> module]} {
            error "unit_cells: line not understood: $line"
        }
        dict incr counts [unit_of $module]
    }
    close $fp
    return $counts
}

set listing [file join [file dirname $::env(UNITS_REPORT)] unit_cells_list.txt]
set counts  [count_cells $listing {t:*_ASAP7_75t_* t:fakeram*}]
set flops   [count_cells $listing {t:DFF*_ASAP7_75t_* t:SDF*_ASAP7_75t_*}]
set total   0
dict for {unit count} $counts {
    incr total $count
}

if {$total == 0} {
    error "no cells found in $::env(UNITS_NETLIST)"
}

set out [open $::env(UNITS_REPORT) w]
puts $out [format "%-18s %8s %8s %6s" unit cells flops share]
foreach unit [lsort [dict keys $counts]] {
    set count [dict get $counts $unit]
    set flop_count [expr {[dict exists $flops $unit] ? [dict get $flops $unit] : 0}]
    puts $out [format "%-18s %8d %8d %5.1f%%" $unit $count $flop_count [expr {100.0 * $count / $total}]]
}
puts $out [format "%-18s %8d" total $total]
close $out
