.. ===========================================================================
.. route-5.rst : the release flow without the clock pass
.. ===========================================================================

=============================================
Run route-5: the route stage without the pass
=============================================

Commit 5cc186a takes the Metal4/Metal5 clock pass out of the route stage
after run signoff-3. The route and finish stages of that commit ran in the
main build at 4 threads (8 for detailed routing) from the tree database of
run route-4, whose inputs equal those of run signoff-3 (only the report
handling of the tree stage differs). The run was timed against the release
flow, so the two differ in the clock pass alone.

.. code-block:: text

   global route, repaired:             slow setup WNS   0.077  hold WNS   0.245
   global route, setup repaired again: slow setup WNS   0.340  hold WNS   0.221
                                       fast                    hold WNS   0.036
   6_route: 0 router markers, 0 antenna violations
   finish:                             slow setup WNS  -0.140 TNS -0.334  hold WNS   0.141
   finish:                             fast                               hold WNS  -0.003

The route stage took 3,604 s. The worst setup path is the one of run
signoff-3, from ``u_sweep.active_bank`` to a learner SRAM's ``A_ADDR[7]``
through a delay cell that the SRAM hold repair put in front of the pin
(0.737 ns). Its setup slack was above the 1.0 ns floor at global route and
fell by more than that once routed, so the floor does not protect a long
path. Four pins are over the slew limit by 0.01 ns. The SRAM margins of the
finish stage are all met: read setup at least +0.624 ns at slow, input hold
at least +0.022 ns at fast.

The clock report failed at the slow corner, where ``clk_chan`` has 0.675 ns
of skew (2.085 to 2.760 ns) against 0.6 ns; typical (0.458 ns, clock-pin
slew 78 ps) and fast (0.364 ns) pass. The clock-route check found 840
faults on 176 of 267 nets, close to run route-4.

Sign-off checks on the layout
=============================

``signoff run --only slack,electrical,parasitics,routing,lvs,clocks``
judged the layout (a partial run, so no sign-off). The routing is sound
again: no open, every net annotated and LVS clean, and hold is met at every corner.

.. code-block:: text

   FAIL  electrical   fail slew/func/slow_1p08V_125C: 4 pins over; worst u_equalizer_0.product[8]/D 1.206 ns (at most 1.2)
                      fail pending/port_buffers: nothing fails under the pending row: remove the row
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        fail setup/func/slow_1p08V_125C: -0.14011 ns, u_sweep.active_bank/Q to u_learner_1.u_bank_0.u_macro/A_ADDR[7]; 4 of 9457 endpoints miss, by 0.3335 ns in all
                      fail pending/hold/func/*: nothing fails under the pending row: remove the row
                      fail pending/hold/shift/*: nothing fails under the pending row: remove the row
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed, 876 s

The four setup misses are ``A_ADDR[7]``, ``[5]``, ``[6]`` and ``[1]`` of
``u_learner_1.u_bank_0``. From the endpoint lists of this run, the worst
``A_DOUT`` read path has +0.432 ns at slow, +3.383 ns at typical and
+4.696 ns at fast, and the worst hold at an SRAM input +0.141, +0.194 and
+0.030 ns, so review finding DR-5 is met without the planned clock lead.
The pending rows of hold and port buffers were removed.

Not checked in this run
=======================

DRC was not run on this layout, nor the rest of a whole sign-off run.
