.. ===========================================================================
.. hold-2.rst : delay cells at ends near hold before the eco stage's redraw
.. ===========================================================================

==========================================================
Run hold-2: a delay cell at each end near hold, setup kept
==========================================================

After run hold-1, the eco stage kept its hold margin of 0.05 ns and got one
more step after its hold repair: every input end within 0.12 ns of hold at
any corner, a register's or an SRAM's, gets one sg13g2_dlygate4sd3_1 at its
pin, only where its setup slack is over 1.0 ns. The margin is the redraw's
loss of 0.081 ns (run repro-3) and a guard of 0.04 ns. Run hold-2 was
``make finish THREADS=4`` with that eco stage in a clone of commit e8414d7
on a copy of run repro-3's first build, and then ``signoff run
signoff/prml_adapt.toml --only power,slack,clocks,electrical -j 8`` on the
result.

Two first tries of the step stopped early and were mended before this
run: one crashed (signal 11) when it edited the design while walking the
timer's path objects, so the ends are now listed first; the other found
only 6 ends, because the database escapes the brackets of bused registers'
names and the lookup by name missed them, so the ends are now judged by
the timer's own cell.

.. code-block:: text

   eco: 187 delay cells put at ends within 0.12 ns of hold, 23 left for setup
   repaired, extracted wires: slow setup WNS +0.322  hold WNS +0.209
   repaired, extracted wires: fast setup WNS +2.351  hold WNS +0.055
   finish (flow):             slow setup WNS +0.179, fast hold WNS +0.051

                    release 1.4 layout      run hold-2
                    (a8bbc8a, signoff-16)
   power_mw         91.714                 91.804
   setup, slow      +0.197 ns              +0.179 ns
   hold, fast       +0.010 ns              +0.049 ns
   clock skew       0.544 ns               0.545 ns
   clock-pin slew   115.7 ps               118.3 ps
   PASS  slack, electrical, power, clocks

The 187 cells cost 0.09 mW and 0.018 ns of setup, and raise the hold
margin at fast from 10 ps to 49 ps, over the 16 ps that grounded fill took
in run fill-17. The 23 ends left for setup keep the repair's 0.05 ns before
the redraw. The step became part of the eco stage at commit 00bf035.
