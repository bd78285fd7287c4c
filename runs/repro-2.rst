.. ===========================================================================
.. repro-2.rst : the release commit's base and fix built from empty
.. ===========================================================================

=====================================================
Run repro-2: base and fix of release 1.3 from empty
=====================================================

Run repro-2 built commit c638b24, the commit that run signoff-14 started
from, in a fresh clone with an empty HOME and a bare environment, into an
empty build folder, with ``make final THREADS=4 ROUTE_THREADS=8``: the base
from the frozen RTL, the fix and the fixed layout's finish, and the
revision's RTL synthesized alone. It ran beside run signoff-14 and took 99
minutes.

``make base-compare`` set its layouts against those of run signoff-14's
build folder, which had been seeded with run repro-1's first build:

.. code-block:: text

   6_final.def: PASS   sha256 4861b6548013e5dbf45d845b1790865ba7ccf8c33e77b8f556f12b7724a81c47 on both sides
   6_final.gds: PASS   sha256 d4419905dc0bfeddf5eb8a4e1b2b04a12142c90d8dab7309392f57161c0303ef on both sides
   7_final.def: PASS   sha256 48ac0fe197d0b04c948283086c2d8f1797b42fa1221e84f6510bc2ef83a7e4c1 on both sides
   7_final.gds: PASS   sha256 fd948d599d5e40eca105fb0040e646b74e83041e168e72d797e16cf546435a2f on both sides

The final netlists of the fixed layout and the synthesized revision
netlists are equal too. The base is the one of run repro-1 (commit 314543a),
whose two builds it equals, and the fixed layout that runs signoff-14 and
signoff-15 judged is the one that this commit builds from empty.
