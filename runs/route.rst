.. ---------------------------------------------------------------------------
.. route.rst  Clock tree and routing runs of the frozen RTL
.. ---------------------------------------------------------------------------

==================================
sch_plane clock tree and routing
==================================

1. Flow
=======

The runs start from the placed database of run 3 (runs/place.rst) and use
the stages ``clock_tree``, ``shift_repair``, ``global_route``,
``detail_route`` and ``finish`` (``make route finish gds``). From the tree
on, every stage loads SS and FF together, both with the slow grade of the
SDC, which overstates hold at FF. ``clock_tree`` builds the trees with
BUFx8 and BUFx12f leaves and a BUFx24 root, wires estimated on M6, and
repairs setup and hold in ``func``. ``shift_repair`` reads the shift SDC
with ``scan_en`` left free, so that the registers behind clock gates are
timed, and repairs hold there. Every stage used 8 threads.

2. Run 4: the builder's own balancing
=====================================

With the builder's defaults the clock gates form one tree and the free
registers another, split at the root, and the register tree is delayed by
delay buffers to meet the gates' subtrees:

::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 948 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 3493 sinks.
   [INFO CTS-0033] Balancing latency for clock core_clk
   slack tree func ss setup -125.5 tns -11583.5 hold -176.8
   [INFO RSZ-0046] Found 28160 endpoints with hold violations.

The two trees share only the root, so clock reconvergence pessimism
removal gives nothing back between a gated and a free register, and the
whole spread of the graded clock (1.14 late against 0.92 early, about
100 ps at 450 ps of latency) stands against hold on every such path. The
run was stopped during hold repair.

3. Run 5: one tree
==================

With ``-no_insertion_delay`` the clock gates and the free registers hang
on one tree. Setup after the tree improved to -53.4 ps, and repair took it
to -1.2 ps. Hold still failed on 24,060 endpoints, because the gated
registers now arrived a gate and a subtree later than the free ones:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - Sinks at SS
     - Count
     - Mean latency
   * - ``core_clk``, free
     - 3,509
     - 344 ps
   * - ``core_clk``, behind a clock gate
     - 27,972
     - 443 ps
   * - ``hclk``, free
     - 64
     - 109 ps
   * - ``hclk``, behind a clock gate
     - 33
     - 199 ps

The run was stopped after the clock tree stage.

4. Run 6: free sinks delayed
============================

``clock_tree`` now moves each group of free sinks on a leaf net, SRAM
clock pins included, behind a chain of four BUFx4 buffers (3,573 sinks in
656 groups):

::

   latency core_clk free sinks 3509 mean 433 ps, from 402 to 491 ps
   latency core_clk gated sinks 27972 mean 427 ps, from 381 to 497 ps
   latency hclk gated sinks 33 mean 195 ps, from 194 to 207 ps
   latency hclk free sinks 64 mean 215 ps, from 212 to 218 ps
   slack tree func ss setup -102.2 tns -6304.0 hold -120.1
   slack clock_tree func ss setup -1.2 tns -1.4 hold -90.6
   slack clock_tree func ff setup 368.2 tns 0.0 hold -83.3

Hold repair in ``func`` inserted 32,760 buffers (4.7% of the area) and
stopped with 25,826 endpoints reduced to a worst of -91 ps:

::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 32760 hold buffers.

Most of the failing endpoints are scan inputs. Chains are stitched by
location, and neighbours on different branches of the tree keep only the
common part of the clock path against the grade. ``shift_repair`` now puts
an HB1 delay cell in front of each SI pin below the hold margin, in rounds,
before the general repair:

::

   scan hold round 0: 7575 SI pins below the margin
   scan hold round 1: 2959 SI pins below the margin
   scan hold round 2: 1249 SI pins below the margin
   scan hold round 3: 625 SI pins below the margin
   scan hold cells: 12408

The first shift repair then stopped in legalization, with 81 cells (hold
buffers, SI delay cells and one clock buffer of a writer's gate) left
without a place in the SRAM channels:

::

   [INFO DPL-0034] Detailed placement failed on the following 81 instances:
   [ERROR DPL-0036] Detailed placement failed.

The reach of legalization after repair is now 1,500 sites and 300 rows.
The rerun placed every cell (average displacement 0.8 um, largest
34.8 um, HPWL +9%) and gave:

::

   slack shift_tree shift ss setup 4004.7 tns 0.0 hold -175.2
   slack shift_tree shift ff setup 4428.0 tns 0.0 hold -110.3
   slack shift_repair shift ss setup 4002.4 tns 0.0 hold 17.4
   slack shift_repair shift ff setup 4426.2 tns 0.0 hold -4.1

The 4.1 ps of hold at FF in shift comes from cells moved by the
legalization after the repair.

5. Gate-level checks after the tree
===================================

The netlist written from the shift-repaired database was run through the
project's scan shift and reset checks (``runs/excerpts/
gate_checks_shift_repair.txt``). Every one of the 16 chains shifted its
stream through 1,972 or 1,973 flip-flops with the expected inversion. The
four-state reset check first failed: ``crd_valid``, ``crd_voq``,
``egr_valid`` and ``egr_last`` stayed unknown, because synthesis built the
reset of two price bits of output 10 as logic in which the flop's state
meets itself inverted. Such a D is 0 in reset but stays X in a four-state
run, and the X reaches the outputs through matcher registers without a
reset. With those two flops listed in ``tests/cases/reset_waivers.txt``,
every control output was known and every value as specified. The waiver
rests on the structure read off the netlist, which the script does not
prove, so a wrong waiver would hide a missing reset on those two bits.

The netlist also held 15,032 instances named like their output nets
(clock balance chains and scan hold cells), which the checks rename in
their copy. ``finish.tcl`` now renames them in the final database, because
netlist readers refuse a cell and a wire of one name.

Sign-off's structure and crossings checks passed on the same database, with
its instances renamed as ``finish.tcl`` does: one listed latch (the lockup
latch), 23 listed unread AHB inputs, and every crossing of the eight
entries in ``signoff/sch_plane.toml`` with its scheme
(``runs/excerpts/structure_crossings_shift_repair.txt``). ``write_views.tcl``
wrote an abstract LEF and an SS timing model from it on placement
parasitics, as a test of the script only.

6. Timing after both repairs
============================

The database after the shift repair was timed in ``func`` on placement
parasitics, with both corners loaded:

::

   slack probe func ss setup -131.1 tns -212.5 hold 11.4
   slack probe func ff setup 255.7 tns 0.0 hold -4.1
   hold ss failing 0: SI 0, D 0, SRAM 0, other 0
   hold ff failing 20: SI 7, D 13, SRAM 0, other 0

The scan hold cells removed nearly all of the functional hold misses that
the functional repair had left, since most of them were scan inputs, and
the remaining 20 at FF are within 4.1 ps, in two writers. Setup at SS lost
131 ps on a few endpoints to the cells and legalization moves of the
repairs. The global routing stage repairs setup and hold again on routed
parasitics.

7. Global routing
=================

Pin access for 241,185 instances took about 25 minutes. The first global
routing left overflow, unlike the placed database of run 3, and the router
went on into its extra iterations at about three to five minutes each.
The run was still in them when this record was written, so its overflow,
the repaired timing and every later stage are not recorded here.

The repairs added about 48,000 cells after placement: 32,760 hold buffers
in the functional repair, 12,408 scan hold cells, 2,961 hold buffers in
shift, and 2,624 clock balance buffers, many of them in the SRAM channels,
which were already the densest part of the placement. The functional hold
repair ran before the scan hold cells and spent most of its buffers on
scan inputs that the cells then fixed. Section 8 tries the cells ahead of
that repair. The congestion map of the global routing is to be read before
any other change.

8. Scan hold cells ahead of the functional repair
=================================================

A trial copy of ``clock_tree.tcl`` placed the scan hold cells before the
functional hold repair, on the same tree:

::

   scan hold round 0: 20114 SI pins below the margin
   scan hold round 1: 9611 SI pins below the margin
   scan hold round 2: 3601 SI pins below the margin
   scan hold round 3: 2210 SI pins below the margin
   scan hold cells: 35536

The functional hold repair then started from -111 ps at the SRAM write
data pins, and the trial was stopped. Moving the cells earlier therefore
saves few cells: the scan inputs need them either way, because neighbours
in a chain sit on different branches of the tree. The change to try next
is to order each chain after the tree, so that neighbours share a leaf
branch, before any hold repair.

9. Run 7: chains in tree order, on a quick placement
=====================================================

``clock_tree.tcl`` now walks each clock tree depth-first from its port,
through buffers, inverters, clock gates and the clock mux, and puts the
``core_clk`` flops of every chain in the order in which the walk reaches
their clock nets, flops on one net in their order by location. Each chain
keeps its flops, its scan ports and its ``hclk`` segment with the lockup
latch, and still ends on no synchroniser's first stage. The SRAM clock
pins stay on their own buffers beside the leaves and no longer go behind
the balance chains of the free registers.

The changes were tried first on a quick (not timing-driven) placement of
the same netlist in a scratch copy of the flow, which ran the tree and
stopped before any repair:

::

   scan chains in tree order: 26051 scan inputs joined anew, 0 flops off the walk
   probe hold ss below margin: SI 336 D 2474 SRAM 0 other 0 worst SI -54.5 D -110.7
   probe hold ff below margin: SI 1809 D 3251 SRAM 107 other 0 worst SI -47.9 D -84.3
   probe sram setup g_input[13].u_sram.u_ram/addr_in[2] 413.3
   probe sram hold ff g_input[13].u_sram.u_ram/wd_in[60] 2.9
   probe sram read setup g_input[14].u_reader.gen_buffer[1].word[112]$_DFF_P_/D 938.8

Scan inputs below the hold margin fell from about 20,000 to 336 at SS.
With the SRAMs clocked about 130 ps ahead of the registers around them,
their inputs keep their 50 ps of hold at FF without repair, and the worst
hold miss moves to the read data, which arrives at the readers' word
registers through 218 ps of clock-to-output: -110.7 ps at SS, against
939 ps of setup on the same paths. The scratch copy's repair (hold only)
then inserted 13,817 hold buffers and the shift repair 156 scan hold cells
and 817 hold buffers, against 32,760, 12,408 and 2,961 in run 6. Its setup
figures mean nothing, since the placement was not timing-driven and setup
was not repaired.

10. Run 8: the full pass
========================

Run 8 rebuilt every stage from synthesis with the flow of commit
``e7863ae``. Synthesis and placement gave run 3's figures again, to the
tenth of a picosecond (``make place_report``: WNS -0.3 ps, hold +15.5 ps,
52.6% utilization, SLVT 8.7%; ``make check_floorplan`` passes).

Clock tree and repair:

::

   srams off the tree: 16
   free sinks behind balance chains: 3557 in 640 groups
   scan chains in tree order: 25931 scan inputs joined anew, 0 flops off the walk
   slack tree func ss setup -111.9 tns -8366.9 hold -101.7
   slack tree func ff setup 340.1 tns 0.0 hold -79.9
   latency core_clk free sinks 3509 mean 433 ps, from 341 to 463 ps
   latency core_clk gated sinks 27972 mean 427 ps, from 381 to 497 ps
   latency hclk gated sinks 33 mean 195 ps, from 194 to 207 ps
   latency hclk free sinks 64 mean 215 ps, from 212 to 218 ps
   [INFO RSZ-0046] Found 5442 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 14361 hold buffers.
   slack clock_tree func ss setup -1.7 tns -2.2 hold 17.5
   slack clock_tree func ff setup 367.9 tns 0.0 hold 1.6

Shift repair:

::

   slack shift_tree shift ss setup 4004.8 tns 0.0 hold -175.2
   slack shift_tree shift ff setup 4428.1 tns 0.0 hold -110.3
   scan hold cells: 156
   [INFO RSZ-0032] Inserted 868 hold buffers.
   slack shift_repair shift ss setup 4004.8 tns 0.0 hold 20.7
   slack shift_repair shift ff setup 4428.1 tns 0.0 hold -2.8

Functional hold now passes at both corners after the tree, with 15,385
cells added by the two repairs against 48,129 in run 6.

Global routing. The first attempt with the settings of run 6 was stopped
during pin access, after probe routings of the shift-repaired database
(no pin access, no extra iterations, ``global_route -allow_congestion``)
showed where it would overflow:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12

   * - Probe
     - M2
     - M4
     - M6
     - All layers
   * - trunks on M6 and M7, builder's rules, 0.25 held back
     - 3,933
     - 2,369
     - 2,896
     - 9,399
   * - clock nets on M2 to M7, builder's rules, 0.25
     - 3,984
     - 2,337
     - 1,358
     - 7,685
   * - trunks on M6 and M7, no non-default rule, 0.25
     - 3,136
     - 1,931
     - 1,433
     - 6,508
   * - trunks on M6 and M7, no non-default rule, 0.15
     - 223
     - 227
     - 418
     - 870
   * - clock nets on M2 to M7, no non-default rule, 0.15
     - 293
     - 258
     - 327
     - 878

The figures are overflowing edges. The congestion report of the first
probe put up to 589 tracks of demand into single grid cells on M6 where
the root nets of gated subtrees (statistics counters at the south edge,
crossbar entries in the east), confined to M6 and M7 with the builder's
double spacing, meet. The rest of the overflow lay over the matcher in
the middle of the die (x 180 to 250 um, y 100 to 160 um), on the
horizontal layers, in every probe. Confining the trunks to M6 and M7 costs
nothing once the rule is gone. ``global_route.tcl`` now takes the rule
off every net and holds back 0.15 of the horizontal layers' capacity
(0.25 of the vertical ones).

The global routing stage then ran with these settings. Pin access and
three extra iterations left no overflow on any layer:

::

   non-default rules taken off: 1938 nets
   Total         12294679       2775913           22.58%             0 /  0 /  0
   slack global_route func ss setup -141.1 tns -13368.5 hold 8.3
   slack global_route func ff setup 255.2 tns 0.0 hold -23.3
   [INFO RSZ-0094] Found 832 endpoints with setup violations.
   [INFO RSZ-0046] Found 285 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 122 hold buffers.
   slack global_route_repair func ss setup -12.6 tns -155.1 hold 26.0
   slack global_route_repair func ff setup 326.4 tns 0.0 hold 9.9

The worst setup path on routed parasitics was not in ``core_clk``'s group
but ran from ``scan_in[12]`` to the scan input of the first ``hclk``
flip-flop of its chain, under the bound of 1,250 ps that the functional
SDC puts on every ``core_clk`` to ``hclk`` path. The input budget (500 ps
after the registers' mean arrival) and the shift repair's hold buffers on
that port, needed because the ``hclk`` branch arrives late in shift, left
-131.8 ps on placement parasitics of the shift-repaired database. The
repair on routed parasitics, whose log shows 17 buffers removed while this
path was the worst, ended at -12.6 ps; shift hold on that port is to be
checked again after routing. The ``hclk``
segment should not start a chain: between two ``core_clk`` segments, with
a lockup latch at each change, neither scan port meets the ``hclk``
branch. That change is for the next pass.

The first detailed routing stopped at once, because ``detailed_route`` no
longer takes a layer range of its own (DRT-0509); the range comes from
``set_routing_layers`` alone now.

11. Power grid short and via spacing
====================================

Sign-off's routing and LVS checks, run on a scratch copy of the finish
stage (section 13), found VDD shorted to VSS on M8. pdngen places the via
stacks from the M2 rails to the M9 straps of the core grid without regard
to the M8 straps of the separate mesh grid, and about 2,100 stacks (6,294
cuts and fill pieces on M8) cross an M8 strap of the other supply. Where a
stack crosses an M8 strap of its own supply, its M8 to M9 cuts land 42 nm
from the cuts of the mesh's via array, which sign-off's DRC found as 5,422
V8 spacing markers (V8.S.1-2). ``finish.tcl`` removes the crossing stacks
and the 3,026 stack cuts inside the straps after routing, and stops if any
remain. That repair is not enough: sign-off's grid check on the repaired
scratch copy found 1,058 VDD and 2,000 VSS pins and shapes cut off, such
as the row ends at the west edge, whose short rail segments had no stack
but the removed ones. The power grid stage itself is to be mended in the
next pass, so that no such stack is built and every rail segment keeps a
stack.

12. Detailed routing
====================

Detailed routing started from the global routing database with 14
threads. Pin access took 7 minutes and track assignment one, and the
router's working set reached 41 GB of the machine's 47 (peak 47.8 GB, with
a swap file added while it ran). Violations after each iteration:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20

   * - Iteration
     - Violations
     - Minutes
   * - 0
     - 95,228
     - 35.5
   * - 1
     - 29,127
     - 38.5
   * - 2
     - 25,724
     - 24.0
   * - 3
     - 7,025
     - 16.9
   * - 4
     - 4,462
     - 8.5
   * - 5
     - 3,107
     - 7.7
   * - 6
     - 2,405
     - 7.1

After iteration 2 the violations were, by kind and layer (M2, M3, M4):
end-of-line keep-out 5,946, 1,740 and 3,211; shorts 2,299, 2,648 and 828;
end-of-line spacing 1,560, 554 and 642; metal spacing 585, 1,102 and 349;
cut spacing 608 on V3 and 374 on V4. M2 held the most, then M3 and M4.

The violations fell by about a third an iteration from iteration 4 on,
and the run was still in its iterations when the time for this pass ran
out, so it left no routed database. Fill, the GDS, the hand-off views, the
project's final checks on the routed block and the full sign-off run were
therefore not run on run 8. The finish stage, the GDS stream, the gate
checks and sign-off's logic, layout and deck checks were run on a scratch
copy of run 7 without detailed routing (sections 11 and 13), which found
the supply short and the V8 spacing errors that ``finish.tcl`` now mends.

13. Checks tried on the scratch copy
====================================

The scratch copy of run 7 (quick placement, hold repair only, no detailed
routing) was taken through ``finish.tcl`` with its database standing in
for a routed one, ``make gds``, ``make gate_checks`` and a full
``signoff run``. Its figures are not the design's, since nothing was
routed; the run served to find faults in the later stages:

- Filler placement stopped (DPL-0050, no filler for RVTN): fillers are now
  given in all three threshold flavours.
- The scan shift check had no model for a lockup latch that repair had
  resized to DLLx3: the sequential models now cover every drive strength
  of DLL and ICG. Scan shift then passed through all 31,557 flops in 16
  chains in tree order, and the reset check passed with its two waived flops.
- Sign-off's routing and LVS checks found VDD shorted to VSS on M8, and its
  DRC 5,422 V8 spacing markers (V8.S.1-2) at the crossings of M8 and M9
  straps (section 11). With the repair in ``finish.tcl`` (20,980 stack
  pieces and 3,026 stack cuts removed, a second pass finding none), the
  routing check no longer found the short, but the grid check, which had
  passed, found 1,058 VDD and 2,000 VSS pins and shapes cut off. The DRC
  was not run again.
- Sign-off's function and logic checks passed on that netlist: lock,
  design, size, structure, crossings, bench, coverage, mutants, equiv, rtl,
  gatesim, grid, placement, macros and goals. The timing, power and IR
  checks could not run without routed nets. The rtl check took 49 minutes
  and the mutants 65, with four parallel jobs on a loaded machine.

14. Next pass
=============

- Detailed routing crowds M2: global routing held back only 0.15 of the
  horizontal layers to clear the overflow over the matcher, and most of the
  router's violations are end-of-line keep-outs and shorts on M2. The
  overflow is to be relieved where it arises, by spreading the matcher's
  cells at placement, so that M2 can keep the kit's 0.25 again.
- The power grid stage is to build the M8 mesh with the core grid, so that
  no rail stack crosses the other supply's M8 strap or lands its cuts in the
  mesh's via arrays, every rail segment keeps a stack, and the repair in
  ``finish.tcl``, which cuts off short rail segments, finds nothing.
- The ``hclk`` segment moves between two ``core_clk`` segments of its
  chain, with a lockup latch at each change (section 10).
- The router needs about 41 GB at 14 threads; the swap file or fewer
  threads keep it clear of the machine's memory.

15. Run 9: the routed pass
==========================

Run 9 rebuilt every stage from synthesis with the flow of commit
``d255e83``. Of the items of section 14 it takes up only the power grid:
the grid stage now draws the M8 straps itself (``m8_mesh.tcl``), 0.34 um
wide at a pitch of 5.4 um, each centred on a rail of its own supply,
stopped at the SRAM halos, and joined to each M9 strap of its supply by an
array of single cuts, in place of pdngen's stack cuts there. The finish
stage only checks that no M8 shape of one supply touches or comes within
spacing of the other's straps. The grid stage reported:

::

   M8 mesh built: 403 straps, 69384 cuts to M9, 3173 stack cuts replaced
   M8 shapes of one supply on or within spacing of the other's straps: 0
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The placement, the tree, both repairs and global routing gave run 8's
figures again to the tenth of a picosecond (section 10): setup -1.7 ps
and hold +17.5 ps at SS after the tree, shift hold +20.7 ps at SS and
-2.8 ps at FF, and after global routing and its repair setup -12.6 ps
(TNS -155.1 ps) at SS, hold +26.0 ps at SS and +9.9 ps at FF, with no
overflow. The stages from synthesis to global routing took 2 hours 14
minutes at 8 threads, and detailed routing 2 hours 3 minutes.

Detailed routing ran with 12 threads and stopped after iteration 5 (the
router counts its last iteration from 0), with a swap file of 32 GB beside
the machine's 47 GB of memory. Pin access took 6 minutes; the router's
peak was 47.7 GB:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20

   * - Iteration
     - Violations
     - Minutes
   * - 0
     - 95,228
     - 30.4
   * - 1
     - 29,127
     - 32.5
   * - 2
     - 25,724
     - 25.3
   * - 3
     - 7,025
     - 15.1
   * - 4
     - 4,462
     - 6.0
   * - 5
     - 3,107
     - 5.2

The violations are the same as run 8's at each iteration that both ran.
The 3,107 left after iteration 5, by kind and layer:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0     95      0     38      0      6      0
   EOL                  0    189      0     78      0     58      0      6      0      1
   Metal Spacing       15    111      0    113      0     26      0      5      0     20
   Recheck              0     18      0     10      0      1      0      0      0      0
   Short                0    510     29    263      2    107      3     19      0     16
   eolKeepOut           0    693      0    289      0    341      0     39      0      6

M2 holds half of them (1,521), M3 753 and M4 533. Routed wire length is
1,654,303 um, of which M3 has 504,786, M4 422,353 and M2 367,576 um.

The finish stage placed 1,199,635 filler cells, renamed 2,715 instances
apart from nets of the same name, and timed the extracted block at SS and
FF (``make finish``):

::

   slack final func ss setup -135.4 tns -42505.7 hold 14.8
   slack final func ff setup 343.8 tns 0.0 hold -19.9

Setup lost 123 ps from global routing to extraction. The worst path runs
from the matcher's ``match_out`` register to the dispatcher's
``deq_valid`` register through three chains of BUFx3 placement buffers,
each stage 55 to 97 ps on 12 to 22 fF of routed wire, with 67 ps of
transition at the endpoint; the next ones run from one engine's
``bid_target`` to another engine's ``row`` registers across the matcher.
The extracted wires load the placement buffers far more than the
estimates of global routing did, and 1,408 pins miss the 150 ps
transition limit at SS (``final_electrical.txt``), up to 315 ps, most of
them in the matcher and on the scan enable pins of clock gates. Hold at
FF misses on 20 endpoints, by up to 19.9 ps, in the weight quantiser's
``column_grade`` registers. No repair ran after global routing: the
post-route repair is the first item of the next pass.

The GDS was streamed by ``make gds`` with no orphan cell; the picture
(runs/route.png, ``make gds_image``) shows M2 to M7 solid and the M8 and
M9 straps as outlines.

16. Sign-off of run 9
=====================

``signoff run signoff/sch_plane.toml -j 8 --record`` ran in full on the
routed database and GDS of run 9, from commit ``7799907``, in both modes at
SS, TT and FF. It took 2 hours 59 minutes and ended with ``SIGNOFF FAIL``:
22 checks passed, and ``routing``, ``drc``, ``lvs``, ``slack``, ``clocks``
and ``electrical`` failed. No miss was counted as open, since
``signoff/pending`` was written while the run went on; it now lists every
miss. The run's 19 main figures are recorded in runs/signoff.csv. The checks and their results:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Result
     - Figures
   * - rebuilt
     - N/A
     - no [[rebuilt]] view is listed
   * - frozen
     - N/A
     - the configuration freezes nothing
   * - lock
     - PASS
     - 2 of 2 items passed
   * - size
     - PASS
     - 2 of 2 items passed
   * - design
     - PASS
     - 14 of 14 items passed
   * - structure
     - PASS
     - 7 of 7 items passed
   * - antenna
     - N/A
     - the kit has no antenna rules
   * - bench
     - PASS
     - 14 of 14 items passed
   * - coverage
     - PASS
     - 3 of 3 items passed
   * - placement
     - PASS
     - 4 of 4 items passed
   * - equiv
     - PASS
     - 6 of 6 items passed
   * - gatesim
     - PASS
     - 20 of 20 items passed
   * - crossings
     - PASS
     - 8 of 8 items passed
   * - mutants
     - PASS
     - 2 of 2 items passed
   * - rtl
     - PASS
     - 6 of 6 items passed
   * - lvs
     - FAIL
     - 6 of 7 items passed
   * - drc
     - FAIL
     - 3 of 13 items passed
   * - electrical
     - FAIL
     - 7 of 13 items passed
   * - parasitics
     - PASS
     - 3 of 3 items passed
   * - slack
     - FAIL
     - 37 of 42 items passed
   * - corners
     - PASS
     - 11 of 11 items passed
   * - exceptions
     - PASS
     - 3 of 3 items passed
   * - clocks
     - FAIL
     - 9 of 13 items passed
   * - constrained
     - PASS
     - 19 of 19 items passed
   * - sdc
     - PASS
     - 23 of 23 items passed
   * - grid
     - PASS
     - 7 of 7 items passed
   * - power
     - PASS
     - 4 of 4 items passed
   * - macros
     - PASS
     - 7 of 7 items passed
   * - ir
     - PASS
     - 2 of 2 items passed
   * - routing
     - FAIL
     - 4 of 32 items passed
   * - levels
     - N/A
     - no macro is a hardened block with a gds and no netlist
   * - goals
     - PASS
     - 3 of 3 items passed
   * - faults
     - N/A
     - no [[fault]] is listed for this run
   * - record
     - N/A
     - 19 figures were written to runs/signoff.csv, not compared

The function and logic checks passed as on the scratch copy of section 13.
The misses all follow from the routing that was stopped after iteration 5
and from the missing post-route repair:

- Setup at SS misses by 135.4 ps on 1,185 of 66,291 endpoints (TNS
  -42.5 ns), the figure of the finish stage's own timing. Hold in ``func``
  misses by 8.5 ps at FF on 6 endpoints of the weight quantiser.
- Hold in ``shift`` misses at ``scan_in[12]`` by 67.0 ps at SS, on the path
  to the first ``hclk`` flip-flop of its chain, which also carries the
  ``func`` bound of 1,250 ps (section 10). The port's hold buffers cannot
  meet both while the ``hclk`` segment starts the chain.
- 1,408 pins miss the 150 ps transition at SS (337 at TT, 320 at FF), the
  same pins in both modes.
- LVS finds 156 shorts, VDD to VSS among them, where routed signal wires
  touch both rails. The router left 949 shorts.
- Sign-off's DRC finds 154 markers in 10 rules that a stock block does not
  break, all over the matcher (x 195 to 241 um, y 110 to 135 um), where the
  router left most of its violations. Its routing check finds 3,077 rule
  markers and 852 shorts between nets, the router's own violations.

The power grid passes sign-off's grid check, and the static drop is 0.79%
on VDD and 0.62% on VSS, fed over the 54 M9 pin shapes of each net, with
the SRAMs' power only as their Liberty states it, so the drop is an
estimate. Each miss stands in ``signoff/pending`` with its figure. The
excerpt of the run is in runs/excerpts/signoff_run9.txt.

17. Next pass
=============

- A post-route repair as a scripted stage on the routed database: the
  transitions and setup at SS and hold at FF repaired on extracted
  parasitics, then incremental global and detailed routing of the nets
  that changed. Setup lost 123 ps from global routing to extraction, most
  of it in chains of placement buffers on long routed wires.
- M2 over the matcher is to be relieved at placement, so that global
  routing can hold back the kit's 0.25 of the horizontal layers again and
  the router converges. Every DRC marker that a stock block does not have
  lies there.
- 2,642 of the 5,309 clock nets above the leaves carry wire off M6 and M7
  beyond pin access (15% of their wire), spread over M2 to M5. Nearly half
  of that wire is on the root nets of gated subtrees, a quarter on the
  outputs of clock gates and a fifth on the level nets of ``core_clk``
  (runs/excerpts/clock_layers_run9.txt). Global routing is to be checked
  for the clock layer range on each such net before detailed routing.
- The ``hclk`` segment moves between two ``core_clk`` segments of its
  chain (section 10), which ends the shift hold miss at ``scan_in[12]``.
- 12 clock nets miss the 80 ps transition at SS, up to 161.5 ps, on the
  readers' lane clocks.

18. Hand-off of run 9
=====================

``make handoff`` ran on a copy of run 9's final database (6_final.odb,
6_final.spef and 6_final.gds of section 15, unchanged) with the flow of
commit ``5d0ab0f``, one thread a session. It wrote the abstract and both
timing models again, both netlists, a timing report and a plain SDC for
each mode at SS, TT and FF, the clock-layer and transition reports, and
the manifest, into build/sch_plane/handoff. It ran once more from commit
``80eda3a``, which changed no script that writes a view, so that only
the checks ran again and the manifest names that commit
(``runs/excerpts/handoff_run9.txt``).

Two faults were found on the way. With the kit's sequential views,
``shift`` left every register behind a clock gate untimed, because the
kit's ICG arc from CLK to GCLK carries the condition ENA or SE, and
OpenSTA passes no clock edge through it once ``scan_en`` is held at 1.
The mean clock arrival was then taken over the free registers alone, the
helper chose another reference register for the port budgets, and hold
at ``scan_in[12]`` read -61.1 ps at SS against sign-off's -67.0 ps. The
timing sessions now read run-time copies of the sequential views without
that condition, and give sign-off's figure and reference register. The
abstract obstructed every layer over the whole outline, the keep-out
included, so the chip could not have placed its monitor there.
``write_views.tcl`` now cuts the keep-out out of the implant and M1 to
M7 obstructions, and leaves M8 and M9 whole for the block's straps.

The timing of each mode and corner, with the grade of its role, is
listed below. Every figure that sign-off's run of section 16 also gives
is the same, with the same endpoint counts.

.. list-table::
   :header-rows: 1
   :widths: 12 10 16 16 14 14 14

   * - Mode
     - Corner
     - Setup WNS (ps)
     - TNS (ps)
     - Setup misses
     - Hold (ps)
     - Hold misses
   * - func
     - SS
     - -135.4
     - -42,505.7
     - 1,185
     - +12.9
     - 0
   * - func
     - TT
     - +259.6
     - 0
     - 0
     - +15.9
     - 0
   * - func
     - FF
     - +363.1
     - 0
     - 0
     - -8.5
     - 6
   * - shift
     - SS
     - +3,991.7
     - 0
     - 0
     - -67.0
     - 1
   * - shift
     - TT
     - +4,281.3
     - 0
     - 0
     - -38.0
     - 1
   * - shift
     - FF
     - +4,419.1
     - 0
     - 0
     - -33.0
     - 7

The clock-layer report gives each of the 5,309 clock nets above the
leaves its level in the tree (0 at the clock port, 12 at most) and its
wire on M6 and M7, as pin access and elsewhere (``runs/excerpts/
clock_layers_handoff_run9.txt``):

::

   clock    level   nets  with off  on layers   pin access       off
   core_clk     8     64        55     4955.2        229.6     444.5
   core_clk     9    861       351     2344.9        679.4     558.7
   core_clk    10   1595       805      513.7        691.9     866.5
   core_clk    11   1622       890    12490.3       1447.9    2497.1
   core_clk    12   1072       534     2292.4        596.2     786.1
   all              5309      2681    25084.4       3710.0    5233.1

It finds 2,681 nets with shapes off M6 and M7 beyond pin access, worst
91.92 um, where ``make check_final`` of section 16 found 2,674 and
91.49 um. That check read the layers after extracting the parasitics in
the same session, and extraction drops the router's patch shapes from
the wires in memory: run again with extraction first, the new report
gave 2,674 and 91.49 um on the same database. ``check_final.tcl`` now
reads the layers ahead of extraction, so both targets judge the wires as
the database and the GDS hold them.

The transition reports, on the finish stage's SPEF, give run 9's figures
of ``make check_final`` again and count the pins as well
(``runs/excerpts/transitions_handoff_run9.txt``):

::

   check slew_data_ss     FAIL  261 of 184062 data nets over 150 ps (1407 pins), worst 315.4 ps on net36620
   check slew_clock_ss    FAIL  12 of 9535 clock nets over 80 ps (50 pins), worst 161.5 ps on clknet_2_3__leaf_g_input\[2\].u_reader.lane_clk
   check slew_data_ff     FAIL  37 of 184062 data nets over 150 ps (319 pins), worst 292.7 ps on net46919
   check slew_clock_ff    FAIL  8 of 9535 clock nets over 80 ps (27 pins), worst 156.1 ps on clknet_2_3__leaf_g_input\[2\].u_reader.lane_clk

Sign-off counted 1,408 data pins at SS and 320 at FF. The one pin more
at each corner was not traced.

Each of the six SDC files read without a warning in a plain OpenSTA
session on the hand-off netlist, with ``source`` refused and the corner
role unset, held every command of the file and nothing more, and with
the SPEF gave the slack of its own report to 0.1 ps:

::

   check sdc_sch_plane_func_ss PASS  3991 commands, 2 clocks, read at SS in a plain session, setup -135.4 and hold 12.9 ps with 6_final.spef; 0 faults {}
   check sdc_sch_plane_shift_ff PASS  3982 commands, 1 clocks, read at FF in a plain session, setup 4419.1 and hold -33.0 ps with 6_final.spef; 0 faults {}

The new checks each failed on their broken inputs, and stopped on a
missing one, as they must: ``clock_layer_report_broken`` (M6 alone
allowed, 1,453 nets failing, and a layer M10 that the kit lacks),
``transition_report_broken`` (data passing at 1,000 ps and clocks failing
at 10 ps, and a missing SPEF) and ``handoff_sdc_check_broken`` (a copy
that sources the sign-off helper, the project's own SDC, which stops
without the corner role, the functional SDC against the shift report's
slack, and a missing netlist).

``make handoff`` wrote every view and ran every check, and failed at the
end because the clock-layer and transition checks fail on this block.
The hand-off is therefore built, but not from a signed-off block. Not
checked: the GDS is run 9's own, copied and not streamed again; the
abstract and the timing models were not read by a chip-level tool; the
netlist with physical cells was not compared with the GDS; the timing
models were not compared with the flat timing of the reports. The
``gate_netlist`` target runs OpenROAD with four threads of its own,
which writing a netlist does not use.

The ``views`` and ``check_final`` targets still depend on the final
database through its stamp, which counts every stage before it, so on a
copy of a database whose stamps differ from the checkout they start the
flow again from synthesis. ``make handoff`` runs ``views`` with
``-o build/sch_plane/final/6_final.odb``, and ``check_final_broken`` was
run on the copy the same way.

19. Clock nets above the leaves on M6 and M7
============================================

Every clock net above the leaf buffers is to run on M6 and M7 apart from
pin access. Run 9 missed this. Its final check found 2,642 of the 5,309
such nets with wire elsewhere beyond 0.5 um of their pins, 5,192 of their
34,033 um. The global router gives the clock layer range only to clock nets
of which no pin is a register clock in Liberty terms. The CLK pin of an ICG
is one, so every net into a clock gate is routed with the signal range of
M2 to M7, among them the root nets of the gated subtrees and the level nets
of ``core_clk`` that drive gates.

The guide check (``make check_clock_guides``, also run at the end of the
``global_route`` stage) takes the nets above the leaves as the final check
defines them. It fails on any guide off M6 and M7 outside the routing-grid
cells (0.57 um) of the net's own pins and on a net without guides, and it
stops when it finds no such net. On the stage run's database below,
``make check_clock_guides_broken`` shows it failing with M7 alone allowed
(3,904 nets, named), and stopping on an SDC without clocks and on a missing
database. Run 9's ``global_route.odb``
fails it on 86 nets:

::

   check clock_guides     FAIL  5309 clock nets above the leaves, 101023 guides, 71474 off M6/M7 within their pin cells, 86 nets with guides outside them {{clknet_0_core_clk 25 guides, M5} ...

These 86 nets carry 1,976 um of the 5,192 um that the final check found.
The other 3,215 um lie on 2,555 nets whose guides outside their pin cells
were all on M6 and M7, so the detailed router left the guides or ran more
than 0.5 um inside the pin cells. 1,676 of these nets have no wire on M6 or
M7 at all, such as the root nets of the writers' lane clocks, each routed
for about 6 um on M2 and M3 between pin cells that only M6 and M7 guides
join.

Rerouting the 5,309 nets in the global router was tried first, on a copy of
run 9's shift-repaired database routed afresh with the present settings but
without pin access. The incremental router reroutes a net only when its
pins move, so one sink of each net was disconnected and reconnected in two
incremental passes, with the signal range set to M6 and M7. Every net was
rerouted, yet the nets with guides outside their pin cells rose from 41 to
106, and the guide length on M2 to M5 from 1,263 um to 2,889 um. Why the
router left the range was not traced.

``global_route.tcl`` therefore redraws the guides of every net that fails
the check after the repairs. Each cell of the net's route is covered on
both M6 and M7, in runs along each layer's direction, and each cell of a
pin gets a stack of single-cell guides from M1 to M5. The stage stops if
the check still fails. The timing reports of the stage come before the
redrawing, so they still read the router's own clock routes.

The redrawing was tried on run 9's ``global_route.odb`` (3 s), and the
changed stage ran in full on a copy of run 9's ``shift_repair.odb`` with
the present settings, at 4 threads (1 h 15 min, 7.3 GB). Its global routing
needed all 12 extra iterations and ended without overflow, and its repairs
gave:

::

   slack global_route func ss setup -177.7 tns -63814.1 hold -47.7
   slack global_route_repair func ss setup -24.9 tns -764.1 hold 20.7
   slack global_route_repair func ff setup 324.1 tns 0.0 hold 9.3
   clock guides redrawn: 103 nets, 5408 grid edges more on M6/M7, overflow there 0 before and 930 after
   check clock_guides     PASS  5309 clock nets above the leaves, 111199 guides, 74746 off M6/M7 within their pin cells, 0 nets with guides outside them {}, 0 nets without guides {}

The guides of the clock nets above the leaves before and after the
redrawing compare as follows (lengths counted between cell centres, as the
router counts wire):

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Guides
     - Run 9, as routed
     - Run 9, redrawn
     - Stage run, as routed
     - Stage run, redrawn
   * - Nets outside pin cells
     - 86
     - 0
     - 103
     - 0
   * - Length on M2 to M5
     - 2,002 um
     - 0 um
     - 3,090 um
     - 0 um
   * - Length on M6 and M7
     - 32,281 um
     - 34,516 um
     - 32,024 um
     - 35,456 um
   * - Added M6 and M7 edges
     - 
     - 3,484
     - 
     - 5,408
   * - Tracks over capacity on them
     - 0
     - 402
     - 0
     - 930

The router does not see the redrawn guides, so its own overflow stays 0.
By the capacity and usage that it leaves in the database, the redrawn
guides go over the capacity left after the 0.25 held back, by 402 tracks on
run 9's database (381 on M6, 21 on M7, at most 5 on one edge) and by 930 on
the stage run. The rule of no overflow is therefore not met. The 0.25 held
back is about 2 of the 9 M6 tracks of a cell, which the detailed router may
use, but that was not shown.

``detail_route.tcl`` does not keep these nets on the layers of their
guides. It sets M2 to M7 for signals and M6 to M7 for clocks, but the
lane clock nets of run 9 above show that the detailed router holds a net to
its guides only by cost. ``-save_guide_updates`` does not bind the router
either. It writes back to the database, after routing, the guides as the
router patched them to reach pins, so a guide check after detailed routing
reads the patched guides. A detailed routing of the clock nets alone (every
other signal net and its cells removed) on the stage run's database was
started at 3 threads, but it was stopped in its second iteration for time
(703 violations after the first, 17 min), and no routed result was
measured.

The following were not met or not checked:

- The added M6 and M7 demand goes over the held-back capacity (402 and 930
  tracks), so the rule of no overflow is not met with the redrawn guides.
- No detailed routing of the change was measured, and the final check was
  not run on it. The detailed router will probably still leave short nets
  on M2 and M3 under guides on M6 and M7, as in run 9, and needs a step of
  its own to hold these nets to the clock layers.
- The repairs' incremental routing printed no congestion table. It raised
  no congestion message, which it does on overflow without
  ``-allow_congestion``.
- The stage run's timing differs from run 9's (setup -24.9 ps against
  -12.6 ps at SS after the repairs) through the present routing settings,
  and was not analysed.

20. Run 10: relieved placement to global routing
================================================

Run 10 restarted from global placement with the flow of commit ``eebb44e``
(synthesis, floorplan, grid, taps and the scan swap are those of run 9,
whose inputs did not change). It takes up the items of section 17 that
act before detailed routing:

- Placement at a density of 0.55 in place of 0.62, with the layer
  adjustments of global routing set before the placer's congestion pass,
  so that the pass sees the capacity that routing will have. Global
  routing holds back 0.30 of M2 and the kit's 0.25 of M3 to M7, in place
  of run 9's 0.15 on the horizontal layers.
- The scan enable as a tree by location (1,464 leaf and 92 branch
  buffers), and the ``hclk`` segment inside chain 12 between two runs of
  ``core_clk`` flip-flops, with a lockup latch at each end.
- Leaf buffers cloned where a leaf net spreads over more than 45 um
  (119 clones, the reader lane clocks among them).
- The fitted resistance of M2 to M4 from the clock tree on
  (runs/correlation.rst).
- The guides of clock nets above the leaves redrawn on M6 and M7 where
  global routing left them elsewhere (section 19).

The placer's congestion pass now worked: it inflated 540 um2 of cells
(2.1%) where run 9's inflated none, and ended at a target density of
0.56. The placed block is pictured in runs/place_run10.png (logic blue,
flip-flops purple, buffers green, clock gates red), drawn by the scripts
of ``make layout_image``. It was not compared with a picture of run 9's
placement, which was not drawn. The stages took the times below, at 8 threads on a machine shared
with other work.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Stage
     - Minutes
     - Result
   * - Global placement
     - 50
     - 27,502 um2 placed, 5.6% above synthesis
   * - Scan stitch, detailed placement
     - 3
     - 16 chains of 1,972 to 1,973 flops, 2 lockup latches
   * - Clock tree
     - 11
     - setup -2.1 ps at SS, hold +14.0 ps at SS and -5.0 ps at FF
   * - Shift repair
     - 4
     - shift hold +22.7 ps at SS and +6.7 ps at FF
   * - Global routing, first
     - 82, stopped
     - hold repair on global-route parasitics, see below
   * - Global routing, second
     - 24
     - no overflow, setup +104.7 ps at SS, hold -43.6 ps at SS and
       -53.6 ps at FF, no hold repair

Global routing finished with no overflow at the stricter adjustments:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1667612        755040           45.28%             0 /  0 /  0
   M3             2457928        893862           36.37%             0 /  0 /  0
   M4             1903382        655856           34.46%             0 /  0 /  0
   M5             2084268        230627           11.07%             0 /  0 /  0
   M6             1717849        396061           23.06%             0 /  0 /  0
   M7             1642474         44889            2.73%             0 /  0 /  0
   Total         11473513       2976335           25.94%             0 /  0 /  0
   slack global_route func ss setup 90.5 tns 0.0 hold -85.9
   slack global_route func ff setup 408.6 tns 0.0 hold -87.9

Setup met at SS before any repair (+90.5 ps, against -141.1 ps in run 9,
part of it from the lower resistance of the estimate), and 40 slew
violations were left for ``repair_design`` (run 9: several
hundred). Hold did not: 4,258 endpoints were below the 10 ps margin, worst
-53.6 ps at SS after the design repair. In the first attempt,
``repair_timing -hold`` on global-route parasitics had not printed its
hundredth step after an hour, because every buffer it inserts is routed
again before the next step, and the stage was stopped. The second attempt
repairs setup only there, and leaves hold to the post-route repair on
extracted parasitics, which inserts buffers without routing them one by
one.

Most of those endpoints are the weight quantiser's ``column_grade``
registers and the readers' lane registers. They hang below a clock gate
and two levels of its subtree, and their launching registers are free
registers behind a balance chain of four BUFx4. On global-route
parasitics at FF the capture clock of ``g_column[12].column_grade[14]``
arrives at 351 ps and the launch at 233 ps, against 348 and 249 ps on
placement parasitics; the data path is 56 ps faster, mostly the wire to
the D pin. The skew between gated subtrees and the balanced free
registers is the cause to remove in the tree (section 17).

After the repairs, 106 clock nets above the leaves had guides off M6 and
M7 outside their pin cells, and were redrawn:

::

   clock guides redrawn: 106 nets, 6020 grid edges more on M6/M7, overflow there 0 before and 1104 after
   check clock_guides     PASS  5234 clock nets above the leaves, 115098 guides, 74341 off M6/M7 within their pin cells, 0 nets with guides outside them {}, 0 nets without guides {}

The redrawn guides add about 1,100 tracks of demand over the capacity of
M6 and M7 where they pass, which the global router does not see.

Detailed routing was first started with 14 threads and two malloc arenas,
which had halved the growth of the router's memory in a probe without pin
access (runs/post_route.rst). Pin access then finished 10,000 of its about
117,000 groups in 16 minutes, where run 9's finished all of them in 6, so
the run was stopped and started again with glibc's default arenas and
run 9's 12 threads.

