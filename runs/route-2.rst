.. ===========================================================================
.. route-2.rst : routing with the 100 um street, and the eco stage
.. ===========================================================================

===================================================
Run route-2: routing with the 100 um street and eco
===================================================

The committed flow was run from synthesis in the main build, at 4 threads
(8 for detailed routing), after the street beside the western lane column
was widened to 100 um. Three steps of it changed the design or the flow, as
described below. The eco stage was also tried on the scratch layout of run
route-1.

Lane-pair adders
================

The first attempt, route-2a, ran on commit 75c4349 with the street and the
synthesis naming change that commit cddeb8a later took in, and with the
tree stage's gate buffers and leaf split of 75c4349. It stopped at the route
stage's gate, which starts detailed routing only from a slack of at least
-0.5 ns:

.. code-block:: text

   global route:                       slow setup WNS  -3.868  hold WNS  -0.137
   global route, repaired:             slow setup WNS  -0.795  hold WNS  -0.023
   global route, setup repaired again: slow setup WNS  -1.023  hold WNS  -0.038
   u_sweep.pair_sum_23[20]/D (sg13g2_sdfrbpq_1)    8.654    9.676   -1.023 (VIOLATED)

The sweep's pair adders add the words of lanes 2 and 3, which come from two
channels on either side of an SRAM pair. Commit b80101b registers each lane
word first, so the wire and the 20-bit add take a cycle each, and a level
read at edge r is offered from r + 15. Bench, coverage and mutants passed
again (16 of 16 bench items, 30 of 30 and 19 of 20 mutants).

Route stage, route-2 (commit cddeb8a)
=====================================

Runs route-2 and route-2e are one run, before and after the eco stage.

.. code-block:: text

   cts:                                slow setup WNS  -0.170  hold WNS   0.041
   cts:                                fast                    hold WNS   0.013
   global route:                       slow setup WNS  -4.034  hold WNS  -0.083
   global route, repaired:             slow setup WNS  -0.249  hold WNS   0.027
   global route, setup repaired again: slow setup WNS  -0.235  hold WNS   0.010
                                       fast                    hold WNS  -0.038
   6_route: 0 router markers, 0 antenna violations

The route stage took 2,565 s. Its hold floor was lowered from -0.02 to
-0.1 ns in commit cddeb8a, as the eco stage repairs hold on extracted
parasitics. Extracted, with the capacitance scaled as sign-off scales it,
the routed layout missed setup by 0.775 ns (TNS -10.2) at the slow corner
and hold by 0.103 ns (slow) and 0.090 ns (fast).

Eco stage
=========

Repair on the extracted parasitics reached the figures below before any
rerouting, with 284 cells added or resized:

.. code-block:: text

   repaired, extracted wires: slow setup WNS   0.042 TNS    0.000  hold WNS   0.078
   repaired, extracted wires: fast setup WNS   2.396 TNS    0.000  hold WNS   0.050

Routing the repaired design again is the hard part. The attempts are listed
in the table below.

+------------------------------------------+--------------------------------------------+
| Rerouting                                | Result                                     |
+==========================================+============================================+
| Incremental global route from a fresh    | DRT-1010 (non-orthogonal wire) on nets to  |
| session, changed nets unrouted (scratch) | SRAM pins and ports; the router stopped    |
+------------------------------------------+--------------------------------------------+
| As above, nets to ports and SRAM pins    | 250,519 markers after iteration 0 and      |
| unrouted too (scratch)                   | 245,930 after iteration 1; stopped         |
+------------------------------------------+--------------------------------------------+
| Fresh global route, every wire removed   | 0 markers, but setup -2.182 ns extracted   |
| (scratch, netlist of run route-1)        | (-0.957 ns before the eco stage)           |
+------------------------------------------+--------------------------------------------+
| Fresh global route, every wire removed   | 0 markers, but setup -2.468 ns extracted   |
| (main build, cddeb8a)                    | (-0.775 ns before), hold +0.066 ns         |
+------------------------------------------+--------------------------------------------+

A fresh global route finds detours of its own, so the repaired design is
timed on wires that it was not repaired for. Commit 651b8b3 starts the
global router from the route stage's guides, which the database keeps, and
routes incrementally only the nets that repair changed; every wire is then
removed and the design routed along the guides. That version was not run
to the end; the eco trial of run route-4 found the causes of the failures
above.

The finish stage of the cddeb8a run also showed that the GDS stream lost
its vias: KLayout resolved the relative path of the tightened technology
LEF from the DEF's folder, and the stream's check, which found the 5
missing via cells, ended with status 0. Commit 1f82b18 passes full paths
and ends the stream with status 1 on a fault.

Not checked in this run
=======================

Neither layout of this run was streamed to GDS or judged by sign-off.
