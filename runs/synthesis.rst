.. ---------------------------------------------------------------------------
.. synthesis.rst  First synthesis and the bid-engine count
.. ---------------------------------------------------------------------------

=====================================
sch_plane first synthesis, run record
=====================================

1. Cell counts
==============

The block was synthesised at both legal bid-engine counts with the flow's
settings (OpenROAD-flow-scripts, ASAP7, LVT RVT SLVT, SS corner, 1,250 ps,
``make synth``). The first pair of runs used the RTL as it stood when every
unit first existed. The second pair used the RTL after the matcher's
pairwise arbiter and the released-output rule. The counts from the flow's
``synth_stat.txt`` are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - RTL
     - ``BID_ENGINES``
     - Cells
     - Buffers and ties
     - Area (um2, SRAMs included)
   * - First units
     - 8
     - 153,485
     - 9,997
     - 43,010
   * - First units
     - 16
     - 168,602
     - 10,921
     - 44,752
   * - Pairwise arbiter
     - 8
     - 141,261
     - 9,687
     - 41,915
   * - Pairwise arbiter
     - 16
     - 156,051
     - 10,576
     - 43,575

Both counts are about three times the plan's first estimate of 50,000, so
the planned size was corrected to 150,000 cells after this synthesis, with a
ceiling of 300,000. Flip-flops are 31,561 of the cells at 16 engines, and
most of the 16,705 inverters sit behind them, because the only ASAP7
flip-flop with a scan twin (DFFHQNx1) has an inverted output. The VOQ state
(about 8,500 flip-flops), the readers' word buffers (about 4,100), the
egress FIFOs (about 5,800) and the ingress packing registers are fixed by
the architecture, so no reasonable change of the matcher brings the block
near 50,000.

The cells of each unit are counted from a hierarchical synthesis of the
frozen RTL (a7e79bc) with the same settings and every module kept
(``make synth_units``, flow/scripts/unit_cells.tcl). It gives 176,437
cells, 13% more than the flat netlist, because no logic is shared or
simplified across module borders. The counts are listed below. The matcher
and the VOQ banks hold 63% of the cells, and 27% of the banks' cells are
flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16

   * - Unit (instances)
     - Cells
     - Flip-flops
     - Share
   * - ``auction_matcher`` (1, 16 engines)
     - 58,188
     - 2,756
     - 33.0%
   * - ``voq_bank`` (16)
     - 53,028
     - 8,560
     - 30.1%
   * - ``xbar`` with ``egress_port`` (1, 16)
     - 25,019
     - 5,808
     - 14.2%
   * - ``ing_writer`` (16)
     - 13,452
     - 5,440
     - 7.6%
   * - ``cell_reader`` (16)
     - 13,191
     - 5,360
     - 7.5%
   * - ``weight_quant`` (1)
     - 5,731
     - 1,279
     - 3.2%
   * - ``stat_counters`` (1)
     - 4,949
     - 1,984
     - 2.8%
   * - ``match_dispatch`` (1)
     - 1,716
     - 192
     - 1.0%
   * - ``ahb_regs``, ``cfg_receiver``, ``cnt_responder``, reset synchronisers, clock multiplexer
     - 657
     - 160
     - 0.4%
   * - Phase counters, top level and the 16 SRAMs
     - 506
     - 36
     - 0.3%
   * - Total
     - 176,437
     - 31,575
     - 100%

2. Bid engines
==============

The plan sets ``BID_ENGINES`` to the legal value whose count is nearest
50,000, which is 8, but only on the condition that two rounds meet both
throughput targets. The bench gave the figures below, from the same traffic and
window (the workload and burst runs of ``signoff run --only bench``, with
the top's default at 8 and then at 16).

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Figure
     - 8 engines
     - 16 engines
     - Target
   * - ``uniform_delivered_pct``
     - 93.25
     - 99.65
     - at least 95
   * - ``burst_delivered_pct``
     - 93.54
     - 96.67
     - at least 90

Two rounds miss the uniform target. The reference model agrees with the
bench over the same window (93.2%) and shows the cause: at 90% uniform load
two rounds serve about 86.5% of the line rate, so the upstream backlog grows
without bound, and the 96.1% that the model reaches after 4,000 cell times
is a long-run service rate over the offered load, not a stable operating
point. Four rounds keep the backlog bounded. ``BID_ENGINES`` is therefore
16, the planned value, at 14,790 cells more than 8 engines.

3. Not covered
==============

The counts rest on yosys's mapping before placement. Placement, scan, the
clock tree and hold repair add cells, which the placement records give.
The bench never overrides the parameter, so each engine count was run with
the top's default set to it.
