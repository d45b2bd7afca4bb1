R18: the partitions' port budgets at 1,000 ps
=============================================

R18 timed run R16's routed layouts (commit a071c30, the released 900 MHz design) flat at a
1,000 ps core period, to derive the port budgets of the 1 GHz grade. It ran ``make port-budget``
and ``make check-flat-timing-revision`` at commit 1e17e2f with ``CLK_PERIOD_PS=1000``, on the
sign-off runs' final netlists and extracted parasitics, at the slow corner with propagated clocks.

Flat at 1,000 ps the released layouts miss by 67.6 ps (func SS, TNS -27,359 ps); shift and the
fast corner pass. The crossings between the levels keep their margin.

.. list-table:: Flat slack of the crossing groups at 1,000 ps, func SS (ps)
   :header-rows: 1

   * - paths through
     - setup
     - hold
   * - dispatch to lane (``u_lane*/load_*``)
     - +87.6
     - +157.7
   * - lane to recursion (``u_lane*/reduce_*``)
     - +310.1
     - +188.2
   * - recursion to lane (``u_lane*/order_*``)
     - +329.8
     - +179.7
   * - drain to egress (``u_lane*/drain_*``)
     - +38.6
     - +123.7

For every data pin of each partition instance, ``scripts/port_budget.tcl`` takes the worst setup
path through it and measures the outside share: for an input, the arrival at the first cell inside
the partition less the mean clock arrival at that instance's registers; for an output, the period
less the required time at the last cell inside, counted from the same mean, less the 35 ps
uncertainty. The partition alone then sees the path's flat slack when its constraints give the
outside exactly that share. The mean clock arrival was 343 to 356 ps at the four lanes and 347 ps
at the recursion partition.

.. list-table:: Outside share and flat slack by port group at 1,000 ps (ps)
   :header-rows: 1

   * - partition
     - ports
     - direction
     - largest outside share
     - least flat slack
   * - ``saca_lane``
     - ``load_``
     - in
     - 478.4
     - +183.2
   * - ``saca_lane``
     - ``load_ready``
     - out
     - 702.7
     - +87.6
   * - ``saca_lane``
     - ``drain_ready``
     - in
     - 637.2
     - +38.6
   * - ``saca_lane``
     - ``drain_``
     - out
     - 620.6
     - +127.5
   * - ``saca_lane``
     - ``reduce_ready``
     - in
     - 321.8
     - +361.3
   * - ``saca_lane``
     - ``reduce_``
     - out
     - 426.9
     - +310.1
   * - ``saca_lane``
     - ``order_``
     - in
     - 385.4
     - +329.8
   * - ``saca_lane``
     - ``order_ready``
     - out
     - 399.0
     - +340.2
   * - ``saca_lane``
     - ``status_``
     - out
     - 147.0
     - +571.9
   * - ``saca_lane``
     - ``rst``
     - in
     - 308.3
     - +484.1
   * - ``saca_recursion``
     - ``reduce_``
     - in
     - 383.5
     - +310.1
   * - ``saca_recursion``
     - ``reduce_ready``
     - out
     - 343.5
     - +361.3
   * - ``saca_recursion``
     - ``order_``
     - out
     - 339.8
     - +329.8
   * - ``saca_recursion``
     - ``order_ready``
     - in
     - 337.5
     - +340.2
   * - ``saca_recursion``
     - ``rst``
     - in
     - 161.9
     - +605.3

Each group's budget for the grade is its outside share plus half its flat slack, rounded to 10 ps,
so that the partition and the outside each keep half of the margin (the timing constraints chapter
of the specification, Partition port budgets). At 900 MHz every group keeps 700 ps, so the
released design is unchanged.

The worst flat path at 1,000 ps runs inside the recursion partition. The grade's own layouts are
in run R19.
