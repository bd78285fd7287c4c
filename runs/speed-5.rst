.. ===========================================================================
.. speed-5.rst : the layout closed at 150 MHz by the committed flow
.. ===========================================================================

==========================================================
Run speed-5: the layout closed at 150 MHz
==========================================================

Run speed-5 built commit 017a785 from a fresh clone into an empty build
folder (``make finish THREADS=4 ROUTE_THREADS=8``, 90 minutes of stage
time, 60 of them in the route stage). It holds the RTL of run speed-3, the
read registers at the SRAM pins, the lead target of 0.3 ns and the tree
stage's removal of rebuffer chains (35 rebuffers removed). The flow's own
figures at slow, at 150 MHz, are listed in the table below.

+--------------------------------+--------------------+
| Stage                          | Setup WNS at slow  |
+================================+====================+
| Tree, repaired                 | -0.193 ns          |
+--------------------------------+--------------------+
| Global route, before repair    | -0.825 ns          |
+--------------------------------+--------------------+
| Global route, repaired twice   | -0.136 ns          |
+--------------------------------+--------------------+
| ECO, extracted                 | +0.105 ns          |
+--------------------------------+--------------------+

Detailed routing left 0 router markers and 0 antenna violations.
``signoff run signoff/prml_adapt_150.toml --only timing,electrical`` passed
every item: setup +0.1047 ns at slow and hold +0.128 ns. The ends under
0.3 ns are:

.. code-block:: text

   301 ends under 0.3
   sram read                285  worst 0.105  u_delay_line.u_eq_sram.u_macro/A_DOUT[19] -> u_delay_line.eq_read[19]/D
   sweep                     12  worst 0.123  u_sweep.lane_word_0[0]/Q -> u_sweep.pair_count_01[10]/D
   equalizer                  2  worst 0.165  in_row_prev1[17]/Q -> u_equalizer_0.product[52]/D
   ports                      2  worst 0.221  det_level_ready -> u_sweep.det_level[3]/D

The grade's clock report passed at every corner, with a skew of 0.519 ns
and a latest pin at 2.711 ns at slow. The specification (section 9.2) gives
each SRAM's lead and slacks from this run. Run signoff-19 is the whole
sign-off of this layout.
