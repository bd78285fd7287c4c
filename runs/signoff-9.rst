.. ===========================================================================
.. signoff-9.rst : double-spacing hold continued from run signoff-8
.. ===========================================================================

=============================================================
Run signoff-9: held clock nets grown by the rule's spacing
=============================================================

Run signoff-9 was ``make signoff`` with ``RUN=signoff-9`` in a fresh clone of
commit cbb4d28 whose build folder was a copy of run signoff-8's, at 4 threads
and detailed routing at 8. Commit cbb4d28 differs from 61323e2 in scripts
that the stages up to the route do not read (the eco stage's
``def_special.py``, the clock-route check, results generator, run records and
documents), so their content stamps were unchanged, and the run built again
from the eco stage on. Synthesis, floorplan, placement, tree and route are
therefore run signoff-8's, made at 61323e2 from the same inputs. This is not
a run from a clean checkout.

Flow
====

The eco stage's repair equals run signoff-8's. The held clock nets are now
grown by 0.21 um on Metal4 and Metal5 while the rest is routed:

.. code-block:: text

   eco: 233 cells added, 12 resized
   clock hold: 415 clock nets routed on Metal4 and Metal5, 0 markers, 397 s
   def_special.py: 415 nets made special, 19081 wires, vias and pads, 0 rectangles,
                   grown by rule margins: Metal4 210, Metal5 210
   router markers by iteration: 10151, 1549, 1153, 22, 1, 1, 0; after the
                   antenna round 11, 0
   clock hold: full route 0 markers, 1135 s
   finish:  slow setup WNS   0.263  hold WNS   0.270
            fast setup WNS   2.266  hold WNS   0.006

The build took 2,091 s from the eco stage.

Own checks
==========

.. code-block:: text

   === build                passed in 2091 s
   === views                passed in 286 s
   === views-faults         passed in 3 s
   === interface            passed in 78 s   (426 arcs a corner, worst 0.1 ps)
   === floorplan            passed in 2 s
   === chains               passed in 1 s
   === scan-sim             passed in 57 s
   === xcheck               passed in 31 s
   === clock-report         passed in 108 s
   === clock-report-faults  passed in 79 s
   === clock-route          passed in 15 s
   === signoff              passed in 3454 s
   === results              passed in 4 s
   === results-faults       passed in 20 s
   14 passed, 0 failed

The clock-route check, which now measures spacing as well, passes:

.. code-block:: text

   408 clock nets above the leaf buffers, 0 pin-access stubs, 0.0 um in all
   0 spacing faults on Metal4 and Metal5, 0 of them shorts
   PASS: every wire on Metal4 or Metal5, at least 2 times the minimum width,
   or in a pin-access stub of at most 1.00 um, and at least 2 times the
   minimum spacing from other nets

The clock report passes at every corner:

.. code-block:: text

   slow: clk_chan 4365 pins, 2.322 to 2.881 ns, skew 0.559, slew 0.121
         eq SRAM lead -0.103 to 0.417 ns, read setup +0.263 ns
   typ:  clk_chan 4365 pins, 1.427 to 1.844 ns, skew 0.417, slew 0.081
   fast: clk_chan 4365 pins, 0.976 to 1.329 ns, skew 0.353, slew 0.056
         worst SRAM input hold +0.117 ns

Sign-off
========

The whole sign-off run (``signoff run --record``, 8 jobs) ended with
``SIGNOFF PASS``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 131 s
   PASS  slack        39 of 39 items passed, 137 s
   PASS  clocks       16 of 16 items passed, 236 s
   PASS  routing      6 of 6 items passed, 482 s
   PASS  ir           2 of 2 items passed, 692 s
   PASS  lvs          10 of 10 items passed, 913 s
   PASS  drc          3 of 3 items passed, 3445 s
   figures: setup_slack_ns=0.26291 hold_slack_ns=0.10036 power_mw=109.01
            cell_area_um2=6.4553e+05 wire_length_um=2.4317e+06
   SIGNOFF PASS prml_adapt: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Against run signoff-8, setup slack rose from +0.240 to +0.263 ns and hold
slack from +0.098 to +0.100 ns, and the clock-route check's spacing faults
fell from 68 to 0. The figures (``runs/signoff.csv``), results document,
report excerpts (``runs/signoff-9-excerpts.txt``), clock-route report
(``runs/signoff-9-clock-route.rpt``) and layout picture of this run are
committed with it.

Not done
========

No run from a clean checkout of cbb4d28 or later was made, and
``signoff run --release`` was not run on this layout.
