.. ===========================================================================
.. signoff-7.rst : whole run of the Metal5 clk_ctrl layout
.. ===========================================================================

==========================================================
Run signoff-7: the held-clock layout through a whole run
==========================================================

Run signoff-7 was ``make signoff`` with ``RUN=signoff-7`` in a fresh clone
laid at commit 21fb9a6, at 4 threads and detailed routing at 8. While its
route stage ran, the clone was fast-forwarded to 9c91cba (output-port delay
cells in the eco stage, a change to the eco stage's script, which had not
run yet), and during its eco stage to 738d811 (the pending list and a run
record, which no stage reads). Synthesis, floorplan, placement, tree and
route ran at 21fb9a6 with the inputs they have at 738d811, and every later
stage ran at 9c91cba or 738d811, so the layout is the one that a clean
checkout of 738d811 builds; this was not checked by a second run. The
results step named the commit 738d811.

Flow
====

.. code-block:: text

   6_route: 0 router markers, 0 antenna violations          (3,266 s)
   eco: 8 buffers at drivers of long wires, 0 nets left over 1.08 ns
   eco: clk_chan arrives from 2.125 to 3.028 ns, skew 0.903 ns
   eco: 151 buffers for clock skew
   eco: 46 delay cells put in front of output port buffers
   6_eco: 0 router markers, 0 antenna violations
   finish:    slow setup WNS   0.236  hold WNS   0.256
              fast setup WNS   2.247  hold WNS  -0.005

The build took 6,077 s. Its figures equal those of run signoff-6's third
eco stage at every printed digit.

Own checks
==========

.. code-block:: text

   === build          passed in 6077 s
   === views          passed in 304 s
   === views-faults   passed in 4 s
   === interface      passed in 94 s   (426 arcs a corner, worst -0.1 ps)
   === floorplan      passed in 1 s
   === chains         passed in 2 s    (7 chains of 620 or 621 flops on clk_chan, 120 on clk_ctrl)
   === scan-sim       passed in 82 s
   === xcheck         passed in 38 s
   === clock-report   FAILED in 115 s
   === clock-route    passed in 10 s

The clock-route check passes: no Metal2 or Metal3 wire outside the
pin-access stubs on any clock net above the leaves, and ``clk_ctrl``
reaches its Metal5 pin on Metal5. The clock report fails on two items:

.. code-block:: text

   slow: clk_chan 4365 pins, 2.338 to 2.917 ns, skew 0.580, slew 0.183
         u_delay_line.u_eq_sram.u_macro clocked 0.432 ns ahead of a read register, over 0.3 ns
   typ:  clk_chan 4365 pins, 1.434 to 1.870 ns, skew 0.436, slew 0.122
         clk_chan clock-pin slew 122 ps over 120 ps
         u_delay_line.u_eq_sram.u_macro clocked 0.321 ns ahead of a read register, over 0.3 ns
   fast: clk_chan 4365 pins, 0.983 to 1.349 ns, skew 0.367, slew 0.082   PASS

Skew (0.580 ns at slow) and insertion (2.917 ns) are within 0.6 and 3.0 ns.
Both misses follow from the eco stage's clock-skew buffers, of which this
layout took 151 (the release-1.0 layout 4): they are ``sg13g2_buf_2``, each
driving the early clock pins of one net, and they move registers later
while the SRAMs' clock pins stay where they were. Both stand in the pending
list.

Sign-off
========

The whole sign-off run (``signoff run --record``, 8 jobs) ended with
``SIGNOFF OPEN``. Every check passed but ``electrical``, whose only failures are
the slew items of the pending list, and the checks that have nothing to
judge (``frozen``, ``rebuilt``, and ``lock``, which the clone outside the
project's checkout cannot compare):

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_equalizer_0.product[12]/D 1.201 ns (at most 1.2), _29641_/Y 1.201 ns (at most 1.2)
           fail slew/shift/slow_1p08V_125C: (the same two pins)
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed, 906 s
   PASS  drc          3 of 3 items passed, 3267 s
   SIGNOFF OPEN prml_adapt (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup slack is +0.236 ns at slow and hold slack +0.097 ns at fast; the
worst setup path runs from ``u_delay_line.u_eq_sram`` to
``u_delay_line.eq_read[28]``, and the SRAM margins of the finish stage are
read +0.236 ns (slow) and input hold +0.108 ns (fast). The figures (``runs/signoff.csv``), results
document, report excerpts (``runs/signoff-7-excerpts.txt``) and clock-route
report (``runs/signoff-7-clock-route.rpt``) of this run are committed with
it. The lock check, not applicable in the clone, passed in the project's
checkout with the same limit files (``signoff run --only lock``).

Not done
========

The run did not end with ``SIGNOFF PASS``, so it is not a release, and
``signoff run --release`` was not run on it. The fix of the slew item (run
eco-6) brought a capacitance miss of its own and has not been through a
whole run; the clock report's two misses have no fix yet.
