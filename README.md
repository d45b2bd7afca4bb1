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

The design is not signed off. `saca_lane` and `saca_recursion` have SIGNOFF PASS. Both revisions of
`saca_tile` are SIGNOFF OPEN on two listed items, which stand in `tb/pending` (the project's one
pending list) with their figures:

- mutants: 24 of 30 caught against a bar of 26 (16 of 20 in control logic, bar 14), again in
  release 1.2 (run R22). No input reaches the six survivors, and the row gives the reason for
  each. Three of them now break an RTL assertion, which the mutants check does not run, since it
  simulates the mutated design with its assertions removed (run R21).
- ir: a fault of the command (a 'tool:' row). Its analysis draws each partition's whole current at
  one node, so `u_recursion` reads 2.74% (VDD) and 2.77% (VSS) in the base and 3.03% and 3.05% in
  the second revision. The project's IR share check (`make check-ir-share`) stands in: the top's
  own cells drop at most 0.74%, each partition at most 0.57% in its own run, and the top with the
  worst partition at most 1.31%.

Everything else passes at every level, among it the register comparison with the RTL, the levels
check, DRC and LVS. The second revision keeps the base's netlist and pin order (sign-off's frozen
check), and the pin comparison shows every west, east and south pin unchanged and the north pins in
order and pitch on the new edge. The project's own checks pass: scan shift through every chain,
four-state simulation after reset, flat timing across the hierarchy, the targets and the IR share.

| target | specification | base revision | second revision | 1 GHz base | 1 GHz second revision | run, commit |
| --- | --- | --- | --- | --- | --- | --- |
| clock, slow corner | 900 MHz | setup slack lane +56.1 ps, recursion +43.0 ps, tile +82.7 ps | tile +82.8 ps, partitions as base | 1 GHz: setup slack lane +32.8 ps, recursion +50.0 ps, tile +74.5 ps | tile +67.9 ps | R22, 2914e29 (900 MHz as in R16 and R20; 1 GHz partitions and base tile as in R20; 1 GHz second revision moved from R20's +72.1 ps by the base's drive sizing) |
| hold, fast corner | no negative slack | lane +5.0 ps, recursion +7.5 ps, tile +17.3 ps | tile +10.1 ps | lane +13.2 ps, recursion +14.5 ps, tile +15.9 ps | tile +17.8 ps | R22, 2914e29 (900 MHz as in R16 and R20; 1 GHz tiles moved from R20's +20.5 ps and +19.1 ps by the base's drive sizing) |
| tile throughput | at least 400 symbols a kilocycle | 544 on the sustained workload, 451 on repetitive genomic text (240 with one engine) | same RTL | same RTL, in cycles | same RTL | tile bench in R16; `+test=repetitive` from ce72825 |
| lane cycles, typical genomic block | at most 6,800 | 6,005 a block over four blocks | same RTL | same RTL | same RTL | lane bench in R16 |
| engine cycles a string, sustained stream | at most 5,120, derived from the tile's throughput (`doc/budget.rst`) | 3,938 for 338 names with one deeper level; 3,741 to 4,813 on the repetitive stream | same RTL | same RTL | same RTL | recursion bench in R16; tile bench at ce72825 |
| cells | about 109,000 | 130,627 synthesized at all levels (146,782 placed, with scan and repair), two engines | same netlist | 131,837 at all levels by sign-off's count (152,146 routed, with scan and repair) | same netlist | R16; `runs/engine-count.rst`; 1 GHz: R19, 235ebfd |
| SRAMs | 34 | 34 | 34 | 34 | 34 | RTL |
| SLVT share | at most 35% | 2.8% of the tile's cells | same cells | 6.5% of the tile's cells | same cells | own targets check in R16; 1 GHz: R19, 235ebfd |
| outline | 1.3:1, die at most 96,500 um2 (second revision: less the strip) | 351.984 x 270.810 um, 95,321 um2 | 351.984 x 251.853 um, 88,648 um2 | as 900 MHz | as 900 MHz | R16 |
| top channels | at most 12 um | widest gap 12.00 um | widest gap 12.00 um | widest gap 12.00 um | widest gap 12.00 um | own targets check in R16; 1 GHz: R19, 235ebfd |
| pins | west, east and south kept; north in order and pitch | base | 306 pins: 229 unchanged, 77 on the new edge (PINS PASS) | as 900 MHz | 306 pins: 229 unchanged, 77 on the new edge (PINS PASS) | `make compare-pins` in R16; 1 GHz: R19, 235ebfd |
| static IR drop | 2.5% a rail, shared: 1.5% partition, 1.0% top | own runs: lane 0.24%, recursion 0.57%; top's own cells 0.74%; sign-off's analysis 2.77% at `u_recursion` (listed, 'tool:') | top's own cells 0.74%; 3.05% at `u_recursion` (listed, 'tool:') | own runs: lane 0.30%, recursion 0.63%; top's own cells 0.82%; 3.08% at `u_recursion` (listed, 'tool:') | top's own cells 0.90%; 3.39% at `u_recursion` (listed, 'tool:') | R16 and the IR share check; 1 GHz: R19, 235ebfd |
| DRC, LVS | no error beyond a stock block's | pass at every level | pass | pass at every level | pass | R16; 1 GHz: R19, 235ebfd |
| function checks | bench, 90% coverage, 85% mutants | lane and recursion pass; tile 99.5% of lines and 99.1% of branches, mutants 24 of 30 (listed) | as base | as 900 MHz (mutants listed) | as base | R16; CI run R17, 752 s; 1 GHz: R19, 235ebfd |

Figures that rest on the memories' typical-only views, the model or a bench are estimates.

In the 1 GHz grade (runs R19, R20 and R22), `saca_lane_1ghz` and `saca_recursion_1ghz` have SIGNOFF
PASS. Both tile revisions fail only the same two listed items as the 900 MHz tile, with their
1 GHz figures. The second revision's slew, over the limit in release 1.1, passes at 297.9 ps since
the base sizes the drivers of the nets that the ECO moves (run R21), and in R22 it reads setup
+67.9 ps and hold +17.8 ps; the 1 GHz base reads +74.5 ps and +15.9 ps. The grade's own
checks pass: flat timing across the hierarchy (func SS +32.7 ps, FF hold +13.2 ps), scan shift,
four-state simulation with each reset alone, the targets, the IR share and the views readback.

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
platform of OpenROAD-flow-scripts. `make route` builds every level to GDS, `make signoff` does all
of release 1.0's run, `make signoff-LEVEL` runs one level's sign-off, and `make check-own` the
project's own checks. `make signoff-1ghz` builds and signs off the 1 GHz grade in the same way
under `build/1ghz`, and `GRADE=1ghz` gives any other target the grade (`make GRADE=1ghz route`).

## Test

    make ci
