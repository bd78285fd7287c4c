.. ===========================================================================
.. route-3.rst : route stage with repair margins, and run signoff-2
.. ===========================================================================

=====================================================
Run route-3: repair margins at global route; signoff-2
=====================================================

Run signoff-1 showed that global-route parasitics read the routed layout
0.54 ns better in setup and about 0.1 ns better in hold than the extracted
layout, and that the second repair round left the slews of rerouted nets
alone. Commit c2c80a9 gives repair 0.5 ns of setup and 0.12 ns of hold
margin, and lets the second round repair slew too. The route and finish
stages were run again in the main build from the clock-tree database, which
equals that of run signoff-1, at 4 threads (8 for detailed routing).

Route stage
===========

.. code-block:: text

   global route:                       slow setup WNS  -4.034  hold WNS  -0.083
   global route, repaired:             slow setup WNS   0.035  hold WNS   0.175
   global route, setup repaired again: slow setup WNS   0.468  hold WNS   0.022
                                       fast                    hold WNS  -0.037
   6_route: 0 router markers, 0 antenna violations
   finish:                             slow setup WNS  -0.022 TNS -0.033  hold WNS  -0.093
   finish:                             fast                               hold WNS  -0.094

The last global route of the stage left no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          166795         64539           38.69%             0 /  0 /  0
   Metal3          306525        130330           42.52%             0 /  0 /  0
   Metal4          403145         46338           11.49%             0 /  0 /  0
   Metal5          475714         91991           19.34%             0 /  0 /  0
   Total          1352179        333198           24.64%             0 /  0 /  0

The route stage took 3,987 s, against 2,374 s without the margins, most of
it in repair. The table below compares the two layouts as sign-off read
them.

+---------------------------+--------------------------+--------------------------+
| Figure                    | signoff-1 (b262b0c)      | signoff-2 (c2c80a9)      |
+===========================+==========================+==========================+
| Setup, slow               | -0.775 ns, 46 endpoints  | -0.022 ns, 2 endpoints   |
+---------------------------+--------------------------+--------------------------+
| Hold, slow                | -0.103 ns, 5 endpoints   | -0.093 ns, 3 endpoints   |
+---------------------------+--------------------------+--------------------------+
| Hold, fast                | -0.054 ns, 6 endpoints   | -0.049 ns, 4 endpoints   |
+---------------------------+--------------------------+--------------------------+
| Hold, typical             | -0.018 ns, 2 endpoints   | met                      |
+---------------------------+--------------------------+--------------------------+
| Slew over 1.2 ns, slow    | 265 pins, worst 2.116 ns | 116 pins, worst 1.941 ns |
+---------------------------+--------------------------+--------------------------+
| Capacitance over 300 fF   | 3 pins                   | none                     |
+---------------------------+--------------------------+--------------------------+
| Ports without a buffer    | 100                      | 60                       |
+---------------------------+--------------------------+--------------------------+
| Clock skew, slow (own)    | 0.586 ns                 | 0.597 ns                 |
+---------------------------+--------------------------+--------------------------+
| Clock-pin slew, typical   | 75 ps                    | 78 ps                    |
+---------------------------+--------------------------+--------------------------+
| Clock-route faults        | 739                      | 743                      |
+---------------------------+--------------------------+--------------------------+

The clock skew at the slow corner, 0.597 ns, is within 3 ps of the 0.6 ns
target. The worst SRAM read path is again the raw SRAM's ``A_DOUT[31]``
into ``u_delay_line.raw_read[31]``, with +0.501 ns of slack, and the SRAM
clocks lead their read registers by -0.022 to +0.167 ns at typical.

Sign-off (run signoff-2)
========================

``make signoff`` ran in the main checkout at c2c80a9, where the build was
current, with ``signoff run -j 8 --record``. Its own checks gave the same
results as in run signoff-1: floorplan, chains, scan shift and four-state
simulations of 6_final.v and the clock report pass, and the clock-route
check fails.

When this state was recorded, every check of the sign-off run but DRC had
ended. 25 passed, LVS, IR drop, power, gatesim, equiv, rtl and mutants among
them. Slack stayed open with the figures in the table above. Electrical
failed, because besides its open slew and port-buffer misses the run found
no capacitance miss under the pending row that run signoff-1 had needed;
``signoff/pending`` was then rewritten from this run's items. DRC was still
running, so the run has no verdict line, and the DRC of this layout is not
known. The router left 0 markers, and the layout of run signoff-1, which
differs by repair cells and their wiring, passed DRC.
