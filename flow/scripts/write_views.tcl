# ---------------------------------------------------------------------------
# write_views.tcl  Abstract LEF and timing model of one corner
# ---------------------------------------------------------------------------

# load.tcl applies the stages' own thread count, and a view session keeps
# the one given on the command line.
set threads_given [ord::thread_count]
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $threads_given

# One corner a session: with both loaded, the fast model would take the
# slow corner's clock-to-output and hide hold at the chip.
set corner $::env(VIEW_CORNER)
set views  {ss {SS slow} ff {FF fast}}
if {![dict exists $views $corner]} {
    error "VIEW_CORNER is $corner, not ss or ff"
}
lassign [dict get $views $corner] view role
set ::SIGNOFF_ROLE $role

set final_dir [file join $build_dir final]
read_db [file join $final_dir 6_final.odb]
foreach file [library_files $view] {
    read_liberty $file
}
read_constraints
set_layers
read_spef [file join $final_dir 6_final.spef]

# ===========================================================================
# Timing model
# ===========================================================================

# The SDC's port drivers would be counted into every arc of the model, and
# the chip brings its own, so the inputs are made ideal here.
set_drive 0 [all_inputs]
set_input_transition 0 [all_inputs]
set model [file join $final_dir sch_plane_$corner.lib]
write_timing_model -library_name sch_plane_$corner -cell_name sch_plane $model

# The model's comment says what its SRAM arcs rest on.
set channel [open $model]
set text [read $channel]
close $channel
set note "SRAM $sram_master timed on its typical-only view, derated for the $role grade, so paths through it are estimates"
if {![regsub {comment\s*:\s*"[^"]*";} $text "comment : \"$note\";" text]} {
    error "$model has no comment attribute"
}
set channel [open $model w]
puts -nonewline $channel $text
close $channel

# ===========================================================================
# Abstract
# ===========================================================================

# The abstract obstructs every occupied layer over the whole outline. The
# keep-out holds no cell and no shape below M8, so its corner is cut out of
# the implant and M1 to M7 obstructions, and the chip can place its monitor
# there. M8 and M9 stay whole, because the block's straps cross the corner.
if {$corner eq "ss"} {
    set abstract [file join $final_dir sch_plane.lef]
    write_abstract_lef -bloat_occupied_layers $abstract

    set keepout_x [expr {$die_width - $keepout_side}]
    set keepout_y [expr {$die_height - $keepout_side}]
    set channel [open $abstract]
    set lines [split [read $channel] \n]
    close $channel
    set obstruction 0
    set layer ""
    set cut {}
    set edited {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set obstruction 1 }
        if {$obstruction && [regexp {^\s*END\s*$} $line]} { set obstruction 0 }
        if {$obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {}
        if {$obstruction && $layer ni {M8 M9} &&
            [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent llx lly urx ury] &&
            $llx == 0 && $lly == 0 && $urx == $die_width && $ury == $die_height} {
            lappend edited [format "%sRECT  0 0 %g %g ;" $indent $die_width $keepout_y]
            lappend edited [format "%sRECT  0 %g %g %g ;" $indent $keepout_y $keepout_x $die_height]
            lappend cut $layer
            continue
        }
        lappend edited $line
    }
    foreach layer $keepout_layers {
        if {$layer ni $cut} { error "the abstract has no whole obstruction on $layer to cut the keep-out from" }
    }
    set channel [open $abstract w]
    puts -nonewline $channel [join $edited \n]
    close $channel
    puts "keep-out cut out of the abstract's obstructions on [join $cut { }]"
}
