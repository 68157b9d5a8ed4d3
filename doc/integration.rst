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

The outline, pins and figures below are those of run 9, routed, filled
and streamed from the frozen RTL (*sch_plane clock tree and routing*,
section 15). Run 9 is not signed off, because its sign-off run ended with
``SIGNOFF FAIL`` (section 12). Every figure below names the run that made
it. "Run 9" is the finish stage or the sign-off run of run 9, and
"hand-off of run 9" is ``make handoff`` on run 9's final database with the
flow of commit ``80eda3a`` (*sch_plane clock tree and routing*, section
18). The current layout is run 18, from RTL that returns framing credits
from a count per VOQ (*sch_plane design specification*, section 3.6); its
outline is 396.0 x 247.5 um (section 7.1 there).

2. Views
========

``make handoff`` writes the views below into build/sch_plane/handoff from
the final database, without building it again when it exists. It reuses
the targets ``views``, ``gds`` and ``gate_netlist``, and none of the views
is kept in the repository. The folder also holds a ``MANIFEST`` with the
SHA-256 of every file, of the database it was built from, and the commit
of the flow.

=====================================  ======================================
File                                   Content
=====================================  ======================================
sch_plane.gds                          Layout, SRAMs as empty cells
sch_plane.lef                          Abstract, keep-out open below M8
sch_plane_ss.lib                       Timing model at SS, slow grade
sch_plane_ff.lib                       Timing model at FF, fast grade
sch_plane.v                            Netlist without taps, fill and decaps
sch_plane_physical.v                   Netlist with every cell and supply pin
sch_plane.spef                         Parasitics of the routed wires
sdc/sch_plane_MODE_CORNER.sdc          Constraints of a mode at a corner
timing/sch_plane_MODE_CORNER.rpt       Setup, hold and clocks of the same
reports/clock_layers.rpt               Clock nets above the leaves by layer
reports/transitions_ss.rpt, _ff.rpt    Worst data and clock transitions
reports/checks.txt                     Verdicts of the hand-off checks
scan_chains.txt                        Scan chains in shift order
MANIFEST                               Checksums, database and commit
=====================================  ======================================

Each timing model is written in a session with only its corner loaded, so
that the fast model does not take the slow clock-to-output, and with ideal
input drivers, so that the chip's own drivers are not counted twice. The
comment of each model states that its SRAM arcs rest on a typical view.

ASAP7 has one set of extraction rules, so the one SPEF serves SS, TT and
FF.

There is one SDC for each mode (``func``, ``shift``) at each corner (``ss``,
``tt``, ``ff``). Each is written by ``write_sdc`` after the project's SDC of
that mode has been read at that corner with the corner's grade. It holds
plain values only, among them the derates of the grade and the register
that stands for the mean clock arrival of each clock, which can differ
between corners. It needs nothing of the sign-off installation. Times
are in ps and capacitances in fF, so it must be read after the kit's
Liberty, and its ``set_units`` line warns otherwise.
``make handoff_sdc_check`` reads each file in a plain OpenSTA session on
sch_plane.v, with ``source`` refused, checks that the session holds every
command of the file and nothing more, and, with the SPEF, that it gives
the worst setup and hold slack of the timing report of the same mode and
corner.

3. Outline and keep-out
=======================

The outline of run 9, derived by the rule of the *sch_plane design
specification*, section 7.1, is listed below.

==============================  ==========================================
Item                            Value
==============================  ==========================================
Die                             392.0 x 245.0 um (1.6 to 1)
Core margin                     2.16 um south and west, at least that
                                east and north (whole sites and rows)
Keep-out                        49.0 x 49.0 um at the northeast die corner,
                                from (343.0, 196.0) um to (392.0, 245.0) um
Utilization target              52% of the core less the keep-out
==============================  ==========================================

The keep-out is reserved for the chip's aging and process monitor. It
holds no cell, row or pin of the block and no block shape on M1 to M7
(``make check_floorplan_final``, run 9). The block's M8 and M9 straps cross
it. The layers of the keep-out are used as listed below.

=====================  =========================  ==========================
Layers                 Block                      Chip
=====================  =========================  ==========================
Implants, M1 to M7     nothing                    monitor cells and their
                                                  routing, reached across
                                                  the north and east die
                                                  edges
M8, M9                 supply straps              nothing
=====================  =========================  ==========================

The abstract obstructs the implant layers and M1 to M7 over the whole
outline except the keep-out, and M8 and M9 over the whole outline, so the
chip's router keeps to the table above without further blockages. The
database carries the keep-out as a placement blockage and M1 to M7
obstructions, but the DEF and the GDS do not. Outside the keep-out the
chip must route nothing over the block apart from its supply connection
to the M9 straps.

4. Pins
=======

Signal pins are placed on the die boundary, 0.24 um deep, on the nearest
track of their layer. Each span ends 4 um inside its limits (the core
edges, the east end of the south SRAM row and the keep-out) and is shared
evenly by its pins. The positions below are pin centres along the edge,
from the southwest die corner, in the abstract of the hand-off of run 9.

Each budget is that of the SDC. An input figure is the latest arrival at
the pin that the block accepts, and an output figure is the time left to
the chip from the pin to its capturing register. Both count from the mean
arrival of the clock at the block's own registers (section 6), not from
the clock pin. Every minimum delay is 0, so an input must not change
before the mean arrival of the edge that launches it, and the chip's
capture of an output may need no hold time beyond it. Every input is
timed as driven by a BUFx4_ASAP7_75t_L and every output with a load of
5 fF.

===========  =====  ==========================  ====================  ==================  ==================
Edge         Layer  Ports                       Position (um)         ``func`` in, out    ``shift`` in, out
===========  =====  ==========================  ====================  ==================  ==================
West         M4     ``ing_valid``,              y 6.35 to 237.76      500, 500 ps         500, 500 ps
                    ``ing_last``,
                    ``ing_data``,
                    ``ing_ready``
West         M4     ``crd_valid``,              in the same bands     out 560 ps          out 560 ps
                    ``crd_voq``
East         M4     ``egr_valid``,              y 6.35 to 191.82      500, 500 ps         500, 500 ps
                    ``egr_last``,
                    ``egr_data``,
                    ``egr_ready``
South        M7     ``core_clk``                x 195.98              clock               clock
South        M5     ``core_rst_n``              x 221.58              1,250 ps, no hold   5,000 ps, no hold
South        M5     ``test_mode``               x 222.92              held at 0           held at 1
South        M5     ``scan_en``                 x 224.27              held at 0           held at 1
South        M5     ``scan_in[0:15]``           x 225.61 to 245.72    in 500 ps           in 3.0 ns
South        M5     ``scan_out[0:15]``          x 247.07 to 267.18    out 500 ps          out 3.0 ns
South        M5     ``hclk``                    x 268.48              clock               held at 0
South        M5     ``hresetn``                 x 269.82              1,250 ps, no hold   5,000 ps, no hold
South        M5     ``hsel``, ``haddr``,        x 271.16 to 339.56    in 2.0 ns on        in 2.0 ns on
                    ``htrans``, ``hwrite``,                           ``hclk``            ``core_clk``
                    ``hsize``, ``hready``,
                    ``hwdata``
South        M5     ``hrdata``,                 x 340.91 to 385.16    out 2.0 ns on       out 2.0 ns on
                    ``hreadyout``, ``hresp``                          ``hclk``            ``core_clk``
===========  =====  ==========================  ====================  ==================  ==================

On the west and east edges port p holds one band, port 0 at the south.
A west band holds ``ing_valid``, ``ing_last``, ``ing_data`` (32 bits, low
bit first), ``ing_ready``, ``crd_valid`` and ``crd_voq`` (4 bits), 40 pins
at about 0.36 um. An east band holds ``egr_valid``, ``egr_last``,
``egr_data`` (32 bits) and ``egr_ready``, 35 pins at about 0.33 um. South
buses run low bit first from west to east. The bands are listed below.

====  ==================  ==================
Port  West band, y (um)   East band, y (um)
====  ==================  ==================
0     6.35 to 20.46       6.35 to 17.63
1     20.84 to 34.96      17.96 to 29.24
2     35.29 to 49.45      29.58 to 40.86
3     49.79 to 63.90      41.15 to 52.48
4     64.28 to 78.40      52.76 to 64.09
5     78.78 to 92.89      64.38 to 75.71
6     93.23 to 107.39     76.00 to 87.28
7     107.72 to 121.84    87.61 to 98.89
8     122.22 to 136.33    99.23 to 110.51
9     136.72 to 150.83    110.84 to 122.12
10    151.21 to 165.32    122.46 to 133.74
11    165.66 to 179.82    134.08 to 145.36
12    180.16 to 194.27    145.69 to 156.97
13    194.65 to 208.76    157.31 to 168.59
14    209.15 to 223.26    168.92 to 180.20
15    223.60 to 237.76    180.54 to 191.82
====  ==================  ==================

The reset inputs are bounded by a maximum delay to their first flip-flops
and have no hold check. ``test_mode`` and ``scan_en`` are held constant in
each mode, and ``egr_ready`` enables the egress output registers directly,
without a port register.

5. Power
========

The block has one supply, VDD, and one ground, VSS. The grid as built by
the flow is listed below, with pitches per net and offsets from the core
edge.

=======  ==========  ==========  ==========  ===========  ==========
Layer    Direction   Width (um)  Pitch (um)  Offset (um)  Role
=======  ==========  ==========  ==========  ===========  ==========
M1, M2   horizontal  0.018       row         followpins   Cell rails
M8       horizontal  0.34        5.4         2.7          Mesh
M9       vertical    0.8         7.2         1.8          Pins
=======  ==========  ==========  ==========  ===========  ==========

VDD and VSS straps alternate half a pitch apart on both layers. Each M8
strap is centred on a cell rail of its own net and is narrower than a row,
so that the via stacks of the other net's rails pass beside it. It stops
at the halos of the SRAMs and joins each M9 strap of its net by an array
of single cuts. The SRAMs' M4 supply stripes join the M9 straps by via
stacks.

The M9 straps are the block's supply pins, 54 for each net, from
y 2.15 to 241.93 um, with VSS first at x 3.56 um and VDD first at
x 7.16 um. The chip's grid must connect to them over the core. The M8
straps carry no pin.

The static IR drop of run 9's sign-off run, fed at the 54 M9 pins of each
net as ideal supplies, is listed below. The block was given the whole
budget of 3% per rail for its own grid, so the drop of the chip's grid
down to the M9 straps is not covered by it.

===========  ==========  ==========================================
Rail         Drop        Basis
===========  ==========  ==========================================
VDD          0.79%       119.9 mW at TT, of which 3 mW for each SRAM
VSS          0.62%       as for VDD
===========  ==========  ==========================================

The SRAMs' power is the 3 mW for each that sign-off is given, since their
views carry no power of their own, so both figures are estimates.

6. Clocks
=========

``core_clk`` (1.25 ns) enters on M7 at the middle of the south edge and
``hclk`` (4.0 ns) on M5 among the south pins. ``hclk`` reaches the AHB
flip-flops through ``clk_mux``, which selects ``core_clk`` in its place
while ``test_mode`` is 1.

The trees are built by OpenROAD from a BUFx24 root with BUFx8 and BUFx12f
buffers. The SRAM clock pins are driven by buffers beside them from the
net that feeds the nearest leaf buffer, so the SRAMs are clocked about
100 ps ahead of the gated registers that write and read them. The SRAM
inputs need 50 ps of hold, and the read data leaves with 218 ps of clock
to output. Registers that no clock gate drives sit behind a chain of four
BUFx4 buffers, which brings them to the latency of the gated registers.

The insertion delays of the hand-off of run 9, in ``func`` on the
extracted wires with the grade of each corner, are listed below. The mean
arrival is taken over the register clock pins, SRAMs left out, and the
port budgets of section 4 count from it. The earliest and latest
latencies are those of rising edges as the timer holds them, the earliest
with the early clock derate and the latest with the late one. For
``core_clk`` the earliest is an SRAM clock pin, clocked ahead by design,
and the latest ``column_grade[17]`` of weight quantiser column 0. For
``hclk`` they are ``hrdata[20]`` and ``cfg_hold_age_limit[0]`` of the AHB
registers.

========  ======  ============  ========  ========  =======
Clock     Corner  Mean arrival  Earliest  Latest    Spread
========  ======  ============  ========  ========  =======
core_clk  SS      420.5 ps      289.1 ps  594.9 ps  305.8 ps
core_clk  TT      309.7 ps      218.5 ps  441.4 ps  222.9 ps
core_clk  FF      253.2 ps      178.4 ps  368.6 ps  190.2 ps
hclk      SS      200.9 ps      159.7 ps  239.0 ps  79.3 ps
hclk      TT      145.1 ps      119.6 ps  168.5 ps  48.9 ps
hclk      FF      116.2 ps      96.9 ps   134.4 ps  37.5 ps
========  ======  ============  ========  ========  =======

The chip must balance its clocks against these mean arrivals. Run 9's
sign-off run found one port register of 1,369, ``column_grade[5]`` of
weight quantiser column 12, 82.7 ps from the mean at SS against a bound of
62.5 ps.

Every clock net above the leaf buffers should lie on M6 and M7 apart from
pin access. The clock-layer report (``make clock_layer_report``) lists
each such net with its level in the tree, its wire on M6 and M7, its pin
access (wire and vias below M6 within 0.5 um of a pin of its own net) and
its wire elsewhere. On the hand-off of run 9 the check fails, with the
figures below.

==========================================  ==========================
Item                                        Hand-off of run 9
==========================================  ==========================
Clock nets above the leaves                 5,309 on 13 levels
Nets with shapes off M6 and M7              2,681
Wire on M6 and M7                           25,084 um
Wire as pin access                          3,710 um
Wire elsewhere                              5,233 um, up to 91.9 um
                                            on one net
==========================================  ==========================

Nearly all the wire elsewhere (5,153 um) is on levels 8 to 12 of the
``core_clk`` tree, the level nets above the leaf buffers and the roots
of the gated subtrees.

7. Resets
=========

``core_rst_n`` and ``hresetn`` are active low and asynchronous. Each is
asserted at once through its ``reset_sync`` and released on the second
edge of its own clock after the input rises. Every functional register
takes its reset on a clock edge, so the clock of a domain must run while
its reset is asserted. The domains are listed below.

===============  ============  =============================  ============================
Reset            Clock         Synchroniser                   Domain
===============  ============  =============================  ============================
``core_rst_n``   ``core_clk``  ``u_core_reset`` (two flops)   Datapath, matcher, counters,
                                                              core side of the crossings
``hresetn``      ``hclk``      ``u_ahb_reset`` (two flops)    AHB slave and registers, hclk
                                                              side of the crossings
===============  ============  =============================  ============================

The behaviour at the ports is given in the *sch_plane interface
specification*, section 7, and its effect on the chip is summarised below.

===================  =====================================================
Case                 Behaviour and chip requirement
===================  =====================================================
Power-up             Both resets are applied. After both are released,
                     ``ing_ready`` rises once the ``CONFIG`` reset value is
                     loaded, within 32 ``core_clk`` cycles of the later
                     release with both clocks at speed. It stays 0 while
                     ``hresetn`` is held.
``core_rst_n``       ``ing_ready``, ``egr_valid`` and ``crd_valid`` are 0
alone                from the first ``core_clk`` edge after the fall until
                     ``ing_ready`` rises again, and every VOQ is empty
                     after the reset. The upstream must restart with four
                     credits per VOQ at a header beat, and the downstream
                     must drop a cell cut off without ``egr_last``. Both
                     belong to the chip's ``core_clk`` reset domain with the
                     block.
``hresetn`` alone    The AHB registers return to their reset values, and
                     the datapath keeps its last configuration until
                     software writes ``CONFIG`` again. The slave leaves
                     reset two ``hclk`` cycles after ``hresetn`` rises.
===================  =====================================================

No order is required between the two resets. While ``test_mode`` is 1
both resets bypass their synchronisers and reach the flip-flops directly,
so they must stay steady while shifting.

8. Scan
=======

In scan shift ``test_mode`` and ``scan_en`` are 1, ``core_clk`` runs at
100 MHz and clocks every flip-flop, and ``hclk`` must be held low. In
functional operation both test controls must be held at 0, because the
functional constraints time the block with them as constants, and
``scan_out`` is then undefined.

The block has 16 chains from ``scan_in[c]`` to ``scan_out[c]``, with all
scan ports on the south edge (section 4). They were stitched by location
after global placement and reordered along the clock tree once it was
built, so that neighbours share a leaf net. The lengths of run 9 are
listed below.

=========  ==========================  ============  ==================
Chains     Ports                       Flip-flops    Lockup latches
=========  ==========================  ============  ==================
0 to 4     ``scan_in[c]``,             1,973 each    none
           ``scan_out[c]``
5 to 11    as above                    1,972 each    none
12         ``scan_in[12]``,            1,972         1 (DLLx1)
           ``scan_out[12]``
13 to 15   as above                    1,972 each    none
=========  ==========================  ============  ==================

Chain 12 starts with the ``hclk`` flip-flops, followed by the lockup latch
(``scan_lockup_*``) and its ``core_clk`` flip-flops. The 16 chains hold
31,557 flip-flops. scan_chains.txt gives every chain in shift order from
its ``scan_in``, one line per element, as ``chain C flop NAME`` or
``chain C lockup NAME``. Every scan flip-flop of the kit has only an
inverted output, so the data is inverted at each flip-flop, and a chain of
an odd length delivers its pattern inverted at ``scan_out``. The lockup
latch does not invert. ``make scan_shift`` shifts a pattern through every
chain of the final netlist with this list, and passed on run 9.

From run 10 on, the flow puts the ``hclk`` segment inside its chain,
between two runs of ``core_clk`` flip-flops, so that every chain starts and
ends on ``core_clk``, with a DLLx1 lockup latch at each end of the segment
clocked with the flip-flop before it.

9. Timing grade
===============

The block is implemented and checked at the end-of-life grade of the
*sch_plane design specification*, section 8, with setup at SS (0.63 V,
100 C) and hold at FF and SS. The derates are listed below as late and
early factors.

======  ==========  ===========  ==========  ===========
Corner  Data cells  Clock cells  Nets        SRAM cells
======  ==========  ===========  ==========  ===========
SS      1.11, 0.95  1.14, 0.92   1.05, 0.95  1.16, 0.90
FF, TT  1.05, 0.95  1.08, 0.92   1.05, 0.95  1.10, 0.90
======  ==========  ===========  ==========  ===========

Uncertainty is 30 ps for setup and 8 ps for hold on every clock. The
maximum transition is 150 ps on data nets and 80 ps on clock nets.

10. Timing as built
===================

The timing reports of the hand-off of run 9 give the worst slack of each
mode and corner on the extracted wires with the grade in, listed below.
Every figure that run 9's sign-off run also gives is the same, with the
same endpoint counts. The setup misses at SS lie in the matcher and the
dispatcher, and the hold misses at FF in the weight quantiser's
``column_grade`` registers, in both modes. The other ``shift`` hold miss
is the path from ``scan_in[12]`` to the first ``hclk`` flip-flop of its
chain.

======  ======  ===============  ==========  ============  ===========  ============
Mode    Corner  Setup WNS (ps)   TNS (ps)    Setup misses  Hold (ps)    Hold misses
======  ======  ===============  ==========  ============  ===========  ============
func    SS      -135.4           -42,505.7   1,185         +12.9        0
func    TT      +259.6           0           0             +15.9        0
func    FF      +363.1           0           0             -8.5         6
shift   SS      +3,991.7         0           0             -67.0        1
shift   TT      +4,281.3         0           0             -38.0        1
shift   FF      +4,419.1         0           0             -33.0        7
======  ======  ===============  ==========  ============  ===========  ============

The transition reports of the same hand-off, read on the same SPEF, are
listed below. A net's transition is the worst at any of its pins.

======  ===================================  ===================================
Corner  Data nets over 150 ps                Clock nets over 80 ps
======  ===================================  ===================================
SS      261 of 184,062 (1,407 pins),         12 of 9,535 (50 pins),
        worst 315.4 ps                       worst 161.5 ps
FF      37 of 184,062 (319 pins),            8 of 9,535 (27 pins),
        worst 292.7 ps                       worst 156.1 ps
======  ===================================  ===================================

11. What the views rest on
==========================

The SRAMs are the kit's ``fakeram_256x128`` abstracts. They have no
layout, so the GDS holds them as empty cells, and LVS and DRC take them
as their LEF pins. Their Liberty is a typical view only, read at every
corner with the SRAM derates of section 9, so every path through an SRAM
in the reports and the timing models is an estimate, as are the power and
IR drop of section 5. The one extraction rule set of the kit serves every
corner. The timing models are abstracts of the ``func`` mode only. The
netlist with physical cells carries the supply pins, and is meant for
layout comparison.

The kit's clock gates (ICG) time CLK to GCLK only under the condition
that ENA or SE is 1, and OpenSTA passes no clock edge through that arc
once ``scan_en`` is held at 1, which would leave every gated register
untimed in ``shift``. The timing reports and the SDC check therefore read
run-time copies of the kit's sequential views with that condition
removed, and a chip-level session must do the same for ``shift``.

12. Status
==========

The block is not signed off. Run 9's sign-off run gave ``SIGNOFF FAIL``,
with 22 checks passed and ``routing``, ``drc``, ``lvs``, ``slack``,
``clocks`` and ``electrical`` failed, from detailed routing stopped after
iteration 5 and no repair after routing. Its misses are listed below, and
each stands in signoff/pending with its figure.

====================  ===================================================
Check                 Run 9 sign-off
====================  ===================================================
Setup, ``func``, SS   -135.4 ps on 1,185 of 66,291 endpoints
Hold, ``func``, FF    -8.5 ps on 6 endpoints
Hold, ``shift``       -67.0 ps at SS, -38.0 ps at TT and -33.0 ps at FF,
                      at ``scan_in[12]``
Data transition       1,408 pins over 150 ps at SS, 337 at TT, 320 at FF
Clock transition      115 clock pins over 60 ps at TT
Port skew             82.7 ps at SS against 62.5 ps
LVS                   156 shorts, VDD to VSS among them
DRC                   154 markers in 10 rules beyond a stock block's
Routing               3,077 rule markers and 852 shorts between nets
====================  ===================================================

The hand-off's own checks of the clock layers and of the transitions at
SS and FF fail on the same block (sections 6 and 10). Views of a block
that is not signed off can serve the chip's floorplan, connection and
budgeting work, but not its tape-out, and they will be written again from
the run that passes.
