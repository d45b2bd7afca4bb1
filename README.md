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

The design is not signed off. The lane has SIGNOFF PASS. The tile and the recursion partition are
routed with GDS and have whole sign-off runs in both modes, with their misses open in `tb/pending`
(the project's one pending list): the tile's mutant bar, its IR drop as the command draws a
partition's power, its levels check, and the recursion partition's register comparison with the
RTL. The recursion partition's routed layout predates the fix 6fce909, and its rebuild from that
commit leaves 370 router violations, so it has no clean layout of its current RTL yet.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock, slow corner | 900 MHz | setup slack lane +48.0 ps, recursion +52.3 ps, tile +141.4 ps | sign-off runs R11/R12 (`runs/`) |
| hold, fast corner | no negative slack | lane +9.2 ps, recursion +5.3 ps, tile +11.5 ps | same runs |
| tile throughput | at least 400 symbols a kilocycle | 544 on typical and run-heavy genomic blocks | tile bench `+test=workload`, 2b1d916 |
| tile throughput, repetitive genomic blocks | at least 400 symbols a kilocycle | 451 (240 with one engine) | tile bench `+test=repetitive`, ce72825 |
| lane cycles, typical genomic block | at most 6,800 | 6,005 a block over four blocks | lane bench, 5b92024 |
| engine cycles a string, sustained stream | at most 5,120, derived from the tile throughput | 3,938 for 338 names with one deeper level | recursion bench `+test=budget`, a47284c; `doc/budget.rst` |
| cells | about 109,000 | 130,447 at all levels, two engines | tile sign-off run R12; `runs/engine-count.rst` |
| SRAMs | 34 | 34 | RTL |
| SLVT share | at most 35% | 4.8% of the tile | own targets check, placed levels |
| static IR drop | 1.5% partition, 1.0% top | lane 0.31%, recursion 0.69%, top's own cells 0.60% VDD and 0.75% VSS (open, see `tb/pending`) | sign-off runs R11/R12 |
| top channels | at most 12 um | widest gap 12.00 um in both outlines | own targets check, placed tile |
| function checks | bench, 90% coverage, mutants | pass at lane and recursion; tile coverage 99.5% lines, mutants 24 of 30 (open) | `make ci` at 2b1d916 |

Figures from placed levels, the model or a typical-only SRAM view are estimates.

## Tools

The project needs the `signoff` command, whose verdict SIGNOFF PASS is the only sign-off, and the
synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, with
OpenROAD, Yosys, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts. `make` builds
each level through routing (`make route`), the partitions' views and the sign-off runs
(`make signoff-LEVEL`), and the project's own checks (`make check-own`). `make views` writes the
hand-off views of both revisions, which the integration notes describe.

## Test

    make ci
