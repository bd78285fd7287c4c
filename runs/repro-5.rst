.. ===========================================================================
.. repro-5.rst : two builds of the current base compared
.. ===========================================================================

==================================================
Run repro-5: the current base built twice
==================================================

Two clean clones of commit ae4cc07 (the register-crossing change with its
constraints) each ran ``make finish THREADS=4 ROUTE_THREADS=8`` into an
empty build folder, side by side, in 66 minutes each. Both then ran the
eco stage again at commit d670f88 (after run eco-7 in each) and the fix
and finish stages at commit f9ca308, each in its own folder. ``make
base-compare`` compared the final layouts:

.. code-block:: text

   6_final.def: PASS
     A .../a/build/prml_adapt/6_final.def: sha256 2906462edac74d495f9a56b8c3ab0369ee3bbb2c6bdaace42ada9148c7fdaa67
     B .../b/build/prml_adapt/6_final.def: sha256 2906462edac74d495f9a56b8c3ab0369ee3bbb2c6bdaace42ada9148c7fdaa67
   6_final.gds: PASS
   compare_builds: PASS

The first builds, at commit ae4cc07, were equal too. The flow's own figures
at slow, at 150 MHz, are listed in the table below.

+--------------------------------+--------------------+
| Stage                          | Setup WNS at slow  |
+================================+====================+
| Tree, repaired                 | -0.222 ns          |
+--------------------------------+--------------------+
| Global route, repaired twice   | -0.375 ns          |
+--------------------------------+--------------------+
| Route stage, extracted         | -0.216 ns          |
+--------------------------------+--------------------+
| Eco stage, extracted           | -0.096 ns          |
+--------------------------------+--------------------+
| Fix stage, final               | -0.092 ns          |
+--------------------------------+--------------------+

Detailed routing left 0 router markers and 0 antenna violations. At
150 MHz the worst end is ``u_sweep.lane_word_1[2]`` to
``u_sweep.pair_count_01[10]``, a wire-bound path whose flops sit far apart;
on the previous base the same class of end read +0.123 ns (run
signoff-19). Build A is the layout of run signoff-20.
