.. ===========================================================================
.. hold-1.rst : a larger hold margin for the eco stage's repair
.. ===========================================================================

=====================================================
Run hold-1: eco stage with a hold margin of 0.12 ns
=====================================================

Run signoff-16 left 10 ps of hold at fast, and run fill-17 showed that
grounded fill takes 16 ps of it. The eco stage repairs hold to 0.05 ns and
then draws every wire again, and the flow read the fast corner's worst
hold at +0.050 ns repaired and -0.031 ns after the redraw (run repro-3,
commit a8bbc8a), a loss of 0.081 ns.

Run hold-1 raised the eco stage's ``hold_margin`` from 0.05 to 0.12 ns in a
clone of commit e8414d7 on a copy of run repro-3's first
build, and ran ``make finish THREADS=4``. It was stopped after the eco
stage's repair, whose log gave:

.. code-block:: text

   setup repaired                    slow setup WNS +0.367 ns
   repair_timing -hold, 302 ends     RSZ-0064 Unable to repair all hold checks within margin
   repaired, extracted wires: slow setup WNS +0.114  hold WNS +0.232
   repaired, extracted wires: fast setup WNS +2.351  hold WNS +0.073
   eco: 373 cells added, 40 resized

The hold repair took the worst setup slack from +0.367 ns to +0.114 ns,
under the stage's setup margin of 0.35 ns, which the redraw would have
turned negative (it took 0.170 ns from setup in run repro-3), and still
left ends under 0.12 ns of hold. Which paths gave up the setup was not
read out. The margin stays at 0.05 ns; run hold-2 puts delay cells only at
ends with setup to spare instead.
