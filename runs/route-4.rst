.. ===========================================================================
.. route-4.rst : port buffers, idle tree buffers, eco and clock-layer trials
.. ===========================================================================

=========================================================
Run route-4: port buffers; eco and clock routing trials
=========================================================

Commits a6e44e7 and 1800b62 buffer every port at scan stitching and remove
the clock buffers that the tree stage left driving nothing. The flow ran in the main
build from the floorplan to the finish stage at 4 threads (6 for detailed
routing). Two trials ran beside it on copies of the route-3 databases: the
eco stage on the routed layout (route-4e) and a clock-only detailed route
(route-4c).

Port and tree buffers
=====================

``buffer_ports`` put 149 buffers at the ports, with ``test_mode`` and
``scan_enable`` released from case analysis while it ran. Two first tries
kept the buffers from repair, and each stopped the tree stage:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'output11434/A' is dont_touch.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net u_sweep.lane_word_1\[18\]$_DFF_PN0_.Q
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'scan_in[3]'.

Free for repair, the buffers stayed, and hold repair put a delay cell
between 27 inputs and their buffers. The tree stage removed three buffers
left without a load, a delay buffer and two split buffers as in run
signoff-2, where they stayed in the layout:

.. code-block:: text

   cts: removed 3 buffers left without a load: delaybuf_1_clk_chan, clkbuf_split11488, clkbuf_split11489
   check: every buffer and inverter drives a load
   check: every port meets a buffer of its own

Route and finish
================

.. code-block:: text

   global route:                       slow setup WNS  -4.968  hold WNS  -0.068
   global route, repaired:             slow setup WNS  -0.456  hold WNS   0.134
   global route, setup repaired again: slow setup WNS   0.478  hold WNS   0.106
                                       fast                    hold WNS   0.051
   6_route: 0 router markers, 0 antenna violations
   finish:                             slow setup WNS  -0.597 TNS -3.051  hold WNS  -0.005
   finish:                             fast                               hold WNS  -0.044

The route stage took 4,005 s. The finish stage read -0.044 ns of hold at
the fast corner, where sign-off read -0.004 ns (below); the cause of that
difference was not found. Global-route parasitics read this layout
1.08 ns better in setup than extraction, twice the gap of run route-3. The
worst path runs from ``in_row[0]`` to ``u_equalizer_2.low_product[41]``
through two ``sg13g2_buf_1`` repair buffers, each driving a net of a
millimetre or more:

.. code-block:: text

   5    0.229    1.184    1.110    5.564 v place10736/X (sg13g2_buf_1)
   4    0.266    1.671    1.397    7.348 ^ place10329/X (sg13g2_buf_1)
                                    -0.597   slack (VIOLATED)

Commit 5cd9a9a therefore splits wires over 500 um and repairs with 20% slew
and capacitance margin at global route. The SRAM read and input hold
margins of the finish stage are listed below (ns).

+---------------------------------+------------------+------------------+
| SRAM                            | Read setup, slow | Input hold,      |
|                                 |                  | slow / fast      |
+=================================+==================+==================+
| ``u_delay_line.u_eq_sram``      | +0.696           | -0.005 / -0.002  |
+---------------------------------+------------------+------------------+
| ``u_delay_line.u_raw_sram``     | +0.496           | -0.005 / -0.019  |
+---------------------------------+------------------+------------------+
| Learner SRAMs (eight)           | +0.629 to +0.661 | +0.057 to +0.162 |
|                                 |                  | / 0.000 to 0.042 |
+---------------------------------+------------------+------------------+

Commit 5cd9a9a puts delay cells at every SRAM input with less than 0.3 ns
of hold slack at global route, where its setup slack stays above 1.0 ns.

The clock-route check, with the pin-access bound of the specification,
found 882 faults on 180 of 267 clock nets above the leaves (1,474 um of
Metal2 and Metal3 outside pin-access stubs, longest 27.4 um) and no buffer
without a load. The finish report of this run began with the -2.468 ns path
of run route-2e, because ``report_design_area`` takes no redirection and the
report had been appended to since then. Commit 6b90076 empties it first.

Sign-off checks on the layout
=============================

``signoff run --only slack,electrical,clocks,parasitics`` judged the layout
(a partial run, so no sign-off). Every port now meets a buffer, and the
pending row of the port buffers fails as no longer needed:

.. code-block:: text

   fail pending/port_buffers: nothing fails under the pending row prml_adapt:electrical:port_buffers: remove the row
   fail slew/func/slow_1p08V_125C: 167 pins over; worst u_sweep.lane_word_1[3]/D 2.225 ns (at most 1.2)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place10032/X 348.7 fF (at most 300)
   fail setup/func/slow_1p08V_125C: -0.5972 ns (at least 0), in_row[0]/Q to u_equalizer_2.low_product[41]/D; 8 of 9457 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.005382 ns (at least 0), u_equalizer_1.eq_sample[3]/Q to u_delay_line.u_eq_sram.u_macro/B_DIN[11]
   fail hold/func/fast_1p32V_m40C: -0.004054 ns (at least 0), in_row[28]/Q to u_delay_line.u_raw_sram.u_macro/B_DIN[28]
   PASS  clocks       16 of 16 items passed

Eco trial (route-4e)
====================

The eco stage ran on a copy of the route-3 layout. Three causes of the
failures of run route-2 were found:

- ``extract_parasitics`` in the routing session rewrote every wire of the
  database (39,622 of 39,622) as one chain a net, and the router read some
  of those chains back as diagonal wires (DRT-1010, 52 nets at the SRAM pin
  rows and ports). Extraction now runs in a child session.
- ``remove_fillers`` after ``estimate_parasitics`` left the estimator with
  invalid nets (EST-0104). In the order ``remove_fillers``,
  ``global_route -start_incremental``, ``estimate_parasitics
  -global_routing``, ``read_spef`` per corner, new nets get global-route
  estimates and the others keep their extracted values, with no EST-0027.
- 92 clock nets with the double-spacing rule hold two pieces of one net
  0.02 um apart (for example ``clknet_6_6__leaf_clk_chan_regs`` on Metal5
  at y = 511.14 and 511.56 um), which a router that reads them back counts
  as Metal Spacing markers.

Repair on the extracted layout then reached +0.081 ns setup and +0.090 /
+0.050 ns hold before rerouting, with 85 cells added and 33 resized. The
incremental detailed route did not finish: its first iteration found
19,048 markers on 3,137 nets, and the next stopped on pins without access
points (DRT-1231) on nets that repair had not touched. The eco stage stays
out of the chain to GDS.

Clock routing trial (route-4c)
==============================

The clock nets above the leaves of ``5_cts.odb`` were routed alone, every
other net's guides removed:

+------------------------------+----------------------------+---------+
| Lowest routing layer         | Metal2 and Metal3 wire     | Markers |
+==============================+============================+=========+
| Metal2 (as the route stage)  | 724 wires, 1,905 um        | 0       |
+------------------------------+----------------------------+---------+
| Metal4                       | none                       | 0       |
+------------------------------+----------------------------+---------+

The detours come from the router's via costs, not from crowding, since they
were there with no other net present. The router keeps the layer range of
its first use in a session, so commit 5cd9a9a routes the clock nets in a
session of their own with Metal4 as the lowest layer and copies their
wiring back. A full route with the clock wiring in place reached 0 markers
and 0 antenna violations in the trial, which stopped at the idle-buffer
check on the old tree database before writing a layout.

Not checked in this run
=======================

The layout of this run was not judged by DRC or by a whole sign-off run. The
project's clock report was not run on it.
