.. ===========================================================================
.. signoff-1.rst : first whole sign-off run, from make signoff
.. ===========================================================================

=================================================
Run signoff-1: first whole sign-off run of layout
=================================================

``make signoff`` ran in a fresh clone of the repository, with its own empty
``build/`` folder, at 4 threads (8 for detailed routing) and ``signoff run
-j 8``. The clone was made at commit cddeb8a and brought forward by
fast-forward pulls while it ran, as faults showed up in the later stages:

+------------------+-------------------------------------------------------+
| Commit           | What ran in the clone                                 |
+==================+=======================================================+
| cddeb8a, 651b8b3 | Synthesis to the route stage (first ``make signoff``, |
|                  | stopped after the route stage)                        |
+------------------+-------------------------------------------------------+
| d014f36          | ``make finish views``: the finish stage from the      |
|                  | route stage's layout, GDS, picture and views          |
+------------------+-------------------------------------------------------+
| b262b0c          | ``make signoff``: the build step found every stage    |
|                  | current, then the own checks and the whole run        |
+------------------+-------------------------------------------------------+

No stage script before the finish stage changed between cddeb8a and
b262b0c, so the layout is the one that b262b0c builds from a clean
checkout. The flow took 3,342 s from synthesis to the routed and extracted
layout (synthesis 159 s, placement 286 s, clock tree 262 s, route 2,374 s,
finish 152 s), in line with the main build, whose clock-tree and route
stages gave the same figures to the last digit.

Own checks
==========

+----------------+--------------------------------------------------------+
| Step           | Result                                                 |
+================+========================================================+
| floorplan      | passes: 52.0% at the floorplan, 52.76% placed          |
+----------------+--------------------------------------------------------+
| chains         | passes: 7 chains of 620 to 621 flops on clk_chan and   |
|                | one of 120 on clk_ctrl                                 |
+----------------+--------------------------------------------------------+
| scan-sim       | passes on 6_final.v: flush and per-flop pattern, 8 of  |
|                | 8 chains                                               |
+----------------+--------------------------------------------------------+
| xcheck         | passes on 6_final.v: no control output unknown after   |
|                | reset                                                  |
+----------------+--------------------------------------------------------+
| clock-report   | passes at every corner (table below)                   |
+----------------+--------------------------------------------------------+
| clock-route    | fails: 739 faults (table below)                        |
+----------------+--------------------------------------------------------+
| signoff        | SIGNOFF OPEN (table below), 4,074 s                    |
+----------------+--------------------------------------------------------+

The clock report, over all clock pins with SRAMs, on extracted parasitics,
gave the figures below.

+--------+----------+-----------------+-----------+----------------+
| Corner | Clock    | Insertion (ns)  | Skew (ns) | Clock-pin slew |
+========+==========+=================+===========+================+
| slow   | clk_chan | 2.070 to 2.656  | 0.586     | 113 ps         |
+--------+----------+-----------------+-----------+----------------+
| typ    | clk_chan | 1.273 to 1.668  | 0.395     | 75 ps          |
+--------+----------+-----------------+-----------+----------------+
| fast   | clk_chan | 0.871 to 1.179  | 0.307     | 52 ps          |
+--------+----------+-----------------+-----------+----------------+
| slow   | clk_ctrl | 0.738 to 1.001  | 0.263     | 108 ps         |
+--------+----------+-----------------+-----------+----------------+

Clock-pin slew at the typical corner is 75 ps, within the 120 ps of review
finding DR-6, and sign-off's clocks item reads 78 ps. The clock-route check
found 736 wire segments on Metal2 and Metal3 (2,052 um) in the 270 clock
nets above the leaf buffers, 534 of them up to 3 um long and 546 within
5 um of a via stack down to Metal1, which are pin access; 29 are longer than
10 um, the longest 49.4 um on Metal3 (clknet_6_6__leaf_clk_chan_regs). The
other three faults are clock buffers that the tree stage left driving
nothing (delaybuf_1_clk_chan, clkbuf_split11339, clkbuf_split11340).

SRAM read path (DR-5)
=====================

The worst path through an SRAM's ``A_DOUT`` at the slow corner, from the
finish stage's report:

.. code-block:: text

   2.405 ^ u_delay_line.u_raw_sram.u_macro/A_CLK
   8.296 ^ u_delay_line.u_raw_sram.u_macro/A_DOUT[31]   (5.892 ns clock to output)
   9.172 ^ u_delay_line.raw_read[31]/CLK                (2.029 ns after the edge)
   0.504   slack (MET)

The SRAM's clock arrives 0.376 ns after its read register's on this path
(late arrival at the SRAM against early arrival at the register), and the
clock report's typical leads are -0.023 to +0.148 ns for the delay line and
-0.022 to +0.008 ns for the learner banks. The read paths meet setup with
+0.50 ns or more, but the 0.3 ns lead of DR-5 is not reached.

Sign-off
========

The whole run, ``signoff run signoff/prml_adapt.toml -j 8 --record``, ended
with the line below. The lock was not compared, since the clone has no
locked limits beside it; CI and the main checkout compare them.

.. code-block:: text

   SIGNOFF OPEN prml_adapt (not signed off): 26 passed; open: slack, electrical;
   not applicable: lock, frozen, rebuilt, levels, faults, record

Every check other than slack and electrical passed, DRC (4,064 s of the
run) and LVS among them. The open items, all listed in ``signoff/pending``
at b262b0c, are given in the table below.

+-------------------------------+--------------------------------------------+
| Item                          | Figure                                     |
+===============================+============================================+
| setup, func, slow             | -0.775 ns, u_sweep.active_bank to          |
|                               | u_sweep.lane_word_1[9], 46 endpoints,      |
|                               | TNS -10.18 ns                              |
+-------------------------------+--------------------------------------------+
| hold, func and shift          | -0.103 ns slow (equalizer sample into the  |
|                               | equalized SRAM's B_DIN), -0.054 ns fast,   |
|                               | -0.018 ns typical (scan_in[0])             |
+-------------------------------+--------------------------------------------+
| slew, slow and typical        | 265 pins over 1.2 ns at slow (worst        |
|                               | 2.116 ns), 2 at typical (1.216 ns)         |
+-------------------------------+--------------------------------------------+
| capacitance, slow             | 3 pins over 300 fF (worst 307.5 fF)        |
+-------------------------------+--------------------------------------------+
| port buffers                  | 100 ports meet logic with no buffer        |
+-------------------------------+--------------------------------------------+

Other figures of the run: power 106.1 mW on the workload at typical, IR drop
0.068% (VDD) and 0.072% (VSS), clock-pin slew 78 ps at typical, clock skew
0.564 ns, 30,449 logic cells, utilization 54.5% routed, 2.34 m of wire.
``make signoff`` ended with 7 steps passed and 2 failed (clock-route and
signoff) after 72 minutes, as the build was current.

The setup and slew misses came from repair on global-route estimates, which
read this layout 0.54 ns better than extracted. Run route-3 repairs with
margins of that size.
