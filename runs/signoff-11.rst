.. ===========================================================================
.. signoff-11.rst : whole run from a clean checkout of 675a284
.. ===========================================================================

=======================================================
Run signoff-11: SIGNOFF PASS from a clean checkout
=======================================================

Run signoff-11 was ``make signoff`` with ``RUN=signoff-11`` in a fresh clone
of commit 675a284 with an empty build folder, at 4 threads and detailed
routing at 8, on a machine other than that of run signoff-10. The clone was
not changed while it ran; the CI command ran beside it in another fresh
clone. Commit 675a284 holds the flow of run signoff-10 (29685d3) and only
records and documents after it, so this run repeats run signoff-10 from
committed files alone.

Flow
====

The route stage and the eco stage's repair gave run signoff-10's figures at
every printed digit. From the clock nets' own route on, the two runs differ
slightly, at the same thread counts: the clock nets took 226 s against
402 s, and the full route's first iteration left 10,074 markers against
10,127. The cause was not found; the other host is the only known
difference.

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
   eco: wires of 41417 signal nets removed, guides kept
   clock hold: 415 clock nets routed on Metal4 and Metal5, 0 markers, 226 s
   def_special.py: 415 nets made special, 19081 wires, vias and pads, 0 rectangles,
                   grown by rule margins: Metal4 210, Metal5 210
   router markers by iteration: 10074, 1520, 1168, 19, 1, 1, 0
   clock hold: full route 0 markers, 717 s
   6_eco: 0 router markers, 0 antenna violations
   finish:  slow setup WNS   0.261  hold WNS   0.266
            fast setup WNS   2.260  hold WNS   0.014

The build took 5,021 s (route stage 2,933 s, eco stages 1,244 s).

Own checks
==========

Every step of the run passed:

.. code-block:: text

   === build                passed in 5021 s
   === views                passed in 258 s
   === views-faults         passed in 2 s
   === interface            passed in 78 s   (426 arcs a corner, worst 0.1 ps)
   === floorplan            passed in 1 s
   === chains               passed in 1 s
   === scan-sim             passed in 89 s
   === xcheck               passed in 37 s
   === clock-report         passed in 112 s
   === clock-report-faults  passed in 79 s
   === clock-route          passed in 12 s
   === signoff              passed in 2286 s
   === results              passed in 3 s
   === results-faults       passed in 12 s
   14 passed, 0 failed

The clock-route check, with layers, widths and spacing, passes
(``runs/signoff-11-clock-route.rpt``):

.. code-block:: text

   408 clock nets above the leaf buffers, 0 pin-access stubs, 0.0 um in all
   0 spacing faults on Metal4 and Metal5, 0 of them shorts
   PASS: every wire on Metal4 or Metal5, at least 2 times the minimum width,
   or in a pin-access stub of at most 1.00 um, and at least 2 times the
   minimum spacing from other nets

The clock report passes at every corner:

.. code-block:: text

   slow: clk_chan 4365 pins, 2.322 to 2.882 ns, skew 0.560, slew 0.121
         eq SRAM lead -0.104 to 0.417 ns, read setup +0.261 ns
   typ:  clk_chan 4365 pins, 1.427 to 1.844 ns, skew 0.418, slew 0.081
   fast: clk_chan 4365 pins, 0.976 to 1.329 ns, skew 0.353, slew 0.056
         worst SRAM input hold +0.117 ns

The eq SRAM leads one read register by 0.417 ns at slow and 0.309 ns at
typical, over the 0.3 ns that DR-5 planned; the report lists it as a
departure from the plan, judged by the read setup and input hold slacks,
which are met at every corner.

Sign-off
========

The whole sign-off run (``signoff run --record``, 8 jobs) ended with
``SIGNOFF PASS``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 114 s
   PASS  slack        39 of 39 items passed, 122 s
   PASS  clocks       16 of 16 items passed, 199 s
   PASS  routing      6 of 6 items passed, 404 s
   PASS  ir           2 of 2 items passed, 547 s
   PASS  lvs          10 of 10 items passed, 710 s
   PASS  drc          3 of 3 items passed, 2284 s
   figures: setup_slack_ns=0.26097 hold_slack_ns=0.098822 power_mw=109
            cell_area_um2=6.4551e+05 wire_length_um=2.4316e+06
   SIGNOFF PASS prml_adapt: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Against run signoff-10, setup slack is +0.261 ns for +0.264 ns, hold slack
+0.099 ns for +0.099 ns, clock skew 0.560 ns for 0.557 ns at slow, and
static IR drop 0.973 mV for 0.976 mV. The control mutants are 19 of 20
caught, as in run signoff-10: mutant 102 (``u_sweep.sweep_active`` stuck at
1 in ``sweep_busy``) survives. ``sweep_busy`` only opens the learner lanes'
clock gates, so the mutant keeps their clocks running and changes no port,
and the bench observes ports alone; no test catches it.

The figures (``runs/signoff.csv``), results document, report excerpts
(``runs/signoff-11-excerpts.txt``), clock-route report and layout picture
of this run are committed with it. The whole run took 2 h 13 min.
