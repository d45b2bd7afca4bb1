R21: the second revision's slew at 1 GHz, and the survivors' assertions
=========================================================================

R21 acts on two items that release 1.1 (run R20) left listed: the 1 GHz second revision's slew at
the slow corner, and the tile's mutant survivors. Every layout of this run was built in scratch
clones at 4 to 6 threads, from release 1.1's 1 GHz builds, and judged by
``signoff run signoff/saca_tile_ceded_1ghz.toml --only electrical``. Release 1.2 is recorded in
run R22.

Slew of the second revision at 1 GHz
------------------------------------

In release 1.1 the ECO places the cells of the old north channel again in the spine, where the
north pins' M7 wires come down about 185 um south of the new edge. A cell that a north pin drives
there (a BUFx2 sized for the base's short nets) then drives a run of 200 to 260 um back north to
its loads in the west or east channel. The two pins over the limit were on such nets:

.. list-table::
   :header-rows: 1

   * - pin
     - driver, place (um)
     - load place (um)
     - wire (um)
     - layout's extraction
     - sign-off
   * - ``_5484_/B1``
     - ``rebuffer1212`` BUFx2, (279.4, 64.9)
     - (342.4, 191.0)
     - M7 131.6, M6 63.2
     - 299.9 ps
     - 323.4 ps
   * - ``rebuffer1168/A``
     - ``load_slew2131`` BUFx2, (292.4, 64.9)
     - (342.3, 243.9)
     - M7 180.1, M2 28.4, M4 17.7
     - 295.2 ps
     - 320.3 ps

Timed with sign-off's own SPEF, the flow's timer gave 323.8 ps and 321.1 ps on these pins, so the
difference lies in the extraction: sign-off sets every via layer's resistance before it extracts,
and nets with long vertical runs through via stacks read 3 to 9% higher there than in the layout's
own extraction. The same driver one size up (BUFx3) read 244.6 ps and 263.9 ps on sign-off's SPEF.

Four attempts were built, each judged first on the ECO's global routes (the worst slew on a net
with a cell as its driver, and the moved nets over 320 ps there) and then by sign-off. Nets driven
by a north pin keep the outside's driving cell and are left out of the first column.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - global routes
     - sign-off, slew at SS
   * - as released
     - none (commit be2501a with no drive target, whose second revision is byte for byte release
       1.1's)
     - 434.4 ps (``net2092``), 55 nets over
     - 2 pins over, worst 323.4 ps (R20)
   * - A, drive
     - the base runs the ECO's placement on its routed database, estimates each moved net's slew
       with the long runs priced on M6 and M7, and sizes every driver over 258 ps (22 drivers,
       BUFx2 to BUFx3); commit af1b4e4
     - 424.6 ps (``net2092``), 50 nets over
     - 0 pins over, worst 297.9 ps at ``load_slew2416/A``
   * - B, placement
     - each cell that a north pin drives anchored where the pin's wire comes down, the later cells
       of a chain placed from there toward their loads; no drive estimate (commit 07f4990, landing
       rule on)
     - 853.0 ps (``net2093``), 60 nets over
     - 23 pins over, worst 517.2 ps at ``load_slew2416/A``
   * - C, wires
     - the 121 moved nets of 100 um or more held to M6 and M7 by the router's per-net layer range;
       no drive estimate (commit 07f4990, wire rule on)
     - 400.5 ps (``net1207``), 16 nets over
     - 4 pins over, worst 351.3 ps at ``load_slew2416/A``
   * - D, all three
     - A, B and C together
     - 354.1 ps (``net1171``), 3 nets over
     - 0 pins over, worst 312.0 ps at ``output1798/A``

The placement rule alone leaves the longer run with the base's BUFx2, so it is worse than release
1.1 (L2 of the design review). The wire rule alone keeps the long runs off M2 to M5 but leaves the
BUFx2 drivers, and it lengthens the pins' own nets, whose outside driver can't be sized
(``reg_wdata[5]`` read 332.7 ps). With the drive estimate, either rule costs margin (312.0 ps for
all three against 297.9 ps for the drive alone). The drive alone is kept, and the two rules were
removed again (commit d2546c6). The global-route estimate ranked the attempts differently from
sign-off (A above C there, well below it at sign-off), since it prices the router's layer guess
and not the wires that detailed routing makes; it served to compare drive changes only.

After attempt A the worst pin is ``load_slew2416/A``: ``rebuffer1192`` (BUFx3 at (266.7, 64.9))
drives 243 um to (342.9, 218.0), of which 121 um on M5, M4 and M2, which the router chose; the
layout's extraction reads 292.0 ps there and sign-off 297.9 ps. The estimate had sized that driver
for 233.8 ps.

Estimating parasitics from the global routes inside the ECO's session changed the detailed routes
that followed: the same attempt A read 313.9 ps with it and 297.9 ps without. The ECO therefore
writes its database after global routing, and ``eco/global_route_slew.tcl`` reads it in a session
of its own (``reports/cede_global_route_slew.tsv``). The final commit be2501a gave the second
revision of attempt A byte for byte.

The 1 GHz base keeps its figures on the paths the ECO touches: after the 20 sizes its routed ECO
reads setup +77.9 ps and hold +20.8 ps at FF, as before. The drive estimate, the sizes and the
global-route reading run only where a grade's settings give them; with them off the 1 GHz second
revision is byte for byte release 1.1's.

Mutant survivors
----------------

Commit dec49ff states three invariants in the specification and asserts each in the unit that owns
it: no write is queued in an engine's clear phase (``saca_engine``), the lane's induce unit starts
only with a command (``saca_lane_induce``), and the bucket counts hold in every phase after typing
(``saca_lane``). Each fired in all twelve tile runs (``--only lock,design,bench``) on a scratch copy
of the RTL with its survivor's change made by hand:

.. code-block:: text

   saca_engine.sv:769: Assertion failed in saca_tile_tb.dut.u_recursion.g_engine[0].u_engine: write queued in the clear phase
   saca_lane_induce.sv:715: ... dut.u_lane0.u_induce: induce unit started without a command
   saca_lane.sv:619: ... dut.u_lane0: bucket counts taken outside the bucket-ends and typing phases

With no mutant on, the runs of lock, design, bench, coverage and mutants pass at every level, and
lock, design and bench at every 1 GHz level. The mutants figures:

.. list-table::
   :header-rows: 1

   * - level
     - all modules (bar 26)
     - control logic (bar 14)
     - draw against R20
   * - ``saca_lane``
     - 29 of 30
     - 20 of 20
     - the same sites; mutant 25, proved equivalent in R20, was undecided at 8 time frames
   * - ``saca_recursion``
     - 29 of 30
     - 19 of 20
     - the same 51 rows
   * - ``saca_tile``
     - 24 of 30
     - 16 of 20
     - the same 52 rows, the same six survivors

The tile's figure did not move. The mutants check reads the RTL with its assertions removed and
simulates that mutated copy as the design, so an assertion in the RTL never runs with a mutant on;
only the bench's own checks can catch one, and the bench is locked. The item stays listed in
``tb/pending`` with this reason. The synthesized netlists of all three levels in both grades are
byte for byte release 1.1's, so the assertions add no logic.

900 MHz design unchanged
------------------------

A clean clone of commit be2501a built every 900 MHz level and the second revision (``make route
route-saca_tile_ceded``, 284 s at 6 threads). Its ``synth.v``, ``final.v`` and ``final.def`` of
``saca_lane``, ``saca_recursion``, ``saca_tile`` and ``saca_tile_ceded`` are byte for byte R20's.

Not done
--------

The attempts were judged on the electrical item only. Every other item of the changed 1 GHz base
and second revision was left to the release run (R22).
