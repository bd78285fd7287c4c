.. ===========================================================================
.. signoff-10.rst : whole run from a clean checkout of 29685d3
.. ===========================================================================

=======================================================
Run signoff-10: SIGNOFF PASS from a clean checkout
=======================================================

Run signoff-10 was ``make signoff`` with ``RUN=signoff-10`` in a fresh clone
of commit 29685d3 with an empty build folder, at 4 threads and detailed
routing at 8. The clone was not changed while it ran. Commit 29685d3 holds
the flow of run signoff-9 (cbb4d28: the held clock shapes grown by the
rule's extra spacing while the rest is routed) and run records only after
it, so this run confirms that flow from a clean checkout.

Flow
====

The route stage and the eco stage's repair gave the same figures as run
signoff-8's at every printed digit; the eco stage's routes with the grown
clock shapes gave run signoff-9's figures within 2 ps.

.. code-block:: text

   route:              slow setup WNS   0.316  hold WNS   0.259
                       fast setup WNS   2.381  hold WNS  -0.103
   routed, extracted:  slow setup WNS  -0.135  hold WNS   0.136
                       fast setup WNS   2.493  hold WNS  -0.049
   eco: 11 buffers at drivers of long wires, 0 nets left over 1.0 ns
   eco: 150 buffers for clock skew
   eco: 48 delay cells put in front of output port buffers
   repaired, extracted wires: slow setup WNS 0.259  hold WNS 0.261
                              fast setup WNS 2.475  hold WNS 0.054
   eco: 233 cells added, 12 resized
   clock hold: 415 clock nets routed on Metal4 and Metal5, 0 markers, 402 s
   def_special.py: 415 nets made special, 19081 wires, vias and pads, 0 rectangles,
                   grown by rule margins: Metal4 210, Metal5 210
   router markers by iteration: 10127, 1558, 1188, 18, 1, 1, 0
   clock hold: full route 0 markers, 681 s
   6_eco: 0 router markers, 0 antenna violations
   finish:  slow setup WNS   0.264  hold WNS   0.270
            fast setup WNS   2.266  hold WNS   0.004

The build took 4,679 s (route stage 2,521 s, eco stages 1,418 s).

Own checks
==========

Every step of the run passed:

.. code-block:: text

   === build                passed in 4679 s
   === views                passed in 222 s
   === views-faults         passed in 3 s
   === interface            passed in 58 s   (426 arcs a corner, worst 0.1 ps)
   === floorplan            passed in 1 s
   === chains               passed in 1 s    (4465 of 4465 flops on one chain each)
   === scan-sim             passed in 46 s
   === xcheck               passed in 25 s
   === clock-report         passed in 80 s
   === clock-report-faults  passed in 55 s
   === clock-route          passed in 11 s
   === signoff              passed in 2597 s
   === results              passed in 4 s
   === results-faults       passed in 20 s
   14 passed, 0 failed

The clock-route check, with layers, widths and spacing, passes:

.. code-block:: text

   408 clock nets above the leaf buffers, 0 pin-access stubs, 0.0 um in all
   0 spacing faults on Metal4 and Metal5, 0 of them shorts
   PASS: every wire on Metal4 or Metal5, at least 2 times the minimum width,
   or in a pin-access stub of at most 1.00 um, and at least 2 times the
   minimum spacing from other nets

The clock report passes at every corner:

.. code-block:: text

   slow: clk_chan 4365 pins, 2.322 to 2.879 ns, skew 0.557, slew 0.121
         eq SRAM lead -0.103 to 0.413 ns, read setup +0.264 ns
   typ:  clk_chan 4365 pins, 1.427 to 1.842 ns, skew 0.416, slew 0.081
   fast: clk_chan 4365 pins, 0.976 to 1.327 ns, skew 0.351, slew 0.056
         worst SRAM input hold +0.117 ns

The eq SRAM leads one read register by 0.413 ns at slow and 0.306 ns at
typical, over the 0.3 ns that DR-5 planned; the report lists it as a
departure from the plan, judged by the read setup and input hold slacks,
which are met at every corner.

Sign-off
========

The whole sign-off run (``signoff run --record``, 8 jobs) ended with
``SIGNOFF PASS``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 87 s
   PASS  slack        39 of 39 items passed, 90 s
   PASS  clocks       16 of 16 items passed, 159 s
   PASS  routing      6 of 6 items passed, 320 s
   PASS  ir           2 of 2 items passed, 464 s
   PASS  lvs          10 of 10 items passed, 603 s
   PASS  drc          3 of 3 items passed, 2589 s
   figures: setup_slack_ns=0.26387 hold_slack_ns=0.098657 power_mw=109
            cell_area_um2=6.4551e+05 wire_length_um=2.4317e+06
   SIGNOFF PASS prml_adapt: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Against run signoff-9 (the same flow, continued from run signoff-8's build),
setup slack is +0.264 ns for +0.263 ns and hold slack +0.099 ns for
+0.100 ns. The figures (``runs/signoff.csv``), results document, report
excerpts (``runs/signoff-10-excerpts.txt``), clock-route report
(``runs/signoff-10-clock-route.rpt``) and layout picture of this run are
committed with it. The whole run took 2 h 10 min.
