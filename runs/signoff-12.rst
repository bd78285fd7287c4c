.. ===========================================================================
.. signoff-12.rst : release 1.2 layout from a clean checkout of a097168
.. ===========================================================================

========================================================
Run signoff-12: release 1.2 layout from a clean checkout
========================================================

Run signoff-12 was ``make signoff`` with ``RUN=signoff-12`` in a fresh clone
of commit a097168 with an empty build folder, at 4 threads and detailed
routing at 8. Commit a097168 holds the flow of release 1.2: release 1.1's
outline taken as given, 33 spare groups and an antenna diode at every input
but the clocks from the scan stage on, and the abstract with antenna areas
at its pins. A development build of the same flow ran an hour ahead of it
in the working copy, in which the eco stage had stopped on the spare flops
(``STA-2204`` on a clock pin without a clock), fixed in a097168.

Flow
====

.. code-block:: text

   scan: 70 antenna diodes at input ports
   scan: 33 spare groups of 9 kinds
   spares: 528 cells in 33 groups, largest distance 295.8 um
   route:              slow setup WNS   0.342  hold WNS   0.266
                       fast setup WNS   2.388  hold WNS   0.041
   routed, extracted:  slow setup WNS  -0.097  hold WNS   0.160
                       fast setup WNS   2.523  hold WNS  -0.033
   eco: 10 buffers at drivers of long wires, 0 nets left over 1.0 ns
   eco: 1 buffers for clock skew
   eco: 60 delay cells put in front of output port buffers
   repaired, extracted wires: slow setup WNS 0.200  hold WNS 0.261
                              fast setup WNS 2.523  hold WNS 0.054
   clock hold: 268 clock nets routed on Metal4 and Metal5, 0 markers, 362 s
   router markers by iteration: 10266, 1572, 1192, 15, 2, 2, 0, 45, 5, 4, 0
   clock hold: full route 0 markers, 1124 s
   6_eco: 0 router markers, 0 antenna violations
   finish:  slow setup WNS   0.219  hold WNS   0.266
            fast setup WNS   2.513  hold WNS   0.035
   spares: 528 cells in 33 groups, largest distance 296.0 um

The clock tree came out with less skew than release 1.1's before the eco
stage (clk_chan 0.719 ns against 0.903 ns at slow), so the eco stage put one
buffer in front of early clock pins where run signoff-11 put 150, and 268
clock nets carry the clock rule against 415. The build took 6,167 s, the
route stage 3,304 s of it.

The development build and this run agree up to the eco stage's repair. Its
slew buffers then take their names in a different order (``eco_slew_3`` to
``eco_slew_7`` stand at each other's places), and from the clock nets' route
on the two layouts differ: finish setup +0.227 ns in the development build
against +0.219 ns here. The eco stage gathers the slew nets with
``lsort -unique`` on the timer's object handles, which sort by memory
address, so their order is not fixed from run to run. This is the first
cause found for the spread between runs; it was not changed in this
release, since it changes the eco stage.

Own checks
==========

15 of the 16 steps passed. The abstract fault cases failed one case:

.. code-block:: text

   MISSED: stray_diff_area (fe_valid: ANTENNADIFFAREA 2.0154, but no diff area)
   lef faults: 9 passed, 1 failed

The case had been written on release 1.1's layout, where ``fe_valid`` has
no diode. On release 1.2 it has one, so the planted figure was the true
one. Commit d169d25 plants it on ``clk_chan`` instead, which has no diode,
and run signoff-13 repeats every check on this run's build.

The clock report passes at every corner, with clk_chan's skew 0.563 ns and
insertion 2.725 ns at slow, and the clock-route check passes on 261 clock
nets above the leaf buffers with 0 faults.

Sign-off
========

The whole sign-off run (``signoff run --record``, 8 jobs) ended with
``SIGNOFF PASS``:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 134 s
   PASS  clocks       16 of 16 items passed, 295 s
   PASS  routing      6 of 6 items passed, 443 s
   PASS  mutants      2 of 2 items passed, 484 s
   PASS  ir           2 of 2 items passed, 627 s
   PASS  lvs          10 of 10 items passed, 826 s
   PASS  drc          3 of 3 items passed, 3216 s
   figures: power_mw=108.04 setup_slack_ns=0.21889 hold_slack_ns=0.056383
            cell_area_um2=6.4704e+05 wire_length_um=2.4154e+06
   SIGNOFF PASS prml_adapt: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Against run signoff-11 (release 1.1), setup slack is +0.219 ns for
+0.261 ns, hold slack +0.056 ns for +0.099 ns, cell area 647,040 um2 for
645,507 um2, power 108.04 mW for 109.00 mW and static IR drop 1.057 mV
(0.088%) for 0.973 mV. The lock is not compared in a clone outside the
project's folder; ``signoff lock`` in the project's checkout passed. With
one own step failed, this run is not the release run; run signoff-13
repeats its checks.

