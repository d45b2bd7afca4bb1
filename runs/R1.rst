R1: bring-up on stand-in netlists
=================================

Before the lane and recursion RTL existed, the flow was brought up on stand-in netlists kept in
the build folder: a lane with the six memory wrappers, a 256-entry bucket file behind clock gates
and a few pipeline registers (6,600 cells), a recursion partition with two engines' ten memories
(7,200 cells), and the committed top RTL with both partitions as black boxes (3,900 cells). None
of their figures describe the design. Three faults of the flow were found and mended.

Keep-out rows
-------------

The first power grid of the tile reported supply shapes cut off from the rest of the grid:

::

    Cut off from the main part of net VDD: 138 part(s) with 207 cell and 0 block pins.
    The largest: (306.936, 0.000) - (307.044, 0.540) um, 2 cell and 0 block pins

The rows ran through the keep-out, so end caps landed at its east edge, under no strap. The tile's
floorplan now cuts every row at the keep-out's west edge before the taps go in. The keep-out is
also an obstruction on every routing layer, which the grid respects: after the fix no strap, rail
or via of either supply crosses it (counted shape by shape), and the M7 straps stop at its north
edge.

Chain numbering at the top
--------------------------

The top's stitch first took scan ports 0 to 2, which belong to lane 0:

::

    FLOW FAIL: 3 chains stitched for 31 scan inputs

The RTL wires the partitions' chains to the first scan ports and leaves the last three to the top,
the ``reg_clk`` chain last. A level's own chains now start after those of the partitions it holds.

Asynchronous inputs
-------------------

The first floorplan of the tile stopped on two unconstrained endpoints, the first stages of the
two reset synchronizers. Their inputs, ``rst_n`` and ``reg_rst_n``, are bounded by a maximum delay
and have no hold check, which the timer counts as unconstrained. The flow's check now fails only an
endpoint that no path with a setup check reaches; an output without an output delay still fails it
(R6).

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - tile grid parts cut off (VDD)
     - 138
     - 0
   * - supply shapes inside the keep-out
     - not counted
     - 0
   * - top chains stitched to their own ports
     - 0 of 3
     - 3 of 3
