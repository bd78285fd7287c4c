.. ===========================================================================
.. fill-22.rst : run speed-5's layout with the chip's fill at 150 MHz
.. ===========================================================================

==================================================
Run fill-22: fill and its timing on run speed-5
==================================================

Run fill-22 was ``make fill-timing GRADE=150 THREADS=3`` at commit 4000ef6's
scripts on the final layout of run speed-5, by the rules of
``flow/fill.toml``. The grounded fill adds 8.42% to the total net
capacitance.

.. code-block:: text

   setup_slack_ns        0.1047 (bare)   0.1047 (filled)   -0.0771 (grounded)
   hold_slack_ns         0.1276 (bare)   0.1276 (filled)    0.1299 (grounded)
   FAIL grounded fill
   u_sweep.pair_count_01[10]/D -0.0771 ns (setup from u_sweep.lane_word_0[0]/Q, func slow_1p08V_125C)
   u_sweep.pair_sum_01[14]/D   -0.0038 ns (setup from u_sweep.lane_word_0[12]/Q, func slow_1p08V_125C)

Every electrical item and hold pass with the fill grounded; setup fails at
slow in the functional mode, and two ends keep less than +0.050 ns. Among
the 359 ends under 0.5 ns of bare slack, the largest losses are those of
run fill-21, on the same wires:

+-------------------------------------------+-------------------------------+----------+------------+----------+
| End                                       | Start                         | Bare (ns)| Ground (ns)| Loss (ns)|
+===========================================+===============================+==========+============+==========+
| u_learner_0.u_bank_0.u_macro/B_DIN[0]     | u_sweep.clear_touched         | +0.411   | +0.055     | 0.356    |
+-------------------------------------------+-------------------------------+----------+------------+----------+
| u_sweep.pair_sum_01[17]                   | u_sweep.lane_word_0[12]       | +0.470   | +0.189     | 0.281    |
+-------------------------------------------+-------------------------------+----------+------------+----------+
| u_sweep.pair_sum_01[14]                   | u_sweep.lane_word_0[12]       | +0.197   | -0.004     | 0.201    |
+-------------------------------------------+-------------------------------+----------+------------+----------+
| u_sweep.pair_count_01[10]                 | u_sweep.lane_word_0[0]        | +0.123   | -0.077     | 0.200    |
+-------------------------------------------+-------------------------------+----------+------------+----------+

From this run the goal would be 0.356 + 0.050 = 0.406 ns, against 0.417 ns
from run fill-21; the configuration keeps run fill-21's number. The SRAM
reads lose at most 0.043 ns.
