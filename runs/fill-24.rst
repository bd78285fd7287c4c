.. ===========================================================================
.. fill-24.rst : first look at the new base, a slew miss
.. ===========================================================================

=====================================================
Run fill-24: a slew miss on the new base
=====================================================

Run fill-24 was ``make fill-timing GRADE=140 THREADS=3`` on the first build
of the register-crossing change (commit ae4cc07, later run repro-5's build
A before its fix stage). It was stopped after its bare copy's sign-off run,
which failed the electrical check at slow in both modes:

.. code-block:: text

   slew/func/slow_1p08V_125C 2 pins over; worst u_sweep.pair_sum_23_less[10]/D 1.217 ns (at most 1.2), _33140_/X 1.217 ns (at most 1.2)

The driver is an xor2_1 whose flop is 342 um away. The eco stage read the
net at 0.970 ns on the route stage's wires (0.07 pF), under its 1.0 ns
target for a buffer, and its redraw of every wire left 0.09 pF. A
``make signoff`` started on the same build beside it was stopped too, after
its own steps up to the grounded fill (bare setup -0.096 ns at 150 MHz,
hold +0.085 ns at fast).

Two changes of the eco stage's target were built, and both were dropped
(runs eco-7 and eco-8). The miss is mended by the fix stage (run fix-1).
