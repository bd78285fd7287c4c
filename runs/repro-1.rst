.. ===========================================================================
.. repro-1.rst : two builds of the base into empty build folders
.. ===========================================================================

=============================================
Run repro-1: the base layout built twice
=============================================

Run repro-1 built the base layout of commit 314543a twice, at the same
time, each from a clone of that commit into its own empty build folder,
with ``make finish THREADS=4 ROUTE_THREADS=8``. One clone ran with an empty
HOME and a bare environment. Each build took 99 minutes (5,870 s of stage
time).

Causes removed
==============

Two builds of release 1.2 (run signoff-12 and a development build of the
same inputs) had bit-identical databases up to the clock tree. Their route
stage wrote databases of other bytes but the same DEF, and their layouts
differed from the eco stage on. A comparison of the eco stage's repaired
DEFs showed that its slew buffers (``eco_slew_*``) had the same places but
other numbers and nets: the stage took the nets in the order of the timer's
handles, which are memory addresses. Commit 314543a sorts those nets by
name. The GDS writer stamped the date into the library and structure
headers, and it now writes none. No other difference was found: the Tcl
and Python scripts of the flow iterate in the database's order or sort
what they print, and every OpenROAD stage runs at a pinned thread count.

Result
======

``make base-compare`` compared the two final layouts:

.. code-block:: text

   6_final.def: PASS
     A .../repro-a-build/prml_adapt/6_final.def: sha256 4861b6548013e5dbf45d845b1790865ba7ccf8c33e77b8f556f12b7724a81c47
     B .../repro-b-build/prml_adapt/6_final.def: sha256 4861b6548013e5dbf45d845b1790865ba7ccf8c33e77b8f556f12b7724a81c47
   6_final.gds: PASS
     A .../repro-a-build/prml_adapt/6_final.gds: sha256 d4419905dc0bfeddf5eb8a4e1b2b04a12142c90d8dab7309392f57161c0303ef
     B .../repro-b-build/prml_adapt/6_final.gds: sha256 d4419905dc0bfeddf5eb8a4e1b2b04a12142c90d8dab7309392f57161c0303ef
   compare_builds: PASS

The GDS files are equal byte for byte, as are the final netlists and the
eco stage's databases. The same comparison of the two release 1.2 builds
fails, first at the eco stage's slew buffer ``eco_slew_315709`` (DEF line
140619, placed at 1279200 404460 in one and 1323840 412020 in the other).
``make base-compare-faults`` sees the comparison fail on a component moved
by 0.48 um, a changed boundary, GDS and DEF files cut short, a missing DEF
and the same file given twice, and pass copies that differ only in their
dates.

The base's finish report gives setup +0.219 ns and hold +0.260 ns at slow,
and hold +0.034 ns at fast, with the flow's own extraction. Its layers
differ from release 1.2's (the slew buffers are numbered and wired
otherwise), so it is a new full-mask base.
