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

SIGNOFF_SECTION_PLACEHOLDER
