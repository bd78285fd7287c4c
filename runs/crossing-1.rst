.. ===========================================================================
.. crossing-1.rst : register-crossing faults, before and after the change
.. ===========================================================================

=================================================================
Run crossing-1: the register-crossing faults before and after
=================================================================

The two faults of the design review's DR-19 and DR-20 concern how one
domain's asynchronous reset reaches data that the other domain samples,
which RTL simulation of the top cannot show, because a reset net clears
every flop at once and nothing goes metastable. Commit 78e3944 carries the
``STATUS`` clear bits in the held request data and gives the held request
data and the read snapshot a load enable of one flop each, which its own
domain's reset clears (DR-21 is the same cause on the controller's side).
Run crossing-1 ran the new checks on the RTL before and after that commit,
and the function checks on the changed RTL.

Checks before and after
=======================

``make unit-crossing`` builds ``tests/unit/register_crossing_tb.sv`` on the
crossing unit with Verilator. With a read of ``UPDATE_COUNT`` acknowledged,
it forces the synchronized request and the acknowledge low ahead of
``channel_up`` for one ``clk_chan`` edge, as a late branch of the channel
reset would, and then asserts the reset. With a write in flight, it forces
the request and the synchronized acknowledge low ahead of the up levels for
one ``clk_ctrl`` edge, and then asserts the controller reset. On the crossing
of commit 25abb0c:

.. code-block:: text

   FAIL snapshot with request and acknowledge cleared ahead of channel_up: 0xbeef, expected 0x1234
   FAIL snapshot through the channel reset: 0xbeef, expected 0x1234
   FAIL request data with request and acknowledge cleared ahead of the up levels: 0x0a5a, expected 0x0005
   FAIL request data through the controller reset: 0x0a5a, expected 0x0005
   UNIT FAIL register_crossing: 4 checks failed

On commit 78e3944 all six checks pass (``UNIT PASS register_crossing``),
and ``make unit-crossing-faults`` fails the test on each enable put back
(``crossing_snapshot_three_flops``, ``crossing_request_raise_load``).

Sign-off's crossings check, with the declaration of the decoder's
``status_clear`` removed from the configuration, ran on the netlist linked
at the floorplan stage (``signoff run --only crossings,faults``, scratch
layout folder). On commit 78e3944 it passes, 8 of 8 items, with no entry
for that register. Its fault ``status_clear_own_reset``, the decoder's reset
register put back as the channel's source of the clears, fails it:

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 15 s
   PASS  faults       5 of 5 items passed, 96 s
   status_clear_own_reset: caught by crossings:unlisted/func: 2 crossings with no [[crossing]] entry:
     u_config_decoder.status_clear[1] (clk_ctrl) to u_sweep.status_sparse_level (clk_chan)
     from = ["u_config_decoder.status_clear"]; to = ["u_register_crossing.cfg_overrun_clear", "u_sweep.status_sparse_level"]

Function of the changed RTL
===========================

The table below lists the function checks on commit 78e3944.

+------------------------------------------+------------------------------------------------+
| Check                                    | Result                                         |
+==========================================+================================================+
| Bench (``signoff run --only bench``)     | 16 of 16 runs pass, 560 Msample/s              |
+------------------------------------------+------------------------------------------------+
| Mutants and coverage                     | both pass; control mutant 105 survives, as     |
|                                          | before the change                              |
+------------------------------------------+------------------------------------------------+
| ``make retime-equiv`` against release    | 13,221 points proven                           |
| 1.5 with the change applied to it        |                                                |
+------------------------------------------+------------------------------------------------+

A review of the changed crossing, worked edge by edge and simulated at
several clock ratios outside the project's tests, found no fault of the
change. It found that a ``clk_chan`` period over about 4.5 ``clk_ctrl``
periods lets the channel miss a controller reset (DR-22, failing at 95 ns
to 120 ns and never at 90 ns or less), which the documents now bound, and
that a write taken by the channel just after ``rst_ctrl_n`` asserts is
applied (DR-23), which they now state. Neither case is in the project's
tests.
