# ---------------------------------------------------------------------------
# resolve_sdc.tcl  One mode's SDC with its reference registers fixed
# ---------------------------------------------------------------------------

# The port budgets of the SDCs count from the register nearest the mean
# clock arrival, which the sign-off helper finds with the timer while the
# SDC is read. A session of several modes reads each mode's SDC before any
# of its scenes exists, so the helper finds no arrival there. This session
# reads one mode alone, as every single-mode stage does, and writes the
# result back with write_sdc for the session of both modes (modes.tcl).
# The stage, the parasitics, the mode and the output come from
# RESOLVE_DATABASE, RESOLVE_SPEF, RESOLVE_MODE and RESOLVE_SDC.

# load.tcl applies the stages' own thread count, and this session keeps
# the one given on the command line, since two run side by side.
set threads_given [ord::thread_count]
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] names.tcl]
source [file join [file dirname [info script]] corners.tcl]

set_thread_count $threads_given

set ::sdc_mode $::env(RESOLVE_MODE)
if {$::sdc_mode ni {func shift}} {
    error "RESOLVE_MODE is $::sdc_mode, not func or shift"
}

read_db $::env(RESOLVE_DATABASE)
puts "instances renamed apart from nets: [rename_cells_apart_from_nets]"
read_libraries

# The parasitics go in ahead of the SDC, so the reference registers follow
# the extracted tree, as at sign-off.
read_spef -corner ss $::env(RESOLVE_SPEF)
read_spef -corner ff $::env(RESOLVE_SPEF)
read_constraints

set written $::env(RESOLVE_SDC).part
write_sdc -no_timestamp -digits 3 $written
file rename -force $written $::env(RESOLVE_SDC)
