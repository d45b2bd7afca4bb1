R7: CI as CI runs it
====================

R7 ran ``bash .ci/run`` in a fresh clone of commit 7403073 with ``CI=true``, an empty home folder,
no standard input and no other variables but the path and the kit's folders. Since commit 0d675e6
CI places all three levels and runs the early sign-off check and the floorplan check on each placed
DEF.

::

    pass bench-saca_lane (18 s)
    pass bench-saca_recursion (10 s)
    pass bench-saca_tile (39 s)
    pass flow-saca_lane (22 s)
    pass equivalence-saca_lane (12 s)
    pass early-saca_lane (81 s)
    pass early-saca_recursion (106 s)
    pass early-saca_tile (56 s)
    FAIL floorplan-saca_lane (15 s)
    FAIL floorplan-saca_recursion (13 s)
    pass floorplan-saca_tile (7 s)
    ci took 379 s
    9 passed, 2 failed

The run took 6 minutes 19 seconds against the 20 that CI aims at. The early runs of the recursion
partition and the tile include placing them (about a minute together). The two failures are the
scan chains: six lane chains of 1,217 flip-flops and four recursion chains of 1,540, against
1,100. Until the RTL has eight lane and seven recursion scan ports, CI fails unless both steps are
listed in ``signoff/pending`` under their step names, with the figures above.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - flip-flops
     - outline (um)
     - WNS (ps)
     - TNS (ps)
   * - ``saca_lane``
     - 24,856
     - 7,301
     - 82.080 x 185.220
     - 57.1
     - 0
   * - ``saca_recursion``
     - 26,568
     - 6,157
     - 266.112 x 55.350
     - 59.6
     - 0
   * - ``saca_tile``
     - 3,905
     - 1,003
     - 351.984 x 270.810
     - 110.2
     - 0
