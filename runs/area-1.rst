.. ===========================================================================
.. area-1.rst : the current base's cell area by master and by origin
.. ===========================================================================

==================================================
Run area-1: where the cell area lies
==================================================

Run area-1 was ``scripts/cell_area.tcl`` (``make cell-area``) on run
repro-5's build A (commit f9ca308, the layout of run signoff-20), whose
cell area missed the 140 MHz grade's goal of 647,040 um2 by 3,965 um2. The
script's total equals sign-off's figure.

.. code-block:: text

   cell area 651005 um2 (standard cells, no filler or decap); macros 962666 um2
   by origin:
     clkbuf          488 cells      11275 um2
     hold            985 cells      16063 um2
     logic         34706 cells     535925 um2
     place          3233 cells      28608 um2
     rebuffer       1840 cells      15221 um2
     spare           528 cells       6526 um2
     sram_hold       483 cells       7887 um2
     wire           1124 cells      21550 um2
   tie cells by load:
     logic           168 ties     894 pins
     sram           2540 ties    2540 pins
   by master, largest first:
     sg13g2_sdfrbpq_1           3936 cells     249952 um2
     sg13g2_nand2_1             4934 cells      35809 um2
     sg13g2_buf_1               4810 cells      34909 um2
     sg13g2_o21ai_1             3367 cells      30545 um2
     sg13g2_dlygate4sd3_1       1627 cells      26568 um2
     ...
     sg13g2_tielo               2012 cells      14602 um2
     ...
     sg13g2_tiehi                696 cells       5051 um2

(Origins under 3,000 um2 and smaller masters are left out above.) The
SRAMs' constant inputs (BIST port, unused write data, byte masks and delay
selects, 254 a macro) each had a tie cell of its own, since the floorplan's
``repair_tie_fanout`` gives one tie to each constant pin: 2,540 ties and
18,440 um2, more than four times the miss. The logic's ties, including the
spare groups', already drive up to seven pins each.

Neighbouring constant inputs of one SRAM and one level can share a tie:
at most seven pins within 20 um along the edge, which removes 2,000 ties
(14,520 um2) and leaves 540 on the SRAMs' 2,540 constant inputs. Commit
84f6900 shared them in the floorplan, which moved the whole placement
(run area-2); commit dc2e1a3 shares them after legal placement (run
repro-6).
