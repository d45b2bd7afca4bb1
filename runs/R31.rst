R31: release 1.5, first release run of commit 76df13e (cut short)
=================================================================

R31 is the first release run of release 1.5 (the work behind it is R30). One clean clone of
commit 76df13e, with an empty ``HOME`` and only ``PATH`` in the environment, ran
``make signoff THREADS=8`` from 03:29 UTC and, a minute later, ``make signoff-1ghz THREADS=4``,
side by side. Whole sign-off runs take the lock one at a time, and CI ran from a second clone
beside it in its first 18 minutes.

``make signoff`` ran uninterrupted to its end: 10,141 s, exit 2, failing only
``signoff-saca_tile signoff-saca_tile_ceded``, each open on the listed mutants and ir items
alone, with views readback, pin comparison, spare reports and the project's own checks passing
(``own checks: 0 of 5 failed``). ``make signoff-1ghz`` had signed off both partitions and the base
tile, and was in the second revision's sign-off (every item passed but ir, listed, with drc and
mutants still running) when the working session that started it closed at about 07:00 UTC, which
stops every run. Release 1.5 is therefore not marked: the 1 GHz target is to be run again,
uninterrupted, with the 900 MHz one, from 76df13e or a later commit with the same build inputs.

Completed parts
---------------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup (ps)
     - hold (ps)
     - power (mW)
     - open items
   * - ``saca_lane``
     - SIGNOFF PASS (27 items)
     - +42.4
     - +10.0
     - 19.16
     -
   * - ``saca_recursion``
     - SIGNOFF PASS (27 items)
     - +50.7
     - +5.7
     - 30.10
     -
   * - ``saca_tile``
     - SIGNOFF OPEN (26 passed)
     - +154.6
     - +20.6
     - 108.62
     - mutants, ir (listed)
   * - ``saca_lane_1ghz``
     - SIGNOFF PASS (27 items)
     - +52.0
     - +13.6
     - 21.34
     -
   * - ``saca_recursion_1ghz``
     - SIGNOFF PASS (27 items)
     - +42.4
     - +13.8
     - 33.52
     -
   * - ``saca_tile_ceded``
     - SIGNOFF OPEN (27 passed)
     - +145.5
     - +20.2
     - 108.61
     - mutants, ir (listed)
   * - ``saca_tile_1ghz``
     - SIGNOFF OPEN (26 passed)
     - +86.6
     - +20.5
     - 120.92
     - mutants, ir (listed)
   * - ``saca_tile_ceded_1ghz``
     - not finished
     -
     -
     -
     - ir open (listed); drc and mutants not finished

The base tiles' three goals pass in both grades, the power goal among them (108.62 mW at most
152.8 at 900 MHz, 120.92 mW at most 169.7 at 1 GHz); the 1 GHz base keeps the grade's floors for
its second revision (setup +86.6 ps against 25, hold +20.5 ps against 15). At 900 MHz,
with every bench figure release 1.4's: 544 symbols a kilocycle, a workload window of 35,747 cycles,
7,992 cycles for the typical block, 6,951 for the homopolymer block and 451 symbols a kilocycle on
the repetitive stream, and the 1 GHz base gives the same cycle figures. The two open items of
both are the listed ones:

- mutants: 21 of 30 caught (one more proved equivalent) and 17 of 20 in control logic, the draw
  on release 1.5's RTL that ``tb/pending`` gives with its survivors.
- ir: 1.64% (VDD, 11.5 mV) and 1.66% (VSS, 11.6 mV) at ``u_recursion``, against 2.74% and 2.78% in
  R29, since the recursion partition's own run now draws 30.10 mW where it drew 50.40; the command
  still draws the partition's whole current at one node (the 'tool:' row). At 1 GHz 1.83% and
  1.85%, against 3.04% and 3.09%.

The partitions' mutants items: the lane 30 of 30 (19 of 20 in control logic), the recursion
partition 29 of 30 (18 of 20) in both grades.

Power against release 1.4 (R29), sign-off's power item at the typical corner:

.. list-table::
   :header-rows: 1

   * - level
     - R29 (mW)
     - R31 (mW)
     - change
   * - lane, 900 MHz
     - 29.39
     - 19.16
     - -34.8%
   * - recursion partition, 900 MHz
     - 50.40
     - 30.10
     - -40.3%
   * - tile, 900 MHz
     - 169.84
     - 108.62
     - -36.0%
   * - lane, 1 GHz
     - 32.63
     - 21.34
     - -34.6%
   * - recursion partition, 1 GHz
     - 55.93
     - 33.52
     - -40.1%
   * - tile, 1 GHz
     - 188.56
     - 120.92
     - -35.9%

The lane's breakdown moved from clock tree 2.49, flip-flops 5.12, logic 1.20 and memories 20.58 mW
to 2.11, 3.55, 0.99 and 12.52 mW; the recursion partition's from 3.16, 7.29, 1.54 and 38.41 mW to
2.01, 3.83, 1.23 and 23.02 mW (``scripts/power/breakdown.py``). The largest units of a lane are now
its clock tree (1.94 mW), the text memory (1.67 mW), the four suffix-array banks (1.34 mW each) and
the induce unit (0.99 mW); of the recursion partition each engine's bucket-pointer register file
(2.58 and 2.46 mW), the clock tree (1.86 mW) and the suffix-array banks (1.76 to 1.85 mW each).

Gates, from the final DEFs (``scripts/power/gates_picture.py``): a lane holds 6 memory gates, the
bucket file's 256 and 50 register-group gates, with 4,466 of its 7,251 flip-flops (61.6%) behind a
gate; the recursion partition 12 memory gates and 156 register-group gates, with 3,320 of 6,358
(52.2%). The enable duty of the gates on the workload is in R30.

The floorplan stage of each partition gave release 1.4's start utilization and the new base's:
lane 0.462 (6,996.1 um2) and 0.448 (6,783.6 um2); recursion partition 0.525 (7,891.3 um2) and
0.498 (7,484.2 um2); at 1 GHz 0.461 and 0.449, 0.528 and 0.499.

900 MHz second revision and checks
----------------------------------

The second revision's frozen check passes with 0 changes to the netlist, the ports and the pin
order; its electrical item passes at every corner (worst slew 221.4 ps at the slow corner, limit
320 ps); its ir item reads 1.82% and 1.83% at ``u_recursion`` (listed). The pin comparison passes
(PINS PASS: west, east and south unchanged, the 77 north pins in order and pitch on the new edge).
The spare reports pass at every level and revision, none used, with the worst distance from a
logic cell to its cluster 29.4 um (lane), 28.4 um (recursion partition), 30.9 um (base tile) and
27.0 um (second revision), limit 40 um. Views readback passes at every level, corner and mode.
The project's own checks: scan shift and four-state pass at every level, flat timing passes (func
SS setup +44.3 ps, func FF hold +8.5 ps, both revisions), the targets check passes at every level,
and the IR share check passes (base, VSS: the top's own cells 0.44%, the lane 0.19% and the
recursion partition 0.40% in their own runs, the top and the recursion partition together 0.84%;
second revision, VDD: 0.46%, 0.22%, 0.41% and 0.87%).

Not run or not finished
-----------------------

In the 1 GHz grade the second revision's drc and mutants items, the grade's hand-off views and
their readback, its pin comparison, spare reports and own checks had not finished when the session
closed. The second revision's other items had passed: size, structure, placement, frozen, design,
equivalence, crossings, parasitics, electrical, slack, corners, power, clocks, constrained,
exceptions, sdc, rtl, routing, grid, lvs, bench, coverage, macros and gatesim; ir read 2.02% and
2.04% at ``u_recursion`` (listed). No exit status or wall time of the 1 GHz target, figure
comparison against R29 across both grades or checksum table exists for this run; the release run
that replaces it gives them.
