.. ===========================================================================
.. fill-18.rst : metal fill timing of the layout with the end-hold cells
.. ===========================================================================

=======================================================
Run fill-18: metal fill on the layout of commit 00bf035
=======================================================

Run fill-18 was ``make fill-timing`` in a clone at commit 00bf035, with
THREADS=4, on the final layout of run repro-3's first build at that commit,
the layout that run signoff-17 judged. It differs from run fill-17's layout
(commit a8bbc8a) by the eco stage's 187 delay cells at ends near hold. The
whole report is ``runs/fill-18-fill-timing.rpt``.

.. code-block:: text

   Layer         Fill     Die     Die   Global Window min Window min Window max Window max   Window
               shapes  before   after    limit     before      after     before      after    limit
   Metal1        1756   26.0%   26.6%   35-60%      23.7%      23.7%      28.8%      29.7%   25-75%
   Metal2       21538   17.4%   24.7%   35-60%       7.8%      14.4%      23.5%      29.6%   25-75%
   Metal3       19668   21.7%   28.3%   35-60%      12.8%      18.2%      27.6%      33.5%   25-75%
   Metal4       44027   17.4%   32.3%   35-60%       4.2%      23.6%      25.7%      37.4%   25-75%
   Metal5       41104   20.0%   33.9%   35-60%      17.5%      27.8%      23.7%      37.3%   25-75%
   TopMetal1    17420   11.9%   41.4%   25-70%                              no window rule

   slack     bare pass, filled pass, grounded pass
   electrical bare pass, filled pass, grounded pass
   setup_slack_ns        0.1794 (bare)   0.1794 (filled)   0.0263 (grounded)
   hold_slack_ns         0.0491 (bare)   0.0491 (filled)   0.0542 (grounded)

Every slack and electrical item passes on all three layouts. With the fill
grounded, an upper bound on its coupling, 4.15% more net capacitance costs
0.153 ns of setup at slow (+0.026 ns left), and the worst hold at fast
rises by 0.005 ns. Run fill-17's one hold miss with grounded fill (-0.006
ns) is gone. The platform's fill still leaves Metal1 to Metal5 under the
kit's 35% global density, so a chip's fill will be denser.
