.. ===========================================================================
.. repro-6.rst : the base with shared SRAM ties, built twice
.. ===========================================================================

==================================================
Run repro-6: the base with shared SRAM ties
==================================================

Two clean clones of commit dc2e1a3, whose placement stage lets
neighbouring constant inputs of one SRAM share a tie, each ran ``make
finish THREADS=4 ROUTE_THREADS=8`` into an empty build folder, side by
side, in 73 minutes each. Their placement equals run repro-5's but for the
2,000 removed ties, and their tree, eco and fix databases were byte-equal.

That first final layout read +0.134 ns of setup at 140 MHz, under the
grade's goal of 0.252 ns, and -0.328 ns at 150 MHz (``signoff run ...
--only timing`` on build A). The worst end, ``u_sweep.pair_sum_01[15]``,
lost 0.91 ns in one ``sg13g2_xor2_1`` that the eco redraw had left on a
long wire at 1.07 ns of slew. Commit 3a63553 lets the fix stage buffer
such drivers too (a pin over 0.6 ns on a path under zero setup slack), and
both builds ran the fix and finish stages again at that commit (6.5
minutes each). It buffered two drivers of that kind and two over 1.1 ns.
``make base-compare`` compared the final layouts:

.. code-block:: text

   6_final.def: PASS
     A .../n1b/build/prml_adapt/6_final.def: sha256 4985977b024349a7180a86762322290f4b920dc8917043afd95e3ab5eaad980e
     B .../n2b/build/prml_adapt/6_final.def: sha256 4985977b024349a7180a86762322290f4b920dc8917043afd95e3ab5eaad980e
   6_final.gds: PASS
     A .../n1b/build/prml_adapt/6_final.gds: sha256 1777459566424ea04f086369d5e38b2a6c6a2cfa7a995c790830096ac8a888d3
     B .../n2b/build/prml_adapt/6_final.gds: sha256 1777459566424ea04f086369d5e38b2a6c6a2cfa7a995c790830096ac8a888d3
   compare_builds: PASS

The flow's own figures at slow, at 150 MHz, are listed in the table below.

+--------------------------------+--------------------+
| Stage                          | Setup WNS at slow  |
+================================+====================+
| Tree, repaired                 | -0.220 ns          |
+--------------------------------+--------------------+
| Global route, repaired twice   | -0.400 ns          |
+--------------------------------+--------------------+
| Route stage, extracted         | -0.341 ns          |
+--------------------------------+--------------------+
| Eco stage, extracted           | -0.335 ns          |
+--------------------------------+--------------------+
| Fix stage, final               | -0.151 ns          |
+--------------------------------+--------------------+

Detailed routing left 0 router markers and 0 antenna violations; the fix
stage's route left none on its nets and 232 clock-spacing markers on
others, which its report lists. ``signoff run signoff/prml_adapt.toml
--only timing`` on build B's final layout read +0.311 ns of setup at
140 MHz and +0.120 ns of hold. ``make cell-area`` on build A's final
layout:

.. code-block:: text

   cell area 637509 um2 (standard cells, no filler or decap); macros 962666 um2
   tie cells by load:
     logic           168 ties     894 pins
     sram            540 ties    2540 pins

Build A is the layout of run signoff-21.
