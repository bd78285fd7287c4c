.. ===========================================================================
.. fill-25.rst : the current base with the chip's fill at 140 MHz
.. ===========================================================================

==================================================
Run fill-25: fill and its timing at 140 MHz
==================================================

Run fill-25 was ``make fill-timing GRADE=140 THREADS=3`` on run repro-5's
build A (commit 8dc63a4, the layout of run signoff-20), filled by the rules
of the specification, section 10.6, and judged under ``prml_adapt``.

.. code-block:: text

   setup_slack_ns        0.3835 (bare)   0.3835 (filled)   0.1468 (grounded)
   hold_slack_ns         0.0919 (bare)   0.0919 (filled)   0.0910 (grounded)
   grounded: worst +0.1468 ns at u_sweep.pair_sum_01[14]/D (setup from u_sweep.lane_word_1[15]/Q, func slow_1p08V_125C), 0 under +0.050 ns
   PASS grounded fill

Every slack and electrical item passes with the fill grounded, and every
setup end keeps more than +0.050 ns. The worst end loses 0.237 ns to the
grounded fill, more than the 0.202 ns of run fill-20 from which the 140 MHz
setup goal of 0.252 ns was set, so the goal alone would not have shown the
margin; the bare layout's +0.384 ns leaves +0.147 ns.
