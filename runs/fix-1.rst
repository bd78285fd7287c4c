.. ===========================================================================
.. fix-1.rst : fix stage for the eco redraw's slew misses
.. ===========================================================================

=====================================================
Run fix-1: the fix stage
=====================================================

The fix stage (``flow/scripts/fix.tcl``, ``make fix``) takes the eco
stage's database and its extracted parasitics, puts a sg13g2_buf_8 at the
driver of every pin over 1.1 ns, and routes only the nets that the buffers
split. It was built on a copy of the first build of commit ae4cc07 (run
fill-24's layout) in four tries.

- ``global_route -start_incremental`` made no guides, since the eco stage's
  database comes back through a DEF, and the router stopped (DRT-0626,
  ``Number of guides: 0``). A plain ``global_route`` then guided only the
  nets without wires.
- The router marked 220 spacing faults on the clock nets, whose wires keep
  the double width and spacing of their rule, and did not reduce them in
  ten iterations. Sign-off's routing check of the same wires, in the
  ``make signoff`` that was stopped beside run fill-24, found no violation
  (``violations.txt`` empty), and the clock-route check passed them.
- With the clock nets' rule taken off for the route and put back after it
  (commit 8dc63a4), 11 markers stayed on signal nets, and the router drew
  every clock net again at single width: the first try of run signoff-20
  stopped after its clock-route step failed, 2,563 faults on 260 nets.
- The stage now keeps the rule, stops the route after five iterations,
  fails on a marker on a net that it routes, and lists the others in
  ``reports/6_fix.other_markers.rpt`` (commits aaa2a09 and f9ca308):

.. code-block:: text

   fix: 2 drivers over 1.1 ns: _33140_/X _54566_/Y
   fix: 2 buffers, nets routed again: fix_slew_net_11 _00665_ fix_slew_net_22 _22422_
   fix: 0 router markers on the nets routed here, 220 on other nets
   PASS: every wire on Metal4 or Metal5, at least 2 times the minimum width, or in a pin-access stub of at most 1.00 um, and at least 2 times the minimum spacing from other nets

On run repro-5's build A the fix and finish stages took about 8 minutes,
the flow's setup slack at 150 MHz went from -0.096 ns to -0.092 ns, and the
final report lists no slew miss. Sign-off's routing, DRC and LVS checks of
run signoff-20 judge the result.
