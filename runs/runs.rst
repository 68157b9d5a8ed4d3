.. ---------------------------------------------------------------------------
.. runs.rst  Table of the flow runs
.. ---------------------------------------------------------------------------

===================
sch_plane run table
===================

Every run that decided something is listed below. Timing is at SS with the
end-of-life grade, with ideal clocks up to placement and propagated clocks
from the tree on, on placement parasitics; run 4 gives the figures right
after the tree, runs 5 and 6 those after the functional repair, run 7 the
hold of a tree on a quick placement before repair (section 9 of
runs/route.rst), run 8 the full pass, with global-route parasitics
from global routing on, run 9 the routed pass, on parasitics extracted
from the routed wires by the finish stage (section 15), run 10 the
relieved placement (section 20), and runs 11 and 12 its rebuilds on new
machines (sections 21 and 22), and run 13 the abutted balance chains
routed (section 23), with the estimate that later proved to lack the
capacitance of M2 to M4, and run 14 the corrected estimate routed, on
parasitics extracted by the post-route stage (section 24; its repair in
runs/post_route.rst, section 8), run 15 its rebuild from synthesis on
a new machine (section 25), run 16 the RTL with owed framing credits
(section 27), run 17 its rebuild from synthesis on a new machine
(section 28), run 18 the post-route and later stages on run 17's
routed database (section 29), and run 19 three versions of a stage after
run 18's ECO stage, none kept (section 30). Overflow is
that of global routing; area is standard cells plus SRAMs. DRC is not
counted before detailed routing.

.. list-table::
   :header-rows: 1
   :widths: 6 14 8 10 10 12 8 12 10 10

   * - Run
     - Stage
     - Engines
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Time (min)
   * - 1
     - placed
     - 8
     - -49.7
     - -4,568
     - +16.5
     - 0
     - not run
     - 47,321
     - not recorded
   * - 2
     - placed
     - 8
     - 0.0
     - 0
     - +16.8
     - 0
     - not run
     - 45,946
     - not recorded
   * - 3
     - placed
     - 16
     - -0.3
     - -0.3
     - +15.5
     - 0
     - not run
     - 47,790
     - not recorded
   * - 4
     - tree, stopped
     - 16
     - -125.5
     - -11,584
     - -176.8
     - not run
     - not run
     - not taken
     - not recorded
   * - 5
     - tree, repaired
     - 16
     - -1.2
     - -1.2
     - -149.3
     - not run
     - not run
     - not taken
     - not recorded
   * - 6
     - tree and shift repair
     - 16
     - -1.2
     - -1.4
     - -90.6
     - not run
     - not run
     - not taken
     - not recorded
   * - 7
     - tree on a quick placement, not repaired
     - 16
     - not judged
     - not judged
     - -110.7
     - not run
     - not run
     - not taken
     - not recorded
   * - 8
     - placed
     - 16
     - -0.3
     - -0.3
     - +15.5
     - 0
     - not run
     - 47,790
     - not recorded
   * - 8
     - tree, repaired
     - 16
     - -1.7
     - -2.2
     - +17.5 (FF +1.6)
     - not run
     - not run
     - not taken
     - not recorded
   * - 8
     - global route, repaired
     - 16
     - -12.6
     - -155.1
     - +26.0 (FF +9.9)
     - 0
     - not run
     - not taken
     - not recorded
   * - 8
     - detailed routing, stopped in iteration 7
     - 16
     - not taken
     - not taken
     - not taken
     - 0
     - 2,405 router violations after iteration 6
     - not taken
     - not recorded
   * - 9
     - global route, repaired
     - 16
     - -12.6
     - -155.1
     - +26.0 (FF +9.9)
     - 0
     - not run
     - not taken
     - 134 from synthesis, 8 threads
   * - 9
     - routed to iteration 5, filled, extracted
     - 16
     - -135.4
     - -42,505.7
     - +14.8 (FF -19.9)
     - 0
     - 3,107 router violations after iteration 5
     - 51,205
     - 123 of detailed routing, 12 threads
   * - 10
     - tree, repaired
     - 16
     - -2.1
     - -3.0
     - +14.0 (FF -5.0)
     - not run
     - not run
     - not taken
     - 50 placement, 3 stitch and legalisation, 11 tree, 8 threads
   * - 10
     - shift repair
     - 16
     - shift +4,081.2
     - 0
     - shift +22.7 (FF +6.7)
     - not run
     - not run
     - not taken
     - 4
   * - 10
     - global route, setup repaired
     - 16
     - +104.7
     - 0
     - -43.6 (FF -53.6), hold left to the post-route repair
     - 0
     - not run
     - not taken
     - 24, after a first attempt stopped at 82
   * - 11
     - global route, setup repaired
     - 16
     - +91.6
     - 0
     - -39.3 (FF -50.1), hold left to the post-route repair
     - 0
     - not run
     - not taken
     - 43 placement, 26 global route, 8 threads; clock tree see runs/route.rst
   * - 12
     - global route, setup repaired
     - 16
     - +84.3
     - 0
     - -41.8 (FF -37.6), hold left to the post-route repair
     - 0
     - not run
     - not taken
     - 103 placement, 21 tree, 11 shift repair, 53 global route, 8 threads; detailed routing stopped in iteration 1 for time
   * - 13
     - routed, extracted, before the post-route repair
     - 16
     - -248.7
     - -105,393
     - -21.2 (FF -32.7)
     - 0
     - 0 router violations
     - not taken
     - 54 global route at 8 threads, 137 detailed routing at 12 threads under jemalloc (pin access 7)
   * - 14
     - global route, setup repaired, estimate with M2-M4 capacitance
     - 16
     - -0.7
     - -1
     - -19.2 (FF -46.1)
     - 0
     - not run
     - not taken
     - 77 global route at 4 threads
   * - 14
     - routed, extracted, before the post-route repair
     - 16
     - -97.9
     - -17,607
     - -7.8 (FF -26.9)
     - 0
     - 0 router violations
     - not taken
     - 127 detailed routing at 12 threads under jemalloc (pin access 7)
   * - 14
     - routed, after threshold swaps only (no wire changed)
     - 16
     - 0.0
     - 0
     - -9.3 (FF -26.9)
     - 0
     - 0 router violations
     - not taken
     - about 15 for the swaps at 4 threads; the stage then stopped on RSZ-0074
   * - 14
     - post-route repair on its own estimate (flow ec903a0)
     - 16
     - 0.0
     - 0
     - +12.0 (FF +10.0)
     - 0
     - not counted
     - not taken
     - about 45 at 4 threads (extraction, swaps, slew and timing repair)
   * - 14
     - rerouted after the post-route repair, extracted
     - 16
     - -46.4
     - -2,993
     - +11.8 (FF +3.7)
     - 0
     - 0 router violations
     - not taken
     - 139 for the stage, 88 of them detailed routing at 12 threads (pin access 9)

   * - 15
     - global route, setup repaired
     - 16
     - -8.1
     - -59
     - -30.9 (FF -51.6), hold left to the post-route repair
     - 372 on M6 and M7 before the repair
     - not run
     - not taken
     - 36 global route; 6 synthesis, 41 placement, 10 tree, 4 shift repair, 8 threads
   * - 15
     - routed, extracted, before the post-route repair
     - 16
     - -97.5
     - -24,788
     - -17.5 (FF -37.9)
     - 372 on M6 and M7 before the global-route repair
     - 0 router violations
     - not taken
     - 75 detailed routing at 12 threads under jemalloc (pin access 4, peak 43.1 GB, no swap); 178 from synthesis
   * - 15
     - post-route repair on its own estimate (flow d882c25, no slew rounds)
     - 16
     - +30.1
     - 0
     - +15.4 (FF +10.0)
     - not run
     - not counted
     - not taken
     - about 20 at 8 threads (extraction, swaps, repairs, legalization); 1,104 nets unwired
   * - 15
     - rerouting of that repair, stopped
     - 16
     - not taken
     - not taken
     - not taken
     - not run
     - 40,601 router violations after iteration 1 of the third router run, three DRT-1231 stops
     - not taken
     - about 90 of rerouting at 12 threads when stopped (runs/post_route.rst, section 11)
   * - 15
     - post-route repair under glibc with three slew rounds (flow 1fea321), on its own estimate
     - 16
     - +30.1
     - 0
     - +15.4 (FF +10.0)
     - not run
     - not counted
     - not taken
     - about 25 at 8 threads with the extraction; 1,217 nets unwired
   * - 15
     - that repair rerouted by the router's session of flow 1006bdc (probe), extracted
     - 16
     - +5.0
     - 0
     - -12.3 (FF -30.6)
     - not run
     - 0 router violations after iteration 9
     - not taken
     - 46 of rerouting at 12 threads under jemalloc (peak 44.0 GB, no swap; runs/post_route.rst, section 12)
   * - 16
     - global route, setup repaired (RTL 559533c, outline 396 x 247.5 um)
     - 16
     - 0.0
     - 0
     - +8.1 (FF -9.1), hold left to the post-route repair
     - 0
     - not run
     - 48,965 placed (26,493 cells)
     - 39 global route; 11 synthesis, 62 placement, 16 tree, 7 shift repair, 8 threads
   * - 16
     - detailed routing, stopped in iteration 1
     - 16
     - not taken
     - not taken
     - not taken
     - 0
     - 71,375 router violations after iteration 0
     - not taken
     - 54 when stopped: pin access 7.5, iteration 0 46.3 at 12 threads (peak 42.7 GB, no swap)
   * - 17
     - global route, setup repaired (run 16 rebuilt from synthesis, flow 59d30aa)
     - 16
     - 0.0
     - 0
     - +8.1 (FF -9.1), hold left to the post-route repair
     - 0
     - not run
     - not taken
     - 24 global route; 8 synthesis, 50 placement, 10 tree, 5 shift repair, 8 threads
   * - 17
     - detailed routing
     - 16
     - not taken
     - not taken
     - not taken
     - 0
     - 0 router violations after iteration 7
     - not taken
     - 86 with pin access, 12 threads (peak 42.7 GB, no swap)
   * - 17
     - post-route repair on extracted wires (func and shift), before rerouting
     - 16
     - +30.1 (-89.7 before repair)
     - 0 (-16,578 before)
     - +10.5 (FF +10.0), both modes (before: func -13.2, FF -23.5; shift -10.5, FF -18.0)
     - not run
     - rerouting stopped after three DRT-1231 stops
     - not taken
     - 24 repair with extraction; run stopped after 100 minutes of routing
   * - 18
     - post-route stage, rerouted and extracted (run 17's routed database, flow 14c6f9f)
     - 16
     - -40.7
     - -1,004
     - +10.3 (FF +6.8); shift +10.3 (FF +7.4)
     - not run
     - 2,340 router violations left (section 29 of runs/route.rst)
     - not taken
     - 22 repair; 79 routing with one DRT-1231 rerun (12 threads, peak 43.5 GB); 7 extraction and timing
   * - 18
     - ECO stage, rerouted and extracted (flow b86ddc2)
     - 16
     - +13.9
     - 0
     - +10.1 (FF +7.4); shift +10.1 (FF +7.4)
     - not run
     - 0 router violations after iteration 9
     - not taken
     - 13 repair; 55 routing (12 threads, peak 43.5 GB); 8 extraction and timing
   * - 18
     - final database, sign-off's groups with ``--only`` (own extraction, SS, TT and FF, both modes)
     - 16
     - +13.9
     - 0
     - +10.1 (TT +17.1, FF +8.5), both modes
     - not run
     - routing clean; DRC none beyond the rules that stock blocks break (200 of 1,000 windows)
     - 52,429 (29,957 cells by sign-off, 22,472 SRAMs)
     - 15 finish, GDS and views; sign-off groups side by side from 09:32
   * - 19
     - wire ECO, first version: 35 nets over bars 5 ps under the limits rerouted on M6/M7 guides, two port registers one clock level up (not kept)
     - 16
     - +14.2
     - 0
     - +10.8 (FF -7.3), both modes
     - 602 tracks on the redrawn M6/M7 edges
     - 0 router violations after iteration 7
     - not taken
     - about 75 in all
   * - 19
     - wire ECO, second version: 33 nets split by a copy of their buffer, two port registers on a buffer of their own (not kept)
     - 16
     - -70.4
     - -426.5
     - -161.8 (FF -90.8), both modes
     - not taken
     - 0 router violations after iteration 6 (peak 44.8 GB)
     - not taken
     - 56 in all
   * - 19
     - skew ECO (commit 8e31196): two port registers on a buffer of their own, delay cells on their scan paths (not kept)
     - 16
     - +13.9
     - 0
     - +10.1 (FF -11.8), both modes
     - not taken
     - 0 router violations after iteration 5 (31 min, peak 44.7 GB)
     - not taken
     - 53 in all

The records are in runs/place.rst and runs/route.rst, with the cell counts in
runs/synthesis.rst and the model's figures in runs/model.rst.
