.. ===========================================================================
.. fill-26.rst : the current base with the chip's fill at 140 MHz
.. ===========================================================================

==================================================
Run fill-26: fill and its timing at 140 MHz
==================================================

Run fill-26 was ``make fill-timing GRADE=140 THREADS=3`` on run repro-5's
build A (commit f9ca308, the layout of run signoff-20), filled by the rules
of the specification, section 10.6, and judged under ``prml_adapt``.

.. code-block:: text

   setup_slack_ns        0.3698 (bare)   0.3698 (filled)   0.1385 (grounded)
   hold_slack_ns         0.0862 (bare)   0.0862 (filled)   0.0853 (grounded)
   grounded: slack pass, electrical pass
   grounded: worst +0.1385 ns at u_sweep.pair_sum_01[14]/D (setup from u_sweep.lane_word_1[15]/Q, func slow_1p08V_125C), 0 under +0.050 ns
   PASS grounded fill

Every slack and electrical item passes with the fill grounded, and every
setup end keeps more than +0.050 ns. The worst end loses 0.231 ns to the
grounded fill, more than the 0.202 ns of run fill-20 from which the 140 MHz
setup goal of 0.252 ns was set; the bare layout's +0.370 ns leaves
+0.139 ns. Run fill-25, the same on the fix stage's third try (commit
8dc63a4, whose clock wires were redrawn at single width), read +0.384 ns
bare and +0.147 ns grounded, and is superseded.
