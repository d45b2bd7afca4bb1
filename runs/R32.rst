R32: release 1.5's second release run, commit 42adaef, both grades from a clean checkout
=========================================================================================

R32 is the second release run of release 1.5, commit 42adaef: a new base of every level in both
grades with release 1.4's function, cycles, outlines, pins and spare plan, whose memories and
register groups are clocked through clock gates (the specification's chapter Power recovery; the work behind it is run R30).
Its build inputs are those of commit 76df13e, whose first release run R31 was cut short; the
commits between them change only the run records, the README, the pictures, the picture script
``scripts/power/gates_picture.py`` and the ``pictures`` rule that calls it, none of them read by
``make signoff`` or ``make signoff-1ghz``.

One clean clone of 42adaef ran ``make signoff THREADS=8`` (the 900 MHz design) and, a minute
later, ``make signoff-1ghz THREADS=4`` (the 1 GHz grade) side by side, each with an empty home
folder and only ``PATH`` in the environment. Each whole sign-off run took the lock under
``build/``, so no two ran at once. Neither target was stopped or resumed, and nothing else ran on
the machine beside them but single-threaded scripts at the lowest priority (the enable-duty
measurements and the spare-plan trace of run R30's last section, about 20 minutes of one core in
all) and scripts that read the finished reports.

.. list-table:: The two targets
   :header-rows: 1

   * - target
     - started
     - wall time
     - exit status
   * - ``make signoff THREADS=8``
     - 07:14 UTC
     - 9,183 s (2 h 33 min)
     - 2
   * - ``make signoff-1ghz THREADS=4``
     - 07:15 UTC
     - 11,939 s (3 h 19 min)
     - 2

``make signoff`` exits 2 with ``make signoff: failed: signoff-saca_tile signoff-saca_tile_ceded``
and nothing else: the tile revisions are not signed off, on the listed mutants and ir items alone,
and every other part passed, the project's own checks included (``own checks: 0 of 5 failed``).
``make signoff-1ghz`` exits 2 with ``make signoff: failed: signoff-saca_tile signoff-saca_tile_ceded
check-spares``: besides the listed items, the 1 GHz lane's spare report fails, with 19 spare cells
standing over the bucket file's kept-out logic (section below). Release 1.5 asks ``make
check-spares`` to pass at every level and revision, so **R32 does not release 1.5**: the cause is
found and mended in the spare plan (commits 20bd5a2 and fb4ad0a), which changes both grades' lanes, and the
release run is to be made again from a commit that holds the mend. Every other part of the 1 GHz
target passed, its own checks included (``own checks: 0 of 5 failed``).

Every final netlist, DEF and GDS that R31 finished (all twelve files of the 900 MHz grade and the
partitions and base tile of the 1 GHz grade) is byte for byte R31's, and R32 adds the 1 GHz second
revision, which R31 did not finish. The lock item of each sign-off run reads 'not applicable': the
clone had no locked limits beside it, so the run compared nothing.

Sign-off verdicts and figures
-----------------------------

The tables of verdicts, of the frozen check and of the checksums were printed from this run's
build folder by ``python3 scripts/run_tables.py --build build``. Setup at SS and hold at FF in
ps, power at the workload at TT; area is the sign-off run's cell area plus memory area, cells its
placed cells (``report.json`` of each level's run).

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup
     - hold
     - power
     - area (um2)
     - cells
   * - ``saca_lane``
     - PASS
     - +42.4
     - +10.0
     - 19.2 mW
     - 7,211
     - 26,720
   * - ``saca_recursion``
     - PASS
     - +50.7
     - +5.7
     - 30.1 mW
     - 7,946
     - 28,555
   * - ``saca_tile``
     - OPEN (mutants, ir; listed)
     - +154.6
     - +20.6
     - 108.6 mW
     - 76,481
     - 6,690
   * - ``saca_tile_ceded``
     - OPEN (mutants, ir; listed)
     - +145.5
     - +20.2
     - 108.6 mW
     - 76,481
     - 6,690
   * - ``saca_lane_1ghz``
     - PASS
     - +52.0
     - +13.6
     - 21.3 mW
     - 7,281
     - 27,138
   * - ``saca_recursion_1ghz``
     - PASS
     - +42.4
     - +13.8
     - 33.5 mW
     - 7,963
     - 28,757
   * - ``saca_tile_1ghz``
     - OPEN (mutants, ir; listed)
     - +86.6
     - +20.5
     - 120.9 mW
     - 76,458
     - 6,456
   * - ``saca_tile_ceded_1ghz``
     - OPEN (mutants, ir; listed)
     - +81.2
     - +20.6
     - 120.9 mW
     - 76,458
     - 6,456

Each tile revision is open on the listed mutants and ir ('tool:') items only, and every other item
passes, among them the power goal of the tile's own configurations (at most 152.8 mW at 900 MHz and
169.7 mW at 1 GHz), the bench and coverage, the register comparison with the gated RTL, the
equivalence item, the gating checks within the slack item at every corner, and the electrical item
of both second revisions. The 1 GHz base keeps the grade's margins for its second revision: setup
+86.6 ps (at least 25 ps) and hold +20.5 ps (at least 15 ps).

- mutants: 21 of 30 caught (one more proved equivalent) and 17 of 20 in control logic, the draw
  on release 1.5's RTL; ``tb/pending`` gives every survivor with its reason, and the partitions'
  items catch 30 of 30 (lane) and 29 of 30 (recursion partition) in both grades.
- ir, tried again with the command at version 1.6d: ``u_recursion``'s node reads 1.64% (VDD,
  11.5 mV) and 1.66% (VSS, 11.6 mV) in the 900 MHz base, 1.82% and 1.83% in its second revision,
  1.83% and 1.85% in the 1 GHz base and 2.02% and 2.04% in its second revision, against 2.74%/2.78%, 3.04%/3.06%, 3.04%/3.09% and 3.37%/3.40% in R29: the partition's
  own run draws 30.10 mW where it drew 50.40 mW, and the command still draws that whole current at
  one node. The project's IR share check passes in both grades (below).

.. list-table:: Frozen check of each tile revision
   :header-rows: 1

   * - revision
     - kept (items)
     - cells added, removed, resized, moved
     - nets routed again
   * - ``saca_tile``
     - none: a new base, whose configuration freezes nothing
     - -
     - -
   * - ``saca_tile_ceded``
     - netlist (0 changes), ports (0 changes), pin_order (0 changes)
     - 0, 0, 0, 6038
     - 6547
   * - ``saca_tile_1ghz``
     - none: a new base, whose configuration freezes nothing
     - -
     - -
   * - ``saca_tile_ceded_1ghz``
     - netlist (0 changes), ports (0 changes), pin_order (0 changes)
     - 0, 0, 0, 5842
     - 6343

The second revisions' frozen check holds their netlist, ports and pin order to their base, while
their placement moves with the strip, so their moved cells and routed nets count the whole ECO.

Power
-----

Sign-off's power item at the typical corner against release 1.4 (R29), with the breakdown of
``scripts/power/breakdown.py`` on this run's folders (clock tree, flip-flops, logic, memories,
leakage, in mW):

.. list-table::
   :header-rows: 1

   * - level
     - R29 (mW)
     - R32 (mW)
     - change
     - breakdown, R29
     - breakdown, R32
   * - lane, 900 MHz
     - 29.39
     - 19.16
     - -34.8%
     - 2.49, 5.12, 1.20, 20.58, 0.78
     - 2.11, 3.55, 0.99, 12.52, 0.79
   * - recursion partition, 900 MHz
     - 50.40
     - 30.10
     - -40.3%
     - 3.16, 7.29, 1.54, 38.41, 1.30
     - 2.01, 3.83, 1.23, 23.02, 1.30
   * - tile, 900 MHz (top's own cells)
     - 169.84 (1.89)
     - 108.62 (1.86)
     - -36.0%
     - 0.68, 1.02, 0.19, partitions, 0.00
     - 0.69, 1.02, 0.15, partitions, 0.00
   * - lane, 1 GHz
     - 32.63
     - 21.34
     - -34.6%
     - 2.75, 5.73, 1.36, 22.80, 0.79
     - 2.39, 3.97, 1.15, 13.83, 0.79
   * - recursion partition, 1 GHz
     - 55.93
     - 33.52
     - -40.1%
     - 3.52, 8.12, 1.74, 42.56, 1.30
     - 2.41, 4.27, 1.38, 25.46, 1.31
   * - tile, 1 GHz (top's own cells)
     - 188.56 (2.10)
     - 120.92 (2.04)
     - -35.9%
     - 0.77, 1.14, 0.19, partitions, 0.01
     - 0.75, 1.14, 0.15, partitions, 0.00
   * - second revision, 900 MHz
     - 169.84
     - 108.61
     - -36.1%
     -
     -
   * - second revision, 1 GHz
     - 188.56
     - 120.93
     - -35.9%
     -
     -

The goal (10% under release 1.4) is met with room in both grades: the tile draws 36% less. The
memories' column fell most (a lane's six memories 20.58 to 12.52 mW, the recursion partition's
twelve clock pins 38.41 to 23.02 mW), since each memory's clock now toggles only in a cycle with an
access; the flip-flop column fell by 31% in a lane and 47% in the recursion partition, where the
register-group gates stop the clock pins of idle groups. The top keeps its registers and tree as
released; its own cells draw within 0.06 mW of R29. Each lever's estimate against its measured gain
and the enable duty of every gate on the workload are in R30.

Gates, from the final DEFs (``scripts/power/gates_picture.py``, the pictures
``doc/images/saca_lane_gates.png`` and ``doc/images/saca_recursion_gates.png``): a lane holds 6
memory gates, the bucket file's 256 and 50 register-group gates, with 4,466 of its 7,251 flip-flops
(61.6%) behind a gate; the recursion partition 12 memory gates and 156 register-group gates, with
3,320 of 6,358 (52.2%).

Cells and utilization
---------------------

The floorplan stage of each partition gives release 1.4's start utilization, on which the outline
is judged, and the new base's: lane 0.462 (6,996.1 um2) and 0.448 (6,783.6 um2); recursion
partition 0.525 (7,891.3 um2) and 0.498 (7,484.2 um2); at 1 GHz 0.461 and 0.449, 0.528 and 0.499.
Outlines, origins, pins and channels are release 1.4's. The targets check's counts at 900 MHz:
a lane 26,560 placed cells with 352 spares (utilization 48.1% in the final database), the
recursion partition 28,395 with 368 spares (53.3%), the top 6,630 with 470 spares, the whole tile
141,265 cells; at 1 GHz a lane 26,978 (48.5%), the recursion partition 28,597 (53.4%), the top 6,398, the whole tile 142,907.

Figures against R29
-------------------

``python3 scripts/compare_figures.py`` on R29's ``runs/signoff.csv`` and this run's: ``134
figures, 36 moved or in one run only``. Every bench cycle figure is R29's to the cycle in
every level and revision of both grades (lane ``bench_cycles`` 6,005, the lane's three block
totals 6,901, 7,031 and 6,398, ``bench_engine_cycles`` 3,938, the tile's workload window 35,747
cycles at 544 symbols a kilocycle, typical block 7,992 cycles, homopolymer block 6,951, repetitive
window 43,064 cycles at 451 symbols a kilocycle). The moves and their causes:

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - R29
     - R32
     - cause
   * - lane, recursion partition; all four tile revisions
     - ``power_mw``
     - lane 29.39, recursion 50.40, tiles 169.84; 1 GHz 32.63, 55.93, 188.56
     - lane 19.16, recursion 30.10, tiles 108.62 and 108.61; 1 GHz 21.34, 33.52, 120.92 and 120.93
     - the memory and register-group clock gates (run R30 gives each lever's gain)
   * - lane, recursion partition, both grades
     - ``synth_cells``
     - 25,582, 28,626; 1 GHz 25,224, 29,670
     - 22,963, 23,927; 1 GHz 22,895, 24,292
     - the gated registers keep no feedback multiplexer, so synthesis maps fewer cells; the
       top's RTL is release 1.4's and its count is unchanged
   * - lane, recursion partition, both grades; 1 GHz tile revisions
     - ``cell_area_um2``
     - 4,912.4, 4,869.2; 1 GHz 4,984.2, 4,899.8; tiles 892.4
     - 4,753.4, 4,535.6; 1 GHz 4,823.4, 4,552.2; tiles 872.8
     - the partitions' fewer cells; the 1 GHz top's repair sized and buffered 19.7 um2 less in the
       new base (the 900 MHz top's -5.7 um2 is within the comparison's threshold)
   * - lane, recursion partition, both grades; tile revisions but the 1 GHz second revision
     - ``wire_length_um``
     - lane 172,466, recursion 211,074; 1 GHz 173,940, 213,195; tiles 130,721, 144,926, 127,182
     - 164,388, 187,787; 1 GHz 165,003, 191,605; tiles 125,136, 136,060, 124,838
     - fewer cells and nets in the partitions; the tiles' top nets placed and routed again in the
       new base around the new abstracts (the 1 GHz second revision -441 um, within the threshold)
   * - lane, both grades; recursion partition, 1 GHz
     - ``setup_slack_ns``
     - +39.6, +33.3; +47.9 ps
     - +42.4, +52.0; +42.4 ps
     - new layouts of the same outlines; the worst paths are now the lane's loader inputs
       (``load_valid`` to ``u_loader.load_ready``, ``load_last`` to a beat count at 1 GHz) and the
       1 GHz engine's flush slot to its induce queue; all above the grades' floors
   * - all four tile revisions
     - ``setup_slack_ns``
     - +121.8, +130.9; 1 GHz +33.1, +36.5 ps
     - +154.6, +145.5; 1 GHz +86.6, +81.2 ps
     - the worst path is the top's own input path from ``out_ready`` to the egress buffer in
       every revision, placed and repaired again in the new base; the top's RTL, constraints and
       floorplan are release 1.4's
   * - lane, recursion partition (both grades); 900 MHz second revision
     - ``hold_slack_ns``
     - +5.9, +10.6, 1 GHz +10.6; +17.2 ps
     - +10.0, +5.7, 1 GHz +13.8; +20.2 ps
     - new layouts, hold repaired again; every hold figure stays positive at every corner

Spares
------

``make check-spares`` passed at every level and revision of both grades, with no spare used (the
new bases start from no metal-only change) and the synthesized netlists holding none. Spares and
worst distance from a logic cell to its nearest cluster (limit 40 um), 900 MHz: lane 396 (1.50% of
26,324 logic cells, 22 clusters) 29.4 um; recursion partition 414 (1.47%, 23 clusters) 28.4 um;
base tile 530 (30 clusters) 30.9 um, its second revision 27.0 um; the register core's read
multiplexer has clusters regmux1, regmux0 and regmux2 at 0.5, 5.7 and 6.4 um. 1 GHz:
lane 396 (1.48% of 26,742 logic cells) 28.9 um, but its report FAILS (below); recursion partition 414 (1.46%) 27.2 um; base tile 514 (29 clusters) 29.2 um, its second revision 28.1 um; read multiplexer clusters at 0.2, 5.6 and 6.4 um.

Pins, views and the project's own checks
----------------------------------------

Both grades: ``VIEWS READBACK PASS: saca_lane saca_recursion saca_tile saca_tile_ceded, corners SS
TT FF, modes func shift`` (worst model arc against its netlist path 1.38 ps at 900 MHz,
2.72 ps at 1 GHz; 3 ps or 0.5% allowed) and ``PINS PASS`` (west, east and south pins
unchanged, 77 north pins in order and pitch on the new edge). The project's own checks passed in
both grades (``own checks: 0 of 5 failed``): scan shift through every chain with the gates in (the
tile's 42 chains, longest 905 flip-flops, limit 1,100), four-state simulation of the gated RTL,
the synthesized and the layout's netlist after each reset, flat timing of both revisions, the
targets and the IR share. From the 900 MHz target (flat timing and IR share for the base, then
the second revision)::

    SCAN SHIFT PASS saca_tile: 42 chains shift 1225-bit patterns, longest 905 flip-flops (limit 1100)
    layout/both: FOUR STATE PASS saca_tile both: no output or register unknown over 905 clk and 98 reg_clk edges after 4-cycle resets (2 beats in, 1 blocks out, 14 register accesses) (1.0 s)
    FLAT TIMING PASS func SS: setup WNS 44.3 ps, TNS 0.0 ps, hold WNS 27.1 ps, TNS 0.0 ps; parasitics extracted from the routed layouts, propagated clocks
    FLAT TIMING PASS func FF: setup WNS 317.5 ps, TNS 0.0 ps, hold WNS 8.5 ps, TNS 0.0 ps; parasitics extracted from the routed layouts, propagated clocks
    FLAT TIMING PASS func SS: setup WNS 44.3 ps, TNS 0.0 ps, hold WNS 27.1 ps, TNS 0.0 ps; parasitics extracted from the routed layouts, propagated clocks
    FLAT TIMING PASS func FF: setup WNS 311.8 ps, TNS 0.0 ps, hold WNS 8.5 ps, TNS 0.0 ps; parasitics extracted from the routed layouts, propagated clocks
    TARGETS PASS saca_tile
    TARGETS PASS saca_tile_ceded
    IR SHARE PASS
    IR SHARE PASS
    own checks: 0 of 5 failed

At 1 GHz flat timing gives func SS setup +33.2 ps and func FF hold +13.8 ps in both revisions.
The IR share check's parts at 900 MHz (base, VSS): the top's own cells 0.44%, the lane 0.19% and
the recursion partition 0.40% in their own runs, the top and the recursion partition together
0.84% (at most 1.0%, 1.5% and 2.5%). The 1 GHz second revision's electrical item passes with its
worst slew 314.6 ps at the slow corner (limit 320 ps), the 900 MHz one's 221.4 ps.

The 1 GHz lane's spare report
-----------------------------

``make check-spares`` failed on the 1 GHz lane alone (the 900 MHz grade and every other 1 GHz
level and revision pass)::

    FAIL: spare_c14_xor2_0 stands over the kept-out logic (u_induce.u_bucket_file.*)
    FAIL: spare_c16_ao22_0 stands over the kept-out logic (u_induce.u_bucket_file.*)
    ... 19 spare cells of clusters c14 and c16 to c21 in all
    SPARES FAIL: saca_lane

R31 never reached this report at 1 GHz (it was cut short), and the layout is R31's byte for byte.
The plan (``reports/spare_plan.tsv``) put clusters c16 to c21 on one and the same place,
(65.46, 9.82) um, and c14 beside it. Its last step adds clusters where logic cells are many and
clusters far, scoring 5 um bins; the best bin lay in the bucket file's keep-out, so each new
cluster went to the nearest allowed place instead, which left that bin's score as it was, and the
next cluster went there again. Six clusters' cells, set down around one place, spread into the
kept-out bins. The 900 MHz lane's plan has the same fault without the failure: eight clusters (c14
to c21) at (55.46, 55.18) um, none of whose cells reached a kept-out bin. The recursion partition's
and the tiles' plans have no cluster on another's place.

Commit 20bd5a2 takes fill clusters only on bins whose centre is free. Run on this run's globally
placed DEFs, it gave new plans for both lanes with no two clusters on one place, but the 1 GHz
lane, laid out again with it in a work tree, still failed the report on one cell: the cover
cluster c14, placed on the edge of the banned bins (one bin around the kept-out ones), had its
AO22 legalized into bin (12, 2), which the bucket file's cells fill to half only after detailed
placement. Widening the banned ring to two bins was tried and rejected: the cover step could then
reach no place within 30 um of a cell amid the bucket file, (33.07, 34.48) um in the 900 MHz lane.
Commit fb4ad0a takes, for cover and fill alike, places whose whole cluster footprint (2 um either
side, 0.7 um up or down) clears the banned bins, or, for a cover, the clear place nearest the
farthest cell when the one nearest the mean does not reach it, and the former place only when
neither reaches. With it, on this run's globally placed DEFs, the recursion partition's and the
tiles' plans of both grades are byte for byte as before, and both lanes' plans change. Laid out
again from the release's RTL in a work tree (stages 3_4 to the end), both lanes pass the spare
report: worst distance 29.8 um (900 MHz) and 29.6 um (1 GHz), no spare over the kept-out logic.
The rules in ``flow/settings/spares.json`` (kinds, amount, radius, distance limit) and the cluster
counts stay; where the lanes' clusters stand changes. The lanes of both grades, and every tile that
holds them, change, so the release run must be made again.

Lanes with the mended spare plan
--------------------------------

The lane of each grade was laid out again with commit fb4ad0a from the release's RTL in a work
tree (a detached checkout of fb4ad0a, its own build folder), and signed off whole, one run at a
time (``make signoff-saca_lane THREADS=8`` and ``make GRADE=1ghz signoff-saca_lane THREADS=4``):

.. list-table::
   :header-rows: 1

   * - lane
     - verdict
     - setup (ps)
     - hold (ps)
     - power (mW)
     - spare report
   * - 900 MHz, R32 (released plan)
     - SIGNOFF PASS
     - +42.4
     - +10.0
     - 19.16
     - pass, 8 clusters on one place
   * - 900 MHz, plan of fb4ad0a
     - SIGNOFF PASS (28 items)
     - +50.7
     - +11.1
     - 19.19
     - pass, worst distance 29.8 um
   * - 1 GHz, R32 (released plan)
     - SIGNOFF PASS
     - +52.0
     - +13.6
     - 21.34
     - FAIL, 19 cells over the kept-out logic
   * - 1 GHz, plan of fb4ad0a
     - SIGNOFF PASS (28 items)
     - +38.1
     - +13.3
     - 21.33
     - pass, worst distance 29.6 um

Each keeps every bench cycle figure (``bench_cycles`` 6,005). The work tree's sign-off runs read
the locked limits beside it, so their lock item passed (28 items, against 27 in the clean clone).
In the same work tree ``make check-spares`` then built the 900 MHz recursion partition and both
tile revisions around the new lanes and passed at every level: lane 29.8 um, recursion partition
28.4 um, base tile 30.7 um (read multiplexer clusters at 0.3, 6.0 and 6.1 um), second revision
27.0 um. At 1 GHz ``make GRADE=1ghz check-spares`` passed the same way: lane 29.6 um, recursion partition 27.2 um, base tile 29.2 um (0.4, 5.6 and 6.5 um), second revision 28.1 um. These are checks of a work tree, not a release run; the tiles around the
new lanes were not signed off. Sign-off's slack and electrical items alone (``signoff run --only
electrical,slack`` with an output folder of their own) on those tiles passed every item:

.. list-table::
   :header-rows: 1

   * - tile revision, new lanes
     - setup (ps)
     - hold (ps)
     - worst slew, SS (ps, at most 320)
   * - ``saca_tile``
     - +67.2
     - +20.6
     - 220.7
   * - ``saca_tile_ceded``
     - +69.3
     - +17.6
     - 312.8
   * - ``saca_tile_1ghz``
     - +99.4
     - +20.7
     - 189.3
   * - ``saca_tile_ceded_1ghz``
     - +79.9
     - +20.1
     - 266.6

The worst setup path of each is the top's own input path, from ``out_ready`` (at 1 GHz's second
revision ``in_valid``) to a buffer register of the egress (dispatch), as in R32, placed and repaired
again around the new lanes; the 900 MHz base's +67.2 ps against R32's +154.6 ps is that path's
placement. The 1 GHz base keeps the grade's floors (25 ps and 15 ps). The 900 MHz second revision's worst
slew, 312.8 ps against R32's 221.4 ps, leaves 7.2 ps to the limit, the margin to watch in the next
release run. The power item, also asked of the 1 GHz tiles, did not run there: the work tree had
no GDS of the recursion partition, which only the sign-off target writes.

Netlists and layouts
--------------------

SHA-256 of each level's final netlist, DEF and GDS (``build/LEVEL/`` and ``build/1ghz/LEVEL/``);
every file that R31 finished is equal to R31's.

.. list-table::
   :header-rows: 1

   * - level
     - file
     - SHA-256
   * - ``saca_lane``
     - ``final.v``
     - ``14bee97ee3df8dfa073d9487595761ec7af93764be69c21f8f3e688affd6ddc6``
   * - ``saca_lane``
     - ``final.def``
     - ``3bcd6ce0325ff4a5db7a74db6d1bae45494f55f09ae7ac30ea051a2b215b628a``
   * - ``saca_lane``
     - ``final.gds``
     - ``62761646ae773317078a8a63f70f414288fac036d7738930beea424a8e3d7854``
   * - ``saca_recursion``
     - ``final.v``
     - ``2374cdb23b532eb86bb028cc7be66124596737d521f71c7d38720772dcf73ffb``
   * - ``saca_recursion``
     - ``final.def``
     - ``58bf9d68c8fb68494899f94c1ab28d32fd248415dcf72df5622cdbb187b3520c``
   * - ``saca_recursion``
     - ``final.gds``
     - ``5f1c2d1398d07025232f3c5e86873ff2449f518e878b3736f82984a8cea09c79``
   * - ``saca_tile``
     - ``final.v``
     - ``3272f89942a738980e89bc4211048d11a3bd8585377e3a0b8f27dbb20045779b``
   * - ``saca_tile``
     - ``final.def``
     - ``dbbe12f4de482be6a1caeb7e9216006e1f5f3aa7cb70361eb22c8223b5c406c9``
   * - ``saca_tile``
     - ``final.gds``
     - ``b7fc66323ede544f53c24fdeac8899be9c926c97f128d0e9cd3ed892ead1d98e``
   * - ``saca_tile_ceded``
     - ``final.v``
     - ``15010718037e3758d76aa8f0e3a3550168b3046f65cb183f9af06b2a3a852be9``
   * - ``saca_tile_ceded``
     - ``final.def``
     - ``33f923efcd8c62a7fb39dc0c4d4063baaf8465f430b22c407aab98c4bab4c3ce``
   * - ``saca_tile_ceded``
     - ``final.gds``
     - ``f7f6e9025dc6f7da635654f46305005c5bf270012d5fd83bb2cb328e3f180f58``
   * - ``saca_lane (1 GHz)``
     - ``final.v``
     - ``65333b607dd3fad88a7e6cf7185ae0f767b3a0a4a456b966c85a614e8173570a``
   * - ``saca_lane (1 GHz)``
     - ``final.def``
     - ``775187d8fbc522950dc9111c3169667feee98426434ed534667ef29d56577e76``
   * - ``saca_lane (1 GHz)``
     - ``final.gds``
     - ``556fc33f4cdbdb91b828fac6e5f236bfddd6bbbfac095bc7140bbd04b48ce3d7``
   * - ``saca_recursion (1 GHz)``
     - ``final.v``
     - ``29762211cd27b1811f0178510e13a52ad8e969b923671e0a88faeaddd2fe7896``
   * - ``saca_recursion (1 GHz)``
     - ``final.def``
     - ``b788c294092ee2b4cc4e88e6a811a32bb57d00159c3b70b6fe9dcddbafa73602``
   * - ``saca_recursion (1 GHz)``
     - ``final.gds``
     - ``495532952f0f9ef12dce0e75ded8d50fef7e63d44c797671a049b46cf0e155c5``
   * - ``saca_tile (1 GHz)``
     - ``final.v``
     - ``07c51c4deabbeb2eb3b180b451d4603c2e1c7414dae8a022fc51e930dd646afd``
   * - ``saca_tile (1 GHz)``
     - ``final.def``
     - ``88a64bae607113e2877ed0bc33ac2e4e7a2ba7ba6878f9f1cb74b7dbe01ed843``
   * - ``saca_tile (1 GHz)``
     - ``final.gds``
     - ``f6af109f51f8824947865922212d66cf82710392d7aa70feda261b9bc0e7d580``
   * - ``saca_tile_ceded (1 GHz)``
     - ``final.v``
     - ``4cfb5ad47e78a100a326e5dfefc6601b00d61dc2c315998931e127c1b36faef0``
   * - ``saca_tile_ceded (1 GHz)``
     - ``final.def``
     - ``3a1880cb35f9ad963d0a70eccf4f14141447a7ae410a4892b1d18d3755419a84``
   * - ``saca_tile_ceded (1 GHz)``
     - ``final.gds``
     - ``a4c3beaced7e0188f659157b87fdb82c5d5304630a90d78f984873bae52b0981``

Not checked
-----------

- The tile's mutants item stays at 21 of 30 and the ir item is a 'tool:' row (``tb/pending``).
- The lane's late-enable register groups (1,368 flip-flops) are not gated, and two lane output
  gates (82 flip-flops) are enabled in every cycle of the workload (run R30).
- The benches never run scan, so a gate's test enable stuck low is not caught by them; scan capture
  is not simulated, and random-phase resets are not covered, as before.
- The locked recursion file list read by ``tb/recursion/run.sh`` lacks the clock gate and its
  model, so that script no longer builds the recursion bench; sign-off and ``make`` take their
  lists from ``designs/saca_recursion.json``.
