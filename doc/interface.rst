.. ---------------------------------------------------------------------------
.. interface.rst  Ports, registers and contracts of sch_plane
.. ---------------------------------------------------------------------------

==================================
sch_plane interface specification
==================================

1. Overview
===========

sch_plane is one plane of a 16-port cell switch. Each input accepts 32-bit
beats on ``core_clk`` (800 MHz), buffers whole cells of 16 beats in its own
SRAM, and returns one credit for each cell slot that it frees. Once per cell
time of 16 cycles an auction matcher pairs inputs with outputs, and each
matched cell crosses a 16x16 crossbar to a registered egress port. A 32-bit
AHB-Lite slave on ``hclk`` (250 MHz, asynchronous to ``core_clk``) holds the
configuration and reads the cell counters.

Port p of a 16-wide bus occupies bits [32p+31:32p] of a data vector, bits
[4p+3:4p] of a VOQ or output number, and bit p of a strobe. VOQ (i, j) is the
queue of input i for output j.

2. Ports
========

The block has the ports listed below. Every functional input is sampled by a
register next to its pin and every functional output is driven by one, with
the exception of ``egr_ready``, which enables the egress output register
directly.

.. list-table::
   :header-rows: 1
   :widths: 18 8 6 12 56

   * - Port
     - Width
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - 1
     - in
     -
     - Datapath clock, 1.25 ns; also the scan clock
   * - ``core_rst_n``
     - 1
     - in
     - async
     - Datapath reset, active low
   * - ``ing_valid``
     - 16
     - in
     - core_clk
     - Ingress beat valid, one per input
   * - ``ing_ready``
     - 16
     - out
     - core_clk
     - Ingress beat ready
   * - ``ing_data``
     - 512
     - in
     - core_clk
     - Ingress beat, 32 bits per input
   * - ``ing_last``
     - 16
     - in
     - core_clk
     - Last beat of a cell
   * - ``crd_valid``
     - 16
     - out
     - core_clk
     - One credit returned for VOQ (p, ``crd_voq[p]``)
   * - ``crd_voq``
     - 64
     - out
     - core_clk
     - Output number of the returned credit
   * - ``egr_valid``
     - 16
     - out
     - core_clk
     - Egress beat valid
   * - ``egr_ready``
     - 16
     - in
     - core_clk
     - Egress beat ready
   * - ``egr_data``
     - 512
     - out
     - core_clk
     - Egress beat
   * - ``egr_last``
     - 16
     - out
     - core_clk
     - Last beat of a cell
   * - ``hclk``
     - 1
     - in
     -
     - AHB clock, 4 ns
   * - ``hresetn``
     - 1
     - in
     - async
     - AHB reset, active low
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hready``, ``hwdata``
     - 1, 12, 2, 1, 3, 1, 32
     - in
     - hclk
     - AHB-Lite request
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - 32, 1, 1
     - out
     - hclk
     - AHB-Lite response
   * - ``test_mode``
     - 1
     - in
     - static
     - 1 in scan test; 0 in functional operation
   * - ``scan_en``
     - 1
     - in
     - core_clk
     - Scan shift enable; also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - 16, 16
     - in, out
     - core_clk
     - Scan chains

3. Cell format
==============

A cell is exactly 16 beats. ``ing_last`` is asserted on beat 15 and on no
other beat. Beat 0 is the header, whose fields are listed below. All other
bits of the cell are carried unchanged.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [3:0]
     - Ingress: destination output. Egress: source input.
   * - [19:4]
     - Carried unchanged
   * - [31:20]
     - Upstream depth of the VOQ in cells, counted after this cell left the upstream queue

4. Ingress and credits
======================

4.1 Handshake
-------------

A beat is transferred on a ``core_clk`` edge where ``ing_valid`` and
``ing_ready`` are both 1. ``ing_ready`` is 0 while the datapath is in reset
and until the configuration has been loaded after it (section 7.3). Outside
those times it is 1, so an input takes one beat every cycle.

4.2 Credit contract
-------------------

Each VOQ has four cell slots. The upstream holds four credits per VOQ after
reset, spends one for each cell that it starts, and gains one for each cycle
in which ``crd_valid[p]`` is 1 with ``crd_voq[p]`` naming the VOQ. At most
one credit per input is returned in a cycle. A slot, and so its credit, is
freed only after the last of the cell's four SRAM words has been read for
transfer, so a new cell can never overwrite unread words. The slot credit
is presented on ``crd_valid`` in the cycle after the free. While
``egr_ready`` of the cell's output stays 1, it is presented from the 10th
edge after the edge that presents the cell's first egress beat at the
latest.

The block decides at the header beat whether a cell is accepted. It counts
the occupied slots of each VOQ from the header of a cell to the read of its
last word, so a slot whose cell is still being written, or is dequeued but
still being transferred, is occupied. A cell whose VOQ has four occupied
slots at its header is dropped whole, and no credit is returned for it.

4.3 Framing errors
------------------

Framing errors are handled as follows. Each dropped cell increments the
input's ``DROP_CELLS`` counter once.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - ``ing_last`` on beat k < 15 (short cell)
     - The cell is dropped at beat k. The next beat is a header.
   * - Beat 15 without ``ing_last`` (long cell)
     - The cell is dropped. Beats are discarded up to and including the next
       beat with ``ing_last``, and the beat after it is a header.

A cell dropped for a framing error that had passed the credit check returns
its credit, because the upstream has spent one for it, and releases its
slot in the cycle after the drop is detected. The drop is detected at the
last beat of a short cell and at beat 15 of a long cell.

Framing credits are counted per VOQ and never lost. One of them is
returned in every cycle in which no slot credit is returned, and the VOQs
take turns, starting from the one after the VOQ last returned. A framing
credit is presented on ``crd_valid`` from the second edge after the edge
that takes the detecting beat at the port when no other credit of the
input is waiting, and from the 80th edge at the latest.

4.4 Requests that meet
----------------------

The outcomes below apply where two requests meet on one VOQ or one SRAM in a
cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A cell commits to a VOQ in the cycle in which that VOQ is dequeued
     - Both take effect. The count rises by one and falls by one. The cell
       that commits is behind the dequeued one.
   * - A header arrives for a VOQ in the cycle in which a slot of that VOQ is freed
     - The check uses the occupancy before the free, so a VOQ at four occupied
       slots drops the cell.
   * - A header arrives in the cycle after a framing drop of the same VOQ
     - The dropped cell's slot is already released, so the header sees it
       free.
   * - SRAM write and read wanted in one cycle
     - Cannot happen. Writes use even phases of the cell time and reads odd
       phases.
   * - Dequeue of an empty VOQ
     - Ignored: no read, no credit, no change of state. It is a design error
       and an assertion reports it.

5. Scheduling and egress
========================

5.1 Cell time
-------------

A free-running phase counter divides time into cell times of 16 cycles.
Once per cell time the matcher loads a snapshot of every VOQ (whether it
holds at least one and at least two cells, its grade and whether it is
starved) and, over the next 16 cycles, computes a match in which each input
and each output appears at most once. The match is dispatched in the first
cycle of the next cell time, and each matched input dequeues one cell of the
matched VOQ.

5.2 Weights
-----------

Each VOQ is weighted with 3 bits as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Condition
     - Weight
   * - VOQ empty once the cell dequeued for the previous match is removed
     - 0
   * - Input or output busy at the snapshot (section 5.4)
     - 0
   * - VOQ nonempty and waited ``AGE_LIMIT`` cell times or more without a dequeue
     - 6
   * - Otherwise
     - 1 + grade

The wait is the number of consecutive snapshots that find the VOQ nonempty
with no dequeue since the one before. The VOQ weighs 6 from the snapshot at
which its wait reaches ``AGE_LIMIT``.

The grade of VOQ (i, j) is the number of the four thresholds 1/4, 1/2, 3/4
and 1 times the mean backlog of output j that its backlog b reaches, where
the backlog is the header depth of its latest cell plus its local count.
With S the sum of the 16 backlogs of output j, threshold k is reached when
64 b >= k S. One column of 16 backlogs is graded in each cycle: the
backlogs of output c are sampled at the end of phase c and its grades are
written at the end of phase c + 3 (modulo 16). A grade is therefore at most
two cell times old, while emptiness is always current.

5.3 Auction
-----------

Prices are unsigned with four fraction bits, and epsilon is 1/16. An input's
value for output j is its weight minus the price of j. Outputs of weight 0
are left out. Each unassigned input whose best value v1 is positive bids for
its best output the price plus v1 - v2 + 1/16, where v2 is the second value
floored at 0. Of equal best values the lower output number is taken. Each
output takes its highest bid, raises its price to it and frees its previous
owner. Of equal bids the input that comes first in the order s, s + 1, ...,
s + 15 (modulo 16) wins, where the start s is 0 after a core reset and
rises by one each cell time. With 16 bid engines four rounds run in each
cell time, and with 8 engines two.

The previous cell time's owners and prices seed round 1. A seed is dropped
when its input or output is busy (section 5.4) or its VOQ holds no second
cell; the output is then unowned and priced 0. In round 1 a seeded owner
whose value for its output is more than 1/16 below its best value is freed
and bids in the same round. An output that has no owner after a price
update is priced 0, so an output released in round 1 can be taken in round
2. At the end of each cell time every owned price
falls by ``DECAY_STEP``/16, floored at 0, and every unowned price is set
to 0. Prices therefore stay below 7.

5.4 Transfer and egress
-----------------------

A matched cell's four words are read in odd phases and leave its input's
lane one beat per cycle. The crossbar connects an output to a new input only
after the last beat of the previous cell has passed, never at a cell-time
boundary. Each output has an 8-beat FIFO ahead of its egress register.

A beat is transferred on a ``core_clk`` edge where ``egr_valid`` and
``egr_ready`` are both 1. ``egr_valid`` does not wait for ``egr_ready``.
While ``egr_valid`` is 1 and ``egr_ready`` is 0, ``egr_valid``,
``egr_data`` and ``egr_last`` hold their values. When ``egr_ready`` is 0
the FIFO fills to its stall threshold and the stall holds the connected
input's lane and reads.
No beat is lost or repeated, and the cells of one output never mix.

An input or output holds at most the transfer under way and one more. A
match whose input or output already holds two transfers at dispatch is
cancelled, and its cell stays queued. The snapshot marks such an input or
output busy, so the matcher normally avoids it.

5.5 Service bound
-----------------

When every input keeps cells for one output, with ``DECAY_STEP`` of 2 or
more and ``AGE_LIMIT`` of 40 or less, each input is served at least once in
every 64 cell times (1,024 cycles). A smaller step can let an owner keep an
output against inputs of equal weight indefinitely, and each cell time of
``AGE_LIMIT`` above 40 adds one to the bound.

5.6 Latency
-----------

Without contention, a cell's first egress beat is presented at most 48
cycles after the edge that takes its last ingress beat.

6. AHB-Lite slave
=================

6.1 Transfers
-------------

The slave takes single 32-bit transfers. A transfer is answered OKAY with
zero wait states unless stated below. These requests get a two-cycle ERROR
response (``hreadyout`` 0 with ``hresp`` 1, then ``hreadyout`` 1 with
``hresp`` 1) and change no state:

- ``hsize`` other than word (2);
- ``haddr[1:0]`` not 0;
- an address that is not in the map;
- a write to a read-only register.

IDLE and BUSY transfers get a zero-wait OKAY response.

6.2 Register map
----------------

The registers are listed below. Counters are 32 bits wide, wrap, and are
cleared by a reset of the core domain. A counter counts a cell at the edge
given in the table, and a read whose address phase ends two or more
``core_clk`` cycles after that edge includes it.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 16 46

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x5C4E0001
     - Block identifier
   * - 0x004
     - ``CONFIG``
     - RW
     - 0x00001808
     - [3:0] ``DECAY_STEP``, price decay per cell time in 1/16; [13:8]
       ``AGE_LIMIT``, cell times; other bits read 0. The service bound of
       section 5.5 holds for ``DECAY_STEP`` 2 to 15 and ``AGE_LIMIT`` 0 to 40.
   * - 0x008
     - ``STATUS``
     - RO
     -
     - [0] core domain in reset; [1] configuration transfer pending;
       [2] core configuration loaded. Bits 0 and 2 lag the core by up to
       three ``hclk`` cycles and read 0 in a transfer whose address phase
       ends in the first four ``hclk`` cycles after ``hresetn`` rises. Other
       bits read 0.
   * - 0x100 + 4p
     - ``IN_CELLS[p]``
     - RO
     - 0
     - Cells accepted at input p, counted at the edge that takes the last
       beat
   * - 0x140 + 4p
     - ``DROP_CELLS[p]``
     - RO
     - 0
     - Cells dropped at input p, for credit or framing errors, counted at
       the edge that takes the header of a cell without credit or the beat
       that shows a framing error
   * - 0x180 + 4p
     - ``OUT_CELLS[p]``
     - RO
     - 0
     - Cells delivered at output p, counted at the handshake with
       ``egr_last``

6.3 Configuration transfer
--------------------------

A write to ``CONFIG`` completes without wait states and starts a transfer
of the whole register to the core domain, where it takes effect within
three ``hclk`` cycles of the end of the write. With the core out of reset
the transfer stays pending for at most 10 ``hclk`` cycles after the end of
the write. A second write to ``CONFIG`` while a transfer is pending is held
with wait states until that transfer completes, at most 11, so the core
never takes a torn value. While the core domain is in reset, writes complete
without wait states, and the last value written is sent once the core leaves
reset. A read of ``CONFIG`` returns the value last written, or the reset
value, including a read that directly follows the write.

6.4 Counter reads
-----------------

A read of a counter is held with wait states while the core domain copies
the counter. With both clocks at speed this takes at most 16 wait states,
or 19 for the first read after an ``hclk`` reset. A read held through the
end of an ``hclk`` reset (section 7.2) waits for that hold as well. The value returned is the
counter at one instant during the read, so cell events that fall in the
same core cycles may or may not be included. If the core domain is in
reset, the read returns 0, after at most 3 wait states. Because AHB-Lite
holds the next address phase while ``hreadyout`` is 0, a write that follows
a pending counter read takes effect only after the read completes.

7. Resets
=========

7.1 Core reset alone
--------------------

From the first ``core_clk`` edge after ``core_rst_n`` falls until
``ing_ready`` rises after the release, ``ing_ready``, ``egr_valid`` and
``crd_valid`` are 0. They are registers that take the reset on a clock
edge, so they keep their values until that edge. The fall can take up to
one cycle to reach them, and a fall less than that ahead of an edge takes
effect one edge later. After release every VOQ is empty, every price and
owner is cleared and the counters are 0. The upstream port logic and the
downstream egress logic share the core reset domain of the chip, so the
specification requires of them:

- the upstream restarts with four credits per VOQ, at a header beat;
- the downstream drops a cell that was cut off without ``egr_last``.

A reset of the core alone leaves the AHB registers as they are. The core
configuration returns to the ``CONFIG`` reset value, and the AHB side then
sends the current ``CONFIG`` again by itself. ``ing_ready`` rises only after
that transfer has been loaded, so no cell is taken under a configuration
that differs from ``CONFIG``. An AHB access in the first cycle after the
core reset is answered as usual; a counter read returns 0 until the core
domain is out of reset.

7.2 AHB reset alone
-------------------

A reset of ``hclk`` alone returns the AHB registers to their reset values.
The datapath keeps running on its last configuration, so ``CONFIG`` may read
back a value other than the one in use until software writes it again. The
hold registers of both sides are not cleared by reset, the receiving side
loads only on the synchronised request edge, and after a reset a new request
is raised only when the synchronised acknowledge is low. A transfer cut by
the reset therefore either completes or is dropped, and the core keeps the
old or the new configuration, never a mix of the two.

The AHB slave leaves reset two ``hclk`` cycles after ``hresetn`` rises,
when its reset synchroniser releases. A transfer whose address phase falls
in those two cycles is taken and held with wait states until then, and is
then answered as usual.

7.3 Power-up
------------

Both resets are applied at power-up. After both are released, the AHB side
sends the ``CONFIG`` reset value to the core, and ``ing_ready`` rises once
it has been loaded, within 32 ``core_clk`` cycles of the later of the two
releases with both clocks at speed. If ``hresetn`` is held, ``ing_ready``
stays 0.

8. Test
=======

In scan shift, ``test_mode`` and ``scan_en`` are 1 and ``core_clk`` runs at
100 MHz. While ``test_mode`` is 1, with ``scan_en`` at 1 or 0, ``core_clk``
also clocks the ``hclk`` domain, and the reset synchronisers pass
``core_rst_n`` and ``hresetn`` straight through, so a reset takes effect and
ends at once. There are 16 chains from
``scan_in[c]`` to ``scan_out[c]``, balanced to within one flip-flop. Their
lengths and order follow from the placement and are handed over with the
layout views. In functional operation ``test_mode`` and
``scan_en`` are 0, and ``scan_out`` is undefined.
