.. ===========================================================================
.. integration.rst : placing and connecting the block in the chip
.. ===========================================================================

=====================================
prml_adapt: integration notes
=====================================

1 Block
=======

``prml_adapt`` is delivered to the chip as a hard block. It is a flat layout
of standard cells and ten two-port SRAMs that uses Metal1 to Metal5 for its
signals and TopMetal1 for its supply straps. TopMetal2 is left to the chip,
which routes over the block on that layer alone and feeds the block's supply
from it.

The outline is listed in the table below. Coordinates are in micrometres
from the block's origin at its south-west corner, with the block unrotated.

+----------------------+-----------------------------------------------+
| Item                 | Value                                         |
+======================+===============================================+
| Die                  | 3,245.76 x 903.42 um (2.932 mm2)              |
+----------------------+-----------------------------------------------+
| Core                 | (10.08, 11.34) to (3,235.68, 892.08)          |
+----------------------+-----------------------------------------------+
| Layers taken         | Metal1 to TopMetal1, obstructed over the      |
|                      | whole outline apart from the pins             |
+----------------------+-----------------------------------------------+
| Layers free          | TopMetal2                                     |
+----------------------+-----------------------------------------------+
| Supply               | VDD 1.2 V nominal, VSS                        |
+----------------------+-----------------------------------------------+

2 Pins
======

2.1 Signal pins
---------------

Each interface has its pins on the edge that faces its partner, as the
specification, section 2.1, sets out. The pins are 0.2 um wide and 0.72 um
deep, at a pitch of 0.96 um on Metal4 along the north and south edges and
0.84 um on Metal3 along the east and west edges. Their positions are listed
in the table below, as x for the north and south edges and y for the east and
west edges.

+-------+--------+------+-------------------+--------------------------------------------------+
| Edge  | Layer  | Pins | Span (um)         | Ports                                            |
+=======+========+======+===================+==================================================+
| North | Metal4 | 35   | 1,606.56 to       | ``fe_sample[31:0]``, ``fe_valid``, ``clk_chan``, |
|       |        |      | 1,639.20          | ``rst_chan_n``                                   |
+-------+--------+------+-------------------+--------------------------------------------------+
| South | Metal4 | 59   | 1,595.04 to       | ``det_decision[3:0]``, ``det_decision_valid``,   |
|       |        |      | 1,650.72          | ``det_eq_sample[31:0]``, ``det_eq_valid``,       |
|       |        |      |                   | ``det_level[9:0]``, ``det_level_index[7:0]``,    |
|       |        |      |                   | ``det_level_last``, ``det_level_valid``,         |
|       |        |      |                   | ``det_level_ready``                              |
+-------+--------+------+-------------------+--------------------------------------------------+
| East  | Metal3 | 40   | 435.54 to 468.30  | ``ctl_in_*``, ``ctl_out_*``, ``clk_ctrl``,       |
|       |        |      |                   | ``rst_ctrl_n``                                   |
+-------+--------+------+-------------------+--------------------------------------------------+
| West  | Metal3 | 18   | 448.14 to 480.06  | ``test_mode``, ``scan_enable``, ``scan_in[7:0]``,|
|       |        |      |                   | ``scan_out[7:0]``                                |
+-------+--------+------+-------------------+--------------------------------------------------+

``clk_chan`` enters at x = 1,622.88 um, the centre of the north edge. The
exact position of every pin is in the abstract LEF (section 6).

2.2 Supply pins
---------------

The supply pins are vertical TopMetal1 straps that run the full height of the
block, from its south edge to its north edge. Each strap is a pin in the
abstract LEF over its whole length, so the chip can drop its TopVia2 anywhere
along it. Inside the block the straps feed horizontal Metal5 straps across
the core, set closer over the SRAMs where they cross the SRAMs' Metal4 supply
pins, and the Metal1 rails of the rows. Each SRAM's VDDARRAY! is joined to
VDD. The straps are listed in the table below.

+-----+-----------+-------+-----------------------------+-------+--------+
| Net | Layer     | Width | Centre lines, x (um)        | Pitch | Straps |
+=====+===========+=======+=============================+=======+========+
| VSS | TopMetal1 | 3 um  | 20.08 + 50 k, k = 0 to 64   | 50 um | 65     |
+-----+-----------+-------+-----------------------------+-------+--------+
| VDD | TopMetal1 | 3 um  | 25.08 + 50 k, k = 0 to 64   | 50 um | 65     |
+-----+-----------+-------+-----------------------------+-------+--------+

A VSS strap and the VDD strap east of it are 2 um apart, edge to edge.

3 Power
=======

3.1 Chip TopMetal2 grid
-----------------------

The block's static IR drop is judged with its supply fed only where its
TopMetal1 straps cross the chip's TopMetal2 supply straps. Fed along the
whole length of every TopMetal1 strap, the grid would show almost no drop
and hide the current that runs along the straps between the chip's lines.
The chip grid assumed for the analysis is given in the table below.

+----------------------------+--------------------------------------------+
| Item                       | Value                                      |
+============================+============================================+
| Direction                  | Horizontal, VDD and VSS in pairs           |
+----------------------------+--------------------------------------------+
| Strap width                | 10 um                                      |
+----------------------------+--------------------------------------------+
| Pair pitch                 | 100 um                                     |
+----------------------------+--------------------------------------------+
| VDD centre lines           | y = 40 + 100 k um, k = 0 to 8              |
+----------------------------+--------------------------------------------+
| VSS centre lines           | y = 60 + 100 k um, k = 0 to 8              |
+----------------------------+--------------------------------------------+
| Gap within a pair          | 10 um, edge to edge                        |
+----------------------------+--------------------------------------------+

The grid was chosen as follows.

- A pitch of 100 um for each net puts every point of a TopMetal1 strap within
  50 um of a feed point. This is sparser than the grid that the kit's own
  flows draw by default (2.2 um straps every 75.6 um), so the block is not
  judged on a denser grid than a chip is likely to have.
- Straps of 10 um carry up to 160 mA each at the kit's average current
  density limit for TopMetal2 (16 mA per um of width), and each crossing with
  a 3 um TopMetal1 strap has room for a row of five TopVia2 cuts.
- The 10 um gap within a pair meets the kit's recommended 5 um spacing for
  TopMetal2 lines wider than 5 um over more than 50 um.
- The straps cover 20% of the TopMetal2 area over the block, below the 70%
  density maximum, and leave the rest to the chip's signal routing and fill.
- The first VDD line lies 40 um above the south edge and the last VSS line
  43.42 um below the north edge, so the nine pairs are centred on the block.

The chip need not copy this grid exactly. The result carries over to any
chip grid that crosses every TopMetal1 strap, with the lines of each net at
most 100 um apart and the outermost ones at most 64 um from the block's north
and south edges. Any other grid needs the feed points regenerated
(``make power-sources``, with the grid set at the top of the generator) and
the drop judged again.

3.2 Feed points and drop budget
-------------------------------

The feed points are every crossing of a TopMetal1 strap with a TopMetal2 line
of the same net, at the strap's centre line. They are listed in the sign-off
configuration's power table, which ``make power-sources`` generates from the
power grid stage. Their number is given in the table below.

+-----+--------+----------------+-------------+
| Net | Straps | TopMetal2 lines| Feed points |
+=====+========+================+=============+
| VDD | 65     | 9              | 585         |
+-----+--------+----------------+-------------+
| VSS | 65     | 9              | 585         |
+-----+--------+----------------+-------------+

The block's limit of 3% per rail (36 mV at 1.2 V, the specification, section
10.3) covers the drop from the feed points down to the cells: the TopMetal1
straps, the via stacks, the Metal5 straps and the Metal1 rails. The drop in
the chip's TopMetal2, its TopVia2 cuts and everything from the pads to the
TopMetal2 lines is the chip's budget and comes on top of the block's (the
design review, section 1, DR-11). The sign-off analysis runs the functional
workload at the typical corner.

The block's power and its drop with these feed points have not been run yet.

4 Clocks, resets and test
=========================

4.1 Clocks
----------

The two clocks are asynchronous to each other. Every crossing between them
is made inside the block (the specification, section 6.3), so the chip needs
no phase or frequency relation between them. The clocks are listed in the
table below.

+--------------+------+-----------+-----------+----------------------------+
| Port         | Edge | Function  | Shift     | Registers                  |
+==============+======+===========+===========+============================+
| ``clk_chan`` | N    | 140 MHz   | 25 MHz    | Channel datapath, SRAMs    |
+--------------+------+-----------+-----------+----------------------------+
| ``clk_ctrl`` | E    | 50 MHz    | 25 MHz    | Configuration and link     |
+--------------+------+-----------+-----------+----------------------------+

The block's clock trees are built inside it, with an insertion delay target
of at most 3.0 ns and a skew of at most 0.6 ns (the specification, section
10.3). The chip balances its own tree to the latency that the Liberty models
give at each clock pin. The latency of the built trees has not been run yet.

4.2 Resets
----------

``rst_chan_n`` and ``rst_ctrl_n`` are active low. Each may be asserted at any
time, asynchronously to its clock, and is released inside the block through
a two-flop synchronizer in its own clock, so the chip needs no release
timing. The port paths are bounded to one channel period (7.1428 ns) and
their removal is not timed. The release takes effect only on clock edges, so
each clock must be running when its reset is released.

The two resets are independent. A channel reset returns the datapath, the
taps and the level learner to their reset state and clears both SRAM banks
in 256 ``clk_chan`` cycles after release, while the controller domain keeps
running. A controller reset returns the configuration registers to their
reset values, which the channel then reloads, while the channel datapath
keeps running. After either reset ``ctl_in_ready`` stays low until the
channel is ready again, and ``STATUS.channel_ready`` reads 1 once it is. The
specification, section 6.2, and the port and register behaviour notes,
section 4, give the full behaviour.

4.3 Test
--------

``test_mode`` is static. It is held at 0 in functional operation and at 1
for scan test, where it opens every clock gate and lets the reset pins drive
the flops directly, bypassing the synchronizers. ``scan_enable`` selects
shift. Every flop of the block is on one of 8 chains, each clocked by a
single domain, as listed in the table below.

+-----------------+------------------+--------------+-------+
| Chains          | Ports            | Clock        | Flops |
+=================+==================+==============+=======+
| 0               | ``scan_in[0]``,  | ``clk_chan`` | 600   |
|                 | ``scan_out[0]``  |              |       |
+-----------------+------------------+--------------+-------+
| 1 to 6          | ``scan_in[6:1]``,| ``clk_chan`` | 601   |
|                 | ``scan_out[6:1]``|              | each  |
+-----------------+------------------+--------------+-------+
| 7               | ``scan_in[7]``,  | ``clk_ctrl`` | 120   |
|                 | ``scan_out[7]``  |              |       |
+-----------------+------------------+--------------+-------+

The chains hold 4,326 flops, and a full load takes 601 shift cycles (24 us
at 25 MHz). The scan ports are timed with 2.9 ns of input and output delay
against their chain's clock in both modes.

5 Port budgets
==============

The functional port budgets are given in the table below (the specification,
section 2.2). Delays count from the mean clock arrival at the block's
registers, and minimum delays are 0 ns. The budgets assume that every input
is driven by ``sg13g2_buf_4`` and every output is loaded with 10 fF, so the
chip must drive and load the pins no worse than that.

+-------------+-------------+--------------+--------------+
| Group       | Clock       | Input delay  | Output delay |
+=============+=============+==============+==============+
| ``fe_*``    | clk_chan    | 2.9 ns       |              |
+-------------+-------------+--------------+--------------+
| ``det_*``   | clk_chan    | 3.2 ns       | 2.9 ns       |
+-------------+-------------+--------------+--------------+
| ``ctl_*``   | clk_ctrl    | 11.0 ns      | 11.0 ns      |
+-------------+-------------+--------------+--------------+
| ``scan_*``  | chain clock | 2.9 ns       | 2.9 ns       |
+-------------+-------------+--------------+--------------+

Every input of a group is captured by a register and every output is driven
by a register, so no path runs from port to port.

6 Hand-off views
================

``make views`` writes the views from the final database into
``build/prml_adapt/views``. The files are listed in the table below.

+------------------------------+----------------------------------------------+
| File                         | Content                                      |
+==============================+==============================================+
| ``prml_adapt.lef``           | Abstract with the outline, signal and supply |
|                              | pins, and obstructions on Metal1 to TopMetal1|
+------------------------------+----------------------------------------------+
| ``prml_adapt.v``             | Netlist, filler cells left out               |
+------------------------------+----------------------------------------------+
| ``prml_adapt_CORNER.lib``    | Timing model of one corner                   |
+------------------------------+----------------------------------------------+
| ``prml_adapt_CORNER.spef``   | Extracted parasitics                         |
+------------------------------+----------------------------------------------+
| ``prml_adapt_func.sdc``,     | Constraints of the functional and scan shift |
| ``prml_adapt_shift.sdc``,    | modes, and their common part                 |
| ``prml_adapt_common.sdc``    |                                              |
+------------------------------+----------------------------------------------+

CORNER stands for one of the corners listed in the table below.

+-----------+---------------------------+-------------------------------+
| CORNER    | Standard cells            | SRAMs                         |
+===========+===========================+===============================+
| ``slow``  | slow_1p08V_125C           | slow_1p08V_125C               |
+-----------+---------------------------+-------------------------------+
| ``typ``   | typ_1p20V_25C             | typ_1p20V_25C                 |
+-----------+---------------------------+-------------------------------+
| ``fast``  | fast_1p32V_m40C           | fast_1p32V_m55C               |
+-----------+---------------------------+-------------------------------+

Each timing model is written in an OpenROAD session that holds its corner
alone. With several corners loaded, every model would take the slow corner's
clock-to-output delays, which hides hold misses at the chip. The models are
written from the functional constraints without their port driving cell,
because the model would otherwise count that cell into every arc, and the
chip drives the pins with cells of its own.

The models carry no timing derate. The chip's derates apply to their
clock-to-output arcs as to any other cell, but not to their setup and hold
arcs, so the block's paths behind those arcs miss the 5% OCV and the 6% aging
that the block's own SDC applies at the slow corner.

The platform ships one set of nominal extraction rules. The typical SPEF
holds them as extracted, and the slow and fast SPEF files scale every
capacitance by 1.12 and 0.88 through their ``*C_UNIT`` line, as the block's
sign-off does. Wire resistance is the same in all three. The SDC files read the
``at_mean_arrival`` procedure of the sign-off tool's SDC helpers for their
port delays, which the chip's timing session must also provide.

Early views for a chip floorplan can be written from the placed database with
``make views VIEWS_SOURCE=4_scan VIEWS_EARLY=1``. They have ideal clocks and
wire parasitics estimated from placement, and no SPEF.

7 Figures of the routed block
=============================

The figures in the table below come from run signoff-1, on the layout that
the route stage gives (the eco stage is not part of the chain yet). Run
signoff-2, on the layout of the current flow, whose route stage repairs with
margins, left setup at -0.022 ns and hold at -0.093 ns (slow) and -0.049 ns
(fast), with a clock skew of 0.597 ns at the slow corner.

+------------------------------------------+---------------------------------+
| Figure                                   | Value                           |
+==========================================+=================================+
| Power of the functional workload         | 106.1 mW at the typical corner  |
+------------------------------------------+---------------------------------+
| Static IR drop at the feed points of     | 0.068% on VDD, 0.072% on VSS    |
| section 3.2                              |                                 |
+------------------------------------------+---------------------------------+
| ``clk_chan`` insertion delay and skew    | 2.070 to 2.656 ns, 0.586 ns at  |
|                                          | the slow corner                 |
+------------------------------------------+---------------------------------+
| Worst setup slack, slow corner           | -0.775 ns (open item)           |
+------------------------------------------+---------------------------------+
| Worst hold slack                         | -0.103 ns slow, -0.054 ns fast  |
|                                          | (open items)                    |
+------------------------------------------+---------------------------------+
| DRC, LVS and antenna checks of the GDS   | pass                            |
+------------------------------------------+---------------------------------+
