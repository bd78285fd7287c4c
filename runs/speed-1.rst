.. ===========================================================================
.. speed-1.rst : release 1.5's layout timed at 150 MHz
.. ===========================================================================

=============================================
Run speed-1: release 1.5's layout at 150 MHz
=============================================

Run speed-1 rebuilt release 1.5's layout from a fresh clone of commit
4b1d3ba (``make finish THREADS=4 ROUTE_THREADS=8``, 38 minutes in the route
stage) and timed it with ``signoff run --only timing``, each grade with its
own ``--out`` folder, with ``-D layout`` on the rebuilt folder. The run
used commit eb93b0e with the grade's configuration and SDC as they were
then being written; they were committed unchanged in their timing content
with the next commit. Under ``prml_adapt`` the rebuild read +0.2826 ns at slow, release
1.5's own figure (run signoff-18), so the layout is release 1.5's. The
grade's clock report (``scripts/clock_report.tcl`` with the grade's
functional SDC) was run on the same layout at the slow and fast corners.

Result
======

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 161 s
         fail setup/func/slow_1p08V_125C: -0.1792 ns (at least 0), u_delay_line.row_count[2]/Q to
         u_delay_line.status_address[7]/D; 28 of 8681 endpoints miss, by 1.705 ns in all
   figures: period_ns=6.6667 setup_slack_ns=-0.1792 hold_slack_ns=0.10943 max_delays_ns=6.6667

Only the functional mode at slow fails. Shift mode keeps +1.188 ns at slow,
and the fast corner keeps +2.065 ns of setup and +0.109 ns of hold. The
ends under 0 ns and under 0.5 ns, classed by their start and end points,
are listed in the table below.

+------------------------------------+--------+---------+-----------------------------------------------------------------------+
| Class                              | < 0 ns | < 0.5 ns| Worst end (ns)                                                        |
+====================================+========+=========+=======================================================================+
| Delay-line control                 | 10     | 97      | -0.179, ``row_count[2]`` to ``status_address[7]``                     |
+------------------------------------+--------+---------+-----------------------------------------------------------------------+
| Tap trainer                        | 11     | 175     | -0.099, ``subtract[18]`` to ``accumulator[2]``                        |
+------------------------------------+--------+---------+-----------------------------------------------------------------------+
| Equalizer                          | 6      | 118     | -0.063, ``in_row[5]`` to ``u_equalizer_0.product[16]``                |
+------------------------------------+--------+---------+-----------------------------------------------------------------------+
| SRAM read                          | 1      | 292     | -0.016, raw SRAM ``A_DOUT[23]`` to ``raw_read[23]``                   |
+------------------------------------+--------+---------+-----------------------------------------------------------------------+
| Ports                              | 0      | 12      | +0.026, ``det_level_ready`` to ``u_sweep.outstanding[4]``             |
+------------------------------------+--------+---------+-----------------------------------------------------------------------+
| Sweep lane words                   | 0      | 32      | +0.028, ``lane_word_0[13]`` to ``pair_sum_01[2]``                     |
+------------------------------------+--------+---------+-----------------------------------------------------------------------+
| Learner read-modify-write          | 0      | 20      | +0.041, ``ctx_context[27]`` to ``u_learner_3.issue_forwarded``        |
+------------------------------------+--------+---------+-----------------------------------------------------------------------+
| Paths into SRAM inputs             | 0      | 7       | +0.305, ``row_count[2]`` to the eq SRAM's ``A_ADDR[7]``               |
+------------------------------------+--------+---------+-----------------------------------------------------------------------+

No divider or clock-gate enable end is under 0.5 ns. The SRAM read reads
-0.016 ns, as the design review's DR-14 worked it (-0.017 ns). The grade's
clock report at slow gives each SRAM's lead and slacks:

.. code-block:: text

   Clock        Pins  Earliest    Latest      Skew      Slew  Latest pin
   clk_chan     3974     2.212     2.755     0.544     0.145  u_sweep.lane_word_1[0]/CLK

   SRAM                                   A_CLK     B_CLK  Lead min  Lead max      Read  Setup in   Hold in
   u_delay_line.u_eq_sram.u_macro         2.417     2.417     0.027     0.140     0.092     0.305     0.606
   u_delay_line.u_raw_sram.u_macro        2.514     2.514    -0.067     0.051    -0.016     0.436     0.249
   u_learner_0.u_bank_0.u_macro           2.417     2.417    -0.024     0.006     0.180     0.578     0.424
   u_learner_2.u_bank_1.u_macro           2.411     2.411     0.001     0.031     0.158     0.414     0.548
   u_learner_3.u_bank_1.u_macro           2.528     2.528    -0.021     0.012     0.172     1.052     0.583

   FAIL
   u_delay_line.u_raw_sram.u_macro read setup slack -0.016 ns (DR-5)

The learners' SRAMs read at +0.16 to +0.19 ns with no lead. The raw SRAM's
clock arrives up to 0.067 ns after its read registers, so a lead of a few
tenths of a nanosecond is the read's fix, and the paths into the SRAM
inputs keep at least +0.305 ns to pay for it.

Fixes that followed
===================

- Delay-line control: the equalized-row address counts on its own
  register instead of ``row_count - 5``, one adder less into the row status
  and the read address.
- Tap trainer: the context unit forms the error a stage ahead, so that its
  subtract leaves the path across the block into the step shifter.
- SRAM read: read registers placed at their A_DOUT pins, and a lead target
  of 0.3 ns (limit 0.4 ns) for each SRAM's clock.
- All three RTL changes are proven equal to release 1.5's RTL cycle by
  cycle (``make retime-equiv``).
