R16: release 1.0, one make signoff from a clean checkout
========================================================

R16 ran ``make signoff THREADS=8`` in a fresh clone of commit d070588, with an empty home folder,
only ``PATH`` in the environment and ``build/`` an empty folder. While it ran, the clone was moved
forward to commit a071c30, before the steps that the changes touch: ``tb/pending`` (rows for the
second revision) before the first sign-off run, and the IR share target of ``tools/checks.mk`` and
``scripts/flat_timing.tcl`` before the own checks. No input of a layout stage changed, so the run
stands for commit a071c30. It took 84 minutes on 8 threads: every level and both revisions of the
tile built to GDS, each level's sign-off run one at a time, the hand-off views, the pin comparison
and the five own checks.

Result
------

::

    SIGNOFF PASS saca_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS saca_recursion: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN saca_tile (not signed off): 27 passed; open: mutants, ir; not applicable: frozen,
      antenna, rebuilt, faults, record
    SIGNOFF OPEN saca_tile_ceded (not signed off): 28 passed; open: mutants, ir; not applicable:
      antenna, rebuilt, faults, record
    PINS PASS
    own checks: 0 of 5 failed
    make signoff: failed: signoff-saca_tile signoff-saca_tile_ceded

Both revisions of the tile are open on the same two listed items, and on nothing else:

::

    OPEN  mutants      1 of 2 items passed, 1676 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    OPEN  ir           0 of 2 items passed, 514 s
            fail drop/VDD: 2.7369 % (at most 1), 19.2 mV at u_recursion (161.784, 50.864)
            fail drop/VSS: 2.7739 % (at most 1), 19.4 mV at u_recursion (162.073, 45.151)

The second revision reads 3.03% (VDD) and 3.05% (VSS) at the same node, which moved south with the
partition. Its frozen check passes with 0 cells added, removed or resized, 5,351 cells moved and
6,138 nets routed again.

Figures
-------

.. list-table:: Sign-off figures (ps unless named)
   :header-rows: 1

   * - figure
     - ``saca_lane``
     - ``saca_recursion``
     - ``saca_tile``
     - ``saca_tile_ceded``
   * - setup, func SS
     - +56.1
     - +43.0
     - +82.7
     - +82.8
   * - setup, shift SS
     - +5,056.6
     - +4,957.1
     - +210.1
     - +190.3
   * - hold, FF
     - +5.0
     - +7.5
     - +17.3
     - +10.1
   * - clock latency, SS
     - 210
     - 224
     - 494
     - 560
   * - clock skew
     - 9.8
     - 10.6
     - 13.1
     - 29.6
   * - power (mW)
     - 29.5
     - 50.3
     - 170.0
     - 170.0
   * - IR drop, own run (worst rail)
     - 0.24%
     - 0.57%
     - 2.77% (listed)
     - 3.05% (listed)
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - die (um2)
     - 15,136
     - 15,040
     - 95,321
     - 88,648
   * - mutants caught
     - 100%
     - 96.7%
     - 80% (listed)
     - 80% (listed)

The tile's figures are taken through the partitions' timing views; the figures on the memories
rest on their typical-only views and are estimates.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - every chain of every level shifts, 8 in the lane and 7 in the recursion partition, 42 at the
       tile through the partitions, longest 907 flip-flops
   * - four-state
     - no control output unknown after the shortest reset, on the RTL, synthesized and final
       netlists of every level
   * - flat timing
     - func SS setup +43.4 ps, hold +28.9 ps; func FF hold +10.3 ps; shift SS setup +209.7 ps
   * - targets
     - start utilization lane 45.9%, recursion 52.0%; SLVT 2.8% of 146,782 cells over the tile;
       widest top-level gap 12.00 um in both revisions; the second revision's outline, keep-out and
       306 pins on their edges
   * - IR share
     - top's own cells 0.59% VDD and 0.74% VSS (second revision 0.65% and 0.74%), recursion
       partition 0.50% and 0.57% in its own run, sum 1.31% at most

.. list-table:: Flat timing across the hierarchy by group of paths, least margin (ps)
   :header-rows: 1

   * - paths through
     - setup, func SS
     - hold, func SS
     - setup, func FF
     - hold, func FF
   * - dispatch to lane (``u_lane*/load_*``)
     - +198.6
     - +157.7
     - +625.0
     - +75.9
   * - lane to recursion (``u_lane*/reduce_*``)
     - +421.1
     - +188.2
     - +746.0
     - +86.0
   * - recursion to lane (``u_lane*/order_*``)
     - +440.8
     - +179.7
     - +750.3
     - +88.2
   * - drain to egress (``u_lane*/drain_*``)
     - +149.6
     - +123.7
     - +604.1
     - +56.6

Pin comparison
--------------

::

    west     75  M4 M6   75 at the same place and layer
    east     67  M4 M6   67 at the same place and layer
    south    87  M7      87 at the same place and layer
    north    77  M7      77 on the new edge at 251.853 um, same order and pitches
    PINS PASS

Not run or not judged
---------------------

In the run, flat timing covered the base revision only. The check of commit d21ac59 then timed the
second revision on the same run's netlists and parasitics as well: it passes in both modes, with
func SS setup +43.4 ps and FF hold +9.9 ps, and drain to egress at +130.1 ps setup at SS. The
hand-off views were written and not
read back by another tool in this run. The SPEF of each tile revision is one extraction, copied
under each corner's name, because ASAP7's extraction rules give one set of RC values.
