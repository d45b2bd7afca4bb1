R9: the partitions routed
=========================

R9 ran ``make route-saca_lane`` and ``make route-saca_recursion`` in a clone of commit b731328
into which the layout stages after placement were copied before they were committed (1ac5256 and
7643ac2). The stages are the clock tree (``4_1_cts``), global routing with repair
(``5_1_route_global``), detailed routing (``5_2_route_detail``), the routed ECO (``5_3_eco``) and
fill with the final files (``6_1_finish``). Each opens both modes at the slow and fast corners in
one session, so that every repair sees setup and hold in ``func`` and ``shift`` together.

Pins on the straps
------------------

The first detailed route of the lane ended with 28 violations that no further pass removed, eight
of them shorts on M5 between a pin and VSS, such as ``reduce_data[4]`` at (43.440, 0) to (43.464,
0.084); the router's report lines are in ``tools/log_excerpts.rst``.
The pins are placed in the floorplan, before the grid, and the grid generator draws its M5 straps
across the pin edge without going round them, so eight lane pins lay on a VSS strap. Counted in the
placed DEFs, 8 lane pins, 3 recursion pins and 21 tile pins lay on a strap or within 0.04 um of
one. The floorplans now keep every pin out of the edge ranges that each pair of straps crosses,
with 0.1 um to spare (``strap_exclusions`` in ``flow/plan.tcl``, commit 09b1c9a).

Stacked memories
----------------

Four spacing markers on M4 were left at the lane's memories, two at the recursion partition's, the
first between a net and ``u_text.u_macro`` at (8.336, 101.184). Each is at ``rd_out[0]``, 0.048 um above the lower edge of a memory that stood on another one, so
that its way out passed the obstruction of the memory below. Stacked memories now stand two rows
(0.54 um) apart.

Result
------

Both partitions route with no violation, and their routed netlists time as below (ps, routed
parasitics extracted by the router's own extractor; memories from typical-only views).

.. list-table::
   :header-rows: 1

   * - level
     - tree latency (SS)
     - skew
     - hold buffers
     - setup func SS
     - hold func FF
     - hold shift FF
     - violations
   * - ``saca_lane``
     - 244 to 254
     - 10.2
     - 1,107
     - +45.6
     - +7.2
     - +7.2
     - 0
   * - ``saca_recursion``
     - 196 to 203
     - 7.4
     - 1,637
     - +50.5
     - +6.3
     - +6.3
     - 0

Before the tree is built the memories' clock pins leave the clock net, and afterwards each joins
the register tree, so the tree builder puts no memory on a tree of its own. Shift hold at the fast
corner was -31.7 ps on the lane after the tree, on a scan input fed straight from the previous
flip-flop, in the first run; hold repair in both modes took it to +10 ps before routing.
