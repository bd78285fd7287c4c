.. ===========================================================================
.. power-1.rst : release 1.3's sign-off power split by group
.. ===========================================================================

============================================
Run power-1: power by group for release 1.3
============================================

Run power-1 was ``make power-report power-report-faults FINAL=7_final
THREADS=4`` at commit c2a8785, with ``flow/scripts/power_groups.tcl`` and
``scripts/power_faults.py`` not yet committed. BUILD was the build folder of
release 1.3, and POWER_SIGNOFF the sign-off run folder whose power_mw is
108.068 mW, the figure of run signoff-15. The report took 41 s.

Results
=======

.. code-block:: text

   Group                               Cells           mW    Share
   ----------------------------------------------------------------
   SRAM, delay line                        2       16.943    15.7 %
   SRAM, accumulator banks                 8       30.381    28.2 %
   Clock network                         951       35.304    32.7 %
     buffers and inverters               944       15.993    14.8 %
     clock gates                           7        0.046     0.0 %
     register clock pins              (4498)       19.265    17.9 %
   Registers                            4498       10.848    10.1 %
   Port buffers                          149        0.145     0.1 %
   Repair cells                         7111        6.405     5.9 %
   Combinational logic                142147        7.814     7.2 %
   ----------------------------------------------------------------
   Total                              154866      107.841   100.0 %
   Sign-off power_mw                              108.068
   Difference                                      -0.227   -0.21 %

   Macro                              Reads  Writes   OpenSTA mW  Estimate mW
   ----------------------------------------------------------------
   u_delay_line.u_eq_sram.u_macro     0.999   0.999        8.473        8.306
   u_delay_line.u_raw_sram.u_macro    0.999   0.999        8.470        8.306
   u_learner_0.u_bank_0.u_macro       0.651   0.664        3.797        5.475

   Lane          Updates    Reads   Writes  Sweep reads       Clears
   ----------------------------------------------------------------
   u_learner_0     0.868    1.302    1.328        0.434        0.460

   PASS groups sum to 107.841 mW, -0.21 % from sign-off's 108.068 mW

The other macros and lanes read the same as the rows shown, to within
0.002 mW. The groups sum to 0.21 % below sign-off. The kit's SRAM view times A_DOUT
and B_DOUT from the clock edge, and OpenSTA then leaves those 640 pins and
the 292 register inputs they drive without activity. Sign-off reads its own
copy of the view, in which those arcs are combinational, and a trial sum of
the instances' power with that copy matched power_mw within 0.0001 mW.

The clock network is the largest group, and the register clock pins alone
draw more than the buffers. OpenSTA puts each accumulator bank at 3.80 mW,
where the access count gives 5.48 mW, since it takes the enables' duty of
0.66 squared. A third of each lane's bank accesses are the sweep's reads
and clears.

All five fault cases failed as planted. The activity without the SRAM lines
failed on the missing access data while its sum held, because OpenSTA
gives those pins their drivers' activity. The SRAM lines with no toggles
missed sign-off by 44.00 %, the doubled power_mw by 50.11 %, the view of
another SRAM left 10 instances without a Liberty cell and the SRAM groups
empty, and a missing SPEF failed as a missing input.
