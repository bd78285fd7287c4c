.. ===========================================================================
.. eco-1.rst : the eco stage on the route-5 layout
.. ===========================================================================

=========================================
Runs eco-1 to eco-6: the eco stage
=========================================

Both runs took the routed database of run route-5 (commit 5cc186a) and ran
the eco stage of commit ba8ffe1 with two additions that were committed in
4641a57: the clock-skew buffers and a choice of reroute. Run eco-1 routed
only the nets that repair left without wires, eco-2 removed every signal
wire and routed the block again on the route stage's guides. Each ran from a
copy of the scripts at 4 threads, detailed routing at 6, side by side. The
slew buffers of 4641a57 were added afterwards and ran only as far as repair
(probe below).

Repair on the extracted layout
==============================

Both runs repaired identically. The extracted route-5 layout read 0.711 ns of
``clk_chan`` skew on the stage's slow parasitics, from one register at
2.140 ns hanging on a level-5 tree net and three on level-6 nets. Four
buffers, one per net in front of those pins, brought the skew to 0.585 ns.
``repair_timing`` then removed the SRAM hold delay cell on the
``u_sweep.active_bank`` path and met setup.

.. code-block:: text

   routed, extracted:         slow setup WNS  -0.140 TNS   -0.334  hold WNS   0.141
                              fast setup WNS   2.341                hold WNS  -0.003
   eco: 4 buffers for clock skew
   repaired, extracted wires: slow setup WNS   0.044 TNS    0.000  hold WNS   0.189
                              fast setup WNS   2.341                hold WNS   0.051
   eco: 21 cells added, 2 resized

Repair left every net that it changed without a wire, so the list of
changed nets with wires was empty in both runs.

Run eco-1: changed nets alone
=============================

With the other wires in place, the first routing pass was probed in sessions
of its own. Each of the first three probes stopped on pins without access
points (DRT-1231) of two clock nets, whose wires were then removed too; the
fourth ran through. The detailed route itself then found 6,412 markers in
its first iteration and stopped in the next:

.. code-block:: text

   [ERROR DRT-1231] Pin clkbuf_6_40__f_clk_chan_regs/X does not have access point
   [ERROR DRT-1231] Pin u_tap_trainer.accumulator\[159\]/SCD does not have access point
   [ERROR DRT-1231] Pin clkbuf_4_15__f_u_tap_trainer.gated_clk/X does not have access point

This is the second time that an incremental route of this block has failed
(run route-4e: 19,048 markers, then DRT-1231), so the stage no longer tries it.

Run eco-2: every wire drawn again
=================================

The wires of all 41,386 routed signal nets were removed and the guides
kept. The router took 12,532 markers in its first iteration to 0 in its
eighth, and one antenna round added five diodes. The stage took 3,255 s and
the finish stage 152 s.

+-------------------------------+-----------------+-----------------+
| Figure                        | route-5         | eco-2           |
+===============================+=================+=================+
| Router markers, antennas      | 0, 0            | 0, 0            |
+-------------------------------+-----------------+-----------------+
| Setup WNS, slow (extracted)   | -0.140 ns       | +0.018 ns       |
+-------------------------------+-----------------+-----------------+
| Hold WNS, slow / fast         | +0.141/-0.003 ns| +0.141/+0.022 ns|
+-------------------------------+-----------------+-----------------+
| Slew over 1.2 ns (slow)       | 4 pins          | 4 pins, 1.28 ns |
+-------------------------------+-----------------+-----------------+
| clk_chan skew slow/typ/fast   | 0.675/0.458/    | 0.553/0.387/    |
| (clock report)                | 0.364 ns        | 0.316 ns        |
+-------------------------------+-----------------+-----------------+
| Clock report                  | FAIL (slow)     | PASS            |
+-------------------------------+-----------------+-----------------+
| Clock-route check             | 840 faults      | 813 faults      |
+-------------------------------+-----------------+-----------------+
| Design area                   | 1,599,711 um2   | 1,600,030 um2   |
+-------------------------------+-----------------+-----------------+

The four slew misses of eco-2 are two nets, each a long wire on a small
gate: ``_29650_`` (``sg13g2_xnor2_1``) drives 0.09 pF over about 390 um to
``u_equalizer_0.product[8]/D`` and reads 1.15 ns at nominal and 1.28 ns at
the stage's slow parasitics. ``repair_design`` counted these nets as
repaired without changing them. The stage therefore now puts an
``sg13g2_buf_8`` at the driver of every net over 1.08 ns after
``repair_design``. On the route-5 layout that step placed eight buffers and
left no net over 1.08 ns (probe at 4641a57, repair only, not routed).

Run eco-3: clock nets held in the eco route
===========================================

Run clock-1 showed that clock wiring held as special nets stays on Metal4
and Metal5. Run eco-3 took that method into the eco stage: after repair,
the stage writes the repaired database with its guides, diodes and filler,
routes the ``CLOCK_2W2S`` nets alone on Metal4 and Metal5, writes them to a
DEF as special nets, routes the rest in a session read from that DEF,
splices the clock nets back as regular wiring with their rule, and reads the
DEF into ``6_eco.odb``. It ran from the route-5 database at 4 threads, with
the scripts that were committed later with this record (an own opens count
on the spliced DEF, since dropped, found no open).

.. code-block:: text

   eco: 8 buffers at drivers of long wires, 0 nets left over 1.08 ns
   eco: 4 buffers for clock skew
   repaired, extracted wires: slow setup WNS   0.044  hold WNS   0.189
   clocks: 277 clock nets routed on Metal4 and Metal5, 0 markers
   6_eco: 0 router markers, 0 antenna violations
   finish: slow setup WNS  -0.154 TNS -0.291  hold WNS   0.143
           fast setup WNS   2.334               hold WNS   0.027

The clock-route check found 2 faults on 1 of 271 nets, both on
``clk_ctrl``, whose port pin is on Metal3 and whose net is routed with the
rest (0.48 um of Metal3 beside the pin). The clock report passed at every
corner (``clk_chan`` skew 0.554, 0.389 and 0.318 ns at slow, typical and
fast). The stage took 51 minutes: 242 s of repair, 375 s for the clock
nets, 2,193 s for the rest, and about 5 minutes to convert, splice, import
and time.

The two setup misses run from ``u_sweep.active_bank`` to ``A_ADDR[2]`` of
``u_learner_1.u_bank_0``, the path that repair had brought to +0.044 ns on
the old wires. Drawing every wire again moved it by -0.198 ns here, and by
-0.026 and +0.008 ns in runs eco-2 and signoff-4, so the stage's setup
margin was raised from 0.03 to 0.25 ns.

The read-back database was compared with the repaired one: die, rows,
tracks, blockages, supply wiring, every net with its rule, and every
instance's master, status, orientation and location are the same, apart
from the diodes and filler of the antenna round. The ``clk_chan`` port came
back as a special pin, which the splice now restores (checked on the run's
files, not rerun through finish).

Run eco-4: setup margin 0.25 ns
===============================

Run eco-4 ran the eco stage of commit 0b79c5e (clock nets held, setup
margin 0.25 ns) from the route-5 database, at 4 threads and detailed routing
at 6, then the finish stage and the clock checks.

.. code-block:: text

   repaired, extracted wires: slow setup WNS   0.265  hold WNS   0.189
                              fast setup WNS   2.489  hold WNS   0.051
   eco: 30 cells added, 6 resized
   clock hold: 277 clock nets routed on Metal4 and Metal5, 0 markers, 242 s
   6_eco: 0 router markers, 0 antenna violations
   finish: slow setup WNS   0.001 TNS 0.000  hold WNS   0.139
           fast setup WNS   2.500            hold WNS   0.026

The stage took 34 minutes (1,442 s of it in the full route). No net was
over the slew, capacitance or fanout limits after extraction. The clock
report passed at every corner (``clk_chan`` skew 0.551, 0.387 and 0.317 ns
at slow, typical and fast; insertion 2.738 ns at slow), and the clock-route
check found the same 2 faults on ``clk_ctrl`` as run eco-3. Setup lost
0.264 ns from repair to the routed layout, against 0.198 ns in eco-3, so
the margin only just covers the reroute.

``signoff run --only slack,electrical,parasitics,routing,lvs,clocks`` then
judged this layout (a partial run, with the pending file of commit
0b79c5e). Setup, hold, slew and capacitance were met, so the only failures
were the two pending rows of setup and slew, which name items that no
longer fail:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
           fail pending/slew/*: nothing fails under the pending row prml_adapt:electrical:slew/*: remove the row
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        39 of 40 items passed
           fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed, 737 s

Its setup slack was +0.0009 ns at slow, and hold +0.139, +0.154 and
+0.034 ns at slow, typical and fast. DRC and the rest of a whole run were
not run on this layout.

Run eco-5: clk_ctrl on Metal5, setup margin 0.35 ns
===================================================

Run eco-5 ran the eco stage of commit 93a1424 (setup margin 0.35 ns) from the
route-5 database, in which ``clk_ctrl``'s port pin had first been moved by
``place_pin`` to Metal5 at y = 451.92 um on the east edge, where the
floorplan of 93a1424 puts it. Stage scripts at 4 threads, detailed routing
at 8, then the finish stage, the clock-route check and the clock report.

.. code-block:: text

   repaired, extracted wires: slow setup WNS   0.354  hold WNS   0.189
                              fast setup WNS   2.489  hold WNS   0.051
   eco: 31 cells added, 12 resized
   clock hold: 278 clock nets routed on Metal4 and Metal5, 0 markers, 169 s
   clock hold: full route 0 markers, 1106 s
   6_eco: 0 router markers, 0 antenna violations
   finish: slow setup WNS   0.042 TNS 0.000  hold WNS   0.145
           fast setup WNS   2.502            hold WNS   0.028

The clock-route check passed: every wire of the 271 nets above the leaves on
Metal4 or Metal5 at twice the minimum width, or in a pin-access stub, and
``clk_ctrl`` now reaches its Metal5 pin on Metal5 (Metal4 257.5 um, Metal5
552.5 um). The clock report passed at every corner (``clk_chan`` skew
0.553, 0.388 and 0.318 ns at slow, typical and fast; insertion 2.739 ns at
slow). Setup lost 0.312 ns from repair to the routed layout, more than the
0.264 ns of eco-4; the worst setup path after the route is the same
``u_sweep.active_bank`` to SRAM ``A_ADDR`` path (+0.042 ns), and the worst
hold path a learner word into an SRAM input at fast (+0.028 ns in the
flow's own report). Of the sign-off checks only DRC was run on this
layout (``signoff run --only drc``, at 4 jobs), the first DRC of a layout
whose clock nets were held while the rest was routed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3091 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

The floorplan of 93a1424 then went through whole runs (runs route-6,
signoff-6 and signoff-7).

Run eco-6: slew buffers from 1.0 ns
===================================

Run eco-6 ran the eco stage of commit c1a843c (driver buffers for nets
over 1.0 ns instead of 1.08 ns) in run signoff-6's clone, from the route
stage of that run, whose database run signoff-7 builds again. Stage scripts
at 4 threads, detailed routing at 8, then the finish stage, the clock-route
check and ``signoff run --only slack,electrical`` at 4 jobs.

.. code-block:: text

   eco: 15 buffers at drivers of long wires, 0 nets left over 1.0 ns
   eco: 151 buffers for clock skew
   eco: 46 delay cells put in front of output port buffers
   eco: 237 cells added, 9 resized
   6_eco: 0 router markers, 0 antenna violations
   finish: slow setup WNS   0.231  hold WNS   0.247
           fast setup WNS   2.243  hold WNS  -0.011
   clock-route check: PASS
   PASS  slack        39 of 39 items passed
   figures: setup_slack_ns=0.23124 hold_slack_ns=0.094005
   FAIL  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_delay_line.u_eq_sram.u_macro/A_DOUT[28] 64.93 fF (at most 64)
           fail capacitance/shift/slow_1p08V_125C: (the same pin)

The two slew pins of run signoff-7 are gone, and no pin is over the slew
limit, but an SRAM data output now reads 64.93 fF against its 64 fF limit.
The stage repairs capacitance with a 10% margin on the route stage's wires
and then draws every wire again, which moved this net by more than that.
Each redraw moves a few nets past a margin that held before it (setup in
eco-2 to eco-5, output hold, slew and now capacitance in runs signoff-6,
signoff-7 and eco-6): the cause is the full redraw, which the clock pass
needs as long as the route stage leaves clock nets on Metal2 and Metal3.
Not run on this layout: the clock report and the rest of sign-off.

Run eco-7: repair margins of 20%, clock-skew buffers sg13g2_buf_4
=================================================================

Run eco-7 ran the eco stage of commit bcfa2a5 (slew and capacitance repair
with 20% margins instead of 10%, clock-skew buffers ``sg13g2_buf_4`` instead
of ``sg13g2_buf_2``) in run eco-6's clone, from the same route database.
Stage scripts at 4 threads, detailed routing at 8, then the finish stage,
the clock report of commit 36ec11c, the clock-route check and
``signoff run --only timing`` at 4 jobs; with the pending list of commit
b965722, ``signoff run --only electrical`` again.

.. code-block:: text

   eco: 11 buffers at drivers of long wires, 0 nets left over 1.0 ns
   eco: clk_chan arrives from 2.125 to 3.028 ns, skew 0.903 ns
   eco: 150 buffers for clock skew
   eco: 48 delay cells put in front of output port buffers
   repaired, extracted wires: slow setup WNS   0.259  hold WNS   0.261
                              fast setup WNS   2.475  hold WNS   0.054
   eco: 233 cells added, 12 resized
   clock hold: 415 clock nets routed on Metal4 and Metal5, 0 markers, 405 s
   clock hold: full route 0 markers, 911 s
   finish: slow setup WNS   0.236  hold WNS   0.252
           fast setup WNS   2.246  hold WNS   0.007
   clock report: PASS at slow, typical and fast
     clk_chan skew 0.564 / 0.422 / 0.355 ns, insertion 2.900 ns at slow
     clock-pin slew 82 ps at typical (124 ps at slow)
     eq SRAM read setup +0.236 ns (slow), input hold +0.200 ns (fast)
     eq SRAM lead 0.412 ns at slow, 0.305 ns at typical (departure from the plan)
   clock-route check: PASS
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  electrical   19 of 20 items passed
           fail pending/slew/*: nothing fails under the pending row prml_adapt:electrical:slew/*: remove the row
   figures: setup_slack_ns=0.23575 hold_slack_ns=0.097123
   with the pending list emptied:
   PASS  electrical   19 of 19 items passed

No pin is over the slew or the capacitance limit, and the clock pins of the
skew buffers read 82 ps at typical, under the tree's 120 ps. The eq SRAM's
A_DOUT[28], 64.93 fF in run eco-6, is under the limit. The route database
is the one that run signoff-7 built, so a whole run of b965722 is expected to
rebuild this layout; run signoff-8 is that run. Not run on this layout: DRC,
LVS and the rest of sign-off.

Run eco-8: held clock shapes grown by the rule's extra spacing
==============================================================

The eco stage holds the ``CLOCK_2W2S`` nets as special nets while the rest
is routed, and the router keeps only the layer's minimum spacing (0.21 um)
to special wiring. Run eco-8 took run eco-7's repaired database and
clock-only route and ran the route, splice, import and timing steps of
commit 36ec11c in a copy of the checkout, with ``def_special.py special``
changed to grow each held net's Metal4 and Metal5 wires, patches and via
pads by the rule's spacing less the layer's minimum (0.21 um) on every side,
every session at 4 threads. The change is commit cbb4d28.

.. code-block:: text

   router markers by iteration   eco-7: 9558, 1459, 1117, 16, 2, 2, 0
                                 eco-8: 10062, 1535, 1149, 19, 1, 1, 0

+---------------------------------------------+-------------------+-------------------+
| Figure                                      | eco-7             | eco-8             |
+=============================================+===================+===================+
| Slow setup, hold at 6_eco_timing (ns)       | +0.236, +0.252    | +0.258, +0.269    |
+---------------------------------------------+-------------------+-------------------+
| Fast hold at 6_eco_timing (ns)              | +0.007            | +0.009            |
+---------------------------------------------+-------------------+-------------------+
| Router check: two-net spacing markers on    | 137               | 0                 |
| clock nets                                  |                   |                   |
+---------------------------------------------+-------------------+-------------------+
| Router check: single-net markers on clock   | 324               | 324, same boxes   |
| nets                                        |                   |                   |
+---------------------------------------------+-------------------+-------------------+
| Clock nets closer than 0.42 um to another   | 70                | 0                 |
| net (clock-route check of a9a942c)          |                   |                   |
+---------------------------------------------+-------------------+-------------------+

The single-net markers lie on the clock nets' own metal: 282 at short
wrong-way jogs between two 0.4 um wires of one net on neighbouring tracks,
42 at a via pad beside such a wire; in 321 of them the merged metal has no
gap, and 3 hold a 20 to 60 nm notch. Sign-off DRC passes them on the layouts
of runs signoff-8 and signoff-9. Not run on this layout: the finish stage
and sign-off; run signoff-9 builds the same change in the flow.

Not checked
===========

Only run eco-4 went through sign-off timing and routing checks; eco-5
went through the own clock checks and DRC only. In runs eco-1 and
eco-2 the clock-route rule still fails, as the stage draws the clock nets
with the others.
