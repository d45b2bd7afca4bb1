R19: the 1 GHz grade, first build and sign-off
==============================================

R19 built the 1 GHz grade for the first time (``make GRADE=1ghz`` at commit 235ebfd in the working
checkout, partitions on 4 threads and the tile and its second revision on 8) and ran
each level's whole sign-off, one at a time, from the configurations that ``scripts/grade_files.py``
writes. The RTL, memories, outlines, origins and pins are the released ones.

Synthesis at 1,000 ps with the fastest threshold priced at 0.01 took the lane from 24,820 to
25,043 cells and the recursion partition from 27,692 to 27,825, with no change of footprint but
for the added cells. Both start utilizations stay in the window, 46.1% and 52.1%, so the floorplan
stage went on. The tile's own logic needed little: 3,892 cells, 2.3% SLVT.

.. list-table:: Threshold mix of the routed cells, taps and fill left out
   :header-rows: 1

   * - level
     - 900 MHz (R16): RVT, LVT, SLVT
     - 1 GHz (R19): RVT, LVT, SLVT
   * - ``saca_lane``
     - 86.2%, 10.5%, 3.3% of 27,520
     - 79.3%, 13.8%, 6.9% of 28,749
   * - ``saca_recursion``
     - 93.7%, 5.4%, 0.9% of 30,837
     - 83.1%, 11.1%, 5.8% of 31,239
   * - ``saca_tile``, own cells
     - 90.8%, 7.1%, 2.1% of 5,911
     - 87.5%, 9.5%, 2.9% of 5,957

Over the whole tile the SLVT share is 6.5% (9,908 of 152,146 cells, targets check), against at
most 35%. The setup repair after the tree swapped 8,358 of the lane's cells to another threshold.

.. list-table:: Sign-off, slow-corner setup and fast-corner hold (ps)
   :header-rows: 1

   * - level
     - verdict
     - setup
     - hold
     - power at the workload, TT
   * - ``saca_lane_1ghz``
     - PASS
     - +32.8
     - +13.2
     - 32.8 mW (29.5 mW at 900 MHz)
   * - ``saca_recursion_1ghz``
     - PASS
     - +50.0
     - +14.5
     - 55.8 mW (50.3 mW)
   * - ``saca_tile_1ghz``
     - FAIL: mutants and ir only, not yet listed
     - +74.5
     - +20.5
     - 189.0 mW (170.0 mW)
   * - ``saca_tile_ceded_1ghz``
     - FAIL: mutants, ir and electrical
     - +72.1
     - +19.1
     - as the base

Hold was repaired after the last swap at each level. In the partitions the routed ECO ran a round
whenever hold fell under 10 ps (lane 9.7 ps, recursion 8.3 ps on the routed wires), adding 625 and
560 hold cells. The tile closed its routed ECO with +77.9 ps of setup and +20.8 ps of hold in the
layout's own timing, past the 25 ps and 15 ps that the second revision needs. The tile's clock
skew at the registers is 22.8 ps and the port registers lie within 13.2 ps of the mean, and hold
in scan shift passes at every level.

Flat timing over the hierarchy at 1,000 ps passes in both modes at both corners: func SS setup
+32.7 ps (each lane's ``u_seeder.third[5]``), func FF hold
+13.2 ps, shift SS +205.4 ps and shift FF hold +13.2 ps. The crossing groups keep their margin.

.. list-table:: Flat slack of the crossing groups, func SS (ps)
   :header-rows: 1

   * - paths through
     - setup
     - hold
   * - dispatch to lane
     - +193.9
     - +119.7
   * - lane to recursion
     - +317.7
     - +189.0
   * - recursion to lane
     - +330.5
     - +210.9
   * - drain to egress
     - +275.6
     - +102.2

``make GRADE=1ghz port-budget`` on these layouts confirms the budgets derived in R18: every port
group's outside share is under its budget, the largest being ``load_ready`` at 521.3 ps (budget
750), ``drain_`` outputs at 524.4 ps (690) and ``load_`` inputs at 460.8 ps (570), and the least
flat slack of a group is +193.9 ps.

The IR item of the tile reads 3.04% (VDD) and 3.08% (VSS) at ``u_recursion``'s single node, as
the analysis draws the partition's whole current, 55.8 mW at 0.7 V, at one point (listed as a
'tool:' row). The IR share check passes: the top's own cells 0.66% and 0.82%, the top with the
recursion partition 1.22% and 1.45%. The command at version 1.6d gives the released tile's
figures unchanged (2.7369% and 2.7739%, ``--only ir`` on the R16 layout).

Second revision
---------------

The ECO on the 1 GHz base kept every pin (PINS PASS: 75 west, 67 east and 87 south pins unchanged,
77 north pins on the new edge), added and resized nothing (frozen item passes) and left +76.5 ps
of setup and +20.8 ps of hold in the layout's own timing. Sign-off found two pins over the
libraries' 320 ps slew limit at the slow corner.

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 2 pins over; worst _5484_/B1 0.3234 ns (at most 0.32), rebuffer1168/A 0.3203 ns (at most 0.32)

The ECO places the drivers of the old north channel's buffer chains (``rebuffer1212``,
``load_slew2191``, ``rebuffer1199``) in the spine at y = 64.8 um, up to 190 um from their loads,
which stay in the east and west channels. The layout's own extraction read these slews at about
309 ps, 7% under sign-off's, so its rounds of repair by placement found nothing left. Three
attempts did not close it, and each was taken back:

.. list-table::
   :header-rows: 1

   * - attempt
     - result at sign-off
   * - rounds of repair judged against 304 ps (5% under the limit)
     - 25 nets flagged each round, no convergence in 4 rounds; 8 pins over, worst 408.9 ps
   * - the base's electrical repair on global routes keeps 10% of each slew limit
     - base setup +91.3 ps; after the ECO 3 pins over, worst 330.5 ps
   * - both, with the rounds judged against 300 ps
     - 4 pins over, worst 365.7 ps

The rounds move only the displaced cells, and the nets they flag also have drivers and loads
that stay, so placing them again by net weight oscillates. The item is listed in ``tb/pending``
with the first figure, the best. A fix would let the ECO judge slew by sign-off's extraction,
or place the chain drivers by their load's side.
