.. ===========================================================================
.. fill-17.rst : metal fill timing of release 1.4's final layout
.. ===========================================================================

===============================================
Run fill-17: metal fill on release 1.4's layout
===============================================

Run fill-17 was ``make fill-timing`` in a clone at commit a8bbc8a, with
THREADS=4, on the final layout of run repro-3's first build at that commit,
which is the layout of release 1.4. Run fill-16 measured the layout of
commit 2b8e1fe, which differs from it by the eco stage's three buffers for
register clock pins. The run filled a copy of the final database with the
platform's fill rules below TopMetal2, measured the metal density from the
GDS, and ran ``signoff run --only slack,electrical`` on the bare, filled and
grounded-fill copies. The whole report is ``runs/fill-17-fill-timing.rpt``.

.. code-block:: text

   Layer         Fill     Die     Die   Global Window min Window min Window max Window max   Window
               shapes  before   after    limit     before      after     before      after    limit
   Metal1        1756   26.0%   26.6%   35-60%      23.6%      23.6%      28.7%      29.7%   25-75%
   Metal2       21555   17.4%   24.7%   35-60%       7.8%      14.3%      23.5%      29.6%   25-75%
   Metal3       19813   21.6%   28.3%   35-60%      12.7%      18.2%      27.6%      33.6%   25-75%
   Metal4       43945   17.4%   32.3%   35-60%       4.2%      23.4%      25.7%      37.4%   25-75%
   Metal5       42375   20.0%   34.4%   35-60%      17.5%      27.9%      23.7%      37.4%   25-75%
   TopMetal1    17420   11.9%   41.4%   25-70%                              no window rule

   slack     bare pass, filled pass, grounded fail
   electrical bare pass, filled pass, grounded pass
   setup_slack_ns        0.1971 (bare)   0.1971 (filled)    0.0184 (grounded)
   hold_slack_ns         0.0101 (bare)   0.0101 (filled)   -0.0058 (grounded)
   hold/func/fast_1p32V_m40C grounded: -0.005819 ns, u_sweep.lane_word_0[21]/Q to
     u_learner_0.issue_context[6]/SCD; 1 of 8673 endpoints miss

The platform's fill leaves Metal1 to Metal5 under the kit's global density
minimum of 35%, as in run fill-16, so a chip's fill will be denser. Sign-off's
extraction does not see the fill as the fill step writes it, so the filled
layout times as the bare one. With the fill grounded, an upper bound on its
coupling, 4.14% more net capacitance costs 0.179 ns of setup at slow, which
still passes (+0.018 ns), and 0.016 ns of hold at fast, where one endpoint,
the worst hold endpoint of the bare layout, misses by 0.006 ns in both
modes. The electrical limits hold with grounded fill.

The layout's hold margin at fast is therefore smaller than the fill's
bound on it. The release is judged without fill, as sign-off judges it;
the integration notes and the README list the margin as a limit for the
chip's fill.
