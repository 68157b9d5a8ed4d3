.. ---------------------------------------------------------------------------
.. correlation.rst  Wire estimate against extraction, run 9
.. ---------------------------------------------------------------------------

=====================================================
sch_plane wire estimate against extraction, run record
=====================================================

1. Question
===========

Setup at SS fell from -12.6 ps at global routing to -135.4 ps on the
parasitics extracted from run 9's routed wires (runs/route.rst, section 15).
Repair at global routing works on the estimate, so the estimate was
compared with extraction before the next run, per layer and per net.

2. Method
=========

Two scripts read run 9's databases, both written for this record and kept
in the flow.

- ``flow/scripts/correlate_rc.py`` (under ``openroad -python``) sums the
  routed length of every seventh signal net per layer, and its cuts per via
  layer, from the final database, reads each net's total capacitance and
  resistance from the extracted SPEF, and fits the capacitance and
  resistance per um of each layer by least squares over 24,642 nets.
- ``flow/scripts/correlate_estimate.tcl`` routes run 9's global-route
  database again with the flow's settings, estimates the parasitics from
  the global routes as the flow's repair does, and writes each sampled
  net's wire capacitance before and after reading the extracted SPEF
  (26,269 nets).

Both are run with ``make correlate``.

3. Results
==========

The fitted values per um are compared with the kit's estimate below
(capacitance in fF, resistance in kohm).

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 12 10 12 12 10

   * - Layer
     - Wire (um)
     - C estimate
     - C extracted
     - Ratio
     - R estimate
     - R extracted
     - Ratio
   * - M2
     - 45,718
     - 0.1845
     - 0.1789
     - 0.970
     - 0.04623
     - 0.02970
     - 0.642
   * - M3
     - 60,659
     - 0.1540
     - 0.1662
     - 1.080
     - 0.03633
     - 0.03128
     - 0.861
   * - M4
     - 54,096
     - 0.1894
     - 0.2177
     - 1.149
     - 0.02031
     - 0.01801
     - 0.887
   * - M5
     - 15,734
     - 0.1716
     - 0.1867
     - 1.088
     - 0.01930
     - 0.01898
     - 0.983
   * - M6
     - 26,371
     - 0.1761
     - 0.1823
     - 1.035
     - 0.01186
     - 0.01186
     - 1.000

M7 carried only 1,612 um of the sample, too little for a fit. The via
resistances fitted within 3% of the kit's.

The global-route estimate of each net's wire capacitance is compared with
extraction below, by the size of the estimate.

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 16 16 18

   * - Estimate
     - Nets
     - Median ratio
     - 10th percentile
     - 90th percentile
     - Ratio of sums
   * - under 1 fF
     - 18,132
     - 0.560
     - 0.231
     - 0.952
     - 0.647
   * - 1 to 3 fF
     - 4,524
     - 0.910
     - 0.664
     - 1.154
     - 0.927
   * - 3 to 10 fF
     - 2,606
     - 1.003
     - 0.729
     - 1.257
     - 0.999
   * - 10 to 30 fF
     - 1,000
     - 1.003
     - 0.653
     - 1.281
     - 0.998

4. Diagnosis and change
=======================

Capacitance agrees. On nets above 3 fF, where wire load matters, the sums
match within 0.2% and the medians within 0.3%. The per-layer fit is 3% to
15% above the kit on M3 to M6, which the global routes' slightly longer
lengths offset. Short nets are overestimated, because a global route runs
from the centre of one routing cell to another, which errs on the safe
side.

Resistance does not. The kit's estimate is 36% high on M2, 14% on M3 and
11% on M4. The flow now uses the fitted resistance of those three layers
from the clock tree on (Wire parasitics in flow/settings.tcl, applied in
flow/scripts/corners.tcl), and keeps the kit's capacitance.

The estimate is therefore not optimistic on average, and the 123 ps lost
after routing is not a matter of wire resistance or capacitance per um.
The spread per net is wide (10th to 90th percentile 0.65 to 1.28 above
10 fF). Of the 2,482 sampled nets over 5 fF, 204 extract more than 1.3
times their estimate, up to 2.1 times, and the largest of them are nets
of placement buffers (``net39390``, 20.2 fF estimated, 31.2 fF extracted),
which detour round the crowded matcher in detailed routing. That is
addressed at placement and by the repair after routing, not by the
estimate.

5. Not checked
==============

Resistance was not compared net by net at global routing, since the
estimate's resistance is not reported per net. The SPEF names the
instances that the finish stage renamed (``clock_balance_39_3_cell``),
which the global-route database does not hold, so the nets on those
instances read partly unextracted in the second script. They are about
1% of the sample. The fit assumes one value per layer for every width and
neighbourhood.
