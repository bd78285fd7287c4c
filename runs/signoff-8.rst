.. ===========================================================================
.. signoff-8.rst : whole run from a clean checkout of 61323e2
.. ===========================================================================

=======================================================
Run signoff-8: SIGNOFF PASS from a clean checkout
=======================================================

Run signoff-8 was ``make signoff`` with ``RUN=signoff-8`` in a fresh clone of
commit 61323e2 with an empty build folder, at 4 threads and detailed routing
at 8. The clone was not changed while it ran. Against run signoff-7, the
eco stage repairs slew and capacitance with 20% margins and puts
``sg13g2_buf_4`` in front of early clock pins (bcfa2a5), the clock report
judges DR-5 by its slacks (36ec11c), and the pending list is empty
(b965722).

Flow
====

The route stage gave the same figures as run signoff-7's at every printed
digit, and the eco stage's repair those of run eco-7.

.. code-block:: text

   routed, extracted:  slow setup WNS  -0.135  hold WNS   0.136
                       fast setup WNS   2.493  hold WNS  -0.049
   eco: 11 buffers at drivers of long wires, 0 nets left over 1.0 ns
   eco: 150 buffers for clock skew
   eco: 48 delay cells put in front of output port buffers
   repaired, extracted wires: slow setup WNS 0.259  hold WNS 0.261
                              fast setup WNS 2.475  hold WNS 0.054
   eco: 233 cells added, 12 resized
   clock hold: 415 clock nets routed on Metal4 and Metal5, 0 markers, 341 s
   clock hold: full route 0 markers, 989 s
   finish:  slow setup WNS   0.240  hold WNS   0.252
            fast setup WNS   2.249  hold WNS   0.005

The build took 5,548 s.

Own checks
==========

Every step of the run passed:

.. code-block:: text

   === build                passed in 5548 s
   === views                passed in 192 s
   === views-faults         passed in 2 s
   === interface            passed in 50 s   (426 arcs a corner, worst 0.1 ps)
   === floorplan            passed in 1 s
   === chains               passed in 1 s    (4465 of 4465 flops on one chain each)
   === scan-sim             passed in 43 s
   === xcheck               passed in 22 s
   === clock-report         passed in 89 s
   === clock-report-faults  passed in 65 s
   === clock-route          passed in 8 s
   === signoff              passed in 3022 s
   === results              passed in 4 s
   === results-faults       passed in 17 s
   14 passed, 0 failed

The clock report passes at every corner:

.. code-block:: text

   slow: clk_chan 4365 pins, 2.336 to 2.895 ns, skew 0.559, slew 0.124
         eq SRAM lead -0.119 to 0.411 ns, read setup +0.240 ns
   typ:  clk_chan 4365 pins, 1.433 to 1.852 ns, skew 0.418, slew 0.082
   fast: clk_chan 4365 pins, 0.982 to 1.334 ns, skew 0.352, slew 0.056
         worst SRAM input hold +0.117 ns

The eq SRAM leads one read register by 0.411 ns at slow and 0.304 ns at
typical, over the 0.3 ns that DR-5 planned; the report lists it as a
departure from the plan, judged by the read setup and input hold slacks.

Sign-off
========

The whole sign-off run (``signoff run --record``, 8 jobs) ended with
``SIGNOFF PASS``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 124 s
   PASS  slack        39 of 39 items passed, 126 s
   PASS  clocks       16 of 16 items passed, 225 s
   PASS  routing      6 of 6 items passed, 425 s
   PASS  ir           2 of 2 items passed, 593 s
   PASS  lvs          10 of 10 items passed, 769 s
   PASS  drc          3 of 3 items passed, 3014 s
   figures: setup_slack_ns=0.23983 hold_slack_ns=0.097705 power_mw=109.03
            cell_area_um2=6.4551e+05 wire_length_um=2.4311e+06
   SIGNOFF PASS prml_adapt: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check, not applicable in a clone outside the project's checkout,
passes in the project's checkout with the same limit files. The figures
(``runs/signoff.csv``), results document, report excerpts
(``runs/signoff-8-excerpts.txt``), clock-route report
(``runs/signoff-8-clock-route.rpt``) and layout picture of this run are
committed with it.

Clock-net spacing
=================

The clock-route check of this run measured layers and widths. A router
check of run eco-7's layout, which this run rebuilt, found spacing markers
on the clock nets (run inc-1), and the check now also measures the rule's
double spacing (commit a9a942c). On this run's ``6_final.def`` it fails:

.. code-block:: text

   408 clock nets above the leaf buffers, 0 pin-access stubs, 0.0 um in all
   68 spacing faults on Metal4 and Metal5, 0 of them shorts
   Metal4: 64 against signal nets, 1 against a clock net; Metal5: 3 against signal nets
   least gap 0.275 um, against 0.42 um
   FAIL: 68 faults on 53 of 408 clock nets above the leaf buffers, 68 of them spacing faults

The excerpt is in ``runs/signoff-8-clock-spacing.txt``. The eco stage holds
the clock nets as special nets while it routes the rest, and the router
keeps only the minimum spacing to special wiring, so signal wires on the
next Metal4 track came to 0.275 um of the clock nets' narrow via pads and
patches. The fix grows the held shapes by the extra spacing (commit
cbb4d28); run signoff-9 builds it.

Output hold in the flow and at sign-off
=======================================

The flow's stages read the functional constraints while only the slow
corner is loaded and before any parasitics are read, so the port budgets'
reference register (``at_mean_arrival``) is chosen from slow-corner clock
arrivals without wires, and kept when the fast corner and the extracted
parasitics come in. Sign-off reads the constraints in a session of each
corner, after its parasitics. A probe on run eco-7's final layout (the
layout of this run, drawn by the same stages) read the hold of the outputs
at fast both ways:

.. code-block:: text

   constraints read as the finish stage reads them
     reference u_register_crossing.cfg_mu_shift[0]/CLK
     det_level_index[2]  required 1.21  arrival 1.44  slack 0.23
     det_level_index[5]  required 1.21  arrival 1.21  slack 0.01
   constraints read again after both corners and the parasitics
     reference u_equalizer_3.low_product[25]/CLK
     det_level_index[2]  required 0.99  arrival 1.44  slack 0.46
     det_level_index[5]  required 0.99  arrival 1.22  slack 0.23
   fast corner alone, as sign-off reads it
     reference u_learner_1.newer_word[7]/CLK, mean arrival 0.986 ns
     det_level_index[2]  slack 0.46      det_level_index[5]  slack 0.23

The flow's reference register is clocked 0.22 ns after the mean at fast,
which is the gap that runs signoff-6 and signoff-7 left unexplained (flow
-0.005 ns, sign-off +0.217 ns at ``det_level_index[2]``). The flow is the
more pessimistic of the two, so the gap costs delay cells at output ports
(48 in this run) and hides no miss. Reading the constraints again after the
corners and the parasitics in the eco and finish stages would remove it;
that change has not been made.

Not done
========

``signoff run --release`` was not run on this layout, as the clock-route
check of commit a9a942c fails on it. No second run from a clean checkout of
61323e2 was made.
