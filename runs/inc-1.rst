.. ===========================================================================
.. inc-1.rst : trial of an eco that routes the touched nets alone
.. ===========================================================================

=============================================
Run inc-1: an eco that reroutes touched nets
=============================================

Run inc-1 took the final layout of run eco-7 (the eco stage of commit
bcfa2a5) and tried an eco that draws again only the nets it
touches. It is a trial outside the flow, with its own scripts at 4 threads,
detailed routing at 4. Repair used the finish stage's scaled SPEF files with
a setup margin of 0.45 ns and a hold margin of 0.1 ns. Unchanged cells were
locked around ``detailed_placement``, and the touched nets were routed by
``global_route -start_incremental`` and ``-end_incremental`` and then the
detailed router with the route stage's settings.

The trial's scripts are kept beside this record (``runs/inc-1/``). They
ran from the root of a copy of the checkout that held run eco-7's build,
and are not part of the flow. ``inc_1c.sh`` is the chain of run inc-1c,
whose 19 extra nets were listed from run inc-1b's markers.

Repair and placement
====================

The final layout has no guides, and the global router takes every net with
wires as routed, so repair ran on placement estimates beside the extracted
nets (EST-0005 on a global-route estimate). Buffer removal crashed there
(signal 11 in ``Resizer::stitchTrees``, after RSZ-0075 on three drivers),
so setup repair ran with ``-skip_buffer_removal``. The worst setup path
(``u_delay_line.eq_read[28]/D``) was not improved.

.. code-block:: text

   final, extracted:     slow setup WNS   0.236  hold WNS   0.252
                         fast setup WNS   2.246  hold WNS   0.007
   RSZ-0051 Resized 17 instances: 17 up;  RSZ-0043 Swapped pins on 6 instances
   RSZ-0046 Found 42 endpoints with hold violations
   repaired, estimated:  slow setup WNS   0.236  hold WNS   0.287
                         fast setup WNS   2.229  hold WNS   0.091
   40 cells added (sg13g2_dlygate4sd3_1), 16 resized, 0 removed
   121 touched nets, 125 nets without wires, 27 of them without guides

Repair itself left every touched net without wires, and four more nets
whose pins it had not changed. The incremental global route gave guides
only to nets whose pins moved on its grid, so a plain ``global_route``
followed, which routes the nets without wires and leaves the rest.

Four reroutes
=============

Run inc-1a routed the 125 nets with every other wire in place (before the
plain global route was added, so 27 of them had no guides). Its markers
went from 910 to 491 by the fourth iteration and stayed there for five,
and it was stopped in the ninth. A router check of the untouched final
layout (one two-pin net rerouted, two iterations) found 461 markers, every
one on a ``CLOCK_2W2S`` net: 324 within one clock net and 137 between a
clock net and another net, on Metal4 and Metal5. The clock nets were held
as special nets when the rest was routed, so the rule's double spacing was
never checked against them.

Run inc-1b held the 415 ``CLOCK_2W2S`` nets as special nets, as the eco
stage does. It fell to 39 markers in six iterations, then to 35 after a
stubborn-tile iteration of 14 minutes, and was stopped. A copy stopped
after seven iterations left 39 markers on Metal2: 37 shorts and one
spacing between a rerouted net and an untouched neighbour, and one spacing
within a rerouted net.

Run inc-1c removed the wires of those 19 neighbours too (two of them leaf
clock nets, none held) and routed 144 nets with the clock nets held:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 440.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 36.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.       (iteration 3)
   clock hold: full route 0 markers, 382 s
   6_incB2: 0 nets without wires, 0 antenna violations
   rerouted, extracted:  slow setup WNS   0.236  hold WNS   0.288
                         fast setup WNS   2.249  hold WNS   0.081

Run inc-1d routed the same 144 nets without holding the clock nets,
stopped after seven iterations. It fell from 993 markers to 459, all on
clock nets as in the check of the untouched layout, and those stayed. The
clock nets kept their shapes and the clock-route check passed, but the
router wrote their pin vias without ``TAPER`` and their extracted
capacitance changed (``clknet_1_0_0_clk_chan`` 51.2 fF against 55.8 fF),
and setup WNS read +0.254 ns against +0.236 ns. The cause was not found.

No DRT-1231 appeared in any of the four runs.

Results
=======

The table below sets run inc-1c against the final layout and the full
redraw of run eco-4.

+----------------------------------+----------------+----------------+----------------+
| Figure                           | Final layout   | inc-1c         | eco-4 (redraw) |
+==================================+================+================+================+
| Cells added, resized             |                | 40, 16         | 30, 6          |
+----------------------------------+----------------+----------------+----------------+
| Nets routed again                |                | 144            | every signal   |
+----------------------------------+----------------+----------------+----------------+
| Router markers, antennas         | 0, 0           | 0, 0           | 0, 0           |
+----------------------------------+----------------+----------------+----------------+
| Routing time                     |                | 382 s at 4     | 242 s + 1,442 s|
+----------------------------------+----------------+----------------+----------------+
| Setup WNS, slow, repaired/routed |  0.236         | 0.236 / 0.236  | 0.265 / 0.001  |
+----------------------------------+----------------+----------------+----------------+
| Hold WNS, fast, repaired/routed  |  0.007         | 0.091 / 0.081  | 0.051 / 0.026  |
+----------------------------------+----------------+----------------+----------------+
| Clock-route check                | PASS           | PASS           | 2 faults       |
+----------------------------------+----------------+----------------+----------------+

Setup WNS did not move from repair to the routed layout, but its path was
not one that repair changed. Of the 34 setup endpoints that repair improved
by more than 5 ps, the largest change from repaired to routed was
-0.098 ns (``u_sweep.det_level_index[5]/D``, +0.584 to +0.486 ns), whose
repaired gain was an estimate and fell back to the final layout's slack.
The worst of those 34 endpoints went from +0.291 to +0.277 ns. The full
redraw of run eco-4 lost 0.264 ns on its worst path. Only the 104 existing
nets that were routed again changed their wiring, and none of the 415 held
clock nets.

The single-net markers and the 137 two-net markers of the untouched final
layout are a finding of their own: the rule's double spacing of the clock
nets above the leaves is not kept against other nets, and the clock-route
check, which measures layers and widths, does not see it (run signoff-8's
record).

Not checked
===========

DRC, LVS, the clock report and the rest of sign-off were not run on
any of these layouts. The 19 neighbours were found from a failed route, so
an eco built on this method needs two routes or a rule for choosing them
in advance.

Neighbour nets for a metal-only fix
===================================

A metal-only fix on the release 1.2 layout connects spare cells and routes
the touched nets alone, so it needs the neighbours of those nets chosen
before the route rather than from a failed one. Run inc-1 gives four facts
for that choice.

- The clock nets above the leaves must be held as special nets. Without
  that (run inc-1d), 459 markers stayed on the clock nets whatever else was
  routed.
- The touched nets alone did not route clean. Every marker left by run
  inc-1b lay on Metal2, 37 of 39 of them shorts between a rerouted net and an
  untouched neighbour, so the neighbours that block a rerouted net lie on
  Metal2 beside the pins of the changed cells.
- Repair leaves some nets without wires whose pins it did not change (four
  in run inc-1), and some of these get no guide from the incremental global
  route. A plain global route after it gives them one.
- No pin without an access point (DRT-1231) was met.

The rule that follows, and that has not been tried, is to destroy with the
touched nets the wires of every net with a Metal2 shape over the rows of a
changed or connected cell, within a few tracks of its pins, and to hold
every ``CLOCK_2W2S`` net. Whether that set is large enough to route in one
pass, and small enough to keep the rest of the layout, is open until a
metal-only fix is run on a layout with spare cells.

