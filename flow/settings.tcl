# ---------------------------------------------------------------------------
# settings.tcl  Layout settings of the sch_plane stages
# ---------------------------------------------------------------------------

# ===========================================================================
# Run
# ===========================================================================

set threads              8
set signal_top_layer     M7
set signal_bottom_layer  M2

# ===========================================================================
# Floorplan
# ===========================================================================

# Outline, um, at 1.6 to 1. The first full netlist (141,000 cells at eight
# bid engines) filled the first planned 320 x 200 um to 79% once placed, so
# the outline is sized for 52% until RTL freeze fixes it. The core margin is
# a multiple of both the 0.27 um row and the 0.048 um M4 track pitch, so a
# macro flush with the south core edge is on both grids.
set die_width            396.0
set die_height           247.5
set core_margin          2.16

# Northeast keep-out, a square of one fifth of the die height
set keepout_side         [expr {$die_height / 5.0}]
set keepout_layers       {M1 M2 M3 M4 M5 M6 M7}

# SRAM field, um
set sram_master          fakeram_256x128
set sram_west_strip      15.0
set sram_channel         15.0
set sram_pair_gap        2.0
set sram_row_halo        2.0

# Target of standard cells plus macros over the core less the keep-out,
# in percent. The check fails above the limit.
set utilization_target   52.0
set utilization_limit    60.0

# ===========================================================================
# Pins
# ===========================================================================

set pin_layer_side       M4
set pin_layer_south      M5
set pin_layer_clock      M7
set pin_depth            0.24

# Clearance kept free of pins at the ends of each edge, um
set pin_edge_clearance   4.0

# ===========================================================================
# Power grid
# ===========================================================================

set rail_width           0.018
set strap_m9_width       0.8
set strap_m9_pitch       7.2
set strap_m9_offset      1.8
# M8 straps are narrower than a row, so that the other supply's stacks
# pass clear (0.27 um rows, stacks' M8 pads 40 nm high, 40 nm spacing
# below 0.5 um of width), and each is centred on the rail of its own
# supply nearest to its place in the pitch.
set strap_m8_width       0.34
set strap_m8_pitch       5.4
set strap_m8_offset      2.7

# Via stacks from M9 down to the rails stay two cuts wide, so each costs
# only a few M3, M5 and M7 tracks.
set stack_max_columns    2

# ===========================================================================
# Tap cells
# ===========================================================================

set tap_master           TAPCELL_ASAP7_75t_L
set tap_distance         25

# ===========================================================================
# Scan
# ===========================================================================

set scan_chains          16
set scan_lockup_master   DLLx1_ASAP7_75t_L
set scan_buffer          BUFx4_ASAP7_75t_L
set scan_enable_group    32

# ===========================================================================
# Scan stitch
# ===========================================================================

# Scan enable tree. A leaf drives up to 24 SE pins (25 fF) and about 80 um
# of wire within a 20 um box, some 40 fF, which BUFx8 passes in about 70 ps
# at SS. A branch drives up to 16 leaves within 60 um.
set scan_enable_leaf_master      BUFx8_ASAP7_75t_L
set scan_enable_leaf_loads       24
set scan_enable_leaf_extent      20.0
set scan_enable_branch_master    BUFx12f_ASAP7_75t_L
set scan_enable_branch_loads     16
set scan_enable_branch_extent    60.0

# ===========================================================================
# Placement
# ===========================================================================

# Run 9 packed the pairwise bid arbiter to 0.62 and detailed routing did
# not converge over it, so the cells get room and the placer's congestion
# pass sees the same capacity as global routing.
set place_density        0.55
set port_buffer          BUFx4_ASAP7_75t_L

# ===========================================================================
# Clock tree
# ===========================================================================

set sram_clock_pin         clk
set clock_trunk_rc_layer   M6
set clock_root_buffer      BUFx24_ASAP7_75t_L
set clock_buffers          {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_balance_buffer   BUFx4_ASAP7_75t_L
set clock_balance_stages   4
# Longest extent of a leaf net's sinks before its buffer is cloned, um
set clock_leaf_span        45

# ===========================================================================
# Wire parasitics
# ===========================================================================

# Layer resistance fitted on the extracted wires of run 9, kohm per um, for
# the layers where the kit's estimate is more than 5% high
set layer_resistance       {M2 0.0297 M3 0.0313 M4 0.0180}

# ===========================================================================
# Repair
# ===========================================================================

# The small-drive bars of synthesis stay, apart from the HB delay cells,
# of which hold repair needs far fewer than of plain buffers.
set repair_dont_use        {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set hold_delay_cells       {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set repair_slew_margin     10
set setup_margin           0
set hold_margin            10
set hold_buffer_percent    30
set scan_hold_cell         HB1xp67_ASAP7_75t_L
set scan_hold_rounds       4

# ===========================================================================
# Routing
# ===========================================================================

set clock_bottom_layer     M6
set clock_top_layer        M7
set route_congestion_iterations 12

# ===========================================================================
# Routing capacity
# ===========================================================================

# Capacity held back on each layer, in global routing and in the placer's
# congestion pass. M2 keeps more than the kit's 0.25 back, because half of
# run 9's detailed-routing violations were M2 shorts in pin access.
set route_adjustment_m2         0.30
set route_adjustment_upper      0.25

# ===========================================================================
# Finish
# ===========================================================================

# Filler only, so no decap cell sits under a wire it could short, in each
# threshold flavour, since the placer fills a gap with its neighbours' implant
set fill_masters           {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ===========================================================================
# Detailed routing
# ===========================================================================

# The router runs alone on the machine, so it takes more threads than the
# other stages. The count is fixed, because the result depends on it.
set route_threads          12
# The router stops after the iteration of this number, counted from 0, or
# earlier with no violation left. Run 9 left 3,107 violations after
# iteration 5 on a placement that crowded M2 over the matcher. The bound
# keeps a run that does not converge within a working day.
set route_end_iteration    24

# ===========================================================================
# Post route
# ===========================================================================

# The extraction, the repair and its timing take eight threads, since
# the stage runs alone. The router takes as many as the detailed routing
# stage, and its count stays fixed, since its result depends on it.
set post_route_repair_threads  8
set post_route_threads         12
# Iterations from 0 to 2 only route the nets without wires, and the later
# ones work on the violations of the nets that the run routes. Markers
# between nets that had wires when the run began stay: run 18's post-route
# router, begun again from its first run's wires, ended at 2,340. The ECO
# stage reroutes the nets that such markers name (eco.tcl).
set post_route_end_iteration   24
# Reruns of the router after a pin without an access point (DRT-1231).
# Run 15's post-route stage, with its router in the repair's session,
# stopped there three times, and each rerun costs the router's pin access
# and most of an iteration.
set post_route_access_reruns   6
# Pins on which the router of a post-route stage stopped with DRT-1231:
# the first four in run 15's, in the same order in two runs (the first
# also in run 13's), the other four in run 17's. Their nets lose their
# wires before the router starts, so that it routes them from the start
# instead of stopping and beginning again. The list stays on one line,
# since a stage's stamp reads only lines that begin with "set".
set post_route_unwire_pins {g_input[4].u_reader.gen_buffer[0].word[24]$_DFF_P_/SE g_input[8].u_writer.beat_index[0]$_SDFFE_PP0P_/SE u_weight_quant.g_column[9].column_grade[0]$_DFF_P_/D g_input[14].u_reader.gen_buffer[0].word[79]$_DFF_P_/SI g_input[4].u_bank.g_voq[2].row_depth[7]$_DFF_P_/SE g_input[15].u_reader.gen_buffer[0].word[98]$_DFF_P_/SI u_stat_counters.g_group[0].g_port[14].word[9]$_DFF_P_/D g_input[15].u_reader.gen_buffer[0].word[18]$_DFF_P_/SI}
# Setup margin of the post-route repair, which times the nets that it
# makes on an estimate. After run 14's post-route repair, setup on the
# estimate was 0.0 ps and -46.4 ps on the rerouted wires; after its ECO
# repair 0.1 and -22.2 ps.
set post_route_setup_margin    30
# Rounds of the slew repair on extracted parasitics, and the buffer that
# it places near loads whose driver it cannot strengthen. The repair runs
# under glibc's malloc (repair_routed.tcl), where three rounds ran through
# on run 15's routed database (630, 330, 263 and 219 data pins over
# 150 ps), and each later round leaves the earlier rounds' buffers and
# nets alone.
set post_route_slew_rounds     3
set post_route_slew_buffer     BUFx6f_ASAP7_75t_L

# ===========================================================================
# Eco
# ===========================================================================

# Rounds of the slew repair in the ECO stage, on the parasitics extracted
# after the post-route rerouting
set eco_slew_rounds            3

# ===========================================================================
# Legalization
# ===========================================================================

# Hold repair fills the SRAM channels, and the default reach of 500 sites
# and 100 rows left 81 cells without a place after the shift repair.
set legal_displacement     {1500 300}
