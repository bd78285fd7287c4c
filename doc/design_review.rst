.. ===========================================================================
.. design_review.rst : review findings and their coverage
.. ===========================================================================

=============================
prml_adapt: design review
=============================

1 Review of the plan
====================

The review of the plan found the faults listed in the table below, each shown
by a failing case, with their fixes and the runs that cover them. Bench runs are named by their ``+test`` plusarg.

+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| ID    | Severity | Failing case                             | Fix or reason for none                   | Covered by                    |
+=======+==========+==========================================+==========================================+===============================+
| DR-1  | high     | Updates of one context around a bank     | Bank bit travels with each update,       | ``test=forwarding``           |
|       |          | swap landed in the new bank, forwarded   | forwarding matches bank and context,     |                               |
|       |          | across banks, and met the sweep's read   | first sweep read three edges after the   |                               |
|       |          | and clear on one edge.                   | swap, clear two edges after its read.    |                               |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| DR-2  | high     | Raw and equalized rows written with one  | Each equalized row is written at the     | ``test=delay``                |
|       |          | address six rows apart, so LMS trained   | address of its raw row.                  |                               |
|       |          | on uncorrelated data.                    |                                          |                               |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| DR-3  | high     | A reset of one domain cleared held       | Four-phase handshake, held data without  | ``test=reset_phases``         |
|       |          | crossing data mid-transfer, or read as a | reset and changed only when idle, no     |                               |
|       |          | toggle.                                  | toggle, error header on a cut read.      |                               |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| DR-4  | high     | A channel reset mid-packet left some     | Configuration lives in the controller    | ``test=write_reset``          |
|       |          | registers at defaults with no sign.      | domain and is reloaded after either      |                               |
|       |          |                                          | reset. ``ctl_in_ready`` is low during    |                               |
|       |          |                                          | the reload, and a sticky bit records the |                               |
|       |          |                                          | channel reset.                           |                               |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| DR-5  | high     | SRAM read path with an unshared clock    | SRAM clock pins join the leaf branch of  | Clock report and sign-off     |
|       |          | branch had -0.29 ns of slack.            | their read registers after the tree. The | slack of run signoff-8 at     |
|       |          |                                          | requirement behind the planned lead of   | every corner: worst A_DOUT    |
|       |          |                                          | up to 0.3 ns, the setup of every A_DOUT  | path +0.240 ns (slow), worst  |
|       |          |                                          | path and the hold at every SRAM input,   | SRAM input hold +0.117 ns     |
|       |          |                                          | is met at every corner without it, and   | (fast)                        |
|       |          |                                          | the clock report judges those slacks.    |                               |
|       |          |                                          | The eq SRAM leads one read register by   |                               |
|       |          |                                          | 0.411 ns at slow, a departure from the   |                               |
|       |          |                                          | plan.                                    |                               |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| DR-6  | high     | Clock-gate branches met the planned      | Tree built to 120 ps at typical, with a  | Sign-off timing, clocks item, |
|       |          | 0.6 ns clock slew but not sign-off's     | buffer after each gate of large fanout.  | run signoff-1                 |
|       |          | 150 ps at the clock pins.                |                                          |                               |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| DR-7  | medium   | Learning disabled mid-sweep stopped the  | SRAM clocks and stage-2 registers run    | ``test=learn_enable``         |
|       |          | SRAM clocks that the sweep reads through.| for learning, sweep or clear.            |                               |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| DR-8  | medium   | A frozen count with a growing sum gave a | A word with a count of 4095 is not       | ``test=overrun``              |
|       |          | biased level after an overrun.           | written again.                           |                               |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| DR-9  | medium   | Epoch-length writes mid-epoch wrapped    | Range 512 to 4095 with clamping, taken   | ``test=epoch_length``         |
|       |          | the counter or overflowed a count.       | once, at the first update of an epoch.   |                               |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| DR-10 | medium   | A 4:1 core recomputed from the cell area | Height fixed by the lane-column stack;   | Floorplan check script in CI  |
|       |          | was lower than the SRAM stack.           | only the width follows synthesis.        |                               |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| DR-11 | medium   | The chip's TopMetal2 drop adds to the    | None: 3% is the block's limit as         | Sign-off IR drop with the     |
|       |          | block's.                                 | specified; the chip's TopMetal2 drop is  | feed points of the            |
|       |          |                                          | the chip's budget, stated in the         | integration notes (signoff-1) |
|       |          |                                          | integration notes.                       |                               |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| DR-12 | low      | Bit masks tied inactive masked every     | Bit masks tied to all ones.              | Gate-level bench runs from    |
|       |          | write.                                   |                                          | random memory contents        |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| DR-13 | low      | Eight chains could not be balanced and   | Seven balanced clk_chan chains and one   | Scan shift simulation and the |
|       |          | kept within one domain.                  | shorter clk_ctrl chain.                  | CI chain check                |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+

2 Second review
===============

A second reading of the plan found the cases in the table below. Each was
settled in the specification before the RTL was written.

+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| ID    | Severity | Failing case                             | Fix                                      | Covered by                    |
+=======+==========+==========================================+==========================================+===============================+
| R2-1  | high     | The other domain's reset cleared         | Only a domain's own reset asserts        | ``test=reset_phases``,        |
|       |          | handshake flops asynchronously inside    | asynchronously. The other domain's state | ``test=reset_chan``,          |
|       |          | running logic, so the decoder could hang.| arrives as a synchronized, stretched     | ``test=reset_ctrl``           |
|       |          |                                          | level that clears the handshake          |                               |
|       |          |                                          | synchronously.                           |                               |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| R2-2  | high     | A stopped learner clock kept an old      | Learning enable blocks new updates only. | ``test=learn_enable``         |
|       |          | in-flight write, which was forwarded     | Stage clocks run until every stage and   |                               |
|       |          | into a later epoch.                      | in-flight write is empty.                |                               |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| R2-3  | medium   | Epochs without data streamed nominal     | The epoch counter counts update cycles,  | ``test=learn_enable``         |
|       |          | levels over the learned table.           | so an epoch without data never ends.     |                               |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| R2-4  | medium   | A controller reset mid-packet let a data | First-word flag on each link direction;  | ``test=reset_ctrl``           |
|       |          | word be decoded as a header.             | words are discarded until a header.      |                               |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| R2-5  | medium   | The context index and mark-length class  | Index bits, decision order, class as the | ``test=forwarding``,          |
|       |          | had two readings.                        | run length so far of the centre          | ``test=workload``             |
|       |          |                                          | decision, capped at 8.                   |                               |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| R2-6  | medium   | Row numbering across ``fe_valid`` gaps   | Rows advance every cycle, each with a    | ``test=gaps``                 |
|       |          | was undefined, so decisions could meet   | valid bit; invalid rows filter as zero;  |                               |
|       |          | wrong samples.                           | training and learning only on rows whose |                               |
|       |          |                                          | samples are all valid.                   |                               |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+

3 Review of revision 1.3
========================

Revision 1.3 of the specification gives sparse contexts their nominal level
and adds ``STATUS.sparse_level``. The change is drawn in metal on the
base's spare cells, so its risks lie both in the function and in the way it
is drawn. They are listed in the table below with the test or run that
answers each.

+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| ID    | Severity | Risk                                     | Answer                                   | Covered by                    |
+=======+==========+==========================================+==========================================+===============================+
| R3-1  | high     | A clear of the flag while the sweep's    | The flag is on the free channel clock,   | ``test=overrun,sparse``; the  |
|       |          | clock is gated off is lost, since the    | beside ``STATUS.overrun``, not on the    | flag's clock net in the fix   |
|       |          | sweep datapath is gated.                 | sweep's gated clock.                     | table                         |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| R3-2  | high     | The flag's readback through the crossing | Bit 3 joins the status snapshot, which   | ``test=overrun,sparse``;      |
|       |          | reads a stale or wrong bit.              | follows the selected register while      | equiv of ``read_snapshot[3]`` |
|       |          |                                          | request and acknowledge are both low.    | in the sign-off run           |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| R3-3  | high     | A channel reset between the set and the  | The channel reset clears the flag        | The ``sparse_reset`` case of  |
|       |          | read leaves the flag set.                | asynchronously, like ``STATUS.overrun``. | ``test=reset_chan,...``       |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| R3-4  | high     | The new compare (C under 4) and its      | The compare is drawn with spares of      | Setup and slew of the         |
|       |          | fanout to the divider's selects miss     | group 21 and drives the old select net,  | sign-off run; the fix stage's |
|       |          | setup, or its long wires break the slew  | whose buffers reach the selects as       | slew report                   |
|       |          | limit.                                   | before. The nor4 gates of the count bits |                               |
|       |          |                                          | reach it through a base nand2 beside     |                               |
|       |          |                                          | them, freed by the fix, since their own  |                               |
|       |          |                                          | wires to the spares read 1.55 ns of slew |                               |
|       |          |                                          | at slow.                                 |                               |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| R3-5  | high     | A write of 1 to bit 3 alone clears       | The decoder passes a STATUS write on     | ``test=overrun,sparse``       |
|       |          | ``STATUS.overrun``, or one to bit 1      | bit 1 or bit 3 and holds both bits; the  |                               |
|       |          | alone clears the flag.                   | channel gates each clear with its own    |                               |
|       |          |                                          | bit.                                     |                               |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| R3-6  | medium   | The held STATUS bits are a new crossing  | They are held from the data word until   | Sign-off crossings (qualified |
|       |          | from ``clk_ctrl``.                       | the acknowledge, used only with the      | entry) and exceptions; the    |
|       |          |                                          | write strobe, and bounded like the held  | SDC of the fix                |
|       |          |                                          | request by one channel period.           |                               |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| R3-7  | medium   | A set and a clear of the flag at the     | The set wins, as in the RTL.             | Equiv of the flag's next      |
|       |          | same edge clear it.                      |                                          | state; the bench cannot line  |
|       |          |                                          |                                          | the two up from the ports     |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| R3-8  | medium   | A flop put into service is left off the  | Each is stitched ahead of a flop on its  | Scan shift simulation of the  |
|       |          | scan chains, against section 9.3.        | own clock leaf.                          | fixed netlist                 |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| R3-9  | medium   | The fix touches a cell or a wire that it | The fix stage edits pins alone and draws | Sign-off frozen check against |
|       |          | should not.                              | again only the touched nets and their    | the base's final database     |
|       |          |                                          | Metal2 neighbours, with the clock nets   |                               |
|       |          |                                          | above the leaves held.                   |                               |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+

4 Review of revision 1.4
========================

Revision 1.4 saves SRAM accesses and registers (the integration notes,
section 3.3) and changes no function at the ports, so a fault shows only
as a wrong level, a wrong status or a missed timing. The risks are listed
in the table below with the test or run that answers each. The bench cases
named ``group_*`` run in the bench entry that begins with
``test=forwarding``. Each was seen to fail on at least one fault planted in
a copy of the RTL, as the table's last column says.

+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| ID    | Severity | Risk                                     | Answer                                   | Covered by                    |
+=======+==========+==========================================+==========================================+===============================+
| R4-1  | high     | A group touched only by the last update  | The map takes the bank bit at the edge   | ``group_edges`` and           |
|       |          | of an epoch, which also swaps the banks, | at which the update enters stage 1, as   | ``group_overrun``, which fail |
|       |          | is missing from the map, so the sweep    | the learner does, so that update counts  | when the swap-edge update     |
|       |          | gives it the nominal level.              | for the ending bank.                     | sets no bit                   |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| R4-2  | high     | A group touched only by the first update | A bank's map is cleared at the swap that | ``group_edges``; ``overrun``  |
|       |          | of an epoch is lost, or a clear at the   | makes it active, when no update enters   | and ``group_overrun`` fail    |
|       |          | swap wipes the ending bank's map.        | it, and the ending bank's map is kept.   | when every swap clears both   |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| R4-3  | high     | After an overrun, updates past the       | The map follows the active bank, not the | ``group_overrun``, which      |
|       |          | epoch's length go on into the same bank  | epoch count, until the delayed swap.     | fails when updates after the  |
|       |          | and their groups are not marked.         |                                          | epoch's end set no bit        |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| R4-4  | high     | Learning is disabled with updates in     | The map is set with the update at stage  | ``group_learn``, which fails  |
|       |          | flight, one of them the only touch of    | 1, so updates in flight are marked       | when the map is set at the    |
|       |          | its group.                               | before the disable.                      | stage 3 write                 |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| R4-5  | high     | A channel reset during a sweep or an     | The reset clears both maps, and the      | ``group_reset``;              |
|       |          | epoch leaves map bits or words behind.   | post-reset clear writes every word of    | ``reset_chan``,               |
|       |          |                                          | both banks whatever the map says.        | ``sparse_reset`` and          |
|       |          |                                          |                                          | ``write_reset`` also fail     |
|       |          |                                          |                                          | when the map gates the clear  |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| R4-6  | high     | An update that follows one of the same   | The match that withholds the read        | ``group_edges``, ``workload`` |
|       |          | context in the other bank, at a swap,    | includes the bank, as the merge's        | and ``forwarding``, which     |
|       |          | issues no read and merges a stale word.  | forwarding does.                         | fail when the bank is         |
|       |          |                                          |                                          | ignored; ``group_edges`` also |
|       |          |                                          |                                          | when the bank ahead is taken  |
|       |          |                                          |                                          | as 0 at a swap to bank 0      |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| R4-7  | medium   | A group skipped by the sweep returns the | The sweep carries the group's bit beside | ``group_reset``, whose clean  |
|       |          | SRAM's last read word, which the macro   | the read and zeroes the lane words of a  | epoch reads groups that held  |
|       |          | holds.                                   | skipped group.                           | words before the reset        |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| R4-8  | medium   | The read enables' new terms miss setup   | Both terms come from registers loaded    | Setup at slow in the sign-off |
|       |          | into the SRAMs, whose enables cross the  | one edge early; the tree stage of the    | run                           |
|       |          | die.                                     | unregistered version read -0.96 ns.      |                               |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| R4-9  | medium   | The equalizer's single product stage     | The stage sums four Booth rows with the  | Setup at slow in the sign-off |
|       |          | misses setup at slow with OCV and aging. | same adders as before.                   | run; ``delay`` and            |
|       |          |                                          |                                          | ``workload`` check latency    |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+

The plan left out combining updates and new clock gates, so the risks of a
combine pending at the bank swap or hit again after a flush, and of a clock
gate enabled from the crossing, do not arise in this revision.

5 Review of release 1.5
=======================

Release 1.5 gives each level learner its own copy of the sweep's bank
select, because the single select crossed the strip to all eight banks and
failed setup with the chip's fill at the kit's density (run fill-19). The
change moves no function at the ports, so a fault shows only as a wrong
level or a missed timing. The risks are listed in the table below with the
case or run that answers each. The case ``learn_off_swap`` runs in the
bench entry that begins with ``test=learn_enable``. A failed assertion
stops its bench run, which then fails.

+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| ID    | Severity | Risk                                     | Answer                                   | Covered by                    |
+=======+==========+==========================================+==========================================+===============================+
| R5-1  | high     | The copy lags the swap by one edge, so a | The sweep issues its first read at the   | ``sweep_bank_one_edge`` fails |
|       |          | sweep read, clear or lane-word capture   | third edge after the swap and clears     | 9 of the 12 bench runs with   |
|       |          | just after the swap at the last update   | only words that it has read, and the     | the copy two or three edges   |
|       |          | of an epoch goes to the bank that takes  | copy loads at the first edge. No         | late, and the sign-off fault  |
|       |          | updates.                                 | decision stream touches group 0, so the  | lags it by two.               |
|       |          |                                          | first SRAM read comes at the eighth      | ``sweep_bank_in_use`` alone   |
|       |          |                                          | edge. Two assertions in each learner     | fails them at a lag of eight  |
|       |          |                                          | hold the copy to the active bank,        | edges, not seven, as the      |
|       |          |                                          | sweep_bank_in_use at every sweep read,   | level checks do. Without the  |
|       |          |                                          | clear and lane-word capture, and         | assertions a lag of two edges |
|       |          |                                          | sweep_bank_one_edge at every edge but    | fails no run.                 |
|       |          |                                          | the first after a swap.                  |                               |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| R5-2  | high     | A channel reset close to a swap leaves   | The copy has the active bank's reset,    | ``bank_swap``, with resets 2  |
|       |          | the copy on the old bank.                | and the lane clock runs through the      | and 9 edges after a swap.     |
|       |          |                                          | post-reset clear.                        | A copy without reset passes   |
|       |          |                                          |                                          | the bench too (Verilator), as |
|       |          |                                          |                                          | it loads at the clear's first |
|       |          |                                          |                                          | edge, so no case can fail it. |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| R5-3  | medium   | The lane clock is stopped at a swap made | sweep_busy opens the lane clock from the | ``learn_off_swap``, which     |
|       |          | with learning off, after an overrun, so  | first edge after the swap to the end of  | fails at its second table     |
|       |          | the copy keeps the old bank.             | the sweep, and the copy loads then.      | when the copy loads only      |
|       |          |                                          |                                          | while learning is on. No      |
|       |          |                                          |                                          | other run fails then, and     |
|       |          |                                          |                                          | ``sweep_bank_one_edge`` fires |
|       |          |                                          |                                          | in that run too.              |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| R5-4  | medium   | Synthesis merges the four copies into    | The copy's register carries the keep     | The target                    |
|       |          | one flop, which fans out as before.      | attribute. With the four copies moved to | ``check-bank-copies`` counts  |
|       |          |                                          | one shared clock, Yosys kept four with   | the four flops in the         |
|       |          |                                          | the attribute and merged them into one   | synthesized netlist, and      |
|       |          |                                          | without it. In each learner Yosys still  | ``check-bank-copies-faults``  |
|       |          |                                          | merges issue_bank, which has the same    | shows it failing on a copy    |
|       |          |                                          | input, clock and reset, into the copy,   | with one flop. Setup at slow  |
|       |          |                                          | as it did in release 1.5.                | in run signoff-18.            |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| R5-5  | medium   | The chip fills denser or closer than the | The specification (section 10.6) hands   | Run fill-20 on the new base;  |
|       |          | block was timed with.                    | the chip the rules that the block was    | the setup goal in run         |
|       |          |                                          | timed with, and the sign-off setup goal  | signoff-18                    |
|       |          |                                          | keeps the grounded fill's loss in hand.  |                               |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+

6 Review of the 150 MHz grade
=============================

The 150 MHz grade is a second sign-off configuration of one layout, which
the flow now closes at 6.6667 ns. The review of the grade's plan found the
faults DR-14 to DR-18, and the changes made for it carry the risks R6-1 to
R6-6. Both are listed in the table below with the case or run that answers
each. No change of this section moves a port's cycle: the RTL is proven
equal, cycle by cycle from reset, to release 1.5's with the
register-crossing change of section 7 applied to it (``make retime-equiv``:
Yosys ``equiv_simple`` and ``equiv_induct`` over the flattened top, SRAM
macros and clock-gate cells as matched black boxes, 13,221 points proven).

+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| ID    | Severity | Risk                                     | Answer                                   | Covered by                    |
+=======+==========+==========================================+==========================================+===============================+
| DR-14 | high     | The SRAM read reads about zero at        | Read registers at the SRAM's pin edge,   | Run speed-1: raw SRAM read    |
|       |          | 150 MHz on release 1.5's layout, with    | a lead of up to 0.4 ns for each SRAM,    | -0.016 ns. Run speed-3: worst |
|       |          | output load, OCV, aging and fill acting  | the budget taken from the layout (the    | read +0.110 ns, the grade's   |
|       |          | on it.                                   | specification, section 9.2), and input   | clock report passing at every |
|       |          |                                          | setup timed beside read setup and input  | corner. Run signoff-19.       |
|       |          |                                          | hold.                                    |                               |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| DR-15 | high     | A lead widens the skew over every        | Skew is judged over every ``clk_chan``   | Run speed-3: 0.576 ns at      |
|       |          | ``clk_chan`` sink, SRAM clock pins       | sink with the SRAM pins, at 0.6 ns.      | slow. Run signoff-19 at both  |
|       |          | included.                                |                                          | grades.                       |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| DR-16 | high     | The fill's setup margin at 150 MHz is    | Grounded fill at 150 MHz is a step of    | Run fill-21: goal 0.417 ns;   |
|       |          | not one number.                          | ``make signoff`` that every setup end    | three ends keep less than     |
|       |          |                                          | must pass by 0.050 ns, and the goal is   | +0.050 ns. Open, in the       |
|       |          |                                          | the largest loss under 0.5 ns of bare    | pending list.                 |
|       |          |                                          | slack plus 0.050 ns.                     |                               |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| DR-17 | medium   | The shared SDC holds six bounds at one   | Each grade's file sets the channel       | Sign-off's sdc check under    |
|       |          | 140 MHz period in both modes.            | period once, and every bound takes it.   | ``prml_adapt_150``:           |
|       |          |                                          |                                          | ``max_delays_ns`` 6.6667 (run |
|       |          |                                          |                                          | speed-1).                     |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| DR-18 | low      | A power goal of 104.0 mW rounds up.      | 103.9 mW, and the chip's budget at       | The power check and goal of   |
|       |          |                                          | 150 MHz from the access counts (the      | run signoff-19.               |
|       |          |                                          | integration notes, section 3.4).         |                               |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| R6-1  | high     | The equalized-row address, now a counter | It resets to 251, which is 0 - 5, and    | ``make retime-equiv``, and    |
|       |          | of its own, drifts from ``row_count - 5``| counts on every edge with ``row_count``. | its planted fault (a reset    |
|       |          | and misaligns rows with their status.    |                                          | value of 250) fails the proof.|
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| R6-2  | high     | The trainer's error, formed a stage      | The context unit registers the error of  | ``make retime-equiv``.        |
|       |          | earlier in the context unit, is taken    | the same sample and target that it       |                               |
|       |          | with the wrong row.                      | registers for the learners.              |                               |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| R6-3  | medium   | Read registers at the SRAM's pins move   | Those paths have a full cycle after the  | Run speed-3: learner paths    |
|       |          | the read words away from the learners'   | read register.                           | over 0.5 ns; the lane words   |
|       |          | logic and the sweep.                     |                                          | bind at +0.052 ns.            |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| R6-4  | medium   | A lead takes setup from the paths into   | Input setup is timed beside read setup   | Run speed-3: input setup at   |
|       |          | the SRAM's inputs.                       | in the clock report.                     | least +0.486 ns at slow.      |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| R6-5  | medium   | Removing rebuffer chains after repair    | Setup is repaired again without new      | Run speed-4; electrical and   |
|       |          | leaves slew or hold misses.              | buffers, and hold repair follows.        | hold checks of run signoff-19.|
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| R6-6  | medium   | Closing at 150 MHz costs the 140 MHz     | Structure and placement first, no        | Run speed-3: 91.7 mW and      |
|       |          | grade its power and area goals.          | sizing margin beyond the flow's.         | 643,310 um2 against 97.0 mW   |
|       |          |                                          |                                          | and 647,040 um2. Run          |
|       |          |                                          |                                          | signoff-19.                   |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+

7 Review of the register crossing
=================================

Reading the crossing against the specification (section 6.3) found two
faults in which one domain's reset disturbed data that the other domain
samples, DR-19 and DR-20. The same cause was then sought through the
whole crossing (DR-21), and a review of the changed crossing, worked edge
by edge at several clock ratios, found DR-22 and DR-23. The faults and the
risks of the change, R7-1 and R7-2, are listed in the table below.

+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| ID    | Severity | Failing case                             | Fix or reason for none                   | Covered by                    |
+=======+==========+==========================================+==========================================+===============================+
| DR-19 | high     | A controller reset just before the       | The clear bits ride in the held request  | Sign-off's crossings check,   |
|       |          | channel's write strobe of a ``STATUS``   | data at bits 3 and 1, and the decoder's  | with no entry for the         |
|       |          | write cleared the decoder's clear bits   | register no longer crosses. Its          | decoder's register; its fault |
|       |          | inside the setup window of two           | crossing entry and its two timing        | ``status_clear_own_reset``    |
|       |          | ``clk_chan`` flops with no synchronizer. | exceptions are removed.                  | lists both paths.             |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| DR-20 | high     | A channel reset that cleared the         | The snapshot loads only while one flop,  | ``make unit-crossing`` and    |
|       |          | synchronized request and the acknowledge | which the channel reset clears, is set.  | its fault                     |
|       |          | ahead of ``channel_up`` reopened the     |                                          | ``crossing_snapshot_three_    |
|       |          | read snapshot's load after the           |                                          | flops``.                      |
|       |          | acknowledge had crossed.                 |                                          |                               |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| DR-21 | high     | A controller reset that cleared the      | The held data loads only while one flop, | ``make unit-crossing`` and    |
|       |          | request and the synchronized acknowledge | which the controller reset clears, is    | its fault                     |
|       |          | ahead of the up levels reloaded the held | set, and the request rises at an edge at | ``crossing_request_raise_     |
|       |          | request data while the channel took it.  | which that flop is set.                  | load``.                       |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| DR-22 | medium   | With a ``clk_chan`` period over 4.5      | None in the RTL. The specification       | The review's own simulation,  |
|       |          | ``clk_ctrl`` periods, the channel can    | (section 6.1) and the integration notes  | at ``clk_chan`` periods of 95 |
|       |          | miss the controller's ``up`` level low   | (section 4.1) bound the ``clk_chan``     | to 120 ns; not in the         |
|       |          | after a controller reset, so a request   | period to four ``clk_ctrl`` periods.     | project's tests. No failure   |
|       |          | taken before the reset completes the     | The grades run it at under half of one.  | at 90 ns or less.             |
|       |          | first reload step and training never     |                                          |                               |
|       |          | pauses.                                  |                                          |                               |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| DR-23 | low      | A write that the channel had taken just  | The specification (sections 6.2 and 6.3) | The review's own simulation   |
|       |          | after ``rst_ctrl_n`` asserted was still  | states that window and that such a write | at the nominal clocks.        |
|       |          | applied, against the statement that a    | is applied with its held data.           |                               |
|       |          | transfer in flight is dropped.           |                                          |                               |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| R7-1  | medium   | A request waits one more ``clk_ctrl``    | Every behaviour at the ports is defined  | Bench, 16 of 16 runs, and     |
|       |          | edge after the previous acknowledge      | by the handshake, not by a count of      | ``make retime-equiv`` against |
|       |          | falls, so the reload and multi-word      | edges. The rest of the RTL is proven     | release 1.5 with the change   |
|       |          | writes take longer.                      | equal to release 1.5's.                  | applied.                      |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
| R7-2  | medium   | The snapshot takes its value at the      | A read returns the register at the edge  | Bench cases ``registers``,    |
|       |          | acknowledge's edge, one ``clk_chan``     | that raises the acknowledge (the         | ``overrun``, ``sparse`` and   |
|       |          | edge later than before.                  | specification, section 6.3).             | ``workload``.                 |
+-------+----------+------------------------------------------+------------------------------------------+-------------------------------+
