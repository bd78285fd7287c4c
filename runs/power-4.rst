.. ===========================================================================
.. power-4.rst : power recovery by downsizing after the eco stage's repair
.. ===========================================================================

=====================================================
Run power-4: repair_timing -recover_power, left out
=====================================================

Run power-4 tried the issue's candidate of recovering power on paths with
positive slack after repair. In a clone of commit e8414d7, on a copy of run
repro-3's first build at commit a8bbc8a, the eco stage got one extra line
after its setup repair and before its hold repair:

.. code-block:: text

   repair_timing -recover_power 100 -setup_margin $setup_margin

and ``make finish THREADS=4`` ran the eco and finish stages again. Then
``signoff run signoff/prml_adapt.toml --only power,slack -j 4`` judged the
result. The change was not committed to the flow.

.. code-block:: text

   eco stage, slow corner, flow's figures on extracted wires
     setup repaired, before power recovery   WNS +0.367 ns
     power recovered (1,056 cells resized)   WNS +0.061 ns
   finish, after every wire was drawn again  WNS -0.137 ns (flow)

   sign-off                                 release 1.4 (power-3)   power-4
     power_mw                                 91.714                 91.518
     setup/func/slow_1p08V_125C               +0.197 ns              -0.118 ns, 15 endpoints
     recovery/shift/slow_1p08V_125C           +1.652 ns              -0.808 ns, 272 endpoints
     hold, fast                               +0.010 ns              +0.007 ns

Power recovery downsized 1,056 cells and saved 0.196 mW (0.2%). It does
not keep the setup margin that it is given: it took the worst slack from
+0.367 ns down to +0.061 ns before the redraw, which then lost its usual
0.2 ns, and it slowed the reset's recovery paths, which the shift mode
times from the port ``rst_chan_n``. The saving is small: repair cells and
other logic draw 15.4 mW of the 91.7 mW (run power-3), and a smaller driver
changes its own internal power, not the wire and pin capacitance that it
switches (a reading of the figures, not a measurement by cell). The
candidate is left out of release 1.4.
