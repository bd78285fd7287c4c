.. ===========================================================================
.. repro-3.rst : release 1.4's base built twice into empty folders
.. ===========================================================================

==============================================
Run repro-3: release 1.4's base built twice
==============================================

Run repro-3 built the base of revision 1.4 twice, at the same time, each
from a fresh clone into its own empty build folder, with ``make finish
THREADS=4 ROUTE_THREADS=8``. The second clone ran with an empty HOME and a
bare environment. Both builds started at commit ea0759d and took 86 minutes
of stage time each.

The finish reports of that commit read setup +0.153 ns and hold +0.038 ns,
but the final database kept one SRAM output over its capacitance limit
(``u_delay_line.u_eq_sram.u_macro`` A_DOUT[29], 70.01 fF against 64 fF at
slow in sign-off's electrical check of the bare layout of run fill-16's
first try). Commit 2b8e1fe adds a buffer at such a pin to the eco stage.
Both clones were pulled to it and ``make finish`` ran again in each; the
stages up to the route stage were reused by their content stamps, and the
eco and finish stages ran again (27 minutes).

Result
======

``make base-compare`` compared the two final layouts of commit ea0759d and
then those of commit 2b8e1fe:

.. code-block:: text

   ea0759d
   6_final.def: PASS   sha256 f804a9ad1e7e0a128142552a3e6e990402a9307a016469bf74916ff13af41f83
   6_final.gds: PASS   sha256 958ffd8922ceba1702a5a29b72230a988b7f362a893a7af0e4d546019a0833d3
   2b8e1fe
   6_final.def: PASS
     A .../r16a-build/prml_adapt/6_final.def: sha256 e5367a220d20406aa2782ad867b789084ef2bc2fee461d1fab4479f6efa5c270
     B .../r16b-build/prml_adapt/6_final.def: sha256 e5367a220d20406aa2782ad867b789084ef2bc2fee461d1fab4479f6efa5c270
   6_final.gds: PASS
     A .../r16a-build/prml_adapt/6_final.gds: sha256 be3286b58e89a4f9649c724f1c8c69d36b3e25478f7c82c93808cff954729249
     B .../r16b-build/prml_adapt/6_final.gds: sha256 be3286b58e89a4f9649c724f1c8c69d36b3e25478f7c82c93808cff954729249
   compare_builds: PASS
   a8bbc8a
   6_final.def: PASS   sha256 aa8c0c3d13f5d766dddbf455353782cc4cdb0cc182953fe4d83d1f8d198d5b7c
   6_final.gds: PASS   sha256 76daeadc74ee8b99c490d130bdc456b0a64159b9f52697fa341a535a590702e5
   compare_builds: PASS

Commit a8bbc8a then gave a register clock pin on a trunk net over 0.14 ns
of slew a buffer of its own in the eco stage (three such pins), after the
own clock report of the layout of 2b8e1fe read 252 ps at typical. Both
clones were pulled to it and ran the eco and finish stages again, and the
layouts compared equal a third time. The finish report of a8bbc8a reads
setup +0.197 ns at slow and hold -0.031 ns at fast (sign-off: +0.010 ns,
run power-3).

The two builds' databases were equal up to the clock tree as well
(``5_cts.odb`` and ``1_synth.v`` of the same digest).

Stages
======

The finish report of commit 2b8e1fe gives setup +0.139 ns and hold
+0.169 ns at slow, and hold +0.039 ns at fast, with the flow's own
extraction. The stages read as below (slow corner, functional mode).

.. code-block:: text

   cts:                                slow setup WNS  -0.376  hold WNS   0.047
   global route:                       slow setup WNS  -3.953  hold WNS  -0.002
   global route, repaired:             slow setup WNS  -0.072  hold WNS   0.147
   global route, setup repaired again: slow setup WNS   0.216  hold WNS  -0.066
   routed, extracted (eco input):      slow setup WNS  -0.394  hold WNS   0.037
   repaired, extracted wires:          slow setup WNS   0.367  hold WNS   0.171
   finish:                             slow setup WNS   0.139  hold WNS   0.169
                                       fast setup WNS   2.343  hold WNS   0.039

The equalizer's single product stage was the worst path at global route
(``u_equalizer_1.product[34]``, -1.240 ns before repair), and the banks'
read addresses the worst of the second repair. Repair closed both. The spare
report reads 33 whole groups of 33 and a largest distance of 296.0 um.

Commit 00bf035
==============

Commit 00bf035 adds delay cells at ends near hold to the eco stage (run
hold-2). Both clones were checked out at it, the second again with an
empty HOME and a bare environment, and ``make finish THREADS=4
ROUTE_THREADS=8`` ran the eco and finish stages again in each at the same
time (29 minutes):

.. code-block:: text

   6_final.def: PASS  sha256 967c2a8d345797115c5a466e923ae0443098cd3adeddde00b671c1ede8e903ed
   6_final.gds: PASS  sha256 42ee3a388a0c812d1cdeed0ffb1add73244cbddba0990cecd55b07b941216255
   compare_builds: PASS
   finish: slow setup WNS 0.179  hold WNS 0.193; fast setup WNS 2.342  hold WNS 0.051

The final DEF also equals that of run hold-2, built from a copy of the
first build folder.
