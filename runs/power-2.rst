.. ===========================================================================
.. power-2.rst : release 1.4's power judged at the route stage
.. ===========================================================================

=================================================
Run power-2: release 1.4's changes at route stage
=================================================

Sign-off's power needs a routed layout, so the changes of revision 1.4 were
judged on the route stage of run repro-3's first build (commit ea0759d),
before its eco stage. ``6_route.odb`` was copied into a scratch layout
folder as its final database and ``signoff run --only power`` timed it with
its own extraction and workload activity. ``make power-report`` then split
the figure by group with that run's parasitics and activity.

.. code-block:: text

   PASS  power        4 of 4 items passed, 172 s
   figures: power_mw=91.635

   Group                               Cells           mW    Share
   ----------------------------------------------------------------
   SRAM, delay line                        2       16.943    18.5 %
   SRAM, accumulator banks                 8       17.708    19.4 %
   Clock network                         897       32.599    35.7 %
     buffers and inverters               890       14.985    16.4 %
     clock gates                           7        0.046     0.1 %
     register clock pins              (4109)       17.568    19.2 %
   Registers                            4109        8.681     9.5 %
   Port buffers                          150        0.147     0.2 %
   Repair cells                         7312        6.784     7.4 %
   Combinational logic                145792        8.532     9.3 %
   ----------------------------------------------------------------
   Total                              158270       91.394   100.0 %
   Sign-off power_mw                               91.635
   Difference                                      -0.241   -0.26 %
   PASS groups sum to 91.394 mW, -0.26 % from sign-off's 91.635 mW

Against release 1.3 (run power-1), the accumulator banks fell by 12.67 mW,
the clock network by 2.71 mW and the registers by 2.17 mW, while repair
cells rose by 0.38 mW and other logic by 0.72 mW. The layout went on to the
eco stage unchanged, since the figure lay 5.4 mW under the goal of 97.0 mW
before the eco stage's repair.
