R13: the tile's supplies on every strap
=======================================

R13 ran ``signoff run signoff/saca_tile.toml --only ir`` on the layout of R12 with the feed points
of commit 221b3f9. The tile's grid ends on M7, so its supplies come from the chip's M8 straps
above it: every M7 strap is now fed where an M8 strap crosses it, 27 um apart, 322 points for
each supply, none over the keep-out. With bumps on every fifth strap (R12) a strap between two fed
ones was fed only sideways, through the partitions' and the top's M6 straps.

The lists are now generated from the routed DEF by ``scripts/feed_points.py``, which gives the
list of commit 221b3f9 unchanged for the DEF of R12 and R13, and takes the DEF as its argument so
that the second revision gets its own list.

::

    OPEN  ir           0 of 2 items passed, 267 s
            fail drop/VDD: 2.7359 % (at most 1), 19.2 mV at u_recursion (161.784, 50.864)
            fail drop/VSS: 2.7731 % (at most 1), 19.4 mV at u_recursion (160.421, 44.531)

The worst node is the recursion partition's supply terminal. The analysis draws each partition's
whole power there (50 mW for ``u_recursion``, 30 mW for a lane), where the partition draws it over
its whole grid. The run's own voltage files give the rest:

.. list-table::
   :header-rows: 1

   * - node
     - VDD drop
     - VSS drop
   * - ``u_recursion``, its whole power at one node
     - 19.2 mV, 2.74%
     - 19.4 mV, 2.77%
   * - each lane, likewise
     - 3.7 mV, 0.53%
     - 3.6 mV, 0.51%
   * - the worst of the top's own cells
     - 4.2 mV, 0.60%
     - 5.3 mV, 0.75%
   * - the worst cell inside the recursion partition, in its own run (R12), the worse supply
     - 4.8 mV, 0.69%
     - 4.8 mV, 0.69%

The item is listed in ``tb/pending`` as a limit of the analysis, with the top's own cells and the
partitions' own runs standing in.
