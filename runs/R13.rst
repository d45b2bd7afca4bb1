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

Where the recursion partition's current enters
----------------------------------------------

The analysis runs at the typical corner, and the run's ``ir/VDD.log`` gives ``Supply voltage   :
7.00e-01 V``, so its percentages are of 0.7 V and not of the 0.63 V of the slow corner. It sees a
partition only through its supply pins. In ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` the
recursion partition is a single row, while every other row is a cell of the top:

::

    u_recursion,VDD,M1,161.7840,50.8640,0.680849
    u_recursion,VSS,M1,160.4210,44.5310,0.019412

In ``ir/VDD.current.csv`` the partition's current leaves the top's grid at 33 points of its 11 M6
VDD straps, the two ends and the middle (x = 161.784) of each, and nowhere in between. These are the
lines of the strap at y = 51.387 at those points (current in A):

::

    M6,25.9360,51.3870,M6,35.3920,51.3870,8.957e-04
    M6,154.1920,51.3870,M6,161.7840,51.3870,1.005e-03
    M6,161.7840,51.3870,M6,164.9920,51.3870,1.397e-03
    M6,294.5920,51.3870,M6,297.6320,51.3870,1.420e-03

Summed over the partition's outline, (25.920, 7.290) to (297.648, 62.640), the currents equal the
partition's whole power from its own run (R12, 50.263 mW) at 0.7 V:

.. list-table::
   :header-rows: 1

   * - figure
     - VDD
     - VSS
   * - current at the 33 points of the straps
     - 71.804 mA
     - 71.805 mA
   * - current through the M7 to M6 vias over the partition
     - 71.806 mA
     - 71.805 mA
   * - 50.263 mW at 0.7 V
     - 71.804 mA
     - 71.804 mA

The partition's whole current therefore flows into one node, and none of it spreads over the
partition's own grid, so the node's 2.74% and 2.77% are not a drop that any cell sees. The ``ir``
item stays open as a fault of the command, and the project's own IR share check
(``make check-ir-share``) stands in. On this run's voltage files and the partitions' own runs of
R12 it passes:

.. list-table::
   :header-rows: 1

   * - figure
     - VDD
     - VSS
     - limit
   * - the top's own cells, this run
     - 0.60%
     - 0.75%
     - 1.0%
   * - the lane, its own run
     - 0.31%
     - 0.29%
     - 1.5%
   * - the recursion partition, its own run
     - 0.69%
     - 0.66%
     - 1.5%
   * - the top and the worse partition together
     - 1.29%
     - 1.41%
     - 2.5%

On the whole tile run of R12, with bumps on every fifth strap, the same check fails with 6.26% and
6.42% on the top's own cells. The drop of the top's grid at the partitions' pins, with their current
spread as the partitions draw it, is not measured. The top's own cells stand for it, and the worst
of them lies 2 um south of the recursion partition, under the middle of its straps. Taken as
percentages of 0.63 V, every figure above is 11% higher, and the sums are 1.43% and 1.57%.
