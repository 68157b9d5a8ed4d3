.. ---------------------------------------------------------------------------
.. integration.rst  Hard-block integration notes for sch_plane
.. ---------------------------------------------------------------------------

===============================
sch_plane integration notes
===============================

1. Design
=========

sch_plane is one plane of the 16-port cell switch, handed to the chip as a
hard block. It is implemented flat in ASAP7 as the single level
``sch_plane``, with 16 ``fakeram_256x128`` SRAMs, ``core_clk`` at 800 MHz
and an AHB-Lite slave on ``hclk`` at 250 MHz. Its ports and their behaviour
are given in the *sch_plane interface specification* and its structure in
the *sch_plane design specification*.

2. Views
========

The block is handed over with the views below. ``make finish`` writes the
database, DEF, netlist and parasitics, ``make gds`` streams the GDS from the
DEF, ``make views`` writes the abstract and a timing model for each corner,
and the chain list in shift order is written by the clock tree stage.

=========================================  ================================
View                                       Content
=========================================  ================================
build/sch_plane/final/6_final.odb          Database, with keep-out blockages
build/sch_plane/final/6_final.def          DEF, without keep-out blockages
build/sch_plane/final/6_final.gds          GDS streamed from the DEF
build/sch_plane/final/6_final.v            Netlist without taps and fillers
build/sch_plane/final/6_final.spef         Parasitics of the routed wires
build/sch_plane/final/sch_plane.lef        Abstract with occupied layers blocked
build/sch_plane/final/sch_plane_ss.lib     Timing model at SS, slow grade
build/sch_plane/final/sch_plane_ff.lib     Timing model at FF, fast grade
flow/sdc/sch_plane_func.sdc                Functional constraints
flow/sdc/sch_plane_shift.sdc               Scan shift constraints
build/sch_plane/scan_chains_tree.txt       Scan chain list in shift order
build/sch_plane/reports/clock_layers.rpt   Clock-net layers (``check_final``)
=========================================  ================================

Each timing model is written in a session with only its corner loaded, so
that the fast model does not take the slow clock-to-output, and with ideal
input drivers, so that the chip's own drivers are not counted twice. ASAP7
has one extraction rule set, so the one SPEF serves both corners. The SRAMs are
abstracts of the kit with no layout, and the GDS holds them as empty cells.

3. Outline and keep-out
=======================

The outline, fixed at RTL freeze and derived in the *sch_plane design
specification*, section 7.1, is listed below.

==============================  ==========================================
Item                            Value
==============================  ==========================================
Die                             392.0 x 245.0 um (1.6 to 1)
Core margin                     2.16 um south and west, at least that
                                east and north (whole sites and rows)
Keep-out                        49.0 x 49.0 um at the northeast die corner,
                                from (343.0, 196.0) um to the corner
Utilization target              52% of the core less the keep-out
==============================  ==========================================

The keep-out is reserved for the chip's aging and process monitor. It
holds no cell, row or pin of the block and no block shape on M1 to M7, but
the block's M8 and M9 straps cross it, so the monitor must stay on M1 to
M7. It can be reached across the north and east die edges. The database
carries the keep-out as a placement blockage and M1 to M7 obstructions,
but the DEF and the GDS do not, so the chip must take it from this note.
Elsewhere the block uses M1 to M7 for signals and M8 and M9 for its grid,
and the chip must route nothing over it apart from its supply connection.

4. Pins
=======

Pins are placed on the die boundary at the nearest track of their layer,
0.24 um deep. Each span ends 4 um inside its limits (the core edges, the
east end of the south SRAM row and the keep-out) and is shared evenly by its
pins in the order below, from south to north on the west and east edges and
from west to east on the south edge.

========  =====  ==========================================================
Edge      Layer  Pins in order
========  =====  ==========================================================
West      M4     Sixteen equal bands, port 0 at the south, each holding
                 ``ing_valid``, ``ing_last``, ``ing_data`` (32 bits, low
                 bit first), ``ing_ready``, ``crd_valid``, ``crd_voq``
                 (4 bits)
East      M4     Sixteen equal bands below the keep-out, port 0 at the
                 south, each holding ``egr_valid``, ``egr_last``,
                 ``egr_data`` (32 bits), ``egr_ready``
South     M5     East of the south SRAM row: ``core_rst_n``, ``test_mode``,
                 ``scan_en``, ``scan_in[0:15]``, ``scan_out[0:15]``,
                 ``hclk``, ``hresetn``, ``hsel``, ``haddr``, ``htrans``,
                 ``hwrite``, ``hsize``, ``hready``, ``hwdata``, ``hrdata``,
                 ``hreadyout``, ``hresp``, buses low bit first
South     M7     ``core_clk`` alone, at the middle of the edge, 196.0 um
                 from the west die edge
========  =====  ==========================================================

5. Power
========

The block has one supply, VDD, and one ground, VSS. The grid as built by
the flow is listed below, with pitches per net and offsets from the core
edge. The SRAMs' M4 supply stripes join the M9 straps by via stacks.

=======  ==========  ==========  ==========  ===========  ==========
Layer    Direction   Width (um)  Pitch (um)  Offset (um)  Role
=======  ==========  ==========  ==========  ===========  ==========
M1, M2   horizontal  0.018       row         followpins   Cell rails
M8       horizontal  0.34        5.4         2.7          Mesh
M9       vertical    0.8         7.2         1.8          Pins
=======  ==========  ==========  ==========  ===========  ==========

VDD and VSS straps alternate half a pitch apart on both layers. Each M8
strap is centred on a cell rail of its own net, the one nearest to its
pitch position, and is narrower than a row, so that the via stacks of the
other net's rails pass beside it; it stops at the halos of the SRAMs, and
joins each M9 strap of its net by an array of single cuts. The M9
straps are the block's supply pins, and the chip's grid must connect to
them over the core. The M8 straps carry no pin. The block was given the
whole static IR-drop budget of 3% per rail for its own grid, measured from
the M9 straps with 3 mW per SRAM, so the drop of the chip's grid down to
those straps is not covered by it.

6. Clocks
=========

``core_clk`` (1.25 ns) enters on M7 and ``hclk`` (4.0 ns) on M5 among the
south pins. ``hclk`` reaches the AHB flip-flops through ``clk_mux``, which
selects ``core_clk`` in its place while ``test_mode`` is 1.

The trees are built by OpenROAD from a BUFx24 root with BUFx8 and BUFx12f
buffers. The SRAM clock pins are taken off before the tree is built. Each
is then driven by a buffer beside it from the net that feeds the nearest
leaf buffer, so the SRAMs are clocked with the register leaves, about
100 ps ahead of the gated registers that write and read them: the SRAM
inputs need 50 ps of hold, and the read data leaves with 218 ps of clock
to output. Registers that no clock gate drives sit behind a chain of four
BUFx4 buffers, which brings them to the latency of the gated registers.
The router keeps every clock net above the leaf buffers on M6 and M7 apart
from pin access, without the tree builder's double-spacing rule, and the
clock-layer report of the routed run (``make check_final``) shows whether
that held.

The insertion delays and skews are reported by the finish stage of the
routed run in build/sch_plane/logs/finish.log. The chip must balance its
clocks against the mean arrivals given there, from which the port budgets
of section 9 count.

7. Resets
=========

``core_rst_n`` and ``hresetn`` are active low and asynchronous. Each is
asserted at once through its ``reset_sync`` and released on the second
edge of its own clock after the input rises. Every functional register
takes its reset on a clock edge, so the clock of a domain must run while
its reset is asserted. The behaviour at the ports is given in the
*sch_plane interface specification*, section 7, and its effect on the chip
is summarised below.

===================  =====================================================
Case                 Behaviour and chip requirement
===================  =====================================================
Power-up             Both resets are applied. After both are released,
                     ``ing_ready`` rises once the ``CONFIG`` reset value is
                     loaded, typically within 20 ``core_clk`` cycles. It
                     stays 0 while ``hresetn`` is held.
``core_rst_n``       ``ing_ready``, ``egr_valid`` and ``crd_valid`` are 0
alone                during reset, and every VOQ is empty after it. The
                     upstream must restart with four credits per VOQ at a
                     header beat, and the downstream must drop a cell cut
                     off without ``egr_last``. Both belong to the chip's
                     ``core_clk`` reset domain with the block.
``hresetn`` alone    The AHB registers return to their reset values, and
                     the datapath keeps its last configuration until
                     software writes ``CONFIG`` again. The slave leaves
                     reset two ``hclk`` cycles after ``hresetn`` rises.
===================  =====================================================

No order is required between the two resets. In functional mode each
reset input is timed to its synchroniser within one ``core_clk`` period.

8. Test
=======

In scan shift ``test_mode`` and ``scan_en`` are 1, ``core_clk`` runs at
100 MHz and clocks every flip-flop, and ``hclk`` must be held low. While
``test_mode`` is 1 the resets bypass their synchronisers, so they must stay
steady while shifting. In functional operation both test controls must be
held at 0, because the functional constraints time the block with them as
constants, and ``scan_out`` is then undefined.

The block has 16 chains from ``scan_in[c]`` to ``scan_out[c]``, with all
scan ports on the south edge. They are balanced to within one flip-flop and
stitched by location after global placement. Once the clock tree is built,
each chain keeps its flip-flops and its ``core_clk`` flip-flops are put in
the order in which a depth-first walk of the tree reaches their clock
nets, so that neighbours share a leaf net. The ``hclk`` flip-flops form
one segment inside one chain, between two runs of ``core_clk``
flip-flops, so every chain starts and ends on ``core_clk``. A DLLx1 lockup
latch (``scan_lockup_*``) stands at each end of the segment, clocked with
the flip-flop before it.

build/sch_plane/scan_chains_tree.txt gives every chain in shift order from its
``scan_in``, one line per element, as ``chain C flop NAME`` or
``chain C lockup NAME``. Every scan flip-flop of the kit has only an
inverted output, so the data is inverted at each flip-flop, and a chain of
an odd length delivers its pattern inverted at ``scan_out``. The lockup
latches do not invert. ``make scan_shift`` shifts a pattern through every
chain of the final netlist with this list.

9. Port budgets
===============

The chip must meet the budgets below, which are those of the SDC. Every
budget counts from the mean clock arrival at the block's own registers, not
from its clock pin. An input figure is the latest time at the pin that the
block accepts, and an output figure is the time left to the chip from the
pin to its capturing register.

===========================  ======  =========  ==========  ===========
Ports                        Mode    Clock      Input max   Output max
===========================  ======  =========  ==========  ===========
``ing_*``                    func    core_clk   500 ps      500 ps
``crd_*``                    func    core_clk               560 ps
``egr_*``                    func    core_clk   500 ps      500 ps
``scan_in``, ``scan_out``    func    core_clk   500 ps      500 ps
AHB request and response     func    hclk       2.0 ns      2.0 ns
``scan_in``, ``scan_out``    shift   core_clk   3.0 ns      3.0 ns
AHB request and response     shift   core_clk   2.0 ns      2.0 ns
===========================  ======  =========  ==========  ===========

In shift the ingress, credit and egress ports keep their functional
budgets. Every minimum delay is 0, so an input must not change before the
mean arrival of the edge that launches it, and the chip's capture of an
output may need no hold time beyond it. Every input is timed as driven by
a BUFx4_ASAP7_75t_L and every output with a load of 5 fF. ``egr_ready``
enables the egress output registers directly, without a port register.

The SDCs choose their grade from ``SIGNOFF_ROLE`` (``slow``, ``fast`` or
``typical``, as a Tcl global or an environment variable) and stop when it
is unset. They take the mean arrival from the sign-off command's
/opt/signoff/sdc.tcl, which a chip-level session must be able to source.

10. Timing grade
================

The block is implemented and checked at the end-of-life grade of the
*sch_plane design specification*, section 8: setup at SS (0.63 V, 100 C),
hold at FF and SS. The derates are listed below as late and early factors.

======  ==========  ===========  ==========  ===========
Corner  Data cells  Clock cells  Nets        SRAM cells
======  ==========  ===========  ==========  ===========
SS      1.11, 0.95  1.14, 0.92   1.05, 0.95  1.16, 0.90
FF, TT  1.05, 0.95  1.08, 0.92   1.05, 0.95  1.10, 0.90
======  ==========  ===========  ==========  ===========

Uncertainty is 30 ps for setup and 8 ps for hold on every clock. The
maximum transition is 150 ps on data nets and 80 ps on clock nets. SRAM
timing rests on the kit's typical view only, so its figures are estimates.

11. Status
==========

The block is not signed off. The checks on the routed database (setup and
hold at SS and FF on extracted parasitics, slews, clock layers, the power
grid and static IR drop, DRC and LVS) have not yet passed in a full
sign-off run. The state of each run is given in the run records of the
repository, and each open item will stand with its figure in
signoff/pending. Views of a routed run that is
not signed off can serve the chip's floorplan and connection work, but not
its tape-out.
