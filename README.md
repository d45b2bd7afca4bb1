# Gyrfalcon-SACA

Gyrfalcon-SACA is the induced-sorting suffix-array tile of the indexing accelerator. It sorts
independent blocks of up to 1,024 byte symbols with four lanes and a shared recursion partition of
two engines, and returns each block's suffix array with its Burrows-Wheeler transform in arrival
order. It is built on ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C) in three levels:
`saca_tile` (top), four `saca_lane` and one `saca_recursion`, and is delivered in two revisions:
the base outline, and a second revision with a strip of 7% of the height ceded at the north. A
1 GHz speed grade of both revisions is built beside it from the same RTL, floorplan and pins.

![routed tile](doc/images/saca_tile.png)

The specification is `doc/plan.rst` with `doc/interface.rst`, the integration notes are
`doc/integration.rst`, the design review is `doc/design_review.rst`, and every layout and sign-off
run is recorded in `runs/`.

## After release 1.5

The main branch holds one change of the top's RTL after release 1.5 that no release run has yet
signed off in full. A `STATUS` read carried out after a core reset of the minimum length (4 `clk`
cycles) returns the reset value 0x01000000: the registers that relay the lanes' busy and error bits
to the register core now take the core reset, where before a read could still show finished blocks
on lanes 2 and 3 (design review row V5). The tile testbench's `reset_sweep` run reads `STATUS`
across such a reset at five sampling edges, and fails on release 1.5's RTL. The targets check
measures the top channels with the two named regions in them, which the frozen floorplan does not
meet (a listed miss, below), and the spare plan keeps flip-flops out of the side channels of both
revisions. `ID` stays 0x5ACA0101. Run R35 (`runs/R35.rst`) built the four tile revisions of commit
6114a34 on release 1.5's partitions, whose sign-off runs of R33 it reused, and signed them off one
at a time: all four are SIGNOFF OPEN on the listed mutants and ir items alone (setup and hold
+125.1/+20.7 ps in the base, +121.5/+20.8 ps in the second revision, +101.9/+20.8 ps and
+108.1/+17.5 ps at 1 GHz, the 1 GHz base keeping the grade's floors), both second revisions pass
their frozen and electrical items (worst slew 273.2 ps against 320 ps). The bench's
cycle figures, the mutants item's draw, catch and survivors (21 of 30) and the tile's power
(108.68 mW at 900 MHz) are release 1.5's. The spare reports pass in
both grades, and at 900 MHz the pin comparison passes and the project's own checks fail only the
targets check on the top channels. No release run has been made of this change: the next one
makes every level of both grades from one clean checkout and marks the release.

## Release 1.5 (not yet released)

Release 1.5 is to be a new base of every level in both grades that recovers power with release
1.4's function, cycle counts, outlines, pins and spare plan (the specification's chapter Power
recovery). Every memory's clock pin is behind a clock gate enabled by its access enable, and
register groups with a common enable have clock gates of their own in the RTL: 50 in each lane, 78
in each recursion engine. The work behind it, with the measurement of release 1.4 and each
lever's estimate and gain, is run R30.

Its second release run, R32 (`runs/R32.rst`), ran `make signoff` and `make signoff-1ghz`
uninterrupted from one clean checkout of commit 42adaef (the first, R31 of commit 76df13e with the
same build inputs, was cut short). `make signoff` failed only the two tile revisions, each open on
the listed mutants and ir items alone. `make signoff-1ghz` failed those and `check-spares`: the
1 GHz lane's spare report found 19 spare cells over the bucket file's kept-out logic, since the
spare plan had piled six clusters on one place at the keep-out's edge. The spare plan is mended
(commits 20bd5a2 and fb4ad0a), which changes the lanes of both grades and every tile that holds
them, so release 1.5 is not marked and its release run is to be made again from a commit that holds
the mend. Its third release run, R33 (`runs/R33.rst`, commit af41b1a), was stopped after the
partitions of both grades (all SIGNOFF PASS, the spare report passing on the mended lanes) and the
900 MHz base tile (open on the listed items alone) had signed off, so release 1.5 is still not
marked. In R32 both partitions are SIGNOFF PASS in both grades (lane 19.16 mW at 900 MHz and
21.34 mW at 1 GHz, recursion partition 30.10 and 33.52 mW); the tile draws 108.62 mW at 900 MHz
against a goal of 152.8 mW (release 1.4: 169.84 mW) and 120.92 mW at 1 GHz against 169.7 mW
(188.56 mW), with every bench figure release 1.4's (544 symbols a kilocycle, a workload window of
35,747 cycles); both second revisions pass their frozen, electrical and pin checks, and views
readback and the project's own checks pass in both grades. Until release 1.5 is run, release 1.4
(below) is the released design; it is rebuilt from a clean checkout of commit 04a60a7 with its own
`make signoff` and `make signoff-1ghz`.

![clock gates of the recursion partition](doc/images/saca_recursion_gates.png)

## Release 1.4

Release 1.4 is a metal-only revision of release 1.3. `STATUS` bit 24 (`IDLE`) tells software that
no block is in flight, and `ID` reads 0x5ACA0101, whose low byte counts the metal revisions of one
base (`doc/interface.rst`, "Register port"). The RTL, the specification and the tile's testbench
carry the change. The partitions and the tile's base layers are release 1.3's: `make start`
rebuilds release 1.3 from commit ed91624 in a tree of its own and stops unless every level's final
netlist, DEF and GDS matches run R26's SHA-256. The change is made on 13 named spares of each
grade's base tile, beside the read multiplexer, whose own access and address decodes it takes, and
only the touched nets are routed again (`scripts/metal_patch.py`, `flow/metal_patch.tcl`; the
specification's chapter Spare cells). Release 1.4 is commit 04a60a7. Its run is R29
(`runs/R29.rst`): one uninterrupted `make signoff` and one uninterrupted `make signoff-1ghz` from
one clean checkout of that commit, which rebuilt release 1.3, patched it and signed off every level
and revision of both grades. The work behind it is run R27; a first release run of commit 1d2fac1
(run R28) failed the project's four-state check of the tile, whose own bench still expected
release 1.3's `ID` (corrected in bd81517). R29's netlists, DEFs and GDS files are R28's byte for
byte, and so are its figures. The scripts of the metal-only change (`flow/metal.mk`,
`flow/metal_patch.tcl`, `scripts/metal_patch.py`, `scripts/start_sums.py`) stay in the tree,
outside the build and CI; they run at commit 04a60a7, whose Makefile includes `flow/metal.mk`.

In R29 sign-off's frozen check of each patched base (base layers, pins and outline against the
rebuilt release 1.3) passes with 0 cells added, removed, moved or resized and 40 (900 MHz) or 43
(1 GHz) nets routed again, the equivalence check with the changed RTL's synthesized netlist and the
register comparison with the changed RTL pass, both partitions of both grades are SIGNOFF PASS,
the four tile revisions are open on the listed mutants and ir items only, and the pin comparison,
the views readback, the spare reports and the project's own checks pass. Still open: the tile's
mutants (24 of 30) and ir ('tool:') items, so the design is not signed off (see Status).

![patch of the 900 MHz base tile](doc/images/saca_tile_patch.png)

## Release 1.3

Release 1.3 is commit ed91624. It puts spare cells into the base layers of every level in both
grades and both revisions, for a later change in the metal layers alone (the specification's
chapter Spare cells): clusters of 18 cells planned from the data flow, 450 (900 MHz) or 432 (1 GHz) cells in each
lane, 504 or 522 in the recursion partition and 549 or 566 at the top, with three clusters beside
the register core's read multiplexer, and every logic cell within 30.1 um of a cluster (limit
40 um). Synthesis no longer uses the full adder, whose carry-to-sum arc the partitions' timing
models left out (run R25). The RTL and the testbench are release 1.2's. With the spares in place, the second
revision's ECO also places again the side-channel loads of the north-pin cells that it moves, and
the base sizes those nets' drivers in both grades. The planned register-port change is mapped on
paper onto 25 named spares of each grade's base tile. Its figures come from run R26
(`runs/R26.rst`): one uninterrupted `make signoff` and one uninterrupted `make signoff-1ghz` from
one clean checkout of that commit; the work behind it is runs R23 and R25. A first release run of
commit 2628163 (run R24) passed every part but the 900 MHz views readback. The release record gives the
SHA-256 of every level's final netlist, DEF and GDS in both grades.

![spare clusters of the base tile](doc/images/saca_tile_spares.png)

## Release 1.2

Release 1.2 is commit 2914e29. At 1 GHz the base tile sizes 20 drivers for the second revision's
wires, which brings that revision's slew under the limit (297.9 ps against 320 ps), and the RTL
asserts three invariants behind the tile's mutant survivors. The 900 MHz netlists and layouts are
byte for byte release 1.1's. Its figures come from run R22 (`runs/R22.rst`): one uninterrupted
`make signoff` and one uninterrupted `make signoff-1ghz` from one clean checkout of that commit;
the work behind it is run R21.

## Release 1.1

Release 1.1 is commit 379e229. It adds the 1 GHz speed grade of both revisions beside the released
900 MHz design, whose figures it keeps. Its figures come from run R20 (`runs/R20.rst`):
`make signoff` and `make signoff-1ghz` from one clean checkout of that commit, each level's
sign-off run taken one at a time, the hand-off views of both grades read back, and the project's
own checks of both grades.

## Release 1.0

Release 1.0 is commit a071c30. Its figures come from run R16 (`runs/R16.rst`), one `make signoff`
from a clean checkout of that commit, which rebuilt every level and both revisions to GDS, ran the
sign-off command on each level one at a time, wrote the hand-off views and ran the pin comparison
and the project's own checks.

## Status

The design is not signed off. Release 1.4 is the released design. The figures below come from
release 1.3, commit ed91624, run R26, unless a row names another run; release 1.4's run R29 (and
before it R28, byte for byte the same layouts) gave the same verdicts at every level, with the
figures that its rows name. The main branch's design, release 1.5's partitions (signed off in run
R33) with the tiles of the `STATUS` change (run R35), is described under "After release 1.5" and
at the end of this section. `saca_lane` and `saca_recursion` have SIGNOFF PASS in both grades.
All four revisions of `saca_tile` (base and second revision, 900 MHz and 1 GHz) are SIGNOFF OPEN on
two listed items, which stand in `tb/pending` (the project's one pending list) with their figures:

- mutants: 24 of 30 caught against a bar of 26 (16 of 20 in control logic, bar 14), the best of
  three attempts of different kinds. No input reaches the six survivors, and the row gives the
  reason for each. Three of them break an RTL assertion, which the mutants check does not run
  (run R21), and at ten times the configured patience no survivor's proof finished, since the
  command kept its proofs' CPU limits (run R23).
- ir: a fault of the command (a 'tool:' row, tried again in R26 and in release 1.4's runs R28 and R29 with the same result). Its analysis
  draws each partition's whole current at one node, so `u_recursion` reads 2.74% (VDD) and 2.78%
  (VSS) in the 900 MHz base and 3.04% and 3.06% in its second revision. The project's IR share check (`make check-ir-share`) stands in: the
  top's own cells drop at most 0.74%, each partition at most 0.57% in its own run, and the top with
  the worst partition at most 1.31%.

Everything else that the sign-off command judges passes at every level, among it the register
comparison with the RTL, the levels check, DRC and LVS, and the electrical item of both second
revisions. The second revision keeps the base's netlist, spares included, and pin order (sign-off's
frozen check), and the pin comparison shows every west, east and south pin unchanged and the north
pins in order and pitch on the new edge. The spare report passes at every level and revision of
both grades. The project's own checks pass: scan shift through every chain (the spare flip-flops
named as not scanned), four-state simulation after each reset, flat timing across the hierarchy,
the targets as the check then measured them (the top channels outside the named regions) and the
IR share. The views readback passes at every level of both grades: no model arc
differs from its netlist path by more than 2.17 ps (3 ps or 0.5% allowed); in R24 the 900 MHz lane's model
read one arc 5.45 ps optimistic, through a full adder's carry-to-sum arc (run R25).

| target | specification | base revision | second revision | 1 GHz base | 1 GHz second revision | run, commit |
| --- | --- | --- | --- | --- | --- | --- |
| clock, slow corner | 900 MHz | setup slack lane +39.6 ps, recursion +49.8 ps, tile +121.8 ps | tile +130.9 ps, partitions as base | 1 GHz: setup slack lane +33.3 ps, recursion +47.9 ps, tile +33.1 ps | tile +36.5 ps | R29, 04a60a7 (release 1.4's patched tiles, as R28; R26 within 0.6 ps) |
| hold, fast corner | no negative slack | lane +5.9 ps, recursion +10.6 ps, tile +20.7 ps | tile +17.2 ps | lane +12.9 ps, recursion +10.6 ps, tile +20.6 ps | tile +20.2 ps | R29, 04a60a7 (as R28) |
| tile throughput | at least 400 symbols a kilocycle with two engines (no target with one) | 544 on the sustained workload, 451 on repetitive genomic text (240 with one engine) | same RTL | same RTL, in cycles | same RTL | tile bench in R16; `+test=repetitive` from ce72825 |
| lane cycles, typical genomic block | at most 6,800 | 6,005 a block over four blocks | same RTL | same RTL | same RTL | lane bench in R16 |
| engine cycles a string, sustained stream | at most 5,120, derived from the tile's throughput (`doc/budget.rst`) | 3,938 for 338 names with one deeper level; 3,741 to 4,813 on the repetitive stream | same RTL | same RTL | same RTL | recursion bench in R16; tile bench at ce72825 |
| cells | about 109,000 | 134,860 synthesized at all levels, two engines; 153,185 routed by the targets check's count, with scan, repair and 2,535 spares | same netlist | 134,414 synthesized; 157,296 routed, with 2,502 spares | same netlist | R26, ed91624; `runs/engine-count.rst` |
| power on the workload, typical corner | tile at most 152.8 mW at 900 MHz and 169.7 mW at 1 GHz (10% under release 1.4) | main: 108.68 mW (lane 19.19 mW, recursion 30.10 mW); release 1.4: 169.84 mW | main: 108.68 mW; release 1.4: 169.84 mW | main: 120.88 mW (lane 21.33 mW, recursion 33.52 mW); release 1.4: 188.56 mW | main: 120.88 mW; release 1.4: 188.55 mW | main: partitions R33 (af41b1a), tiles R35 (6114a34); release 1.4 R29 |
| SRAMs | 34 | 34 | 34 | 34 | 34 | RTL |
| spare cells | about 1.5% of each level's logic cells; every logic cell within 40 um of a cluster; three clusters within 15 um of the register core's read multiplexer | lane 450 (1.59%), recursion 504 (1.60%), tile 549; worst distance 30.1 um; read multiplexer 0.2, 5.9 and 6.2 um | tile 549, worst distance 29.9 um | lane 432 (1.49%), recursion 522 (1.61%), tile 566 (worst distance 28.6 um; read multiplexer 0.4, 5.8 and 6.3 um) | tile 566, worst distance 28.4 um | `make check-spares` in R26 |
| SLVT share | at most 35% | 0.87% of the tile's cells (0.88% without the spares) | same cells | 2.25% of the tile's cells (2.28% without the spares) | same cells | own targets check in R26 |
| outline | 1.3:1, die at most 96,500 um2 (second revision: less the strip) | 351.984 x 270.810 um, 95,321 um2 | 351.984 x 251.853 um, 88,648 um2 | as 900 MHz | as 900 MHz | R16 |
| top channels | at most 12 um | widest gap 32.18 um, above the keep-out (egress region and the spine's east end): missed, listed | 25.92 um, the dispatch region: missed, listed | as 900 MHz | as 900 MHz | own targets check in R35 (frozen floorplan), measured with the named regions in the top-level space |
| pins | west, east and south kept; north in order and pitch | base | 306 pins: 229 unchanged, 77 on the new edge (PINS PASS) | as 900 MHz | 306 pins: 229 unchanged, 77 on the new edge (PINS PASS) | `make compare-pins` in R24 |
| static IR drop | 2.5% a rail, shared: 1.5% partition, 1.0% top | IR share check passes (figures of its parts in R24: lane 0.23%, recursion 0.57%, top's own cells 0.74%); sign-off's analysis 2.78% at `u_recursion` (listed, 'tool:') | IR share check passes; 3.06% at `u_recursion` (listed, 'tool:') | IR share check passes (R24: lane 0.26%, recursion 0.63%, top's own cells 0.84%); 3.09% at `u_recursion` (listed, 'tool:') | IR share check passes; 3.40% at `u_recursion` (listed, 'tool:') | R29, 04a60a7 (as R26 and R28), and the IR share check; part figures R24 |
| DRC, LVS | no error beyond a stock block's | pass at every level | pass | pass at every level | pass | R26, ed91624 |
| function checks | bench, 90% coverage, 85% mutants | lane and recursion pass; tile 99.5% of lines and 99.1% of branches with the IDLE checks, mutants 24 of 30 on release 1.4's RTL (listed) | as base | as 900 MHz (mutants listed) | as base | R29, 04a60a7 (as R28) |

Figures that rest on the memories' typical-only views, the model or a bench are estimates.

Open on the main branch: release 1.5 is not marked (its third release run R33 was stopped after
the partitions of both grades and the 900 MHz base tile had signed off, with the mended spare plan
passing the spare report); the top channels miss the 12 um limit at the two named regions (32.18 um
in the base, 25.92 um in the second revision, listed in `tb/pending`, since the frozen outlines
cannot meet it); the hand-off views of the new tiles and their readback, and the 1 GHz grade's
pin comparison and own checks, have not run on them (run R35); the tile's mutants item catches 21 of 30 (`tb/pending` gives every
survivor's reason) and its ir item is a 'tool:' row; `ID` reads 0x5ACA0101 in releases 1.4 and 1.5
and on the main branch alike, so software cannot tell the `STATUS` change from the register map;
the lane's register groups with late enables (1,368 flip-flops) are not gated, and the lane's drain
and sender output gates (82 flip-flops) are enabled in every cycle of the workload (run R30); the
locked recursion file list read by `tb/recursion/run.sh` lacks the clock gate and its model, so
that script no longer builds (sign-off and `make` are not affected); the benches never run scan,
so a gate's test enable stuck low is not caught by them.

In the 1 GHz grade (run R29, release 1.4), `saca_lane_1ghz` and `saca_recursion_1ghz` have SIGNOFF PASS, and
both tile revisions are open on the same two listed items as the 900 MHz tile, with their 1 GHz
figures. The base tile keeps the grade's margins for its second revision (setup +33.1 ps against
25 ps, hold +20.6 ps against 15 ps), and the second revision's electrical item passes. The grade's own checks and its views readback pass: flat timing across the hierarchy (func SS +32.7 ps, FF hold +10.6 ps), scan shift, four-state simulation with each reset alone, the targets, the IR share and the spare reports.

## Hand-off

`make views` writes, for each revision and each partition, the GDS, the final netlist, the LEF
abstract, Liberty at SS, TT and FF, SPEF at each corner and the SDC of each mode into
`build/views/LEVEL/`, and `make GRADE=1ghz views` the 1 GHz grade's into `build/1ghz/views/LEVEL/`.
`make check-views` reads them back against the layouts and netlists. `doc/integration.rst`
describes them, the pins, clocks, resets and supplies, and what differs between the revisions and
the grades.

## Tools

The project needs the `signoff` command, whose verdict SIGNOFF PASS is the only sign-off, and the
synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst` (with
their versions and the step that each runs), with OpenROAD, Yosys, Verilator, KLayout and the ASAP7
platform of OpenROAD-flow-scripts. `make route` builds every level to GDS, `make signoff` builds
and signs off every level and revision, writes the hand-off views and runs the pin comparison, the
spare reports and the project's own checks, `make signoff-LEVEL` runs one level's sign-off, and
`make check-own` the project's own checks. `make signoff-1ghz` builds and signs off the 1 GHz grade
in the same way under `build/1ghz`, and `GRADE=1ghz` gives any other target the grade
(`make GRADE=1ghz route`). `SIGNOFF_JOBS` gives the sign-off runs their own job count (by default
`THREADS`), which changes only their wall time, so that a release run keeps the layouts' pinned
thread counts (8 at 900 MHz, 4 at 1 GHz) and signs off with the whole machine. An earlier release is rebuilt from a clean checkout of its commit with
that commit's own `make signoff` and `make signoff-1ghz` (release 1.4 rebuilds release 1.3 from its
commit and patches it).

## Test

    make ci
