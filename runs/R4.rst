R4: outlines that drift with the RTL
====================================

R4 ran ``make ci`` and ``make place`` in a fresh clone of commit b2cb0dd. CI took 235 s with the
mended equivalence job. All three levels placed with positive slack (lane 50.1 ps, recursion 61.7
ps, tile 111.1 ps), but the partitions no longer had their planned utilization:

::

    saca_lane       Design area 7142 um^2 49% utilization.   (after the scan swap)
    saca_recursion  Design area 7853 um^2 56% utilization.

The outlines had been solved from the synthesized areas of an hour before (6,157 and 6,809 um2);
by b2cb0dd the lane had grown to 6,499 um2 with 7,301 flip-flops and the recursion partition to
7,234 um2 with 6,107. At 56% the recursion partition is outside the 3-point band that the
floorplan check allows.

The outlines are therefore derived at every run. The floorplan of a partition takes the area of the
synthesized cells and memories, counting each flip-flop as the scan flip-flop that replaces it, and
divides it by the target utilization. The recursion partition keeps its 55.35 um height and takes
its width from that area. The lane's height is solved from the tile's 1.3:1 plan and then searched
row by row for the grid's rounding, and the tile takes its outline from the lanes' width. R5 shows
the result.

.. list-table::
   :header-rows: 1

   * - figure
     - R4 (fixed outlines)
     - R5 (derived)
   * - lane utilization at the floorplan
     - 49%
     - 46.2%
   * - recursion utilization at the floorplan
     - 56%
     - 52.2%
   * - lane outline (um)
     - 80.8 x 180.6
     - 82.1 x 185.2
   * - recursion outline (um)
     - 252.3 x 55.35
     - 270.4 x 55.35
   * - tile outline (um)
     - 346.8 x 266.8
     - 352.0 x 270.8
