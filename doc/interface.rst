.. ===========================================================================
.. interface.rst : behaviour seen at the ports and registers
.. ===========================================================================

=========================================
prml_adapt: port and register behaviour
=========================================

1 Sample path
=============

The front end presents one row of four samples at every ``clk_chan`` edge.
The row captured at edge m is returned as ``det_eq_sample`` at edge m + 6,
with ``det_eq_valid`` equal to the ``fe_valid`` captured with it. The latency
does not depend on configuration, learning or resets of the controller
domain. A row with ``fe_valid`` low enters the filter as four zero samples, so
the three rows after a gap are filtered with zeros in place of the missing
samples.

Decisions are captured at every edge with ``det_decision_valid`` high and
belong to the row launched ``DECISION_DELAY`` edges earlier. A decision word
that arrives with no valid row behind it, or whose row or the two rows before
it were invalid, causes no training and no learning.

2 Level table
=============

A table is streamed once for each completed epoch, as 256 transfers on
``det_level`` in index order 0 to 255, with ``det_level_last`` on index 255.
The detector may hold ``det_level_ready`` low for any time. Levels of later
epochs queue behind the current table, never inside it.

An epoch advances only on cycles that carry a learning update. With no
decisions, with learning disabled or with every row invalid, no epoch ends and
no table is streamed, so the detector keeps the table it has.

3 Requests that meet on one resource
====================================

The outcome of each case where two requests meet on one address or resource
is given in the table below.

+-----------------------------------------+----------------------------------------------------------+
| Case                                    | Outcome                                                  |
+=========================================+==========================================================+
| Back-to-back updates of one context in  | Every update is counted. The word after n updates holds  |
| one lane                                | the sum of the n samples and a count of n.               |
+-----------------------------------------+----------------------------------------------------------+
| Updates in flight at a bank swap        | Updates that entered stage 1 at or before the swap edge  |
|                                         | belong to the ending epoch and appear in its table.      |
|                                         | Later updates belong to the next epoch.                  |
+-----------------------------------------+----------------------------------------------------------+
| Sweep read and clear against learner    | Never meet: the sweep works on the inactive bank and     |
| updates                                 | starts three edges after the swap, when the last update  |
|                                         | of the ending epoch has been written.                    |
+-----------------------------------------+----------------------------------------------------------+
| Epoch end while the previous sweep runs | ``STATUS.overrun`` is set. Updates continue into the     |
| (level table stalled)                   | same bank, words at a count of 4095 stay frozen, and the |
|                                         | swap comes at the first edge after the sweep ends. The   |
|                                         | next table holds every update up to that swap.           |
+-----------------------------------------+----------------------------------------------------------+
| Count of 4095 reached                   | The word is not written again, so its level is the mean  |
|                                         | of its first 4095 samples.                               |
+-----------------------------------------+----------------------------------------------------------+
| Context with a total count of 1 to 3    | Takes its nominal level, as an empty context does, and   |
| (revision 1.3)                          | sets ``STATUS.sparse_level``.                            |
+-----------------------------------------+----------------------------------------------------------+
| Set and write-one clear of              | The set wins.                                            |
| ``STATUS.sparse_level`` on one edge     |                                                          |
+-----------------------------------------+----------------------------------------------------------+
| Tap preset on the edge of a training    | The preset wins. Updates at later edges apply to the     |
| update of that tap                      | preset value.                                            |
+-----------------------------------------+----------------------------------------------------------+
| Status read against a status update     | The order is free. The read returns either the value     |
| (for example an epoch end)              | before or the value after, never a mix of the two.       |
+-----------------------------------------+----------------------------------------------------------+
| ``EPOCH_LENGTH`` written in mid-epoch   | The running epoch keeps its length. The new length       |
|                                         | applies from the first update of the next epoch.         |
+-----------------------------------------+----------------------------------------------------------+
| ``DECISION_DELAY`` written              | No row counts as valid until it has been written again   |
|                                         | after the change, so no update pairs a decision with a   |
|                                         | row of the old alignment.                                |
+-----------------------------------------+----------------------------------------------------------+
| Packet offered during a channel reset,  | Taken at the first three ``clk_ctrl`` edges after        |
| the post-reset clear or the reload      | ``rst_chan_n`` asserts (four where the assertion meets   |
|                                         | an edge), as if taken just before the reset. A           |
|                                         | configuration register keeps the word and the reload     |
|                                         | carries it. A tap preset or a clear of a channel         |
|                                         | ``STATUS`` bit is dropped. A read ends with the error    |
|                                         | header at the first channel register that it reaches     |
|                                         | before the reload is done.                               |
|                                         |                                                          |
|                                         | Not accepted for the rest of the reset, the clear and    |
|                                         | the reload: ``ctl_in_ready`` stays low until the reload  |
|                                         | is done. The word is accepted at the first edge after    |
|                                         | that with ``ctl_in_valid`` high.                         |
+-----------------------------------------+----------------------------------------------------------+
| Channel reset during a multi-word write | Words accepted before ``ctl_in_ready`` falls keep their  |
|                                         | values in the controller registers, and the reload       |
|                                         | carries them into the channel. Later words are accepted  |
|                                         | after the reload.                                        |
+-----------------------------------------+----------------------------------------------------------+
| Channel reset during a status read      | Words of controller registers ahead of the first channel |
|                                         | register not answered are still returned. The readback   |
|                                         | ends there and an error header follows, with the number  |
|                                         | and first address of the words not returned.             |
+-----------------------------------------+----------------------------------------------------------+
| Controller reset during a packet        | The packet is dropped. Words without the first flag are  |
|                                         | discarded until the next header.                         |
+-----------------------------------------+----------------------------------------------------------+
| Learning disabled during a sweep or the | The sweep and the clear complete. Updates in flight      |
| post-reset clear                        | complete, and no stale update remains for later.         |
+-----------------------------------------+----------------------------------------------------------+

4 Registers after resets
========================

The register state after each reset is listed in the table below.

+-------------------------------+----------------------------+----------------------------------+
| Item                          | After a channel reset      | After a controller reset         |
+===============================+============================+==================================+
| Registers 0x00 to 0x06        | Kept, reloaded into the    | Reset values, reloaded into the  |
|                               | channel                    | channel                          |
+-------------------------------+----------------------------+----------------------------------+
| Taps                          | Centre tap 256, others 0   | Kept                             |
+-------------------------------+----------------------------+----------------------------------+
| Accumulator banks             | Cleared, bank 0 active     | Kept                             |
+-------------------------------+----------------------------+----------------------------------+
| STATUS.channel_reset_seen     | Set                        | Cleared, then set while the      |
|                               |                            | channel is seen in reset         |
+-------------------------------+----------------------------+----------------------------------+
| STATUS.overrun                | Cleared                    | Kept                             |
+-------------------------------+----------------------------+----------------------------------+
| STATUS.sparse_level           | Cleared                    | Kept                             |
+-------------------------------+----------------------------+----------------------------------+
| UPDATE_COUNT, EPOCH_CYCLES,   | Zero                       | Kept                             |
| EPOCH_COUNT                   |                            |                                  |
+-------------------------------+----------------------------+----------------------------------+
| Learning and training         | Stopped until ready        | Paused until the reload is done  |
+-------------------------------+----------------------------+----------------------------------+
