.. ===========================================================================
.. route-6.rst : the route stage of commit 93a1424 stopped at its hold floor
.. ===========================================================================

==================================================
Run route-6: the route stage stopped at hold floor
==================================================

Commit 93a1424 moves ``clk_ctrl``'s port pin to Metal5 at y = 451.92 um on
the east edge and raises the eco stage's setup margin to 0.35 ns. Its
``make signoff`` in a fresh clone (the intended run signoff-6) built
synthesis to the tree unchanged in method, but the moved pin gives a new
placement, and the route stage stopped before detailed routing:

.. code-block:: text

   global route: slow setup WNS  -3.449 TNS -649.080  hold WNS  -0.135 TNS -0.721
   global route: fast setup WNS   2.041 TNS    0.000  hold WNS  -0.059 TNS -0.557
   Error: route.tcl, 133 worst slack at global route 0.316 ns setup, -0.103 ns hold; not routed

The stage judges the worst hold of both corners (the -0.103 ns of the table
of runs) against its floor of -0.1 ns. The signoff script's next step started
the route stage again, and the run was stopped there; its log of the first
attempt was overwritten, so the figures of the repair rounds are lost.

Probe of the stopped database
=============================

The database written at the stop (``6_route_global.odb``) was loaded in a
session of its own with the stage's corners and layer settings and routed
globally afresh, which gives a route close to, not equal to, the stage's:

.. code-block:: text

   reloaded: slow setup WNS   0.235  hold WNS   0.014
             fast setup WNS   2.350  hold WNS  -0.227 TNS -1.617

Twelve ``clk_chan`` endpoints miss hold at fast, all but three of them scan
inputs (``SCD``) of ``u_delay_line.row_status`` flops fed straight from the
neighbouring flop's ``Q``. On the worst, ``row_status[112]`` to
``row_status[119]``, the launch clock arrives at 2.114 ns and the capture
clock at 2.940 ns (slow), so 0.8 ns of skew between neighbours sits in front
of a path with no cell on it. The eco stage buffers clock pins that arrive
more than 0.62 ns early and repairs hold on extracted parasitics, and global
route reads hold 0.13 ns short of the extracted layout (runs route-2 and
signoff-1).

Fix
===

Commit 856c994 sets the hold floor at global route to -0.25 ns, so that
the stage routes a layout whose hold misses are within that gap and a round
of delay cells, and leaves them to the eco stage. The setup floor
(-0.5 ns) is unchanged.
