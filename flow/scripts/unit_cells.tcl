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
yosys flatten

# Flattening names each cell by its instance path, so a unit is the first
# instance name after any generate scope (g_input[3].u_writer is u_writer).
set listing [file join [file dirname $::env(UNITS_REPORT)] unit_cells_list.txt]
yosys tee -q -o $listing select -list t:*

set counts [dict create]
set flops  [dict create]
set total  0
set fp [open $listing]
while {[gets $fp line] >= 0} {
    if {![regexp {^sch_plane/(.+)$} $line -> name]} continue
    set name [string trimleft $name "\\"]
    set path [split $name .]
    set unit top
    foreach part [lrange $path 0 end-1] {
        if {[string match g_* $part]} continue
        set unit [regsub {\[[0-9]+\]$} $part {}]
        break
    }
    dict incr counts $unit
    incr total
}
close $fp

# Flip-flops of each unit, by cell type
yosys tee -q -o $listing select -list t:DFF* t:SDF* t:ASYNC_DFF*
set fp [open $listing]
while {[gets $fp line] >= 0} {
    if {![regexp {^sch_plane/(.+)$} $line -> name]} continue
    set path [split [string trimleft $name "\\"] .]
    set unit top
    foreach part [lrange $path 0 end-1] {
        if {[string match g_* $part]} continue
        set unit [regsub {\[[0-9]+\]$} $part {}]
        break
    }
    dict incr flops $unit
}
close $fp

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
