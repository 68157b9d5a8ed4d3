.. ---------------------------------------------------------------------------
.. specification.rst  Design specification of sch_plane
.. ---------------------------------------------------------------------------

================================
sch_plane design specification
================================

1. Design
=========

sch_plane is one of four identical planes of a 16-port cell switch. Each
100G port is sprayed over the four planes, so a plane sees 32-bit beats per
port at 800 MHz. A cell of 64 bytes is 16 beats, and one cell time is 16
cycles of ``core_clk`` (20 ns).

Each input stores its cells in one single-port SRAM as 16 virtual output
queues (VOQs) of four cells. An auction matcher pairs inputs with outputs
once per cell time, weighting each VOQ by its backlog graded against the
mean of its output, and a 16x16 crossbar of 32 bits moves every matched
cell to a registered egress port. Ports, registers and the behaviour seen
at them are given in the *sch_plane interface specification*. This document
gives the structure, the schedule, the floorplan, the clocking and the
budgets behind them.

The block is implemented flat as the single level ``sch_plane`` in ASAP7.
RTL is SystemVerilog. Synthesis runs in OpenROAD-flow-scripts, and every
later stage is a project Tcl script driving OpenROAD.

The RTL is frozen as of commit ``a7e79bc``, with 16 bid engines. A later
change to it needs a reason from a report, a review or a failing test, and
the outline of section 7.1 is derived again after it.

2. Units
========

The block is built from the units below. The plan estimated about 50,000
cells. The first synthesis gave 156,051, so the planned size was corrected
to 150,000 cells, and the ceiling of the sign-off limits is twice that,
300,000. The synthesised counts below come from a hierarchical synthesis of
the frozen RTL with every module kept (``make synth_units``, 176,437 cells
in all). Keeping the modules apart prevents optimisation across their
borders, so the flat netlist that is built is 12% smaller.

.. list-table::
   :header-rows: 1
   :widths: 20 9 43 14 14

   * - Module
     - Instances
     - Function
     - Planned cells
     - Synthesised cells
   * - ``ing_writer``
     - 16
     - Port register, header decode, credit check, packing of beats into
       128-bit words, SRAM writes in even phases, framing checks
     - 6,000
     - 13,452
   * - ``voq_bank``
     - 16
     - Count, occupancy, head and read slot, upstream depth and waiting time
       of one input's 16 VOQs; credit return; snapshot
     - 10,000
     - 53,028
   * - ``cell_reader``
     - 16
     - SRAM reads in odd phases, two-word buffer, beat lane to the crossbar
     - 4,500
     - 13,191
   * - ``weight_quant``
     - 1
     - Grades one column of 16 backlogs per cycle into the grade table
     - 2,500
     - 5,731
   * - ``auction_matcher``
     - 1
     - Bid engines, 16 output price units, warm start and renormalisation
     - 17,000 at 8 engines, 30,000 at 16
     - 58,188 at 16 engines
   * - ``match_dispatch``
     - 1
     - Accepts or cancels each match, dequeues and starts transfers
     - 200
     - 1,716
   * - ``xbar``, ``egress_port``
     - 1, 16
     - Output selection, 8-beat egress FIFO, registered egress, stall return
     - 11,000
     - 25,019
   * - ``ahb_regs``, ``stat_counters``, crossings
     - 1
     - Configuration, 48 cell counters, ``hclk`` to ``core_clk`` handshakes
     - 3,000
     - 5,606

The phase counters, the top level's own logic and the 16 SRAMs add 506
cells. SRAMs, clock gates, synchronisers, the reset synchronisers and the test
clock multiplexer are used only through the wrappers ``sram_256x128``,
``clk_gate``, ``sync_2ff``, ``reset_sync`` and ``clk_mux``.

3. Cell-time schedule
=====================

3.1 Phases
----------

A free-running phase counter (0 to 15) defines the cell time. It is
replicated in each region of the die and all copies are reset together. The
events of one cell time are listed below. "End of phase p" is the
``core_clk`` edge that closes that cycle.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - When
     - Event
   * - Even phases
     - SRAM write slots of ``ing_writer``
   * - Odd phases
     - SRAM read slots of ``cell_reader``
   * - Every cycle
     - ``voq_bank`` presents the backlogs of column (phase) and
       ``weight_quant`` grades the column of the previous cycle
   * - End of phase 14
     - Every ``voq_bank`` captures its snapshot: count at least 1, count at
       least 2, starved
   * - End of phase 15
     - The matcher writes the final match M(T) and its stored owners and
       prices, and loads the snapshot for the next cell time
   * - Phase 0 of T+1
     - ``match_dispatch`` accepts or cancels each pair of M(T); the
       dispatch is registered at the end of phase 0
   * - End of phase 1 of T+1
     - ``voq_bank`` applies the dequeue (count and head)

3.2 Snapshot and dequeue
------------------------

The counts of a snapshot are sampled before the dequeue of the match that
is being computed at the same time, M(T-1). At load, the matcher therefore
takes for each input's seeded pair (its pair in M(T-1)) the weight that
holds if one cell leaves (count at least 2), and for every other pair the
weight of its count (count at least 1). All other matches were dequeued
before the snapshot. A VOQ can never be matched with no cell behind the
match, and ``voq_bank`` ignores a dequeue of an empty VOQ, with an
assertion.

3.3 Transfers, busy inputs and outputs
--------------------------------------

A matched cell is dequeued at dispatch. Its reader takes words in odd
phases into a two-word buffer and sends them on its lane one beat per cycle.
The reader takes a transfer dispatched at phase 0 at the end of phase 1 and
issues its first read in phase 2, and the SRAM reads the word in phase 3.
The beats therefore leave in phases 6 to 21, and the last six fall into the
next cell time. The reader may read the first word of the next transfer
while the last word of the current one is leaving, so transfers of one input
follow each other without a gap.

Every reader and every crossbar output therefore holds up to two transfers:
the one under way and the next. A port with two transfers is busy. The
snapshot carries the busy bits, the matcher weights every pair of a busy
input or output 0, so it drops a seed that needs a busy port and leaves busy
ports unmatched, and ``match_dispatch`` cancels any
pair whose input or output is still busy at phase 0. A cancelled cell stays
queued. Without backpressure no port is ever busy at phase 0.

An output switches to its next input only when the last beat of the cell it
is carrying has passed its crossbar register. The select is never changed
at a cell-time boundary, so a stalled cell cannot be cut or mixed with the
next one.

3.4 Egress backpressure
-----------------------

Each output has an 8-beat FIFO ahead of its registered egress port. When
the FIFO fill reaches the stall threshold, the output's open bit falls. The
open bits are registered and broadcast to all readers, and a reader advances
its lane only while its output is open and connected to it. Between the
fall of ``egr_ready`` and the last beat that can still arrive lie the
registered open bit, the lane register and the crossbar register, so three
entries of the FIFO are kept in reserve and the threshold is five beats.
The credit of a cell's slot is returned only after its fourth word has been
read from the SRAM, so a stalled cell keeps its slot.

3.5 Latency
-----------

The requirement is at most 48 cycles from the edge that takes a cell's last
ingress beat to the edge that presents its first egress beat, without
contention. The worst case is a last beat taken at the end of phase 11. Its
word is complete in an even phase and waits for the next write slot, and
the count rises just after the snapshot of phase 14. The steps of this case
are given below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - Word complete in phase 12, held for the odd phase
     - 1
   * - Word loaded into the write register at the end of phase 13
     - 1
   * - SRAM write in phase 14, commit registered
     - 1
   * - VOQ count updated at the end of phase 15
     - 1
   * - Wait for the next snapshot at the end of phase 14
     - 15
   * - Snapshot loaded by the matcher
     - 1
   * - Auction rounds
     - 16
   * - Dispatch registered at the end of phase 0
     - 1
   * - Dequeue and reader transfer register at the end of phase 1
     - 1
   * - First read issued at the end of phase 2
     - 1
   * - SRAM read in phase 3
     - 1
   * - Word captured in the reader buffer
     - 1
   * - Lane register
     - 1
   * - Crossbar register
     - 1
   * - Egress register, FIFO empty
     - 1
   * - Total
     - 44

Four cycles remain. Over the 16 phases of the last beat the figure ranges
from 29 to 44 cycles. The backlog grades are not on this path, because a new
cell bids with weight 1 plus the last grade of its VOQ as soon as its count
is in a snapshot. The measured figure is the bench's ``latency_max_cycles``.

3.6 Credit return
-----------------

Each ``voq_bank`` returns at most one credit per cycle from its
``crd_valid`` register. A slot credit is returned in the cycle after
``cell_reader`` frees the slot. Slot frees of one input come at most once
in 8 cycles, because reads are issued only in even phases and a slot has
four words.

A framing drop raises a three-bit count of owed credits of its VOQ at the
end of the cycle in which ``ing_writer`` detects it, because the drop
signal comes straight from the beat register. A VOQ owes at most four
credits, since the upstream holds no more, and an assertion checks it. In
each cycle without a slot free one owed credit is returned, from the first
owing VOQ in order from a rotating start. The start moves to the VOQ after
each one returned. The resulting bound on the wait is given in the
interface specification, section 4.3.

The other counts that two events of one input can change in one cycle add
them in a single update, so none is lost: a VOQ's occupied slots (a
reservation, a slot free and a framing release), its cell count (a commit
and a dequeue) and the pending counts of the statistics counters (an event
in the cycle of the sweep's visit).

4. Memories
===========

Every input owns one ``fakeram_256x128`` of 256 words of 128 bits (16.72 x
84 um, pins on the left edge in M4, obstructions M1 to M4). The word address
is {VOQ[3:0], slot[1:0], word[1:0]}, so a cell is four consecutive words
and a VOQ holds four cells in a fixed ring. The SRAM is written in even
phases and read in odd phases, so the single port is never contended.

The kit gives the SRAM a typical Liberty view only, with 218 ps clock to
output and 50 ps setup and hold. Timing derates it by 10% early and late
at every corner, and late by 16% at SS, where the 6% end-of-life share is
added. Figures that rest on this view are estimates. The kit's
behavioural model ORs written data into the array, so the project supplies
its own model under the same module name.

5. Auction matcher
==================

5.1 Weights and grades
----------------------

Weights are 3 bits. Weight 0 marks a VOQ with no cell. A nonempty VOQ
weighs 1 plus its grade, which is the number of the thresholds 1/4, 1/2, 3/4
and 1 times the mean backlog of its output that its own backlog reaches, as
in the graded-length matching of "Novel scheduling algorithm in high-speed
crossbar and its performance analysis" (sections 2.2 and 3). Unlike the
paper, a threshold counts as reached at equality. The backlog is the
upstream depth from the VOQ's latest header plus its local count.

A VOQ that has waited ``AGE_LIMIT`` cell times or more while nonempty and
without a dequeue weighs 6, above every grade. The upstream depth of a VOQ
only changes when a cell arrives, which needs a credit, which needs service.
Without this rule a VOQ whose last header reported a small depth could lose
every auction while its upstream queue grows.

5.2 Round
---------

One round is a dependent loop of four register stages. The table gives the
work of each stage.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - S1
     - Value = weight - price for the 16 outputs, first levels of the
       best-two search
   * - S2
     - Last levels of the best-two search; bid = 16 w(best) - max(v2, 0) + 1
       in 1/16 units, which equals price(best) + v1 - v2 + epsilon
   * - S3
     - Each output takes its highest bid, equal bids by rotating priority
   * - S4
     - Price and owner update, outbid owners freed, prices broadcast

With 16 bid engines a round takes four cycles and four rounds fit a cell
time. With 8 engines each engine serves two bidders in turn, a round takes
eight cycles and two rounds fit.

5.3 Word sizes
--------------

Prices are unsigned with 4 fraction bits, and epsilon is 1/16. A bid is at
most w + 1/16 with w at most 6, because v2 is floored at 0 (staying
unassigned is worth 0). Prices therefore stay below 7 and need 7 bits.
Values range from -7 to 6 and need 8 bits with sign.

5.4 Warm start and renormalisation
----------------------------------

Each cell time starts from the previous owners and prices. No cycle is
spare for a separate renormalisation step, so it is folded into the rounds:

#. At the end of the previous cell time, in the last S4, every owned price
   falls by ``DECAY_STEP``/16, floored at 0, and every unowned price is
   set to 0.
#. In round 1, S1 drops each seed whose input or output is busy or whose VOQ
   holds no second cell. Its output is unowned with price 0.
#. In round 1, S1 and S2 also run for the seeded owners. An owner whose value
   for its output is more than epsilon below its best value is freed and
   bids in the same round.
#. In every S4, an output left without an owner is priced 0. Only round 1
   can release an output, so the rule frees it for round 2 instead of
   leaving it idle, at a carried price that draws no bid, for the rest of
   the cell time.

The decay lets a challenger of equal weight take an output after a bounded
number of cell times. The model sets ``DECAY_STEP`` and ``AGE_LIMIT``, and
the register defaults carry its choice: a step of 8/16 and a limit of 24
cell times. Any step of 2/16 or more lets an equal challenger take an output
in the next cell time, because a winning price is at most its weight plus
1/16.

6. Clocks, resets, crossings and test
=====================================

6.1 Clocks
----------

The block has two functional clocks, listed below.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 1.25 ns
     - Datapath, matcher, counters, core side of the crossings
   * - ``hclk``
     - 4.0 ns
     - AHB slave, asynchronous to ``core_clk``

Clock gating is explicit in the RTL through ``clk_gate`` (ICGx1). Each
wide register group (words, FIFO entries, VOQ rows, grade columns, matcher
state) has its own gate. A gate's enable includes its domain's reset, so
every gated register takes its synchronous reset, and its test enable is
``scan_en``.

Each clock has one tree from its port, built after placement, in which
the clock gates hang as sinks beside the registers. Below a gate the gated
registers get a subtree of their own, so they arrive later than the free
registers on the same leaf level. The free registers are therefore moved
behind a chain of four BUFx4 at their leaf, which brings both classes to
about 430 ps at SS (run 10). The four buffers of a chain abut in one row,
so the nets between them need no wire beyond pin access. The SRAMs' clock pins are taken off before the
tree is built and hung on a buffer of their own beside the nearest leaf
buffer of the register tree. Where the sinks of a leaf net spread over
more than 45 um, its buffer is cloned, each copy driving one stretch of the
sinks from its centre, so that no leaf wire breaks the 80 ps transition
limit and every sink keeps its number of buffers. The nets above the leaf
buffers are guided on M6 and M7 in global routing.

6.2 Resets
----------

Each domain has a ``reset_sync`` (asynchronous assertion, synchronous
release) and every functional register uses a synchronous reset, because no
ASAP7 scan flip-flop has an asynchronous reset. The behaviour at the ports
during and after each reset is given in the interface specification.

6.3 Crossings
-------------

Every crossing between ``hclk`` and ``core_clk`` is a four-phase request and
acknowledge through ``sync_2ff``, with the data held stable in a hold
register that its domain's reset does not clear. The table lists them.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Crossing
     - Direction
     - Scheme
   * - Configuration request and acknowledge
     - both
     - ``sync_2ff``
   * - Configuration word
     - hclk to core_clk
     - Held data, loaded on the synchronised request edge
   * - Counter request and acknowledge
     - both
     - ``sync_2ff``
   * - Counter index and counter value
     - both
     - Held data, loaded on the synchronised request or acknowledge
   * - Core-in-reset status
     - core_clk to hclk
     - ``sync_2ff``

6.4 Test
--------

In ``shift`` mode ``test_mode`` and ``scan_en`` are 1, and ``clk_mux``
clocks the ``hclk`` domain from ``core_clk``, so every flip-flop shifts on
one clock at 100 MHz. The ``reset_sync`` outputs follow their reset inputs
and their own flip-flops stay out of the chains.

Scan uses 16 chains, balanced to within one flip-flop and stitched by
location after global placement. The ``hclk`` flip-flops form one
contiguous segment inside one chain, between two runs of ``core_clk``
flip-flops, so every chain starts and ends on ``core_clk`` and no
``scan_in`` port drives an ``hclk`` flip-flop. A lockup latch (DLLx1) sits
at each of the two changes between the ``core_clk`` tree and the
``clk_mux`` branch, because that branch arrives about 75 ps late at FF.
Each latch is clocked by the flip-flop before it and is transparent while
that clock is low, so it passes new data at the falling edge and holds the
shifted bit for half a cycle after the rising edge.

``scan_en`` reaches the SE pins of the scan flip-flops and clock gates
through a buffer tree built with the chains. Each leaf buffer (BUFx8)
drives a cluster of up to 24 SE pins within 20 um, each branch buffer
(BUFx12f) a cluster of up to 16 leaves within 60 um, and the port buffer
drives the branches.

After the clock tree, the ``core_clk`` flip-flops of each chain are
reordered along the tree, so that neighbours in a chain share a leaf of
the clock and keep their shift hold without delay cells. The runs before
and after the ``hclk`` segment are reordered separately, and the
flip-flop that clocks the first latch keeps its place. No chain ends on
the first stage of a synchroniser. Hold is repaired and signed off in
both modes.

7. Floorplan
============

7.1 Outline
-----------

The die is a rectangle of 1.6 to 1. The northeast corner holds a square
keep-out of one fifth of the die height for the chip's aging and process
monitor. It holds no cell, no shape on M1 to M7 and no pin. The core sits
2.16 um inside the die, a multiple of both the row height and the M4 track
pitch.

The outline was set at RTL freeze so that standard cells and macros fill 52%
of the core area less the keep-out. The area is taken from the netlist after
the scan flip-flop swap, with tap cells, before placement adds its buffers.
The die height H then solves (1.6 H - 4.32) (H - 4.32) - (H / 5 - 2.16)^2 =
area / 0.52 and is rounded up to a step of 2.5 um, so that the width steps
by 4 um and utilization stays at or under the target
(``flow/scripts/derive_outline.tcl``, ``make check_outline``). The first
floorplan of 320 x 200 um was sized for a netlist of about 50,000 cells and
was outgrown by the full netlist.

The derivation is summarised below for the frozen RTL with 16 bid engines.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Standard cells with taps, scan netlist
     - 25,196 um2
   * - Sixteen SRAMs of 16.72 x 84 um
     - 22,472 um2
   * - Free core area needed at 52%
     - 91,669 um2
   * - Exact outline
     - 393.2 x 245.7 um
   * - Outline, height rounded up to 2.5 um
     - 396.0 x 247.5 um (98,010 um2)
   * - Keep-out
     - 49.5 x 49.5 um
   * - Utilization at that outline
     - 51.3%

7.2 SRAM field
--------------

The SRAMs form two rows: inputs 0 to 7 flush with the south core edge and
inputs 8 to 15 flush with the north core edge, 84 um high each. Each row
has four back-to-back pairs from west to east. In a pair the west SRAM is
mirrored (pins east) and the east SRAM is not (pins west), and they face a
15 um channel that holds both inputs' ``ing_writer``, ``voq_bank``,
``cell_reader`` and SRAM hold buffers. Pairs are 2 um apart back to back,
and that gap is blocked for placement. A row is therefore 4 x (2 x 16.72 +
15) + 3 x 2 = 199.8 um long and starts after a 15 um strip along the west
edge that holds the ingress and credit port registers.

Every macro origin is snapped so that its M4 pins lie on the M4 track grid
and its edges on the placement grid.

7.3 Regions
-----------

The band between the SRAM rows carries the ingress and lane buses east and
holds the root of the clock tree. The region east of the SRAM field, about
100 um wide, holds ``weight_quant`` on its west side, ``auction_matcher`` in
its centre, the crossbar and egress registers along the east edge, and the
AHB slave and counters in its south corner.

7.4 Pins
--------

Pins are placed by side, as listed below. Signal pins use M4 on the west
and east edges and M5 on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Pins
     - Edge
     - Order
   * - ``ing_*``, ``crd_*``
     - West
     - Ports 0 to 15 from south to north
   * - ``egr_*``
     - East
     - Below the keep-out, ports 0 to 15 from south to north
   * - AHB, test, scan, resets
     - South
     - East of the south SRAM row
   * - ``core_clk``
     - South
     - On M7 near the middle of the edge

7.5 Layers and power
--------------------

Signals route on M1 to M7. Power uses M1 and M2 followpins, horizontal M8 and
vertical M9 straps, joined by via stacks from M2 to M9. An M8 strap is
narrower than a row and centred on a rail of its own net, so that the
stacks of the other net's rails pass beside it. The SRAMs' M4
stripes join the straps by via stacks, and every SRAM is crossed by at
least two straps of each net. Static IR drop must stay within 3% of the
supply on each rail at the workload's power with 3 mW per SRAM. The block
is flat, so its own drop takes the whole budget; the chip's grid above the
block's pins is outside it.

8. Timing
=========

8.1 Corners and grade
---------------------

Setup is signed off at SS (0.63 V, 100 C) and hold at FF and SS. The SDC of
every mode applies the end-of-life grade below, selected by the corner's
role. It is applied over the kit's views and only tightens them.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Data cells, late and early
     - Clock cells, late and early
     - Nets, late and early
   * - SS
     - 1.11, 0.95
     - 1.14, 0.92
     - 1.05, 0.95
   * - FF, TT
     - 1.05, 0.95
     - 1.08, 0.92
     - 1.05, 0.95

The SS data-cell factor is the 5% OCV plus the 6% end-of-life derate. The
clock-cell factors add 3% for uneven aging of gated and free-running
branches. The SRAM's cell delays take 0.90 early at every corner, 1.10
late at FF and TT, and 1.16 late at SS.

8.2 Margins
-----------

Uncertainty is 30 ps for setup and 8 ps for hold on every clock. The maximum
transition is 150 ps on data nets and 80 ps on clock nets at every corner.
Every clock net above the leaf buffers routes on M6 and M7 apart from pin
access.

At SS a register-to-register path of ``core_clk`` therefore has 1,250 - 30 =
1,220 ps. The 1.11 data-cell derate takes about a tenth of that, so one
stage, including clock to output and setup, must fit in about 1,100 ps of
library delay.

8.3 Port budgets
----------------

Port budgets count from the mean clock arrival at the port registers and
are listed below. Every port has a register next to its pin.

.. list-table::
   :header-rows: 1
   :widths: 30 15 25 30

   * - Ports
     - Mode
     - Input delay (max)
     - Output delay (max)
   * - ``ing_*``
     - func
     - 500 ps
     - 500 ps
   * - ``crd_*``
     - func
     -
     - 560 ps
   * - ``egr_*``
     - func
     - 500 ps
     - 500 ps
   * - AHB on ``hclk``
     - func
     - 2.0 ns
     - 2.0 ns
   * - ``scan_in``, ``scan_out``
     - func
     - 500 ps
     - 500 ps
   * - ``scan_in``, ``scan_out``
     - shift
     - 3.0 ns
     - 3.0 ns

Minimum delays are 0. In ``shift`` the functional ports keep their
budgets, and ``scan_en`` and ``test_mode`` are held at 1. The crossings between ``hclk`` and ``core_clk`` and
the asynchronous resets are bounded by a maximum delay of one ``core_clk``
period, with the hold check removed.

8.4 Cell flavours
-----------------

LVT is the base flavour and gives the flip-flops and clock buffers. SLVT is
used only where a path needs it and stays at or below 35% of the cells.

9. Verification
===============

A Python reference model, cell-time accurate at the egress ports, is written
from this specification. It measures throughput for both engine counts and
writes vectors with their expected egress order into tests/cases/. The
self-checking testbench is written from the interface specification. Its
runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Run
     - Traffic and checks
     - Figure
   * - ``+test=workload``
     - Bernoulli, uniform destinations, 90% load, ``egr_ready`` high
     - ``uniform_delivered_pct``
   * - ``+test=burst``
     - On-off, mean burst 32 cells, 80% load
     - ``burst_delivered_pct``
   * - ``+test=latency``
     - Single cells, last beat at each of the 16 phases
     - ``latency_max_cycles``
   * - ``+test=model``
     - The model's vectors, each output compared cell by cell
     -
   * - ``+test=backpressure``
     - Random ``egr_ready``, and ``egr_ready`` low in mid-cell on several
       outputs for hundreds of cycles
     -
   * - ``+test=hotspot``
     - All inputs to one output, bound on each input's service interval
     -
   * - ``+test=core_reset``
     - ``core_rst_n`` in mid-traffic, access in the first cycle after
       release
     -
   * - ``+test=ahb_reset``
     - ``hresetn`` in mid-traffic at several offsets of a handshake, access
       in the first cycle after release
     -
   * - ``+test=ahb``
     - Register map, wait states, error responses, counters
     -
   * - ``+test=violations``
     - Credit violations, including a cell sent while the head cell is
       stalled in transfer, and short and long cells
     -

The scoreboard checks every cell for loss, duplication, order within its
VOQ and payload, and checks that every VOQ's credits return to four when
traffic stops. Delivered throughput is the egress cell count over the
offered cell count in a window after warm-up. The targets are at least 95%
for uniform traffic, at least 90% for bursts and at most 48 cycles of
latency.
