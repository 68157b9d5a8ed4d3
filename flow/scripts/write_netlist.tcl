# ---------------------------------------------------------------------------
# write_netlist.tcl  Verilog netlist of a layout database
# ---------------------------------------------------------------------------

set project_dir [file normalize [file join [file dirname [info script]] .. ..]]
set database    [file join $project_dir build sch_plane final 6_final.odb]
if {[info exists ::env(NETLIST_DATABASE)]} { set database $::env(NETLIST_DATABASE) }
set netlist     [file rootname $database].v
if {[info exists ::env(NETLIST_FILE)]}     { set netlist  $::env(NETLIST_FILE) }
set physical_cells remove
if {[info exists ::env(NETLIST_PHYSICAL)]} { set physical_cells $::env(NETLIST_PHYSICAL) }
if {$physical_cells ni {remove keep}} {
    puts "write_netlist: NETLIST_PHYSICAL is $physical_cells, not remove or keep"
    exit 2
}

if {![file readable $database]} {
    puts "write_netlist: cannot read $database"
    exit 2
}
read_db $database

# Tap, filler, decap and antenna cells carry no logic and have no
# simulation model, so they are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL} ||
            [string match DECAP* $name] || [string match FILLER* $name] || [string match TAPCELL* $name]} {
            lappend physical $name
        }
    }
}

# A netlist that keeps them is for layout comparison, so it carries the
# supply pins that are their only connections.
file mkdir [file dirname $netlist]
if {$physical_cells eq "keep"} {
    write_verilog -include_pwr_gnd $netlist
} else {
    write_verilog -remove_cells [lsort -unique $physical] $netlist
}
puts "write_netlist: wrote $netlist"
