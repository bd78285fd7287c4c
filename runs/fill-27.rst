.. ===========================================================================
.. fill-27.rst : the base with shared SRAM ties and the chip's fill, 140 MHz
.. ===========================================================================

==================================================
Run fill-27: fill and its timing at 140 MHz
==================================================

Run fill-27 was ``make fill-timing GRADE=140 THREADS=3`` in a clean clone
of commit f40c7d5 on a copy of run repro-6's build A (the layout of run
signoff-21), filled by the rules of the specification, section 10.6, and
judged under ``prml_adapt``.

.. code-block:: text

   setup_slack_ns        0.3113 (bare)   0.3113 (filled)   0.1202 (grounded)
   hold_slack_ns         0.1200 (bare)   0.1200 (filled)   0.1348 (grounded)
   grounded: slack pass, electrical pass
   grounded: worst +0.1202 ns at u_sweep.pair_count_01[11]/D (setup from u_sweep.lane_word_1[1]/Q, func slow_1p08V_125C), least allowed +0.050 ns, 0 under it
   PASS grounded fill

Every slack and electrical item passes with the fill grounded, and every
setup end keeps more than +0.050 ns. The worst setup end loses 0.191 ns to
the grounded fill, less than the 0.202 ns of run fill-20 from which the
140 MHz setup goal of 0.252 ns was set. The stage took 8.6 minutes.
