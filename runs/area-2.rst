.. ===========================================================================
.. area-2.rst : SRAM ties shared in the floorplan
.. ===========================================================================

==================================================
Run area-2: shared SRAM ties in the floorplan
==================================================

Run area-2 built commit 84f6900, whose floorplan let neighbouring constant
inputs of one SRAM share a tie (at most seven pins within 20 um), twice
from clean clones into empty build folders (``make finish THREADS=4
ROUTE_THREADS=8``, side by side). The floorplan removed 2,000 of the
SRAMs' 2,540 ties, and the tree stage's area was 15,060 um2 under run
repro-5's. Both builds stopped in the route stage, whose floor for
detailed routing is -0.5 ns of setup at 150 MHz:

.. code-block:: text

   global route:                       slow setup WNS  -1.074 TNS -243.491
   global route, repaired:             slow setup WNS  -0.814 TNS  -14.139
   global route, setup repaired again: slow setup WNS  -0.740 TNS   -9.085
   Error: route.tcl, 141 worst slack at global route -0.740 ns setup, 0.021 ns hold; not routed

Run repro-5 had reached -0.375 ns at the same point. With the tie cells
gone before global placement, the whole placement moved. The worst ends
were ``u_sweep.pair_sum_01`` from ``u_sweep.lane_word_1``: the lane words
of lanes 0 and 1 sit beside the western learners (x about 510 um) and the
pair sums beside the eastern ones (x about 2,325 um) in both placements,
and on this placement the adder between them was placed in the west, with
1.8 mm of buffered wire after it. The tree stage read -0.528 ns against
-0.222 ns on run repro-5's base.

Two things more were seen:

- The two builds' tree stages differed in the orientation of two cells
  (``_54113_`` and ``_54114_``, MX against R180), after
  ``optimize_mirroring``; their floorplan, placement and scan stages were
  equal. Three further runs of ``detailed_placement`` and
  ``optimize_mirroring`` on the same scan-stage database, at four threads,
  gave equal results, so the cause was not found.
- The route stage's setup repair leaves chains of rebuffer cells, as the
  tree stage's did before it removed them: 610 chained rebuffers at the
  stop (ten ``sg13g2_buf_1`` in a row on the worst path), and 295 in run
  repro-5's final layout. Removing them on the stopped database and
  repairing with resizing only left the worst end at -0.807 ns after a
  fresh global route (TNS -8.3 to -5.0 ns, 3,400 um2 less); and
  ``remove_buffers`` with global-route parasitics stopped OpenROAD with a
  segmentation fault. The flow was not changed for it.

Commit dc2e1a3 removes the same ties after legal placement instead, so
that no other cell moves (run repro-6).
