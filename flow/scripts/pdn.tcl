# ---------------------------------------------------------------------------
# pdn.tcl  Power grid on M1, M2, M8 and M9
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

open_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ===========================================================================
# Standard cell grid
# ===========================================================================

# Signals own M1 to M7, so the straps are on M9 only, with stacked vias
# from each strap down to the M2 rails. Every SRAM is crossed by at least
# two M9 straps of each net at this pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

set m9_spacing [expr {$strap_m9_pitch / 2.0 - $strap_m9_width}]
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -spacing $m9_spacing \
    -pitch $strap_m9_pitch -offset $strap_m9_offset

add_pdn_connect -grid core -layers {M1 M2}

# Cut pitches are widened past the stock via arrays, whose V6 and V8 cuts
# break the kit's spacing rules.
add_pdn_connect -grid core -layers {M2 M9} -max_columns $stack_max_columns -cut_pitch {0.114 0.114}

# ===========================================================================
# SRAM grid
# ===========================================================================

# The SRAM supply stripes on M4 join the M9 straps that cross them.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
    -halo [lrepeat 4 $sram_row_halo]
add_pdn_connect -grid sram -layers {M4 M9} -max_columns $stack_max_columns -cut_pitch {0.114 0.114}

pdngen

# ===========================================================================
# M8 mesh
# ===========================================================================

# M8 runs parallel with the rails, and the stacks from every rail to M9
# pass through it. pdngen has no strap that avoids the other supply's
# stacks, so the straps are drawn by m8_mesh.tcl: narrower than a row,
# each centred on a rail of its own supply, with an array of single cuts
# to each M9 strap of that supply.
source [file join [file dirname [info script]] m8_mesh.tcl]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
m8_mesh::build [expr {round($strap_m8_width * $dbu)}] [expr {round($strap_m8_pitch * $dbu)}] \
    [expr {round($strap_m8_offset * $dbu)}] [expr {round($sram_row_halo * $dbu)}]
if {[m8_mesh::conflicts] != 0} {
    error "M8 straps meet the other supply's stacks"
}

# Every strap and rail joins its net's mesh, and every SRAM reaches it.
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
