R23: spare cells at every level, the second revision's slew, and the tile's mutants
===================================================================================

R23 is the work behind release 1.3 (run R24): spare cells in the base layers of every level of
both grades, the second revision's slew after the spares moved the base's placement, a third
attempt at the tile's mutants item, and the planned register-port change mapped on paper. The
layouts of this run were built in the working tree and in a clean clone of commit e6c4516
(``make route route-saca_tile_ceded THREADS=8`` and ``make GRADE=1ghz route
route-saca_tile_ceded THREADS=4``, the release's thread counts), and judged by
``signoff run CONFIG --only slack,electrical``. The clean clone's layouts gave the same figures as
the working tree's to the last digit.

Spares
------

The clusters are planned on the globally placed DEF and created at the start of the placement
stage (``doc/units/spares.rst``). The plan went through three versions:

.. list-table::
   :header-rows: 1

   * - version
     - what it did
     - what the spare report read
   * - first
     - anchors at units' medoids, cover of the logic cells to 30 um, fill to 1.5% of the cells
     - lane: clusters over the bucket file (the bins of its cells at global placement moved in
       legalization); tile: no plan at 1 GHz, since a medoid lay over a lane, where global
       placement had left top cells
   * - second
     - medoids and cover taken at the nearest row for cells off the rows, a bin kept clear around
       the bucket file, each port's place counted as a future buffer, 1.7% of the cells
     - partitions pass (lane 28.4 um worst distance, recursion 23.8 um); the tile fails, with a
       repair buffer 57.5 um (900 MHz) and 48.1 um (1 GHz) from its nearest cluster in top rows
       that held no cell at global placement; the second revision's ECO scattered the south
       channel's clusters (spreads of 11 to 38 um), since that channel loses its rows
   * - third (released)
     - the tile covers every row (sampled every 4 um along every fourth row); the ECO moves a
       cluster with a displaced cell whole to the row place nearest its old centre outside the
       named regions
     - every level and both revisions pass in both grades (worst distances 23.8 to 30.0 um,
       limit 40 um); the ECO moved eight south-channel clusters 44 to 56 um into the spine and
       two north ones 4 to 5 um south of the new edge

Each level's spare count is the same in both grades but the tile's: lane 24 clusters (432 cells),
recursion partition 27 (486), tile 30 (532) at 900 MHz and 31 (549) at 1 GHz. In each
partition six to nine clusters came from the distance rule and the rest from the amount; in the
tile 24 of 30 came from the distance rule.

The spare report was seen to fail on two bad inputs: the lane's final DEF judged with a distance
limit of 20 um (``FAIL: logic cell _30448_ is 28.4 um from its nearest cluster``, exit 1), and a
copy of that DEF with ``spare_c4_nand2_0/A`` moved from its tie net to a logic net (``FAIL:
spare_c4_nand2_0/A is not tied in its cluster``). The scan check, which now fails on any flip-flop
that is not a spare and stands on no chain, was seen to fail on a copy of the lane's placed netlist
with the first scan input tied low (``768 flip-flops that are not spares are on no chain``).

On the working tree's lane with spares, ``signoff run signoff/saca_lane.toml --only
equiv,rtl,structure,frozen,clocks,placement`` passed every item it ran (frozen not applicable),
and ``make equivalence-saca_lane`` proved the placed netlist equal to the RTL with the spares in it.

Second revision's slew
----------------------

The spares moved the base's placement at every level, and with it the second revision's ECO. Its
electrical item was judged after each change:

.. list-table::
   :header-rows: 1

   * - attempt
     - 900 MHz second revision
     - 1 GHz second revision
   * - spares alone (drive estimate at 1 GHz only, 258 ps)
     - 3 pins over, worst ``_5420_/B1`` 361.2 ps: ``rebuffer968``, a BUFx4 on ``reg_wdata[9]``,
       moved from the top of the east channel into the spine at (267.3, 64.8), drives three
       front-end loads left at y = 228 um
     - 1 pin over, ``rebuffer1165/A`` 329.1 ps, driven by ``rebuffer1850`` (sized BUFx3 to BUFx4,
       estimate 242.3 ps: 0.736 of sign-off's slew)
   * - drive estimate in both grades at 224 ps (320 x 0.70), commit e6c4516, clean clone
     - passes, worst 299.5 ps (28 drivers sized, 13 nets kept as pin-driven)
     - 2 pins over, worst ``rebuffer1162/A`` 362.4 ps: ``rebuffer1849`` (BUFx5, estimate 217.2 ps)
       moved to the spine at (249.0, 64.8) drives loads left at y = 243 um (19 sized, 12 kept)
   * - also the side-channel loads of moved input-pin cells placed again, commit 9101804
     - passes, worst ``output1459/A`` 276.8 ps (28 loads placed again; 10 drivers sized, 1 kept)
     - passes, worst ``rebuffer1210/A`` 240.1 ps (20 loads placed again; 5 drivers sized, 1 kept)

The ECO's own extraction read the first attempt's three 900 MHz pins at 291.8, 314.7 and 290.4 ps
against sign-off's 361.2, 355.7 and 348.2 ps, so its repair rounds found nothing there. An estimate
priced on M4 and M5 instead of M6 and M7 flagged ``rebuffer968``'s net (312.8 ps) but read the
pin-driven nets at up to 441.8 ps where sign-off reads under 320 ps; it was not kept. The cause in
both grades is the same as in run R21: a north pin's cell lands in the spine and its loads stay at
the top of a side channel, about 250 um away. Placing those loads again with it removes the long
run; the drive estimate stays as a second guard. Timing of the second revisions after the last
attempt: 900 MHz setup +103.4 ps, hold +18.4 ps; 1 GHz setup +66.9 ps, hold +20.6 ps.

Quick sign-off runs of the clean clone (commit e6c4516; ps, setup at SS and hold at FF):

.. list-table::
   :header-rows: 1

   * - level
     - setup
     - hold
     - electrical
   * - ``saca_lane``
     - +33.4
     - +8.3
     - pass
   * - ``saca_tile``
     - +106.2
     - +20.8
     - pass
   * - ``saca_lane_1ghz``
     - +37.1
     - +13.2
     - pass
   * - ``saca_tile_1ghz``
     - +55.3
     - +20.5
     - pass

Tile mutants: a third attempt
-----------------------------

The tile's configuration gives ``patience = 3``. The survivors' reasons say that no input reaches
them, and the command replaces a mutant whose proof shows that it changes no output, so a proof
that finished could take a survivor off the list. ``signoff run signoff/saca_tile.toml --only
mutants -j 4`` ran once at patience 3 (``build/mutants_p3``) and once at patience 30, in a scratch
work tree whose configuration differed only in that line. 30 was chosen as ten times the released
setting: at patience 3 no survivor's proof replaced it, and the only one of the survivors' analyses
that printed its progress (the set-aside analysis of survivor 7) was still running at 49.6 s when
its CPU limit of 72 s stopped it, so a proof of the tile's size needs several times the time it
had.

.. list-table:: The two runs (``-j 4``, beside layout work)
   :header-rows: 1

   * - patience
     - wall time
     - figure
     - survivors' proofs
   * - 3
     - 1,521 s
     - 24 of 30 (bar 26), 16 of 20 in control logic (bar 14); mutants 0 and 97 proved equivalent
       and replaced, mutant 16 caught as a hang
     - no survivor replaced
   * - 30
     - 1,533 s
     - the same figure, draw and survivors; mutant 16 caught by a failing run instead of a hang
     - no survivor replaced

Survivor by survivor, in both runs: the proof of each of the ten survivors (4, 7, 13, 17, 23 and 27
of the 30; 92, 93, 108 and 110 of the 20 in control logic) ran under a CPU limit of 20 s, and the
set-aside analysis of each under 72 s, as their command lines in ``mutants/proofs`` show; these
limits were the same at patience 30 as at 3. No proof showed that its mutant changes no output,
since none was replaced, and the command keeps no other verdict of a survivor's proof: its proof
logs are empty, and the one analysis that printed its progress (survivor 7, ``pdr``) stopped
unfinished at 68 to 70 s in both runs. So no survivor's proof finished with a verdict that the run
records. The setting moved only the benches' time-outs (mutant 16). It decided no proof, so it was
not kept: the configurations keep ``patience = 3``. That the setting does not reach the proofs'
limits, where the command's notes say that patience multiplies every tool's time-out, is noted in
the tile's mutants row in ``tb/pending``.

Paper mapping and the changed synthesis
---------------------------------------

The planned change (``STATUS`` bit 24 ``IDLE``, ``ID`` 0x5ACA0101) was made in a scratch work tree
that is not committed: ``saca_register_core`` gains an input for the dispatch's ``taken`` register,
``IDLE`` is the NOR of ``ingest_block``, that register, ``block_taken``, ``waiting``, the relayed
``egress_block`` and the relayed ``lane_busy``, and ``ID_VALUE`` is 0x5ACA0101. Synthesis of the
top (``make BUILD=... build/saca_tile/synth.v`` in that tree) gave 3,901 cells, as the released
netlist; ``scripts/spare_mapping.py --synth-old --synth-new`` counts the next-state cones of
``answer_data[0]`` at 29 cells released and 32 changed, and of ``answer_data[24]`` at 26 and 32.
The mapping onto the release's spares, which cannot reuse the synthesized netlist's internal nets
(they have no names to tap in a metal-only change), takes 25 gates; it is given on release 1.3's
layouts in run R24.
