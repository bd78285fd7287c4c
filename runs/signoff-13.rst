.. ===========================================================================
.. signoff-13.rst : release 1.2 checks from a clean checkout of d169d25
.. ===========================================================================

=========================================================
Run signoff-13: SIGNOFF PASS for release 1.2
=========================================================

Run signoff-13 was ``make signoff`` with ``RUN=signoff-13`` in a fresh clone
of commit d169d25, whose build folder was a copy of run signoff-12's, less
its sign-off output. Commit d169d25 differs from a097168, the commit of run
signoff-12, in the abstract fault case that run signoff-12 failed, and in
measurement scripts and documents that build nothing. Every build stage was
found unchanged by its content stamps and kept (the build step passed in
2 s), so the layout is run signoff-12's, and every check ran again.

Own checks
==========

Every step passed:

.. code-block:: text

   === views-faults   lef faults: 10 passed, 0 failed
   === abstract       PASS prml_adapt.lef against prml_adapt_1.1.lef: 152 signal
                      and 2 supply pins in the reference, outline and pins the same
   === abstract-faults
   16 passed, 0 failed

The clock report, the clock-route check (``runs/signoff-13-clock-route.rpt``,
261 nets, 0 faults) and the spare report (``runs/signoff-13-spares.rpt``)
are run signoff-12's figures.

Sign-off
========

The whole sign-off run (``signoff run --record``, 8 jobs) ended with
``SIGNOFF PASS`` and gave run signoff-12's figures at every printed digit:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 840 s
   PASS  drc          3 of 3 items passed, 3026 s
   figures: power_mw=108.04 setup_slack_ns=0.21889 hold_slack_ns=0.056383
            cell_area_um2=6.4704e+05 wire_length_um=2.4154e+06
   SIGNOFF PASS prml_adapt: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The figures (``runs/signoff.csv``), results document, report excerpts
(``runs/signoff-13-excerpts.txt``), layout picture and picture of the spare
groups of this run are committed with it.

Release run
===========

``signoff run signoff/prml_adapt.toml --release`` then ran in the same clone,
pulled forward to the commit that records this run (1898b3f), on the same
build. It ended with ``SIGNOFF PASS``, its DRC without the kit's extra
rules, which it leaves out for a release of over 10,000 cells:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 677 s
   PASS  drc          3 of 3 items passed, 742 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS prml_adapt: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

