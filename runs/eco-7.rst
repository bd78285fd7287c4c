.. ===========================================================================
.. eco-7.rst : lower slew targets in the eco stage, dropped
.. ===========================================================================

=====================================================
Runs eco-7 and eco-8: lower slew targets, dropped
=====================================================

Run fill-24 found a slew of 1.217 ns left by the eco stage's redraw. Two
builds of the eco and finish stages on the same route stage tried to catch
it before the redraw.

- Run eco-7 (commit 3ef6bcf) lowered the target for a buffer at the driver
  from 1.0 ns to 0.9 ns: 21 buffers instead of 5, no slew miss.
- Run eco-8 (a trial copy of ``eco.tcl``) kept 1.0 ns and gave xor2 and
  xnor2 drivers, which come in one size, a buffer from 0.8 ns: 12 more
  buffers, no slew miss.

Each change of the repair changes the redraw of every wire that follows,
and both redraws lengthened the sweep's lane-word paths. The flow's setup
slack at slow, at 150 MHz, is listed in the table below.

+------------------------------+-------------------+-------------------+
| Eco stage                    | Setup at 150 MHz  | Slew misses       |
+==============================+===================+===================+
| 1.0 ns (commit ae4cc07)      | -0.096 ns         | 1, 1.217 ns       |
+------------------------------+-------------------+-------------------+
| 0.9 ns (run eco-7)           | -0.324 ns         | none              |
+------------------------------+-------------------+-------------------+
| 1.0 ns, xor2 0.8 ns (eco-8)  | -0.302 ns         | none              |
+------------------------------+-------------------+-------------------+

At 140 MHz both would read about +0.15 ns, under the setup goal of
0.252 ns. Commit d670f88 put the target back to 1.0 ns, and the miss went
to a fix stage that routes only the nets it splits (run fix-1).
