.. ===========================================================================
.. signoff-4.rst : release 1.0 build and sign-off
.. ===========================================================================

==============================================
Runs signoff-4 and signoff-5: release 1.0
==============================================

Run signoff-4 was ``make signoff`` with ``RUN=signoff-4`` in a fresh clone
at commit 4641a57, which first put the eco stage into the chain to GDS. It
ran at 4 threads, detailed routing at 8, and nothing else was pulled into
the clone during the run. Every stage was built from the committed files.

Its sign-off verdict was ``SIGNOFF FAIL`` on two items alone: the pending
rows of setup and slew, which that commit still carried, named items that
the run met, and the tool fails such a row. Commit a35b846 removes the two
rows and changes no other file. Run signoff-5 was ``make signoff`` with
``RUN=signoff-5`` in a fresh clone at a35b846, with signoff-4's build folder
copied in: the content stamps matched, so no stage ran again (build step
2 s), and the views, own checks and the whole sign-off run were repeated.
Commit b5b46f2 adds what run signoff-5 recorded and generated, and is
release 1.0, tagged ``v1.0``.

Flow
====

.. code-block:: text

   global route, setup repaired again: slow setup WNS   0.340  hold WNS   0.221
   6_route: 0 router markers, 0 antenna violations
   routed, extracted:                  slow setup WNS  -0.140  hold WNS   0.141
                                       fast                    hold WNS  -0.003
   eco: 8 buffers at drivers of long wires, 0 nets left over 1.08 ns
   eco: clk_chan arrives from 2.140 to 2.850 ns, skew 0.711 ns
   eco: 4 buffers for clock skew
   repaired, extracted wires:          slow setup WNS   0.044  hold WNS   0.189
   eco: 29 cells added, 2 resized
   eco: wires of 41378 signal nets removed, guides kept
   6_eco: 0 router markers, 0 antenna violations
   finish:                             slow setup WNS   0.052  hold WNS   0.141
                                       fast setup WNS   2.366  hold WNS   0.022

The route stage took 3,277 s and reproduced run route-5 figure for figure.
The eco stage took 2,023 s and the whole build 6,404 s.

Own checks
==========

+----------------+--------+-------------------------------------------------+
| Step           | Result | Figure                                          |
+================+========+=================================================+
| views          | pass   | abstract against the specification, 0 errors    |
+----------------+--------+-------------------------------------------------+
| interface      | pass   | 426 arcs per corner, worst 0.1 ps               |
+----------------+--------+-------------------------------------------------+
| floorplan      | pass   |                                                 |
+----------------+--------+-------------------------------------------------+
| chains         | pass   |                                                 |
+----------------+--------+-------------------------------------------------+
| scan-sim       | pass   | shift simulation of 6_final.v                   |
+----------------+--------+-------------------------------------------------+
| xcheck         | pass   | four-state simulation of 6_final.v              |
+----------------+--------+-------------------------------------------------+
| clock-report   | pass   | clk_chan skew 0.555 / 0.387 / 0.316 ns, slow    |
|                |        | insertion 2.753 ns, clock-pin slew 78 ps (typ)  |
+----------------+--------+-------------------------------------------------+
| clock-route    | FAIL   | 802 faults on 176 of 271 nets, Metal3 wires up  |
|                |        | to 53.3 um                                      |
+----------------+--------+-------------------------------------------------+

Sign-off of run signoff-4
=========================

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
           fail pending/slew/*: nothing fails under the pending row prml_adapt:electrical:slew/*: remove the row
   FAIL  slack        39 of 40 items passed
           fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
   PASS  lvs          10 of 10 items passed, 826 s
   PASS  drc          3 of 3 items passed, 3601 s
   SIGNOFF FAIL prml_adapt (not signed off): 26 passed; failed: slack, electrical

Setup slack was +0.052 ns at slow, +1.740 at typical and +2.480 at fast;
hold +0.141, +0.153 and +0.030 ns. Power at the workload was 107.84 mW and
the worst static drop 0.106% (1.269 mV). DRC passed with no marker, the
first clean DRC of the flow since run signoff-1.

Sign-off of run signoff-5
=========================

Every step of ``make signoff`` but the clock-route check passed, and the
whole sign-off run ended as follows:

.. code-block:: text

   PASS  electrical   20 of 20 items passed
   PASS  slack        40 of 40 items passed
   PASS  lvs          10 of 10 items passed, 880 s
   PASS  drc          3 of 3 items passed, 3392 s
   SIGNOFF PASS prml_adapt: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone has no copy of the locked limits beside it, so the ``lock`` check
had nothing to compare there. ``signoff run --only lock`` in the project's
own checkout passed at commit 5afeb10, whose limit files equal those of
a35b846. The results document (``doc/results.rst``), the report excerpts
(``runs/signoff-5-excerpts.txt``) and the clock-route report
(``runs/signoff-5-clock-route.rpt``) were generated by this run.

Release bars
============

``signoff run --release`` ran in the same clone at a35b846, beside run
signoff-5 and with its own output folder. Every check passed but
``record``, as the figures committed in ``runs/signoff.csv`` were still
those of run signoff-3:

.. code-block:: text

   FAIL  record       16 of 17 items passed
           fail excepted_endpoints: 9268, recorded as 9266 (within 0.02)
   SIGNOFF FAIL prml_adapt (not signed off): 28 passed; failed: record

``signoff run --release`` then ran in a fresh clone at b5b46f2, which holds
the figures that run signoff-5 recorded, with signoff-4's build folder
copied in (the content stamps matched, so no stage ran again):

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 891 s
   PASS  drc          3 of 3 items passed, 1029 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS prml_adapt: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Not checked
===========

The layout of the flow after the release (commit 0b79c5e on, clock nets
held) has not been through a whole sign-off run; run eco-4 judged parts of
it. The clock-route check fails on the release, as listed in
``signoff/pending``.
