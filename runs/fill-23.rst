.. ===========================================================================
.. fill-23.rst : run speed-5's layout with the chip's fill at 140 MHz
.. ===========================================================================

==================================================
Run fill-23: fill and its timing at 140 MHz
==================================================

Run fill-23 was ``make fill-timing GRADE=140 THREADS=3`` at commit 7d87feb
on the final layout of run speed-5, the same layout and fill as run
fill-22, judged under ``prml_adapt``.

.. code-block:: text

   setup_slack_ns        0.5665 (bare)   0.5665 (filled)   0.3847 (grounded)
   hold_slack_ns         0.1276 (bare)   0.1276 (filled)   0.1299 (grounded)
   grounded: slack pass, electrical pass
   worst +0.3847 ns at u_sweep.pair_count_01[10]/D (setup from u_sweep.lane_word_0[0]/Q, func slow_1p08V_125C)
   PASS grounded fill

At 140 MHz every slack and electrical item passes with the fill grounded,
and every setup end keeps more than +0.050 ns. The loss of the worst end,
0.182 ns, is the one of run fill-22 at 150 MHz, and the 140 MHz setup goal
of 0.252 ns holds with 0.315 ns to spare.
