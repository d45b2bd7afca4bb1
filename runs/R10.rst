R10: the tile routed
====================

R10 ran ``make route-saca_tile`` in the clone of R9, after the partitions' views had been written
from their routed layouts. The tile's tree is built to the partitions' clock latencies, which
their views carry as clock tree paths (about 270 ps to a lane's registers at SS): it reaches the
partitions' clock pins early and the top's own registers late.

Pins behind the abstract's blockage
-----------------------------------

The first detailed route of the tile ended with 2,177 violations:

.. list-table::
   :header-rows: 1

   * - kind
     - layer
     - count
   * - short
     - M6
     - 1,044
   * - end-of-line keep-out
     - M6
     - 564
   * - cut spacing
     - V6
     - 324
   * - short
     - M5
     - 101

Every one lay at a partition's pin edge. The abstract blocked each layer that a partition uses as
one rectangle, and that rectangle reached 0.023 um past the die, as far as the partition's strap
ends go beyond its pin edge:

::

    LAYER M5 ;
     RECT  0 -0.023 82.08 185.243 ;

The top could therefore not come up to an M5 pin on M5 from outside, and the router entered the
pins from M6 and M7 through the partition. Each layer's blockage now covers the die and, beyond
it, only the partition's own rails, strap ends and their vias (``write_partition_lef`` in
``flow/open.tcl``, commit 78bd194), and the tile routes with no violation.

North channel
-------------

The first routed tile held 1,510 top cells in the north channel, the register core and the
register port front end among them, which the second revision would have had to move when it cedes
the strip. The north channel now has no rows (commit fe2f6c4), so no top cell stands there; the
register port's wires cross it on M7 to the pins. Commit fe2f6c4 gives the count as 1,147, which
was miscounted; 1,510 is the count of the routed tile.

The register port outputs are repaired against 24 fF beside their 4 fF load, about 160 um of M7
wire, so that the longer nets of the second revision need no new buffer.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - after both fixes
   * - router violations
     - 2,177
     - 0
   * - top cells in the north channel
     - 1,510
     - 0
   * - worst setup, both modes, SS (ps)
     - not timed
     - +113.9
   * - worst hold, both modes, FF (ps)
     - not timed
     - +11.3
   * - global route overflow (tracks over the adjusted capacity)
     - 1
     - 7, all with free tracks

In the routed tile the tree reaches ``u_lane0/clk`` at 116 ps and the latest top register
(``u_dispatch.u_buffer.out_data[68]``) at 408 ps (report_clock_skew, SS), and by the tree
builder's count the top's own registers of ``clk`` lie 104 ps apart.
