.. ===========================================================================
.. mutant-1.rst : tests tried against control mutant 102
.. ===========================================================================

======================================
Run mutant-1: tests for control mutant 102
======================================

Control mutant 102 sets ``u_sweep.sweep_active`` to 1 in the expression of
``sweep_busy``. ``sweep_busy`` only widens the enables of the learner
lanes' clock gates, so the mutant runs those clocks in cycles where the
design stops them. Run mutant-1 tried two tests against it on the frozen
RTL, with the bench unchanged in the repository. The trial benches and
their logs stayed in the build folder and are not committed.

Baseline
========

``signoff run --only design,bench`` passed 12 of 12 runs (17.4 s with the
build). ``--only mutants`` took 165 s and caught 30 of 30 drawn mutants and
19 of 20 control mutants, 102 the survivor. The tool's proof that the
mutant changes no output ran out of its limits without a verdict
(``dprove``, then ``pdr``), so the mutant was not replaced.

Gated-clock probe
=================

A copy of the bench counted the edges of learner lane 0's gated clock and
required that clock to stop in the closing idle window of the ``delay``,
``registers`` and ``reset_phases`` runs. With the flattened name of the
clock gate it caught the mutant: 0 edges in the last 200 channel edges on
the design, 200 with mutant 102. It cannot stand as a test, for two
reasons.

.. code-block:: text

   bench/inside: 1 places where the bench reaches inside the design:
                 tb/prml_adapt_tb.sv:961 dut.u_learner_0
   Can't find definition of 'u_learner_0' in dotted scope 'dut.u_learner_0'

The sign-off tool's design check fails a bench that reaches inside the
design, and the mutant runs compile one flattened module in which the
hierarchical name does not exist.

Port comparison
===============

A comparison bench ran the design and the mutant side by side on the same
inputs and compared all 11 outputs 0.3 ns after every edge of both clocks
and after every change of a reset or ``test_mode``. It found differences
for control mutant 1 (``sweep_busy`` stuck at 0) in every one of four
stress runs. For mutant 102 it found none:

- the 12 bench cases, three random starts each: 0 differing samples, with
  up to 15,581 extra learner clock edges a run;
- 6 seeds of a stress test of 40 rounds each (learning switched during
  streams, epochs of 1 to 7 cycles to force swaps and overruns,
  ``det_level_ready`` held back, channel-reset and ``test_mode`` pulses):
  0 differing samples, with 57,000 to 75,000 extra edges a run.

Reading of the RTL
==================

The extra edges come only with reset released, ``test_mode`` at 0,
learning off, no lane update valid, no sweep active and the post-reset
clear done. In that state the SRAMs see neither a read nor a write, so their
outputs hold. The read-word registers reload the value they already hold,
and the other registers that the extra edges change are read only behind
valid bits that are 0. The lanes' output to the sweep and the SRAM contents
therefore stay the same, and the mutant changes power alone. This reading
is not a proof.

Result
======

Mutant 102 is not caught and stays listed as a survivor. A test that sees
it needs a view of the learner clocks, which the bench's rules exclude.
The scores stay at 100% of 30 and 95% of 20 control, against bars of 85%
and 70%.
