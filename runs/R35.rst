R35: STATUS after a minimum-length core reset, and the top-channel limit measured in full
=========================================================================================

A ``STATUS`` read that was pending across a core reset of exactly 4 ``clk`` cycles returned
0x01C00000 when lanes 2 and 3 held finished blocks: ``IDLE`` set, no lane busy, nothing waiting,
yet the two lanes shown as holding a block. The register map asks for 0x01000000 from the first
access after the release. The same read returned 0x01000000 with the blocks on lanes 0 and 1, or
with ``rst_n`` low for 5 cycles or more.

Cause
-----

With E1 the first ``clk`` edge at which ``rst_n`` is low, the top's synchronized reset acts at E3
to E6 and the register core makes the pending access at E7. Each lane's registered reset clears
its ``status_busy`` and ``status_error`` from E5. Lanes 0 and 1 reach the core's sampled copies
(``holding_seen``, ``error_seen``) directly, so those hold the cleared bits by E7. Lanes 2 and 3
pass the dispatch channel's relay registers (``lane_holding_out``, ``lane_error_out``) first, and
neither stage had a reset, so at E7 ``holding_seen`` still held the value from before E5. A sticky
error of lane 2 or 3 would survive into bits 7:6 the same way. These four registers are the only
ones that carry a partition's state into the register core: ``lane_busy`` comes from the order
queue and the drain channel's relay, which take the core reset.

Fix
---

Commit c448985 gives the relay registers in ``saca_dispatch_channel`` and the sampled copies in
``saca_register_core`` the core reset. The minimum reset length stays 4 cycles. The register map's
reset value of ``STATUS`` now reads "from the first access carried out after the release" (commit
db172b4). Synthesis gives the top 3,926 cells where release 1.5 has 3,900 at 900 MHz, and 3,870
where it has 3,862 at 1 GHz.

The tile testbench's ``reset_sweep`` run gains the directed case (commits 1005989 and f9967fc): with
``CONTROL`` at 0xC and egress stopped, one block of 40 to 120 symbols finishes on each of lanes 2
and 3 and ``STATUS`` must read 0x00C2000C; a ``STATUS`` read is then raised so that its sampling
edge would fall at E1+2, E1+3, E1+4, E1+5 and E1+6 of a core reset held low for exactly 4 cycles,
and each must return 0x01000000. On the RTL of af41b1a (Verilator, ``tb/run.sh +test=reset_sweep``)::

    32123.850 ns ERROR STATUS 01c00000 from a read with S at E1+2 across a core reset, expected 01000000
    ...
    45293.850 ns ERROR STATUS 01c00000 from a read with S at E1+6 across a core reset, expected 01000000
    45627.104 ns STATUS reads with S at E1+2 to E1+6: 0 gave 01000000, 0 gave 00c2000c, 5 another value
    BENCH FAIL with 5 errors

With the fix every one of the five reads gives 0x01000000 and the run passes, at seed 1 and at
seeds 2 to 7; the four-state simulator gives the same failure and pass for this run. All twelve
runs of the bench pass on the fixed RTL in Verilator with every cycle figure unchanged (typical
block 7,992, homopolymer 6,951, workload window 35,747 cycles at 544 symbols a kilocycle,
repetitive 43,064 at 451). The case adds about 18 us of simulated time to ``reset_sweep``.

Top channels
------------

The targets check measured the widest top-level gap after adding the two named regions of top
logic to the obstacles, and reported 12.00 um. It now measures the space that the partitions and
the keep-out leave (commit bd18f08). On the routed tiles of this run (900 MHz, commit a1738ba), whose floorplan is the frozen one::

    FAIL  base revision (351.98 x 270.81 um): widest top-level gap 32.18 um, in 297.65 42.34 339.98 74.52 (at most 12 um)
    FAIL  second revision (351.98 x 251.85 um): widest top-level gap 25.92 um, in 0.00 0.00 25.92 42.34 (at most 12 um)
    TARGETS FAIL saca_tile

and for the built second revision ``FAIL  widest top-level gap 25.92 um, in 0.00 0.00 25.92 42.34
(at most 12 um)``, and the same at 1 GHz. Every other target of the check passes (SLVT 1.3% over the tile, the second
revision's outline, keep-out and pins). The base's widest gap is the space above the keep-out and
east of the recursion partition up to the lane row, which holds the egress region and the spine's
east end; the second revision's is the dispatch region. The frozen outlines cannot meet the limit
in the recursion row (37.92 um beside the partition against 24 um in two gaps of 12 um), so the
miss is listed in ``tb/pending`` and the README's targets table gives the figures.

Layout
------

A clean clone of commit a1738ba (which holds the fix, the bench case and the check) received the
partitions' build folders of both grades from release 1.5's run R33 (copied, not rebuilt: the
partitions' inputs are the same), and ran ``make route-saca_tile_ceded THREADS=8`` and ``make
GRADE=1ghz route-saca_tile_ceded THREADS=4`` with an empty home folder and only ``PATH``. Each
built the base tile and its second revision from synthesis to GDS in about four minutes, with no
partition stage redone; the 900 MHz base tile's DEF is byte for byte the one that a work tree built
at 3 threads. The spare report passed on three revisions and failed on the 1 GHz second revision::

    FAIL: cluster c16 in the north channel has a flip-flop
    SPARES FAIL: saca_tile_ceded

The base's plan had put cluster c16, with its flip-flop, at (1.5 to 4.3, 67.5 to 68.3) um, at the
spine's west end, which the base's no-flip-flop boxes (the side channels from the lane row's
74.52 um up) allow. The second revision moves the lanes 7.29 um south, so they begin at 67.23 um,
while the top's cells outside the old north channel keep their place, and c16 then stands in that
revision's side channel, where the report allows no flip-flop. Commit 6114a34 starts the base's
boxes at 67.23 um, the union of both revisions' side channels. A clean clone of 6114a34, with the
partitions copied from R33 in the same way, built both grades again: the 900 MHz tiles are byte for
byte those of a1738ba (no cluster with a flip-flop stood in the band), the 1 GHz plan changes, and
the spare report passes on all four revisions.

.. list-table:: Spare report, commit 6114a34
   :header-rows: 1

   * - revision
     - worst distance to a cluster (um, limit 40)
     - read multiplexer's nearest clusters (um)
   * - ``saca_tile``
     - 27.0
     - 0.2, 5.8, 6.2
   * - ``saca_tile_ceded``
     - 27.0
     - 0.2, 5.8, 6.2
   * - ``saca_tile_1ghz``
     - 30.5
     - 0.4, 5.7, 6.4
   * - ``saca_tile_ceded_1ghz``
     - 28.7
     - 0.4, 5.7, 6.4

Sign-off's slack and electrical items alone (``signoff run --only slack,electrical``, each with
its own folder) on the tiles of commit 6114a34:

.. list-table::
   :header-rows: 1

   * - revision
     - setup (ps)
     - hold (ps)
     - worst slew at SS (ps, limit 320)
   * - ``saca_tile``
     - +125.1
     - +20.7
     - 199.5
   * - ``saca_tile_ceded``
     - +121.5
     - +20.8
     - 273.2
   * - ``saca_tile_1ghz``
     - +101.9
     - +20.8
     - 203.7
   * - ``saca_tile_ceded_1ghz``
     - +108.1
     - +17.5
     - 250.0

The 1 GHz base keeps the grade's floors for its second revision (25 ps setup, 15 ps hold). On
a1738ba's 1 GHz tiles the same items gave +82.8/+20.8 ps (slew 182.7 ps) and +82.2/+20.9 ps
(237.0 ps).

Sign-off
--------

In the same clone, after the layouts, ``make SIGNOFF_PARTS="signoff-saca_tile
signoff-saca_tile_ceded" signoff THREADS=14`` and then the same with ``GRADE=1ghz`` signed off the
four tile revisions, one sign-off run at a time under the clone's lock, at 14 jobs (the layouts
were built before and were not redone; the job count changes only the wall time). The levels item
found the partitions' runs of R33 under ``build/signoff``. The 900 MHz base took 2,268 s of
sign-off, and each of the other three about as long (all four in 2 h 25 min); the mutants item's proofs are most of each. The
1 GHz base keeps the grade's floors for its second revision (25 ps setup, 15 ps hold).

.. list-table::
   :header-rows: 1

   * - revision
     - verdict
     - setup (ps)
     - hold (ps)
     - power (mW)
     - ir at ``u_recursion`` (VDD, VSS)
   * - ``saca_tile``
     - OPEN (mutants, ir; listed), 26 passed
     - +125.1
     - +20.7
     - 108.68
     - 1.639%, 1.661%
   * - ``saca_tile_ceded``
     - OPEN (mutants, ir; listed), 27 passed
     - +121.5
     - +20.8
     - 108.68
     - 1.815%, 1.829%
   * - ``saca_tile_1ghz``
     - OPEN (mutants, ir; listed), 26 passed
     - +101.9
     - +20.8
     - 120.88
     - 1.826%, 1.850%
   * - ``saca_tile_ceded_1ghz``
     - OPEN (mutants, ir; listed), 27 passed
     - +108.1
     - +17.5
     - 120.88
     - 2.022%, 2.038%

The mutants item draws the same 30 and 20 mutants as on release 1.5's RTL and catches the same 21
and 17, with the same survivors, so ``tb/pending`` keeps its reasons. Coverage is 99.495% of lines
and 99.073% of branches with the new case. The register comparison with the RTL proves 1,011 of
1,011 registers, and the equivalence item the same against the synthesized netlist. Each second
revision's frozen check holds its netlist, ports and pin order to its new base with 0 changes, and
its electrical item passes (worst slew 273.2 ps at 900 MHz, 250.0 ps at 1 GHz, limit 320 ps).
Every cycle figure of the bench equals release 1.5's (workload window 35,747 cycles, 544 symbols a
kilocycle). The top's cells: 6,632 placed in the 900 MHz base, 884.6 um2.

Pins and the project's own checks
---------------------------------

A second clone of 6114a34, holding copies of the first clone's 900 MHz build folders and sign-off
runs (so that the 1 GHz sign-off ran undisturbed in its own tree), ran ``make compare-pins
check-own THREADS=2``::

    PINS PASS
    check-scan-shift: 0 of 3 levels failed
    check-four-state: 0 of 3 levels failed
    FLAT TIMING PASS func SS: setup WNS 41.3 ps, TNS 0.0 ps, hold WNS 30.5 ps, TNS 0.0 ps; parasitics extracted from the routed layouts, propagated clocks
    FLAT TIMING PASS func FF: setup WNS 319.8 ps, TNS 0.0 ps, hold WNS 8.5 ps, TNS 0.0 ps; parasitics extracted from the routed layouts, propagated clocks
    TARGETS FAIL saca_tile
    TARGETS FAIL saca_tile_ceded
    IR SHARE PASS
    IR SHARE PASS
    own checks: 1 of 5 failed

The targets check fails on the top-channel limit alone (above); scan shift through all 42 chains
of the tile (longest 905 flip-flops), four-state simulation of the RTL, synthesized and layout
netlists after each reset, flat timing of both revisions and the IR share pass. The same clone
drew ``doc/images/saca_tile.png`` and ``doc/images/saca_tile_ceded.png`` from these final DEFs
(``make doc/images/saca_tile.png doc/images/saca_tile_ceded.png``); the 1 GHz pictures were not
drawn again.

Not run
-------

The hand-off views and their readback were not run for the new tiles, nor the pin comparison and
the project's own checks in the 1 GHz grade. Every tile revision of both grades was signed off.
