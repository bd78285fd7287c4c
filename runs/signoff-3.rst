.. ===========================================================================
.. signoff-3.rst : release 1.0 run from a fresh clone
.. ===========================================================================

=======================================
Run signoff-3: release 1.0, fresh clone
=======================================

``make signoff`` ran in a fresh clone under ``/var/cache`` with ``RUN=signoff-3``,
4 threads and 12 for detailed routing. The first two attempts did not reach
the sign-off step:

- The first attempt started at commit 5cd9a9a. Commits 4c9d0d2 (the finish
  stage's new SRAM margin report crashed, reading a path that a later search
  had freed) and 6b90076 (reports emptied first) were pulled into the clone
  before the stages that they touch. Its route stage was stopped by a kill
  signal meant for another job.
- At commit 6b90076 the detailed route stopped after 45 minutes on an open
  clock net (DRT-0206 at ``clkbuf_0_clk_ctrl/A``): the Metal4/Metal5 clock
  pass had routed ``clk_ctrl`` from Metal4 up, and its Metal3 port pin was
  never reached. Commit c952cae leaves the clock ports' own nets to the full
  route.

The third attempt ran at commit c952cae from the route stage on, with the
synthesis, floorplan, placement, scan and tree databases of the first
attempt, which the content stamps kept (their inputs did not change). Later
commits change documents and tests only.

Route and finish
================

.. code-block:: text

   global route:                       slow setup WNS  -4.968  hold WNS  -0.068
   route: 361 delay cells at SRAM inputs
   global route, repaired:             slow setup WNS   0.077  hold WNS   0.245
   global route, setup repaired again: slow setup WNS   0.340  hold WNS   0.221
                                       fast                    hold WNS   0.036
   clock routing: 272 of 272 clock nets routed on Metal4 and Metal5, 0 markers, 171 s
   6_route: 0 router markers, 0 antenna violations
   finish:                             slow setup WNS  -0.019 TNS -0.019  hold WNS   0.084
   finish:                             fast                               hold WNS  -0.054

The route stage took 3,256 s. The last global route left no overflow. With
long wires split and 20% slew margin, global route read setup 0.36 ns better
than extraction, against 1.08 ns in run route-4, and the slew misses fell
from 167 pins (worst 2.225 ns) to 6 (worst 1.24 ns) in the finish report.
The one setup miss ends at a learner SRAM input behind one of the new delay
cells:

.. code-block:: text

   0.010    0.045    0.156    8.956 v wire11510/X (sg13g2_buf_2)
   0.016    0.124    0.740    9.696 v sram_hold15182/X (sg13g2_dlygate4sd3_1)
                                    -0.019   slack (VIOLATED)

Its setup slack was over the 1.0 ns floor at global route. The fast-corner
hold miss of the finish report is a scan hop, ``u_delay_line.row_status[127]``
into ``row_status[115]/SCD``.

The SRAM margins of the finish stage are all positive, as listed below
(ns).

+---------------------------------+------------------+------------------+
| SRAM                            | Read setup, slow | Input hold,      |
|                                 |                  | slow / fast      |
+=================================+==================+==================+
| ``u_delay_line.u_eq_sram``      | +0.694           | +0.737 / +0.267  |
+---------------------------------+------------------+------------------+
| ``u_delay_line.u_raw_sram``     | +0.651           | +0.601 / +0.205  |
+---------------------------------+------------------+------------------+
| Learner SRAMs (eight)           | +0.572 to +0.689 | +0.084 to +0.599 |
|                                 |                  | / +0.002 to      |
|                                 |                  | +0.216           |
+---------------------------------+------------------+------------------+

Area grew with the new repair, as the table below shows.

+------------------------------+--------------------------+--------------------------+
| Figure                       | route-3 (c2c80a9)        | signoff-3 (c952cae)      |
+==============================+==========================+==========================+
| Routed cell area             | 1,571,020 um2 (54.5%)    | 1,599,875 um2 (56%)      |
+------------------------------+--------------------------+--------------------------+
| Route stage                  | 3,987 s (8 threads DR)   | 3,256 s (12 threads DR)  |
+------------------------------+--------------------------+--------------------------+

Own checks
==========

.. code-block:: text

   build          passed in 3431 s
   views          passed in 297 s
   views-faults   passed in 3 s
   interface      passed in 75 s
   floorplan      passed in 2 s
   chains         passed in 1 s
   scan-sim       passed in 71 s
   xcheck         passed in 32 s
   clock-report   passed in 87 s
   clock-route    FAILED in 7 s

The interface check compared 426 arcs at each corner:

.. code-block:: text

   PASS slow: 426 arcs, worst difference -0.1 ps, limit 10 ps, 0 failures; early clock-to-output up to 551.2 ps below the view
   PASS typ: 426 arcs, worst difference 0.1 ps, limit 10 ps, 0 failures; early clock-to-output up to 216.5 ps below the view
   PASS fast: 426 arcs, worst difference 0.1 ps, limit 10 ps, 0 failures; early clock-to-output up to 144.0 ps below the view

The clock report gives the figures in the table below (ns; clock-pin slew at
typical 82 ps against 120 ps).

+--------+--------------+-------+----------+---------+-------+
| Corner | Clock        | Pins  | Earliest | Latest  | Skew  |
+========+==============+=======+==========+=========+=======+
| slow   | ``clk_chan`` | 4,365 | 2.039    | 2.631   | 0.592 |
+--------+--------------+-------+----------+---------+-------+
| slow   | ``clk_ctrl`` | 120   | 0.731    | 0.958   | 0.227 |
+--------+--------------+-------+----------+---------+-------+
| typ    | ``clk_chan`` | 4,365 | 1.245    | 1.645   | 0.400 |
+--------+--------------+-------+----------+---------+-------+
| typ    | ``clk_ctrl`` | 120   | 0.463    | 0.622   | 0.159 |
+--------+--------------+-------+----------+---------+-------+
| fast   | ``clk_chan`` | 4,365 | 0.864    | 1.175   | 0.311 |
+--------+--------------+-------+----------+---------+-------+
| fast   | ``clk_ctrl`` | 120   | 0.322    | 0.448   | 0.125 |
+--------+--------------+-------+----------+---------+-------+

The clock-route check failed with fewer nets at fault but longer wires than
in run route-4:

.. code-block:: text

   Layer             up to 3 um          3 to 10 um          over 10 um                 all
   Metal2        46        71.1      21       117.5      24       422.0      91       610.6
   Metal3        93        92.5      60       359.0     106      2558.9     259      3010.4
   all          139       163.6      81       476.5     130      2980.9     350      3621.0
        138.72 um  Metal3   clknet_0_u_sweep.sweep_clk
   FAIL: 688 faults on 101 of 267 clock nets above the leaf buffers

The clock pass left no Metal2 or Metal3 wire, so the full detailed route
rerouted part of the clock wiring that it had read back, and took Metal2
and Metal3 for it. In the clock-only trial the router counted about 210
same-net spacing markers on the copied clock wiring, and the full route
mends such markers by rerouting.

Sign-off
========

The whole ``signoff run --record`` judged the layout. Every check of the
block's function passed again (design, bench, coverage, mutants, gatesim,
equiv, rtl, crossings), as did the clocks, IR drop, power, grid, antenna and
constraint checks. Every port now meets a buffer, and the pending row of
the port buffers fails as no longer needed. The layout itself is broken:
74 clock nets are open, and routing, parasitics and LVS fail on them.

.. code-block:: text

   FAIL  routing      fail opens: 74 of 41765 signal nets open: clknet_5_7_0_u_sweep.sweep_clk (clkbuf_5_7_0_u_sweep.sweep_clk/X on Metal1 at 2011.610 33.110 um does not reach clkbuf_leaf_100_u_sweep.sweep_clk/A), ...
                      fail rules/Min_Area/Metal4: 55; rules/Min_Area/Metal5: 93; rules/Metal_Spacing/Metal4: 1
   FAIL  parasitics   fail slow_1p08V_125C: 74 of 41417 loaded nets have no or partial parasitics (unrouted or open?)
   FAIL  lvs          fail opens: 74 opens: clknet_0_u_tap_trainer.gated_clk is in 3 pieces, ...
   FAIL  electrical   fail slew/func/slow_1p08V_125C: 6 pins over; worst u_equalizer_0.product[8]/D 1.243 ns (at most 1.2)
                      fail pending/port_buffers: nothing fails under the pending row prml_adapt:electrical:port_buffers: remove the row
   OPEN  slack        fail setup/func/slow_1p08V_125C: -0.018598 ns, u_sweep.active_bank/Q to u_learner_1.u_bank_0.u_macro/A_ADDR[7]; 1 of 9457 endpoints miss
                      fail hold/func/fast_1p32V_m40C: -0.038527 ns, u_delay_line.row_status[127]/Q to u_delay_line.row_status[115]/SCD; 1 of 9451 endpoints miss

The DEF shows the cause. In ``clknet_4_5__leaf_u_tap_trainer.gated_clk``
the full route added Metal3 pieces and a via up to Metal5 at x = 1,752.48
um, while the copied Metal5 wire starts at x = 1,766.88 um: the full route
had ripped up the copied piece between them, which it counts as its own
initial routing, and left the net open. The Min Area markers sit at the
ends of such cut wires. The clock pass is therefore not a fix as it stands,
and commit 5cc186a takes it out of the route stage. Every slack figure of
this run is read with 74 clock nets partly unannotated, so it stands for
this layout only.

DRC, which took 3,974 s, failed on the same cut clock wires:

.. code-block:: text

   FAIL  drc   fail rule/M4.b: 1 of '5.17. M4.b: Min. Metal4 space or notch: 0.21 um.' at (3207.84, 300.09)
               fail rule/M4.d: 55 of 'Min. Metal4 area (um2) = 0.144' at (2658.72, 712.74) and 54 more
               fail rule/M5.d: 93 of 'Min. Metal5 area (um2) = 0.144' at (1752.48, 750.12) and 92 more
   SIGNOFF FAIL prml_adapt (not signed off): 22 passed; failed: routing, drc, lvs, parasitics, electrical; open: slack

The run wrote its figures to ``runs/signoff.csv`` (``--record``): 30,449
logic cells of the 62,000 allowed, die area 2,958,303 um2 within its goal,
107.38 mW of workload power, setup -0.0186 ns and hold -0.0385 ns. The
results document (``doc/results.rst``) and the report excerpts
(``runs/signoff-3-excerpts.txt``) were generated from it, and the
clock-route report of this layout is kept as
``runs/signoff-3-clock-route.rpt``. ``make signoff`` ended with 10 steps
passed and 2 failed (clock-route, signoff).

Release
=======

The layout has 74 open clock nets, so it was not released: no tag was set,
and release 1.0 waits for a ``make signoff`` from a clean checkout on a flow
without the clock pass.
