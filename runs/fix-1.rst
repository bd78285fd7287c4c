.. ===========================================================================
.. fix-1.rst : development of the metal fix of revision 1.3
.. ===========================================================================

=============================================
Run fix-1: the metal fix on a release 1.2 base
=============================================

Run fix-1 developed the fix stage (``flow/scripts/fix.tcl``) on a
development build of release 1.2's layout, whose cells, spares and
synthesized nets are those of the base of run repro-1 (the two differ in the
eco stage's slew buffers). Each step was run by hand with the stage's
settings, four threads and detailed routing at four, and the sign-off tool
judged the result with ``signoff run --only`` in a folder of its own. The
findings below changed the fix table or the RTL before the release run.

Findings
========

Antenna ratio. The set of the flag runs 765 um from group 18 to group 25.
Its first route broke the antenna rule on Metal4 at the a21oi's input
(cumulative ratio 301 against 200), as the driver joins the net only on
Metal5. The xor2 of group 25 was put on the net's far end as gate area, and
the next route had no antenna violation.

Slew. The compare first took the two nor4 outputs of count bits 2 to 8
straight to group 21, 264 um away, and the finish report read 1.55 ns and
1.33 ns of slew at slow, over the 1.2 ns limit. The base nand2 ``_36719_``,
whose output the fix replaces anyway, stands beside the nor4 gates; it now
forms their NAND and drives the wire to the spares. The slew violations
went.

Fanout. The snapshot's enable was first taken from a buffer that already
drove eight pins, and the finish report read a fanout of 9 against the
limit of 8. It is taken from the buffer ahead of it (``wire13846``), which
drives two.

Register pairing. The equivalence check paired no register with the three
spare flops and failed on the registers they feed. Named by the output nets
that synthesis of the revision's RTL gives the new registers
(``status_sparse_level``, ``ctrl_status_clear[0]`` and ``[1]``), the flops
were paired. The two STATUS write bits still differed: the RTL's
``state != WRITE_WAIT`` was synthesized as a decode of three other state
flops, which matches the fix's one-hot ``state[2]`` only on reachable
states, and the check compares next states from any register state. The RTL
now writes the same condition as ``!access_write``, which synthesis maps to
``state[2]`` itself, and the check passed.

Cross-clock timing. Without an exception the held STATUS bits were timed
from ``clk_ctrl`` into ``clk_chan``, and hold read -0.486 ns at slow. The
bits are held like the request data, and ``constraints/prml_adapt_fix.sdc``
gives them the same one-period bound.

Result
======

The last development run put 25 spares of groups 18, 21, 22, 25, 30 and 31
into service, moved 8 base pins and stitched the three flops into the scan
chains. It destroyed the wires of 71 touched nets and of the nets with
Metal2 wiring within three tracks of a changed pin, 187 nets with more
than one pin in all, and held the 268 clock nets above the leaves as
special nets. The router ended with 0 markers after 463 s at four threads,
and the import found 0 antenna violations. The finish report read setup
+0.227 ns and hold +0.260 ns at slow, and hold +0.035 ns at fast, as it did
for the layout before the fix.

``signoff run --only`` with every check but bench, coverage, mutants, DRC
and the record passed all 23 that it ran, equiv, rtl, frozen, gatesim,
crossings, exceptions, slack, electrical and LVS among them.

The distance from a logic cell to the nearest group that still holds free
spares stays 296.0 um. The distance to a group left whole is 519.1 um
(``u_sweep.u_divider.stage_remainder[27]``). The groups were spaced for a
largest distance of 296 um with every group whole, so a cell beside a used
group reaches the next whole one only some 300 um further, and the six
groups used lie next to one another. That figure is reported by the finish
stage of the fix and not enforced.
