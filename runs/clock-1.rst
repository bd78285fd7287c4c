.. ===========================================================================
.. clock-1.rst : clock nets held as special nets in the full route
.. ===========================================================================

===========================================
Run clock-1: clock wiring held while routed
===========================================

The clock pass of commit c952cae routed the nets above the leaf buffers
alone on Metal4 and Metal5 and left no Metal2 or Metal3 wire, but the full
route that followed ripped parts of that wiring up and cut 74 nets open (run
signoff-3). The detailed router moves wires of any regular net, whatever
their wire type, so this run held the clock wiring as special nets, which
the router treats as fixed shapes.

Method
======

The run started from the routed database of run route-5 (commit 5cc186a), at
4 threads, with the first forms of ``flow/scripts/clock_hold.tcl`` and
``scripts/def_special.py`` (uncommitted at the time of the run).

1. Every signal wire was removed and the guides kept. The 273 nets with the
   ``CLOCK_2W2S`` rule were routed alone on Metal4 and Metal5, in a session
   where the other nets had no guides (346 s).
2. Those nets were written to a DEF as special nets, with the rule's widths
   (0.4 um on Metal4 and Metal5) and the end extensions of regular wiring
   drawn in (11,199 wires and vias).
3. A fresh session read that DEF, took route-5's guides for the other nets,
   and routed them with the route stage's layers and adjustments, then one
   antenna round (eight diodes) (2,901 s).
4. The clock nets went back into the regular nets with their rule, taken
   unchanged from the clock-only DEF, and the DEF was read into a database.

``clk_ctrl`` was left to the full route, as its port pin is on Metal3 and a
route from Metal4 up does not reach it. The held nets' shapes came out of
the full route as they went in.

Results
=======

+-------------------------------+-----------------------+-----------------------+
| Figure                        | route-5               | clock-1               |
+===============================+=======================+=======================+
| Router markers, antennas      | 0, 0                  | 0, 0                  |
+-------------------------------+-----------------------+-----------------------+
| Nets without wires            | 0 (opens: sign-off)   | 0 of 41,417           |
+-------------------------------+-----------------------+-----------------------+
| Clock-route check             | 840 faults, 176 nets  | 2 faults, 1 net       |
+-------------------------------+-----------------------+-----------------------+
| Metal2/Metal3 on clock nets   | 1,600.9 um, longest   | 0.48 um (``clk_ctrl``)|
|                               | 82.56 um              |                       |
+-------------------------------+-----------------------+-----------------------+
| Setup WNS, slow (extracted)   | -0.140 ns             | -0.209 ns             |
+-------------------------------+-----------------------+-----------------------+
| Hold WNS, slow / fast         | +0.141 / -0.003 ns    | +0.137 / -0.006 ns    |
+-------------------------------+-----------------------+-----------------------+
| clk_chan skew slow/typ/fast   | 0.675/0.458/0.364 ns  | 0.670/0.458/0.365 ns  |
+-------------------------------+-----------------------+-----------------------+

The two faults left are on ``clk_ctrl``: the router puts the Via3 0.24 um
west of the port pin and joins it with 0.48 um of Metal3. Setup is the path
of route-5 (``u_sweep.active_bank`` to an SRAM address pin) and is 0.053 ns
longer in its data path, from signal wires routed differently. This run had
no repair on the extracted layout, so its timing is that of the route stage.

Notes
=====

- A DEF has no global connections, so the diodes and filler that the route
  session added had no supply pins until the import step ran
  ``global_connect``.
- ``read_def`` and ``write_def`` dropped three small Metal4 ``+ RECT``
  patches of the special nets, each inside the net's own wire. The final
  DEF took the regular wiring from the clock-only DEF, so it has them.

Not checked
===========

No sign-off, DRC or LVS was run on this layout. The import step found a
wire on every net; whether each net's wiring joins all its pins was not
checked.
