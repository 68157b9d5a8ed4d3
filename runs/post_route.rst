.. ---------------------------------------------------------------------------
.. post_route.rst  Post-route repair on run 9's routed database
.. ---------------------------------------------------------------------------

=============================
sch_plane post-route repair
=============================

1. Cause
========

Run 9's routed database had no repair after global routing. On parasitics
extracted from its wires, setup at SS missed by 135.4 ps on 1,185
endpoints, hold at FF by 19.9 ps, and 1,408 pins exceeded the 150 ps
transition limit at SS, many of them scan enable pins of clock gates. The
routed wires load the placement buffers far more than the estimates of
global routing did (runs/route.rst, section 15). The fix is a repair on the
extracted parasitics, followed by routing of the nets that it changed.

2. Stage
========

``post_route`` runs between ``detail_route`` and ``finish``. It extracts
the routed wires of ``detail_route.odb`` with the kit's RCX rules and reads
the SPEF for SS and FF. It then runs ``repair_design`` against the SDC's
transition limits, and ``repair_timing`` for setup and hold in ``func``,
with the flow's dont-use list and the HB delay cells freed. New and resized
cells are legalized with every other cell locked. Every net on a cell that
is new, removed, resized, moved or pin-swapped loses its wires, incremental
global routing routes those nets, and detailed routing runs with 6 threads
to iteration 4. The stage writes ``post_route.odb``, extracts again and
reports both corners, the transition, capacitance and fanout violators and
the router's violations. Its settings are in the section Post route of
``flow/settings.tcl``.

Extraction of the input runs in a session of its own
(``extract_routed.tcl``), because it orders every wire again and drops the
router's patches. A probe on run 9's routed database counted 179,123 patch
rectangles on half of the nets before extraction and none after it. The
other half, marked as ordered, kept their 182,677 rectangles, but the
extractor could not trace those nets (RCX-0114, net does not start from an
iterm or a bterm), so marking the wires is no way around it.

Before the SPEF is read, the 2,715 cells that carry the name of their output
net (clock balance chains, scan hold cells) are renamed, as ``finish``
does. In a first attempt without it, the SPEF reader took those nets' nodes
for cell pins (STA-1652) and lost them, and the attempt was stopped.

3. Trial on run 9's routed database
===================================

The stage script of commit ``ab52973`` ran on a copy of run 9's routed
database, directly with ``openroad`` (not through make), on a machine
shared with other runs. Its lines:

::

   instances renamed apart from nets: 2715
   slack routed func ss setup -135.4 tns -42505.7 hold 14.8
   slack routed func ff setup 343.8 tns 0.0 hold -19.9
   electrical routed ss slew_data 1408 slew_clock 0 capacitance 0 fanout 0
   [INFO RSZ-0034] Found 527 slew violations.
   [INFO RSZ-0039] Resized 77 instances.
   [INFO RSZ-0038] Inserted 524 buffers in 507 nets.
   slack post_route_design func ss setup -164.5 tns -41234.8 hold 14.8
   [INFO RSZ-0094] Found 1177 endpoints with setup violations.
   [INFO RSZ-0051] Resized 551 instances: 146 up, 0 up match, 0 down, 405 VT
   [INFO RSZ-0043] Swapped pins on 39 instances.
   [INFO RSZ-0049] Cloned 12 instances.
   [INFO RSZ-0046] Found 522 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 485 hold buffers.
   slack post_route_timing func ss setup 0.2 tns 0.0 hold 16.6
   slack post_route_timing func ff setup 343.8 tns 0.0 hold 10.0
   cells changed by the repair: 3613, nets unwired: 7298
   [WARNING GRT-0115] Global routing finished with congestion.

The extracted figures of the input equal those of run 9's finish stage to
the tenth of a picosecond. Legalization moved 1,553 cells, by 22.0 um at
most, and HPWL rose from 1,450,784 to 1,451,315 um.

The figures after the repair are the repair's own. The nets that it
created or changed carry no parasitics until they are routed again
(EST-0027, no estimated parasitics), so they are optimistic for those
nets, and only extraction after rerouting gives the result.

Incremental global routing ran its default 50 iterations over the changed
nets for 47 to 49 minutes (bounded by the memory samples, since the log has
no times) and kept a congested result. The stage now stops it
after the 12 iterations of the global routing stage (commit ``0dfa9c0``),
which has not been run. The congestion report named by
``-congestion_report_file`` was not written.

Detailed routing then took 12 minutes 23 seconds for pin access (10.0 GB)
and 48 seconds for track assignment (12.1 GB), and its iteration 0 grew
from 12.4 GB to 30.3 GB in its first 2 minutes 14 seconds:

::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:02:14, memory = 30313.20 (MB).

A minute later the machine had under 1 GB of memory left and 5.4 GB in
swap, beside the full flow run and other jobs, so the run was stopped after
1 hour 20 minutes, at 33.2 GB (maximum resident set). It left no
``post_route.odb``.

4. Results
==========

The table sets the routed database of run 9, extracted by this stage,
against the repair's own timing. Nothing was measured after rerouting.

.. list-table::
   :header-rows: 1
   :widths: 40 25 25

   * - Figure
     - Routed database, run 9
     - After the repair
   * - Setup WNS at SS
     - -135.4 ps
     - +0.2 ps (repair's timing)
   * - Setup TNS at SS
     - -42,505.7 ps
     - 0.0 ps (repair's timing)
   * - Hold at SS
     - +14.8 ps
     - +16.6 ps (repair's timing)
   * - Hold at FF
     - -19.9 ps
     - +10.0 ps (repair's timing)
   * - Pins over 150 ps at SS
     - 1,408
     - not measured
   * - Router violations
     - 3,107
     - not reached
   * - Runtime
     - 1 h 54 min (12 threads)
     - stopped after 1 h 20 min
   * - Peak memory
     - 47.7 GB (12 threads)
     - 33.2 GB when stopped (6 threads)

The router violations, runtime and memory of run 9 are those of its
router (DRT-0199 and DRT-0267 in its log).
The stage's runtime is its whole run up to the stop: about 15 minutes to
the end of legalization, 47 to 49 minutes of incremental global routing
and 16 minutes of detailed routing.

5. Router memory
================

The router holds the supply's shapes as fixed shapes. Its shape counts
(DRT-0033) match the supply's shapes in the database, counted by a script
on run 9's routed database, as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Layer
     - Router's shapes
     - Of the supply
     - Of cells
     - Other
   * - M1
     - 4,221,086
     - 8,168
     - 4,212,917
     - 1
   * - V1
     - 6,982,590
     - 6,507,199
     - 475,391
     - 0
   * - M8
     - 192,161
     - 192,161
     - 0
     - 0
   * - V8
     - 146,096
     - 146,096
     - 0
     - 0
   * - M9
     - 108,276
     - 108,168
     - 0
     - 108

The shapes of cells are their pins and obstructions, macros included. The
few others were not identified.

The supply's V1 cuts, between its M1 and M2 shapes, make up 93% of the
router's V1 shapes, and the vias of the M8 and M9 mesh are a small share.
How much memory the fixed shapes take was not measured.

Most of the memory is taken during the iterations. Run 9's router grew from
5.8 to 20.5 GB in the first 2 minutes of iteration 0 with 12 threads, and
this stage's from 12.4 to 30.3 GB in the same time with 6 threads, so half
the threads did not halve the growth. The session's timing data accounts
for the higher start: a router-only session on the same database started
iteration 0 at 4.9 GB.

Two probes of the router alone compared the default allocator with
``MALLOC_ARENA_MAX=2``. Each read run 9's routed database, took the wires
off every 25th signal net (7,742 nets), and ran ``detailed_route
-no_pin_access -droute_end_iter 0`` with 6 threads until it was stopped in
iteration 0. CPU time stands for the work done. The figures are as
follows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Default
     - ``MALLOC_ARENA_MAX=2``
   * - Growth in iteration 0
     - 1.71 GB a CPU minute
     - 0.73 GB a CPU minute
   * - Resident at 10 CPU minutes
     - 17.0 GB
     - 9.8 GB
   * - Cores in use
     - 5.9
     - 4.9
   * - Stopped at
     - 17.0 GB, 71 s into iteration 0
     - 24.0 GB, 5 min into iteration 0

Two arenas cut the growth for the same work to 43%, at a sixth less speed,
so about half of what the router gains in its first minutes appears to be
memory that glibc keeps in its per-thread arenas. The rest still grows steadily with the work done. In
OpenROAD's detailed router every worker of a batch is released only when
the whole batch ends, which would fit such growth; that was not shown here.
Neither probe reached the end of iteration 0, so neither peak is known.
Both probes skipped pin access. In run 10's detailed routing with two
arenas and 14 threads, pin access finished 10,000 of its about 117,000
groups in 16 minutes, where run 9's finished all of them in 6 minutes with
the default, so the routers keep glibc's default (runs/route.rst, section
20).

6. Not done and not checked
===========================

- Detailed routing was stopped in iteration 0, so there is no rerouted
  database, no extracted timing after the repair, no transition count
  after it, and no answer whether the incremental router clears the 3,107
  violations left by run 9. The router's peak at 6 threads is not known.
- Hold in ``shift`` was neither repaired nor checked. The installed SDC
  helper refuses a second SDC in one session ("scan_in[15] already has an
  input delay with a reference pin, which OpenSTA can't replace or
  unset"), so the shift SDC cannot follow the functional one in the stage's
  session. The functional repair times the scan inputs of ``core_clk``
  registers too (its last hold endpoint was an SI pin), but not the
  ``hclk`` segment under ``test_mode`` nor the scan ports.
- The violator report at SS lists no pin above the 80 ps clock limit,
  while the final checks count 12 clock nets above 80 ps (runs/route.rst,
  section 17). The stage's clock count therefore does not see those nets,
  and ``repair_design`` does not work on clock nets.
- The rerun after DRT-1231 was exercised only with a stand-in for the
  router, on the unrepaired database. The stand-in raised "Pin
  hold55089/A does not have access point" once, and the stage took the
  wires off that pin's net, ran it again and went on through the closing
  extraction and reports, which gave the input's figures again. The real
  router did not raise the error.
- Cells whose only change is a threshold flavour (405 of the 551 resized
  in the trial) keep their footprint and pins, yet the stage takes their
  nets' wires off too. Keeping those wires would shorten the rerouting.
- The limit of 12 incremental global routing iterations is untried in a
  full run. No make target of the
  stage was run, and sign-off was not run.
- DPL-0005 reports the legalization reach of ``legal_displacement``
  ({1500 300}) as 27,777 sites and 1,111 rows, so the placer reads the pair
  in microns, not in sites and rows as its comment in the settings says.

7. Threshold swaps first (commit ``97262f6``)
==============================================

Cause
-----

Run 13's post-route repair resized 665 cells, 482 of them to another
threshold flavour, and the stage took the wires off every net of every
resized cell. Its rerouting then began with 51,878 violations after the
first iteration and stopped twice on DRT-1231 (runs/route.rst, section
23). In the kit's LEF the three flavours of a cell differ only in their
implant layers (RVTN, RVTP against LVTN, SLVTN and so on); size, pins and
obstructions on the routing and cut layers are the same, so a swap keeps
every wire.

Change
------

- The stage first runs ``repair_timing -setup -sequence vt_swap`` with
  every other move skipped, and only then ``repair_design`` and the full
  ``repair_timing`` of setup and hold, for what the swaps leave.
- A cell whose master alone changed, to a master whose size and shapes on
  the routing and cut layers are equal, is counted as swapped in place
  and keeps its nets' wires. Any other change makes its nets dirty as
  before. The comparison told the flavours of NAND2x1 and of SDFHx1 alike,
  and NAND2x1 from NAND2x2, BUFx2 from BUFx3 and INVx1 from INVx2 apart.
- The router writes its wires to the database after each iteration
  (``detailed_route_debug -snapshot_dir`` and the DRT snapshot debug
  level), so that a rerun after DRT-1231 goes on from the last iteration
  that ended instead of from the repair's wires. The snapshots are
  deleted when the router ends.

Trial on run 13's routed database
---------------------------------

The first part of the stage, run by hand on run 13's routed database and
its extracted parasitics at 4 threads (``global_route
-start_incremental`` is needed first: without it the swap stopped with
signal 11 in ``grt::GlobalRouter::addDirtyNet``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Setup at SS, func
     - Routed, before
     - After threshold swaps
   * - Worst slack, ps
     - -248.7
     - -45.3
   * - Total negative slack, ps
     - -105,392.8
     - -1,479.9
   * - Endpoints that miss
     - 1,634
     - 109
   * - Cells changed
     - 
     - 1,530, all swapped in place
   * - Hold at SS / FF, ps
     - -21.2 / -32.7
     - -26.7 / -33.4

``[INFO RSZ-0051] Resized 1530 instances: 0 up, 0 up match, 0 down, 1530
VT``; the swap took 13.5 minutes. The trial stopped there: the rest of
the stage (slew repair, hold, rerouting) was not run on it.

Run 14
------

On run 14's routed database (runs/route.rst, section 24), in the stage
itself (``make post_route``, commit ``97262f6``): the swaps found 749
endpoints that miss setup at SS, swapped 399 cells (``Resized 399
instances: ... 399 VT``), and gave setup 0.0 ps at SS with no negative
slack left, from -97.9 ps (TNS -17,607.4 ps). Hold went from -7.8 to
-9.3 ps at SS and stayed at -26.9 ps at FF. The next step,
``repair_design``, stopped on RSZ-0074 (a net whose saved guides miss
one of its pins), so the slew and hold repair and the rerouting did not
run, and the stage left no database. With the global routing stage's
own guides read back in place of the router's, the error came again on
another net (runs/route.rst, section 24), so the router's saved guide
updates are not the whole cause. Open: find why the incremental global
routing cannot reach every pin of some placement buffers' nets, then run
the rest of the stage.

8. Run 14's repair: trees from Steiner trees, no buffer removal (commit ``ec903a0``)
====================================================================================

Cause
-----

Two probes by hand on run 14's routed database (``openroad`` on the
stage's own settings, 8 threads) found why ``repair_design`` stopped on
RSZ-0074:

- With the extracted parasitics read and nothing else changed, a fresh
  ``global_route`` of the routed database printed ``Routed nets: 0`` and
  ``Total wirelength: 0 um`` in 30 s: the global router skips every net
  that is routed in detail, so it holds no route for them.
- ``repair_timing`` (the threshold swaps) makes the routed wires the
  parasitics' source on a routed database, and with that source the
  resizer builds a net's buffer tree from the global router's routes. A
  net without one gives a tree that reaches only the pins in the
  driver's own grid cell: "found route to 1 pins, expected 4". With the
  source set to global routing after the fresh global routing, the
  estimate warned ``EST-0026 Missing route to pin`` on over a thousand
  pins and ``repair_design`` stopped on the same net, net30470, again.
- In the first probe, with no source set (``EST-0027``, wire load for the
  changed nets), ``repair_design`` built its trees from Steiner trees and
  ended: 506 slew violations found, 427 buffers in 491 nets, 90 s.

The stage's guides were therefore never the cause (section 7's
candidate), and neither were the cells that the global routing stage
moved.

Change
------

- After the threshold swaps, the stage sets the parasitics' source to
  placement (``est::set_parasitics_src placement``). The slew repair then
  builds its trees from Steiner trees, and the nets that it makes or
  changes are estimated with the corrected wire resistance and
  capacitance, while every other net keeps its extracted parasitics.
  Once new nets are unrouted, ``repair_timing`` keeps that source.
- The first run with that change got through ``repair_design`` (417
  buffers in 479 nets, 54 cells resized, setup -12.5 ps, TNS -146.7 ps)
  and stopped at the first step of ``repair_timing`` on ``[ERROR
  GRT-0703] No segment was found in the routing that connects to the pin
  position``. Its first move is buffer removal, which joins two nets; the
  global router, which follows every change in its incremental mode,
  then merges the two nets' routes, and a net routed in detail has none.
  ``repair_timing`` now runs with ``-skip_buffer_removal``.

Run 14, repair
--------------

``make post_route`` with commit ``ec903a0`` (4 threads for the repair):

::

   slack routed func ss setup -97.9 tns -17607.4 hold -7.8
   slack routed func ff setup 369.0 tns 0.0 hold -26.9
   electrical routed ss slew_data 701 slew_clock 0 capacitance 0 fanout 0
   [INFO RSZ-0051] Resized 399 instances: 0 up, 0 up match, 0 down, 399 VT
   slack post_route_vt_swap func ss setup 0.0 tns 0.0 hold -9.3
   [INFO RSZ-0034] Found 494 slew violations.
   [INFO RSZ-0038] Inserted 417 buffers in 479 nets.
   slack post_route_design func ss setup -12.5 tns -146.7 hold -7.8
   [INFO RSZ-0040] Inserted 1 buffers.
   [INFO RSZ-0051] Resized 8 instances: 3 up, 0 up match, 0 down, 5 VT
   [INFO RSZ-0043] Swapped pins on 2 instances.
   [INFO RSZ-0046] Found 653 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 149 hold buffers.
   slack post_route_timing func ss setup 0.0 tns 0.0 hold 12.0
   slack post_route_timing func ff setup 369.0 tns 0.0 hold 10.0
   cells swapped in place: 371, cells changed by the repair: 2835, nets unwired: 4854

The repair took about 45 minutes from the start of the stage (extraction,
reading the SPEF twice, 15 minutes of swaps). The figures after
``repair_design`` and ``repair_timing`` are on the mixed parasitics
(extracted for untouched nets, estimated for the others); the rerouted
block's extracted figures follow below.

The count of changed cells (2,835) is far above the 567 new and about 60
resized cells: a cell whose input moved to a new buffer's net counts as
changed, and the stage then takes the wires off all of its nets, its
output's too. So 4,854 nets lost their wires, and the rerouting is
nearly a full routing (iteration 0 left 35,131 violations after 29
minutes at 12 threads; the router's own count gave a peak of 47.6 GB,
and the machine had 2.7 GB in swap at the time). A net needs new wires only when its pins
changed or a cell on it moved or changed its layout; that rule is the
next change to the stage.

Run 14, rerouted
----------------

The router (12 threads, jemalloc) ran pin access in 9.0 minutes and then:

.. list-table::
   :header-rows: 1
   :widths: 20 30 30

   * - Iteration
     - Violations after it
     - Minutes
   * - 0
     - 35,131
     - 29.3
   * - 1
     - 4,769
     - 29.4
   * - 2
     - 3,669
     - 8.2
   * - 3
     - 655
     - 6.6
   * - 4
     - 241
     - 4.0
   * - 5
     - 16
     - 1.4
   * - 6, 7 (guide tiles)
     - 5, 5
     - 0.6, 0.6
   * - 8 (stubborn tiles)
     - 0
     - 6.5

``detailed_route`` took 1 h 28 min in all, with no pin-access stop, and
the stage 2 h 19 min from its start to its last report. Extracted after
the rerouting (``post_route.spef``):

::

   slack post_route func ss setup -46.4 tns -2993.4 hold 11.8
   slack post_route func ff setup 368.9 tns 0.0 hold 3.7
   electrical post_route ss slew_data 128 slew_clock 0 capacitance 0 fanout 0

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Extracted, SS unless named
     - Routed (detail_route)
     - Rerouted (post_route)
   * - Setup, ps
     - -97.9
     - -46.4
   * - Setup TNS, ps
     - -17,607.4
     - -2,993.4
   * - Hold at SS / FF, ps
     - -7.8 / -26.9
     - +11.8 / +3.7
   * - Data pins over 150 ps
     - 701
     - 128
   * - Clock pins over 80 ps
     - 0
     - 0
   * - Router violations
     - 0
     - 0

Hold is met at both corners. Setup lost 46.4 ps against the repair's own
estimate of 0.0 ps, on the matcher's price and row registers
(``u_matcher.g_output[2].u_price.price[5]``; the worst path's clock
reconvergence pessimism removed is 36.4 ps at SS, and 49.8 ps on the worst
hold path at SS). The 128 pins left over 150 ps include the clock gates'
scan-enable pins of the weight quantiser's columns (about 230 ps) and one
cloned lane gate of reader 1 (382.1 ps): their nets are estimated far
lighter than extracted, so the repair on the estimate left them. The ECO
stage runs the same repair on these extracted parasitics.

Run 14, ECO stage
-----------------

``make gds`` then ran the ECO stage (the same script on ``post_route.odb``
and its extraction, flow of commit ``ec903a0``). Its repair:

::

   slack routed func ss setup -46.4 tns -2993.4 hold 11.8
   slack routed func ff setup 368.9 tns 0.0 hold 3.7
   electrical routed ss slew_data 128 slew_clock 0 capacitance 0 fanout 0
   [INFO RSZ-0051] Resized 110 instances: 0 up, 0 up match, 0 down, 110 VT
   slack eco_vt_swap func ss setup 0.0 tns 0.0 hold 11.8
   [INFO RSZ-0034] Found 120 slew violations.
   [INFO RSZ-0038] Inserted 36 buffers in 120 nets.
   slack eco_design func ss setup -8.7 tns -69.4 hold 11.8
   [INFO RSZ-0043] Swapped pins on 3 instances.
   [INFO RSZ-0046] Found 36 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 19 hold buffers.
   slack eco_timing func ss setup 0.1 tns 0.0 hold 11.8
   slack eco_timing func ff setup 368.9 tns 0.0 hold 10.0
   cells swapped in place: 103, cells changed by the repair: 232, nets unwired: 710

Threshold swaps again closed setup on the estimate (110 cells), and the
ECO's rerouting touched 710 nets against the post-route stage's 4,854.
Pin access still took 11.1 minutes, and the router's iteration 0 took
29.4 minutes and left 7,807 violations, with a peak of 47.8 GB by the
router's own count, as much as for the post-route stage's 4,854 nets. The
time and memory of iteration 0 therefore do not follow the count of nets
to reroute: a small change still costs a full pass over the die, and the
memory is the first thing to cut there. The rerouting ended with no violation after iteration 9. Extracted
(``eco.spef``):

::

   router violations: 0
   slack eco func ss setup -22.2 tns -957.6 hold 12.1
   slack eco func ff setup 368.9 tns 0.0 hold 8.1
   electrical eco ss slew_data 126 slew_clock 0 capacitance 0 fanout 0

Setup at SS went from -46.4 to -22.2 ps (TNS -3.0 to -1.0 ns) and hold
stays met, but the data pins over 150 ps went only from 128 to 126: a
repair that builds its buffer trees on estimated wires does not mend
slews that only the extracted wires show, and a second round of the same
repair will not either. The final database, the GDS and the sign-off
run had not ended when this record was written.

9. Slews on extracted wires, fewer rerouted nets, a setup margin (commits ``91d6f56``, ``5d09c4e``)
===================================================================================================

Cause
-----

Run 14 left 126 data pins over 150 ps after two rounds of the same repair.
``repair_design`` sizes and buffers a net from a Steiner estimate of its
wire, so a net that the estimate finds light but extraction finds heavy
is never seen as a violator. Both repairs also took every net of any
changed cell off the routing: a cell whose output alone went to a new
buffer lost the wires of its inputs too (4,854 nets for 2,835 changed
cells), and each rerouted net moved from the repair's estimate to new
extracted values.

Change
------

- ``flow/scripts/slew_repair.tcl`` reads the SS slew violators from the
  timer on the parasitics that the session holds, which in the
  post-route stage are the extracted ones. A combinational driver takes
  the next stronger cell of its family and threshold flavour (no
  dont-use cell, no delay, sequential or clock-gate cell); a net whose
  driver is sequential or already the strongest gets a buffer
  (``BUFx6f``) at the centre of its violating loads, or of the farther
  half of its loads when only the driver pin is over. It times again
  before each of its four rounds, and runs after the threshold swaps and
  before the estimate takes over. It stops when the timer has no scene
  ``ss``, since the report is then empty, as with no violator (seen to
  fail on a session without that scene).
- A net is unwired only when its pins changed (a cell added to it or
  taken off it, pins swapped), or when a cell on it is new, or was moved
  or resized to another layout. The router runs only when a net was
  unwired.
- The stage's timing repair keeps a setup margin of 30 ps
  (``post_route_setup_margin``), against the 46.4 ps and 22.2 ps that run
  14 lost from the repair's estimate to the rerouted extraction.
- Extraction and repair take eight threads, since the stage runs alone.

Probes
------

On a routed copy of the flow's own ``gcd`` example (ASAP7, RVT, SS and
FF, its own extraction read as SPEF), with the slew limit set to 60 ps to
make violators:

- the repair took 141 pins over the limit to 83, 38 and 16 in three
  rounds, with 5 drivers resized and 33 buffers placed;
- ``replace_cell`` keeps a net's extracted wire capacitance (3.777 fF
  before and after), and the driver's stronger cell took one load's slew
  from 125.4 to 76.9 ps;
- after one round (2 drivers resized, 17 buffers), 95 cells had changed,
  19 of them new or relaid, and 36 nets were to be unwired, where the
  rule before would have unwired every net of the 95 cells;
- ``repair_design`` with the placement source, given nothing to repair,
  left every extracted wire capacitance as read; a threshold-swap
  ``repair_timing`` (327 swaps) left them too. Nets that the resizer
  itself sizes under the detailed-routing source can lose theirs (one net
  read 0.000 fF after a ``SizeUpMove``), which is why sizing beyond the
  swaps stays behind the switch to the placement source.

Not done
--------

Its run on sch_plane (run 15) is in section 10. The router's strategy, read in
OpenROAD's source, rips up only unrouted nets in iterations 0 to 2 when
the design holds routing, but still builds every worker of the die in
iteration 0, which is why that iteration took 29 minutes and 47.8 GB for
710 nets as for 4,854: fewer unwired nets shorten the later iterations
and disturb fewer extracted values, not that pass.

10. Run 15's post-route stage: the slew repair's changes and signal 11
======================================================================

The stage ran on run 15's routed database (runs/route.rst, section 25)
four times, each with the flow of the commit named. Every attempt began
the same way:

::

   slack routed func ss setup -97.5 tns -24787.7 hold -17.5
   slack routed func ff setup 364.3 tns 0.0 hold -37.9
   electrical routed ss slew_data 647 slew_clock 0 capacitance 0 fanout 0
   [INFO RSZ-0051] Resized 1562 instances: 0 up, 0 up match, 0 down, 1562 VT
   slack post_route_vt_swap func ss setup -10.9 tns -60.4 hold -17.5

With the 30 ps margin the threshold swaps went on to 1,562 cells (run 14:
399 without a margin) and left setup at -10.9 ps on the estimate.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Attempt
     - Flow
     - Outcome
   * - 1
     - ``5d09c4e``, four rounds, timer on eight threads
     - 630 data pins over 150 ps, 330 after the first round; signal 11 in
       ``sta::BfsIterator::checkLevel`` (a timer worker thread) while the
       slews were read after the second round
   * - 2
     - ``eccbbff``, timer on one thread for the repair
     - 630, then signal 11 in ``grt::GlobalRouter::removeWireUsage``, called
       from ``est::EstimateParasitics::updateParasitics`` inside
       ``insert_buffer``: under the detailed-routing source that the
       threshold swaps leave, each new buffer made the global router take
       the routed wires of its net off the grid
   * - 3
     - ``c30b3c6``, repair under the placement source
     - 630 and 330 again, then signal 11 in
       ``sta::CheckSlews::clockDomains`` while the slews were read after
       the second round
   * - 4
     - ``7857901``, one round
     - the round ran (below), as did ``repair_design`` and the setup
       repair; the hold repair then stopped on signal 11 in
       ``sta::Search::deletePathsIncr``, while undoing a trial
       (``rsz::Resizer::journalRestore``)

Attempt 4's figures before it stopped, all but the first line on the
timer's mix of extracted and estimated wires:

::

   slew repair on extracted parasitics: 630 data pins over before, 330 after, 206 drivers resized, 30 buffers placed
   slack post_route_slew func ss setup -5.1 tns -11.4 hold -17.5
   [INFO RSZ-0034] Found 400 slew violations.
   [INFO RSZ-0038] Inserted 291 buffers in 388 nets.
   slack post_route_design func ss setup 5.4 tns 0.0 hold -17.5
   [INFO RSZ-0046] Found 686 endpoints with hold violations.

One round of the repair halved the slews that extraction shows (630 to
330 pins) and gained 5.8 ps of setup, since most of it was stronger
drivers. A probe on the same database, with every step on one thread and
the second and later rounds kept off the buffers and nets that the first
had made, ran four rounds through: 630, 330, 263 and 219 pins, 414
drivers resized and 35 buffers placed. So the stops follow changes on
cells and nets that the repair itself had made, or a state that its
changes leave to the resizer's later trials; which, is not settled. A
second probe repeated attempt 4 with the threshold swaps and the repair's
one round on one thread and the resizer's repairs on eight, and ran
through: 630 to 330 pins (206 drivers resized, 30 buffers), then 291
buffers in 388 nets and 145 hold buffers, with no stop. Attempt 4 had
run the swaps on eight threads. The stops may therefore lie in the
timer's threads rather than in the repair's changes; a stage run with
one thread up to the repair's end is the next test.

The committed flow therefore holds the repair at no rounds (commit
``680bc13``): it counts the violators on extraction and changes nothing,
and the stage is otherwise run 14's with the 30 ps margin, the new net
rule and eight threads. That stage (attempt 5) ran its repair through on run
15's routed database:

::

   slew repair on extracted parasitics: 630 data pins over before, 630 after, 0 drivers resized, 0 buffers placed
   [INFO RSZ-0034] Found 467 slew violations.
   [INFO RSZ-0038] Inserted 392 buffers in 455 nets.
   slack post_route_design func ss setup 5.7 tns 0.0 hold -17.5
   [INFO RSZ-0046] Found 681 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 144 hold buffers.
   slack post_route_timing func ss setup 30.1 tns 0.0 hold 15.4
   slack post_route_timing func ff setup 364.3 tns 0.0 hold 10.0
   cells changed by the repair: 4314, of them swapped in place: 1552, new, moved or relaid: 1159, nets unwired: 1104

On the estimate, setup keeps its 30 ps margin and hold is met at both
corners. The new rule unwired 1,104 nets, against 4,854 for run 14's
comparable repair. Its rerouting had begun and had not ended when this
record was written; the routed and extracted result is not recorded.

11. The signal 11 stops follow jemalloc; the slew repair moves to the ECO stage (commits ``14ced66`` to ``65a292d``)
==================================================================================================================

Two more attempts
-----------------

Both ran ``make post_route`` on run 15's routed database, with the stage
under jemalloc as the flow runs every stage, and began as in section 10
(setup -10.9 ps on the estimate after 1,562 threshold swaps, 630 data
pins over 150 ps):

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Attempt
     - Flow
     - Outcome
   * - 6
     - ``14ced66``, the timer on one thread from the start of the repair
       to its end, three rounds, later rounds kept off the buffers and
       nets that earlier rounds made
     - round 1 took 630 pins to 330; signal 11 inside an
       ``insert_buffer`` of round 2
       (``est::EstimateParasitics::updateParasitics``, from
       ``IncrementalParasiticsGuard``)
   * - 7
     - ``5009f1a``, as attempt 6 with one round
     - signal 11 in the timer while it read the slews after round 1
       (``sta::Search::requiredInvalid``, from
       ``GraphDelayCalc::findDriverEdgeDelays`` in ``reportSlewChecks``)

Attempts 6 and 7 ran the same steps on one thread up to the point where
attempt 7 stopped, and attempt 6 passed that point. A stop that moves
between runs of identical single-threaded steps is a use of freed memory,
not a race between threads.

The probe
---------

The two probes of section 10 that ran through had started OpenROAD
directly, without the flow's ``LD_PRELOAD`` of jemalloc. A third probe ran
the stage's own script under glibc's malloc up to the end of its repair,
with attempt 3's layout (threshold swaps and resizer repairs on eight
threads, the slew repair on one) and three rounds kept off their own
buffers:

::

   slack probe_j_vt_swap func ss setup -10.9 tns -60.4 hold -17.5
   slew repair round 0: 630 data pins over their limit
   slew repair round 1: 330 data pins over their limit
   slew repair round 2: 263 data pins over their limit
   slew repair round 3: 219 data pins over their limit
   slew repair on extracted parasitics: 630 data pins over before, 219 after, 414 drivers resized, 35 buffers placed
   slack probe_j_slew func ss setup -0.7 tns -0.7 hold -17.5
   [INFO RSZ-0038] Inserted 257 buffers in 383 nets.
   slack probe_j_design func ss setup 4.8 tns 0.0 hold -17.5
   [INFO RSZ-0032] Inserted 145 hold buffers.
   slack probe_j_timing func ss setup 30.1 tns 0.0 hold 15.4
   slack probe_j_timing func ff setup 364.3 tns 0.0 hold 10.0
   probe: through

Every run of the slew repair's changes under jemalloc stopped (six of
six), and every run under glibc ran through (three of three). The
defect is not found: a freed object that the timer or the estimator
still reads after ``replace_cell`` or ``insert_buffer`` would fit both,
since glibc's malloc tends to leave freed memory as it was, where
jemalloc hands it out again at once. The glibc runs may therefore read
stale values without stopping; their figures are estimates in any case,
and the stage's extraction after rerouting is what counts.

Attempt 8: the router's stops on pins without access points
-------------------------------------------------------------

The stage of commit ``d882c25`` (attempt 5's form: no slew rounds, eight
threads, one session under jemalloc) repaired as attempt 5 had, to the
same lines (4,314 cells changed, 1,552 swapped in place, 1,104 nets
unwired). Its router then stopped three times on DRT-1231:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Router run
     - Stop
     - Pin
   * - 1
     - iteration 0, at about 35%
     - ``g_input[4].u_reader.gen_buffer[0].word[24]$_DFF_P_/SE``, the
       pin of run 13's first stop
   * - 2
     - iteration 0, at about 75%
     - ``g_input[8].u_writer.beat_index[0]$_SDFFE_PP0P_/SE``
   * - 3
     - iteration 2, at about 85%
     - ``u_weight_quant.g_column[9].column_grade[0]$_DFF_P_/D`` and
       ``g_input[14].u_reader.gen_buffer[0].word[79]$_DFF_P_/SI``

Each rerun repeated pin access (4.7 minutes) and began again from
iteration 0, and the count that each new run started from was the one
that the run before had reached: router run 3 ended iteration 0 with
66,412 violations and iteration 1 with 40,601, against 35,131 after
iteration 0 for run 14's 4,854 nets. Pin access itself reported no pin
without an access point (``#stdCellPinNoAp = 0`` of 674,054) each time.
The session's resident memory peaked at 46.4 GB by a sample every 30
seconds (the router's own count 47.8 GB), with up to 3.6 GB in swap.
The run was stopped in router run 4, since the stage's limit of three
reruns left it one more stop from failing, and the work of three
iterations was to be done again.

Change
------

- Both routed-repair stages now run their repair in an OpenROAD session
  of their own under glibc's malloc (``flow/scripts/repair_routed.tcl``,
  started by ``post_route.tcl`` with ``LD_PRELOAD`` taken out; the ECO
  stage sources ``post_route.tcl`` as before). It extracts the routed
  database, takes three rounds of the slew repair
  (``post_route_slew_rounds``, ``eco_slew_rounds``), repairs as before,
  legalizes, unwires the changed nets, routes them globally and saves the
  database with their routes and the count of unwired nets.
  ``post_route.tcl`` then opens that database under jemalloc and runs
  the router, the extraction and the reports as before, so the router's
  session no longer holds the timer's and the resizer's state. A probe
  on the flow's ``gcd`` example showed the router, in a fresh session,
  routing every net that a saved incremental global routing had left
  without wires, with no violation.
- The router may run six times after DRT-1231
  (``post_route_access_reruns``).
- A slew round leaves the buffers and nets that an earlier round made
  alone (``slew_repair.tcl``).

Why the router finds no access point on pins whose nets it had routed
from scratch, and why a rerun keeps the previous run's violation count,
is not found; the first stop fell on the same scan enable pin in runs 13
and 15.

12. Run 15's post-route stage split in two sessions (commits ``1fea321`` and ``1006bdc``)
============================================================================================

The repair
----------

``make post_route`` with the flow of commit ``1fea321`` ran its repair
session under glibc's malloc on run 15's routed database, with three slew
rounds, and it ran through (about 25 minutes with the extraction):

::

   slack post_route_vt_swap func ss setup -10.9 tns -60.4 hold -17.5
   slew repair on extracted parasitics: 630 data pins over before, 219 after, 414 drivers resized, 35 buffers placed
   slack post_route_slew func ss setup -0.7 tns -0.7 hold -17.5
   [INFO RSZ-0038] Inserted 257 buffers in 383 nets.
   slack post_route_design func ss setup 4.8 tns 0.0 hold -17.5
   [INFO RSZ-0032] Inserted 145 hold buffers.
   slack post_route_timing func ss setup 30.1 tns 0.0 hold 15.4
   slack post_route_timing func ff setup 364.3 tns 0.0 hold 10.0
   cells changed by the repair: 4098, of them swapped in place: 1520, new, moved or relaid: 1224, nets unwired: 1217

The slew rounds took the estimate-based ``repair_design`` from 467 slew
violations (section 10) to 395, and the stage from 392 to 257 buffers.

The router in its own session stopped on DRT-1231 on the first two pins of
attempt 8, in the same order; the run was stopped after that, and commit
``1006bdc`` lists the four pins of attempt 8 in the settings
(``post_route_unwire_pins``), whose nets now lose their wires before the
router starts.

The router on the saved repair (probe)
--------------------------------------

Since the repair session had saved its database (``post_route_repaired``),
the router's session of commit ``1006bdc`` was run on it as a probe,
under the stage name ``probe_pr`` so that no stage database was written.
It unwired the four nets, 1,221 in all, and routed them at 12 threads
under jemalloc with no stop:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Router
     - Figures
   * - violations by iteration
     - 30,857, 3,593, 2,499, 285, 55, 22, 14, 13, 13, 0 (iterations 0 to 9)
   * - time
     - 45.5 minutes with pin access (iteration 0: 16.5 minutes)
   * - memory
     - peak 44.0 GB by the router's count, 42.6 GB resident by a sample
       every 20 seconds, no swap (the single session of attempt 8: 47.8
       and 46.4 GB, up to 3.6 GB in swap)

Extracted after the rerouting, on the stage's own timer (func, SS and FF,
end-of-life grade):

::

   slack probe_pr func ss setup 5.0 tns 0.0 hold -12.3
   slack probe_pr func ff setup 375.8 tns 0.0 hold -30.6
   electrical probe_pr ss slew_data 170 slew_clock 0 capacitance 0 fanout 0

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - At SS unless named
     - Run 15, routed, before repair
     - Run 15, probe after repair and rerouting
     - Run 14, after its post-route stage
   * - Setup WNS / TNS
     - -97.5 ps / -24.8 ns
     - +5.0 ps / 0
     - -46.4 ps / -3.0 ns
   * - Hold at SS / FF
     - -17.5 / -37.9 ps
     - -12.3 / -30.6 ps
     - +11.8 / +3.7 ps
   * - Data pins over 150 ps
     - 647
     - 170, worst 237.5 ps
     - 128, worst 382.1 ps

Setup is met at SS on the extracted wires for the first time after
routing, with no margin to spare: the 30 ps margin of the estimate came
down to 5.0 ps. Hold misses at five endpoints, four of them in the
``column_grade`` registers of weight quantiser column 2 (-30.6 ps at FF on
``column_grade[36]``'s scan input) and one at 0.0 ps, which is the ECO
stage's work. More data pins exceed 150 ps than after run 14's stage, but
the worst is 237.5 ps against 382.1 ps.

The tool's lines of the repair, the probe and attempt 8's stops are in
runs/excerpts/post_route_run15.txt. These figures are a probe's, on the
stage's own saved repair, not a stage run: the stage's database of this flow has not been written, and the ECO
stage, finish and sign-off have not run on it.

13. Shift timed beside func in the routed repair (commit ``bcc0c11``)
=====================================================================

Cause
-----

Every routed repair read ``sch_plane_func.sdc`` alone, so the hold of the
``shift`` mode was repaired once, on placement parasitics before global
routing (+5.6 ps at FF in run 15), and the only shift timing on routed
wires, run 9's sign-off, missed by -67.0, -38.0 and -33.0 ps at SS, TT and
FF. Each routed repair since changed cells and wires on scan paths without
timing shift.

Fix
---

The repair session and the reports after rerouting now hold four scenes,
``func`` and ``shift`` at SS and FF, in one OpenSTA session with one copy
of the extracted parasitics (``modes.tcl``), so one ``repair_timing
-setup -hold`` sees both modes. Two probes decided the order of the
session.

- On a block of three cells, scenes defined before the SDCs took the
  constraints of the wrong mode: the func scenes came out unconstrained
  (worst slack 1e+42) and, with the shift scenes defined first, the func
  scenes showed shift's figures. With the SDCs read first and the scenes
  defined after, each scene matched a single-mode session, and
  ``repair_timing -hold`` repaired a shift-only hold miss (-121.3 ps at FF
  to +6.9 ps).
- With the SDCs read first, the sign-off helper's ``at_mean_arrival``
  finds no clock arrival, because the mode has no scene yet, and the port
  budgets lose their reference register. On run 16's floorplan database,
  func hold came out at -5,888.9 ps at SS against -2,442.9 ps in a
  single-mode session.

Each mode's SDC is therefore read alone on the stage and its parasitics
and written back by ``write_sdc`` with the reference registers fixed
(``resolve_sdc.tcl``, two sessions side by side), and the four-scene
session reads those. On run 16's floorplan database with placement
estimates, the four scenes gave exactly the figures of single-mode
sessions:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Floorplan database, placement estimate
     - Single mode
     - Four scenes, SDCs as written
     - Four scenes, resolved SDCs
   * - func SS setup / hold
     - -3,527.2 / -2,442.9 ps
     - -5,720.3 / -5,888.9 ps
     - -3,527.2 / -2,442.9 ps
   * - func FF setup / hold
     - -907.5 / -1,083.2 ps
     - -2,392.5 / -3,156.4 ps
     - -907.5 / -1,083.2 ps
   * - shift SS setup / hold
     - +3,268.7 / -2,711.4 ps
     - +1,547.5 / -6,318.9 ps
     - +3,268.7 / -2,711.4 ps
   * - shift FF setup / hold
     - +4,276.9 / -1,147.9 ps
     - +4,276.9 / -3,156.4 ps
     - +4,276.9 / -1,147.9 ps

The figures are of an unplaced database and show only that the modes
read alike. A second probe ran the four scenes on run 16's tree
(``clock_tree.odb``, placement estimates, resolved SDCs), then the
routed repair's ``repair_timing -setup -hold`` with the stages' margins
(4 threads). Before the repair, func matched a single-mode func session on
the same database and shift matched the shift repair stage's own first
report, to the tenth of a picosecond:

::

   slack probe_before func ss setup -4.9 tns -10.1 hold 1.4
   slack probe_before func ff setup 372.1 tns 0.0 hold -9.3
   slack probe_before shift ss setup 4045.4 tns 0.0 hold -85.0
   slack probe_before shift ff setup 4464.2 tns 0.0 hold -66.8
   [INFO RSZ-0046] Found 1310 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1635 hold buffers.
   slack probe_after func ss setup 0.9 tns 0.0 hold 10.2
   slack probe_after func ff setup 372.1 tns 0.0 hold 10.0
   slack probe_after shift ss setup 4045.4 tns 0.0 hold 10.2
   slack probe_after shift ff setup 4464.2 tns 0.0 hold 10.0

One repair brought both modes to the 10 ps hold margin at both corners in
308 s, with a peak of 5.2 GB. The shift repair stage, single-mode on the
same database, inserted 204 scan hold cells and 1,484 hold buffers. This
probe's database was not kept. Not yet run: the repair on a routed
database with extracted parasitics, and the reports after rerouting.
