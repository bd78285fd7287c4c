.. ===========================================================================
.. power-3.rst : sign-off checks of release 1.4's layout, not a whole run
.. ===========================================================================

====================================================
Run power-3: power, slack, clocks and electrical
====================================================

Run power-3 ran ``signoff run signoff/prml_adapt.toml --only
power,slack,clocks,electrical -j 6`` in a fresh clone of commit 9c364ab, on
a copy of the first build folder of run repro-3 at commit a8bbc8a. It is
not a whole sign-off run: equiv, gatesim, DRC, LVS, IR drop and the other
checks were not run on this layout, and the goals check did not run.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 151 s
   PASS  slack        39 of 39 items passed, 151 s
   PASS  power        4 of 4 items passed, 202 s
   PASS  clocks       16 of 16 items passed, 245 s
   figures: power_mw=91.714 period_ns=7.1428 setup_slack_ns=0.1971 hold_slack_ns=0.010094
   clock_skew_ns 0.544; clock-pin slew at typical 115.74 ps (at most 150)
   hold/func/fast_1p32V_m40C 0.010097 ns, u_sweep.lane_word_0[21]/Q to u_learner_0.issue_context[6]/SCD

``make power-report`` with that run's parasitics and activity:

.. code-block:: text

   Group                               Cells           mW    Share
   ----------------------------------------------------------------
   SRAM, delay line                        2       16.943    18.5 %
   SRAM, accumulator banks                 8       17.708    19.4 %
   Clock network                         901       32.542    35.6 %
     buffers and inverters               894       14.927    16.3 %
     clock gates                           7        0.046     0.1 %
     register clock pins              (4109)       17.568    19.2 %
   Registers                            4109        8.683     9.5 %
   Port buffers                          150        0.147     0.2 %
   Repair cells                         7464        6.930     7.6 %
   Combinational logic                145632        8.517     9.3 %
   ----------------------------------------------------------------
   Total                              158266       91.470   100.0 %
   Sign-off power_mw                               91.714
   Difference                                      -0.244   -0.27 %
   PASS groups sum to 91.470 mW, -0.27 % from sign-off's 91.714 mW

The flow's own finish report of the same layout reads hold -0.031 ns at
fast, where sign-off reads +0.010 ns; the flow times with both corners in
one session and is the more pessimistic. The layout's hold margin at fast
is 10 ps.
