.. ===========================================================================
.. fill-16.rst : metal fill timing of release 1.4's layout
.. ===========================================================================

=========================================
Run fill-16: metal fill on release 1.4
=========================================

Run fill-16 was ``make fill-timing`` on the final layout of run repro-3's
first build (commit 2b8e1fe, the layout of release 1.4), with THREADS=4.
It filled a copy of the final database with the platform's fill rules below
TopMetal2, measured the metal density from the GDS, and ran
``signoff run --only slack,electrical`` on the bare, filled and
grounded-fill copies. The whole report is ``runs/fill-16-fill-timing.rpt``.

.. code-block:: text

   Layer         Fill     Die     Die   Global Window min Window min Window max Window max   Window
               shapes  before   after    limit     before      after     before      after    limit
   Metal1        1756   26.0%   26.6%   35-60%      23.6%      23.6%      28.8%      29.7%   25-75%
   Metal2       21735   17.4%   24.7%   35-60%       7.8%      14.3%      23.5%      29.6%   25-75%
   Metal3       19565   21.7%   28.3%   35-60%      12.7%      18.1%      27.6%      33.4%   25-75%
   Metal4       44001   17.4%   32.3%   35-60%       4.2%      23.3%      25.6%      37.4%   25-75%
   Metal5       42163   20.0%   34.3%   35-60%      17.5%      27.8%      23.7%      37.4%   25-75%
   TopMetal1    17420   11.9%   41.4%   25-70%                              no window rule

   slack     bare pass, filled pass, grounded fail
   electrical bare pass, filled pass, grounded pass
   setup_slack_ns        0.1390 (bare)   0.1390 (filled)   -0.0292 (grounded)

The platform's fill leaves Metal1 to Metal5 under the kit's global density
minimum of 35%, as on release 1.2 (run fill-1), so a chip's fill will be
denser. Sign-off's extraction does not see fill, so the filled layout times
as the bare one. With the fill grounded, an upper bound on its coupling,
4.14% more net capacitance costs 0.168 ns of setup at slow, and one
endpoint misses by 0.029 ns: ``u_sweep.active_bank`` to
``u_learner_1.u_bank_1.u_macro/B_ADDR[2]``. Hold and the electrical limits
hold with grounded fill.

A first try of this run, on the layout of commit ea0759d, showed the bare
layout failing sign-off's electrical check on one SRAM output (70.01 fF
against 64 fF), which led to commit 2b8e1fe (run repro-3).
