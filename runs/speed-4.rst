.. ===========================================================================
.. speed-4.rst : one-adder product trial and rebuffer chains
.. ===========================================================================

===================================================
Run speed-4: product trial and rebuffer chains
===================================================

Run speed-4 took run speed-3's RTL with the equalizer's product stage
written as one sum of its four Booth rows, so that synthesis could build
one carry-save tree, through the tree stage (``make cts THREADS=4``). The
change was proven equal to release 1.5's RTL (``make retime-equiv``).

The tree stage read -1.058 ns at slow. The worst path, from
``u_sweep.lane_word_2[14]`` to ``pair_sum_23_less[3]``, ran through 42
``rebuffer`` cells (``sg13g2_buf_1``) in a row. The database held 388
rebuffer cells, 205 of them in chains, each driving only the next. With the
chains removed in a scratch session, setup was -0.43 ns before any repair,
and -0.25 ns after ``repair_timing -setup -skip_buffering``.

The tree stage then removed the chains itself (commit 017a785) and
repaired again without buffering. Rerun on the same placement it read
-0.245 ns, with the classes below.

.. code-block:: text

   ports                     22  worst -0.430  det_level_ready -> u_sweep.det_level_index[6]/D
   equalizer                135  worst -0.250  in_row[29]/Q -> u_equalizer_3.product[16]/D
   sweep                     93  worst -0.220  u_sweep.lane_word_1[12]/Q -> u_sweep.pair_sum_01[20]/D

The equalizer class was worse than run speed-3's at the same stage
(-0.16 ns), so the one-sum product was not kept. The chain removal was.
