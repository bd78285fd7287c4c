.. ===========================================================================
.. fill-1.rst : metal fill timing and clock-net router markers
.. ===========================================================================

==============================================
Run fill-1: metal fill and clock-net markers
==============================================

Run fill-1 measured what a chip's metal fill does to the block's timing, and
repeated the router's check of the clock nets that run inc-1 had made on an
older layout. Both measurements are make targets (``make fill-timing`` and
``make clock-spacing``, commit 3186762) and ran on two layouts: release
1.1's, rebuilt from a clean clone of 0c829e8 on this machine, and release
1.2's, the build of run signoff-12. A development build of release 1.2
gave figures within 0.01 ns of run signoff-12's and is not listed.

Fill
====

``density_fill`` filled a copy of each final database with the platform's
fill rules on Metal1 to Metal5 and TopMetal1 (TopMetal2 left out). The
sign-off tool timed the bare copy, the filled copy and a copy whose fill
shapes were turned into wires of one grounded special net, each with
``signoff run --only slack,electrical`` in its own output folder.

The sign-off extraction does not see fill as ``density_fill`` writes it. The
filled copy's parasitics equal the bare copy's on every net, so its slacks
are the bare ones. As grounded wires the same shapes raise the total net
capacitance by 4.2%. Grounded fill is an upper bound, since floating fill
couples through its own capacitance in series.

.. code-block:: text

   release 1.2 (signoff-12)  Layout   Nets   Changed   Bare fF     This fF    Change
                             filled   41725        0   427916.8    427916.8    0.00%
                             grounded 41725    38754   427916.8    445806.6    4.18%

The metal density over the die, drawn metal and fill merged from the GDS,
is listed in the table below for release 1.2. The kit's global minimum is
35% on Metal1 to Metal5 and 25% on TopMetal1, and its window rule asks 25%
to 75% in each 800 um window. The platform's fill rules leave every layer
below Metal5 under the global minimum, and Metal2 to Metal4 under the
window minimum in the window from x = 1,600 to 2,400 um.

+-----------+-------------+--------+--------+-------------------+
| Layer     | Fill shapes | Before | After  | Least window,     |
|           |             |        |        | before and after  |
+===========+=============+========+========+===================+
| Metal1    | 1,756       | 26.1%  | 26.6%  | 23.8%, 23.8%      |
+-----------+-------------+--------+--------+-------------------+
| Metal2    | 22,889      | 17.3%  | 25.0%  | 7.7%, 14.3%       |
+-----------+-------------+--------+--------+-------------------+
| Metal3    | 20,967      | 21.5%  | 28.6%  | 12.7%, 18.2%      |
+-----------+-------------+--------+--------+-------------------+
| Metal4    | 43,113      | 17.4%  | 32.0%  | 4.1%, 23.2%       |
+-----------+-------------+--------+--------+-------------------+
| Metal5    | 41,669      | 20.2%  | 34.3%  | 17.6%, 27.8%      |
+-----------+-------------+--------+--------+-------------------+
| TopMetal1 | 17,420      | 11.9%  | 41.4%  | no window rule    |
+-----------+-------------+--------+--------+-------------------+

The sign-off figures are listed in the table below. On release 1.1 the
grounded fill broke one capacitance limit, the eq SRAM's output pin
``A_DOUT[28]`` at 64.82 fF against its 64 fF (63.23 fF bare). On release
1.2 no item changed status.

+---------------------------+---------------+---------------+---------------+
| Figure                    | Bare          | Filled        | Grounded fill |
+===========================+===============+===============+===============+
| 1.1: setup, slow          | +0.258 ns     | +0.258 ns     | +0.097 ns     |
+---------------------------+---------------+---------------+---------------+
| 1.1: hold, fast           | +0.099 ns     | +0.099 ns     | +0.094 ns     |
+---------------------------+---------------+---------------+---------------+
| 1.1: electrical           | pass          | pass          | fail, one pin |
+---------------------------+---------------+---------------+---------------+
| 1.2: setup, slow          | +0.219 ns     | +0.219 ns     | +0.181 ns     |
+---------------------------+---------------+---------------+---------------+
| 1.2: hold, fast           | +0.056 ns     | +0.056 ns     | +0.056 ns     |
+---------------------------+---------------+---------------+---------------+
| 1.2: electrical           | pass          | pass          | pass          |
+---------------------------+---------------+---------------+---------------+
| 1.2: worst capacitance    | 60.67 fF      | 60.67 fF      | 62.41 fF      |
| load, slow                |               |               |               |
+---------------------------+---------------+---------------+---------------+

The rebuilt release 1.1 layout read +0.258 ns of setup here against
+0.261 ns in run signoff-11, another instance of the spread between
machines listed in the README.

Clock-net router markers
========================

The router's own check (``drt::check_drc``) ran twice on each final layout,
its tiles moved by three routing cells the second time, and gave the same
markers both times, so none is an artefact of a tile edge. Each marker was
then judged on the GDS by the kit's Metal4 and Metal5 rules.

.. code-block:: text

   release 1.1   26 markers, 26 within one net, 0 between nets, 0 real faults
   release 1.2   16 markers, 16 within one net, 0 between nets, 0 real faults
                 all Metal4 spacing on CLOCK_2W2S nets, each inside one
                 merged shape of its net

Every marker lies where the router measures a via pad or a tapered wire
against the double-width wire of the same net, and the merged shape meets
the kit's width, spacing and notch rules there. None is a fault. Run
inc-1's 324 markers within one net and 137 between nets came from the
layout of run eco-7 and from a short detailed route of it (one two-pin net
rerouted, two iterations) rather than from a check alone. That method was
not repeated, so the figures are not directly comparable.

Not checked
===========

A floating-fill extraction was not made, and no fill denser than the
platform's rules was tried. A real same-net gap is judged only where the
router reports it; a planted gap drawn into the database drew no marker.
