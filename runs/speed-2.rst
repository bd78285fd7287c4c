.. ===========================================================================
.. speed-2.rst : read registers at the SRAM pins, closed at 150 MHz
.. ===========================================================================

=============================================================
Run speed-2: the flow at 150 MHz with pinned read registers
=============================================================

Run speed-2 took the flow through the tree stage at commit 49d4711
(``make cts THREADS=4``): release 1.5's RTL, the flow's constraints at the
150 MHz grade, and every register on an ``A_DOUT`` pin moved in front of
its pin after global placement (292 registers). Its purpose was to see the
classes of run speed-1 at the stage where the flow first repairs.

At the tree stage, with the platform's wire values, the worst setup was
-0.810 ns at slow, against -0.524 ns for release 1.5's flow at 140 MHz at
the same stage. The SRAM reads no longer bind (+0.07 ns, raw SRAM, read
registers at 5 fF). The ends that miss are listed below.

.. code-block:: text

   20 ends under 0.0
   sweep                      8  worst -0.810  u_sweep.lane_word_1[12]/Q -> u_sweep.pair_sum_01[2]/D
   ports                      3  worst -0.420  det_level_ready -> u_sweep.det_level_index[7]/D
   learner rmw                5  worst -0.200  u_learner_0.read_word_0[15]/Q -> u_learner_0.newer_word[30]/D
   equalizer                  3  worst -0.090  in_row[10]/Q -> u_equalizer_2.product[35]/D

The worst path ran through 30 ``rebuffer`` cells (``sg13g2_buf_1``) in a
chain, which setup repair had strung on it, and the learners' read paths
picked up hold delay cells of 0.7 ns each. The SRAMs kept leads of -0.166 to
+0.128 ns, since the tree stage joined each SRAM to the leaf of its nearest
read register. The run led to the lead target of 0.3 ns and to the RTL
changes of run speed-3.
