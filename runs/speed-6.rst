.. ===========================================================================
.. speed-6.rst : eco stage repaired against the grounded fill
.. ===========================================================================

=====================================================
Run speed-6: repair against the grounded fill
=====================================================

Run fill-21 showed that the ends which lose most to the chip's fill are on
wires that cross the block between the sweep and the learners' channels,
and that the eco stage's repair, which sees only the bare layout's
parasitics, leaves them as they are. Run speed-6 tried the eco stage with
the fill in its parasitics.

Run speed-3's routed database (``6_route.odb``) was filled by
``flow/fill.toml`` with ``make fill-timing GRADE=150`` on a scratch folder
that named it as the final layout, and sign-off's typical-corner
extraction of the grounded copy (``parasitics/typ_1p20V_25C.spef``) was
read by the eco stage in place of its own extraction, scaled to the slow
and fast corners as before (a trial copy of ``eco.tcl`` with an
``ECO_SPEF`` setting; the committed flow is unchanged). The repair, the
redraw and the finish stage then ran as usual (``make finish THREADS=3
ROUTE_THREADS=8``). A first try, with the grounded extraction of the final
layout rather than of ``6_route.odb``, stopped on cells that the route
stage's database does not hold and is not counted.

.. code-block:: text

   eco, on the grounded parasitics:  routed -0.532 ns, repaired +0.073 ns at slow
   6_eco, extracted (bare):           +0.111 ns at slow, hold +0.283 ns

``make fill-timing GRADE=150`` on the final layout (run speed-6's own fill):

.. code-block:: text

   setup_slack_ns        0.1115 (bare)   0.1115 (filled)   0.0246 (grounded)
   hold_slack_ns         0.1225 (bare)   0.1225 (filled)   0.1287 (grounded)
   grounded: slack pass, electrical pass
   worst +0.0246 ns at u_sweep.lane_word_1[0]/D (setup from u_learner_1.sweep_bank/Q), 1 end under +0.050 ns
   FAIL grounded fill

With the fill grounded every slack and electrical item now passes, against
-0.077 ns on run speed-5 and -0.068 ns on run speed-3, and one end keeps
less than +0.050 ns instead of two or three. The largest loss among the
324 ends under 0.5 ns of bare slack falls from 0.356 ns to 0.197 ns
(``u_sweep.pair_count_01[10]``), since the sweep's clear into the learners'
SRAMs now has more than 0.5 ns of bare slack. From this run the grade's
goal would be 0.247 ns, and the bare layout, bound by its SRAM reads at
+0.111 ns, does not reach it.

What remains for the grade is therefore the SRAM read, not the fill: the
learners' SRAMs have no lead (run speed-5) and the equalized SRAM's clock
buffer is an ``sg13g2_buf_4`` on a loaded net one level up its branch. A
lead of about 0.15 ns on each, and the fill-aware repair made a stage of
the flow, are the next step; neither has been built.
