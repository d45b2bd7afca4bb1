# Gyrfalcon-SACA

Gyrfalcon-SACA is the induced-sorting suffix-array tile of the indexing accelerator. It sorts
independent blocks of up to 1,024 byte symbols with four lanes and a shared recursion partition of
two engines, and returns each block's suffix array with its Burrows-Wheeler transform in arrival
order. It is built on ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C) in three levels:
`saca_tile` (top), four `saca_lane` and one `saca_recursion`.

![routed tile](doc/images/saca_tile.png)

The specification is `doc/plan.rst` with `doc/interface.rst`, the design review is
`doc/design_review.rst`, and every layout and sign-off run is recorded in `runs/`. The RTL is
frozen at commit 5b92024; one change since then (6fce909) fixed a recursion bug found by a failing
bench run, as its commit says.

## Status

The design is not signed off. The lane has SIGNOFF PASS. The recursion partition and the tile are
routed with GDS and have whole sign-off runs, but their last runs read layouts that predate the
recursion fix 6fce909, so they are open. Open items are listed with their figures in `tb/pending`,
the project's one pending list.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock, slow corner | 900 MHz | lane +48.0 ps setup, recursion +52.3 ps, all modes and corners | sign-off, lane at 8a6922d, recursion at 89f5da4 layout |
| hold, fast corner | no negative slack | lane +9.2 ps, recursion +5.3 ps | same runs |
| tile throughput | at least 400 symbols a kilocycle | 544 | tile bench `+test=workload`, 8a6922d |
| lane cycles, typical genomic block | at most 6,800 | 6,005 a block over four blocks | lane bench, 5b92024 |
| engine cycles, 340 names with one deeper level | at most 2,700 | 3,938 (open) | recursion bench `+test=budget`, a47284c |
| cells | about 109,000 | 130,881 synthesized, two engines | `runs/engine-count.rst` |
| SRAMs | 34 | 34 | RTL |
| SLVT share | at most 35% | 4.8% of the tile | own targets check, placed levels |
| static IR drop | 1.5% partition, 1.0% top | lane 0.31%, recursion 0.69% | sign-off, as above |
| top channels | at most 12 um | widest gap 12.00 um in both outlines | own targets check, placed tile |
| function checks | bench, 90% coverage, mutants | lane and recursion pass; tile mutants 22 of 30 (open) | `make ci` |

Figures from placed levels, the model or a typical-only SRAM view are estimates.

## Tools

The project needs the `signoff` command, whose verdict SIGNOFF PASS is the only sign-off, and the
synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, with
OpenROAD, Yosys, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts. `make` builds
each level through routing (`make route`), the partitions' views and the sign-off runs
(`make signoff-LEVEL`), and the project's own checks (`make check-own`).

## Test

    make ci
