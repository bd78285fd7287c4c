.. ===========================================================================
.. speed-3.rst : new RTL and SRAM leads, closed at 150 MHz
.. ===========================================================================

=================================================
Run speed-3: RTL and SRAM leads for 150 MHz
=================================================

Run speed-3 built commit a366d45's RTL and tree stage (the equalized-row
counter, the trainer's error formed in the context unit, the lead target
of 0.3 ns) from a clone of commit 49d4711 with those files, to the final
layout (``make finish THREADS=4 ROUTE_THREADS=8``, 60 minutes in the route
stage). The stage figures at slow were as follows.

+------------------------+--------------------+
| Stage                  | Setup WNS at slow  |
+========================+====================+
| Tree, repaired         | -0.193 ns          |
+------------------------+--------------------+
| Global route, repaired | -0.143 ns          |
+------------------------+--------------------+
| ECO, extracted         | +0.052 ns          |
+------------------------+--------------------+

``signoff run signoff/prml_adapt_150.toml --only timing,electrical`` on the
layout passed every item: setup +0.0517 ns and hold +0.120 ns. Under
``prml_adapt`` (``--only design,bench,timing,placement,power,ir,goals``)
setup was +0.5135 ns, the power 91.698 mW and the cell area 643,310 um2, and
all five goals passed. The ends under 0.3 ns at 150 MHz are:

.. code-block:: text

   291 ends under 0.3
   sweep                      4  worst 0.052  u_learner_1.sweep_bank/Q -> u_sweep.lane_word_1[0]/D
   sram read                285  worst 0.110  u_delay_line.u_eq_sram.u_macro/A_DOUT[19] -> u_delay_line.eq_read[19]/D
   equalizer                  2  worst 0.159  u_equalizer_0.tap_copy[22]/Q -> u_equalizer_0.product[42]/D

The delay-line control, the tap trainer and the ports all keep more than
0.5 ns. The grade's clock report passed at every corner:

.. code-block:: text

   clk_chan     3986     2.108     2.684     0.576     0.124  u_delay_line.row_status[50]/CLK

   SRAM                                   A_CLK     B_CLK  Lead min  Lead max      Read  Setup in   Hold in
   u_delay_line.u_eq_sram.u_macro         2.465     2.465    -0.068     0.215     0.110     1.744     0.487
   u_delay_line.u_raw_sram.u_macro        2.247     2.247     0.150     0.176     0.357     1.529     0.574
   u_learner_0.u_bank_0.u_macro           2.366     2.366    -0.029     0.010     0.188     0.486     0.528
   u_learner_1.u_bank_0.u_macro           2.350     2.350    -0.008     0.012     0.212     1.157     0.427
   u_learner_3.u_bank_1.u_macro           2.438     2.438    -0.022     0.001     0.204     1.116     0.589

Only the two delay-line SRAMs found room one level up their branch. The
learners' SRAMs stay on their read registers' leaf nets with no lead and
read at +0.18 to +0.21 ns. The equalized SRAM's buffer hangs on a net of
145 fF one level up and its own buffer is an ``sg13g2_buf_4``, so its
clock arrives later than some of its read registers' and its worst read is
+0.110 ns. The skew of 0.576 ns stays within 0.6 ns.

Run fill-21 timed this layout with the chip's fill.
