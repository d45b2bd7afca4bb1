R5: all three levels placed
===========================

R5 ran ``make ci``, then ``make place``, the floorplan check and the equivalence check of every
level, in a fresh clone of commit e484dca. ``make place`` took 43 s after CI had built the lane.
Every level meets setup at the slow corner after placement, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - flip-flops
     - outline (um)
     - utilization
     - placed cells
     - SLVT
     - WNS (ps)
     - TNS (ps)
   * - ``saca_lane``
     - 24,856
     - 7,301
     - 82.080 x 185.220
     - 46.2%
     - 26,299
     - 4.9%
     - 57.1
     - 0
   * - ``saca_recursion``
     - 27,432
     - 6,163
     - 270.432 x 55.350
     - 52.2%
     - 28,661
     - 3.8%
     - 57.9
     - 0
   * - ``saca_tile`` (own cells)
     - 3,905
     - 1,003
     - 351.984 x 270.810
     -
     - 4,618
     - 4.4%
     - 123.1
     - 0

The tile has 4 x 24,856 + 27,432 + 3,905 = 130,761 synthesized cells against the plan's 108,500,
and 4.7% of its placed cells are SLVT. The placed netlists of all three levels were proved equal
to their RTL.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - level
     - slack (ps)
     - depth
     - start
     - end
   * - ``saca_lane``
     - 57.1
     - 18
     - ``u_namer.issue_index[0]``
     - text memory address (``u_text``)
   * - ``saca_lane``
     - 64.2
     - 17
     - ``u_typing.rank[0]``
     - ``u_induce.issue_slot[4]``
   * - ``saca_lane``
     - 66.1
     - 26
     - ``u_induce.descending``
     - ``u_induce.issue_slot[9]``
   * - ``saca_recursion``
     - 57.9
     - 19
     - ``g_engine[0].u_engine.u_name.u_scan_queue.read_index[0]``
     - ``g_engine[0].u_engine.u_name.reader_last_group[6]``
   * - ``saca_recursion``
     - 59.7
     - 17
     - ``g_engine[1].u_engine.u_induce.decode_forward[1]``
     - ``g_engine[1].u_engine.u_induce.queue_slot[1][2]``
   * - ``saca_tile``
     - 123.1
     - 7
     - ``u_core_reset.u_sync.u_sync.second_stage``
     - ``out_valid``
   * - ``saca_tile``
     - 140.0
     - 37
     - ``u_dispatch.empty_taken``
     - ``u_register_core.empty[31]``

The lane's worst paths are in the namer and the induce pipeline's issue logic, not in the bucket
loop, which R2 found 24 levels deep. The tile's counter paths into ``u_register_core`` are 30 to 37
levels deep, with 140 ps to spare. The slack rests on ideal clocks and placement-estimated wires,
and the memories' figures on typical-only views.

CI
--

::

    pass bench-saca_lane (21 s)
    pass bench-saca_recursion (13 s)
    pass bench-saca_tile (50 s)
    pass flow-saca_lane (24 s)
    pass equivalence-saca_lane (13 s)
    pass early-saca_lane (100 s)
    pass early-saca_recursion (81 s)
    pass early-saca_tile (44 s)
    FAIL floorplan-saca_lane (19 s)
    ci took 365 s
    8 passed, 1 failed

The run shared the machine with the fault runs of R6; alone, R4 took 235 s. The floorplan check
failed the lane's six chains of 1,217 flip-flops, and it fails the recursion partition's four of
1,541 as well (outside CI). ``LANE_SCAN_CHAINS`` needs to be 8 and ``RECURSION_SCAN_CHAINS`` 7 for
chains of about 1,000. The tile's check passed: outline 1.300:1, keep-out 42.34 um square, south
channel 7.29 um, every channel at most 12 um in both revisions (the north channel 0.21 um after the
strip is ceded), pins on their edges and layers, and its three chains (462, 462 and 79 flip-flops).
