.. ---------------------------------------------------------------------------
.. mutants.rst  Mutant runs of the testbench
.. ---------------------------------------------------------------------------

=========================
sch_plane mutant runs
=========================

1. Result
=========

The sign-off mutants check (``make test``, part of ``make ci``) draws 30
mutants over all modules and 20 more in control logic, and every bench run
is repeated on each. The runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Bench
     - All modules
     - Control logic
     - Bars
   * - Ten runs, four model scenarios
     - 22 of 30
     - 18 of 20
     - 26 and 14
   * - With the ``starvation_ring`` and ``grading`` scenarios and the
       test-mode reset check
     - 27 of 30
     - 18 of 20
     - 26 and 14
   * - With counter reads around a core reset release in ``+test=ahb``
     - 27 of 30
     - 19 of 20
     - 26 and 14

The first bench missed five mutants in the matcher and the grading, because
its model scenarios contended almost only on output 0. The two scenarios
added make contention, decay hand-overs, odd column sums and starvation
happen on every output and every bid engine. The test-mode step of
``+test=core_reset`` checks that the reset synchronisers pass
``core_rst_n`` straight through while ``test_mode`` is 1.

The third bench kills the mutant of ``ahb_regs`` in which the wait of a
counter read no longer depends on ``hreadyout``. A counter read whose
address phase still sees the core in reset is answered at once, and if
that answer falls in the last ``hclk`` cycle before the synchronised reset
status falls, the mutant starts a counter request that nothing ends. The
next counter read then returns the value copied just after the reset. The
``ahb`` run now releases the core reset on a falling ``hclk`` edge, reads a
counter at each of the six following edges, and checks that a later read
of the same counter returns the cells counted since the release. The
sign-off run of run 9 (runs/route.rst, section 16) gave the second bench's
figures again, and ``make test`` gave the third bench's.

2. Survivors
============

Four mutants survive and are listed below with the reason that no test at
the ports catches them.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Reason
   * - ``cfg_receiver``: the load condition stuck at 1
     - The core then copies the hold register two to three core cycles
       before the synchronised request edge. A started transfer always
       completes, and cells wait for the reload after a core reset, so only
       the cycle in which a new ``DECAY_STEP`` applies moves, and the
       specification allows "within a few core cycles".
   * - ``voq_bank``: reset value of ``row_served`` of VOQ (4, 13) stuck at 1
     - The first snapshot clears it at most 15 cycles after reset, and the
       first cell cannot commit before about 33 cycles after reset.
   * - ``bid_engine``: bit 0 of the constant in the best-two compare of
       engine 3
     - The mutant lowers a second value from 1/16 to 0 only when an odd
       output's value is exactly 1/16 and its even neighbour is at least as
       good. With a decay step of 8, prices stay at 1 modulo 8 (in 1/16) and
       the model found no such case in any scenario. It is reachable in
       principle, but no vector that meets the robustness rules of the
       model's scenarios was found.
   * - ``sync_2ff`` of the counter request: reset stuck at 0 (control)
     - It matters only while a counter read is still requesting when a core
       reset ends. The read then returns the cleared counter a little
       earlier, with the same value.
