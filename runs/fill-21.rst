.. ===========================================================================
.. fill-21.rst : run speed-3's layout with the chip's fill at 150 MHz
.. ===========================================================================

==================================================
Run fill-21: fill and its timing at 150 MHz
==================================================

Run fill-21 was ``make fill-timing GRADE=150 THREADS=4`` at commit 4000ef6's
scripts, on the final layout of run speed-3. The fill follows
``flow/fill.toml``, unchanged since run fill-19, and reaches 37.4% to 43.6%
on Metal1 to Metal5 and 41.6% on TopMetal1. With the fill grounded, the
total net capacitance rises by 8.38% (release 1.5's layout: 8.04%).

.. code-block:: text

   setup_slack_ns        0.0517 (bare)   0.0517 (filled)   -0.0679 (grounded)
   hold_slack_ns         0.1201 (bare)   0.1201 (filled)    0.1243 (grounded)

   grounded: 77031 late ends (output setup, recovery, setup) in 6 mode and corner tables,
   worst -0.0679 ns at u_sweep.lane_word_1[0]/D (setup from u_learner_1.sweep_bank/Q,
   func slow_1p08V_125C), least allowed +0.050 ns, 3 under it
   FAIL grounded fill
   u_sweep.lane_word_1[0]/D    -0.0679 ns (setup from u_learner_1.sweep_bank/Q)
   u_sweep.pair_sum_01[14]/D   -0.0457 ns (setup from u_sweep.lane_word_0[12]/Q)
   u_sweep.pair_count_01[10]/D +0.0151 ns (setup from u_sweep.lane_word_0[0]/Q)

Every electrical item passes with the fill grounded, and so does hold. The
setup item fails at slow in the functional mode, on two ends, and three ends
keep less than the 0.050 ns that the grade asks of every end.

Losses
======

Among the 327 ends with less than 0.5 ns of bare setup slack (functional
mode, slow corner; no end of another mode or corner is under 0.5 ns), the
largest losses with the fill grounded are listed in the table below. They
were computed from the bare and grounded runs' ``sta.tsv`` tables, end by
end.

+-------------------------------------------+-------------------------------+----------+------------+----------+
| End                                       | Start                         | Bare (ns)| Ground (ns)| Loss (ns)|
+===========================================+===============================+==========+============+==========+
| u_learner_0.u_bank_0.u_macro/B_DIN[0]     | u_sweep.clear_touched         | +0.486   | +0.119     | 0.367    |
+-------------------------------------------+-------------------------------+----------+------------+----------+
| u_sweep.pair_count_01[8]                  | u_sweep.lane_word_0[0]        | +0.497   | +0.263     | 0.234    |
+-------------------------------------------+-------------------------------+----------+------------+----------+
| u_sweep.pair_count_01[10]                 | u_sweep.lane_word_0[0]        | +0.212   | +0.015     | 0.197    |
+-------------------------------------------+-------------------------------+----------+------------+----------+
| u_sweep.pair_sum_01[14]                   | u_sweep.lane_word_0[12]       | +0.123   | -0.046     | 0.169    |
+-------------------------------------------+-------------------------------+----------+------------+----------+
| in_row[11]                                | fe_valid                      | +0.437   | +0.273     | 0.164    |
+-------------------------------------------+-------------------------------+----------+------------+----------+
| u_sweep.lane_word_1[0]                    | u_learner_1.sweep_bank        | +0.052   | -0.068     | 0.120    |
+-------------------------------------------+-------------------------------+----------+------------+----------+

The largest loss is 0.367 ns, so the 150 MHz grade's setup goal for the
bare layout is 0.367 + 0.050 = 0.417 ns. Every end with a loss over 0.1 ns
is on a wire that crosses the block between the sweep in the middle and a
learner's channel, or from a port: the lane words that each learner sends
to the sweep, the sweep's clear of the learners' SRAMs, and the adders fed
by the lane words. The 292 SRAM reads, with their registers at the pins,
lose at most 0.045 ns.
