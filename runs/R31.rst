R31: release 1.5, first release run of commit 76df13e (cut short)
=================================================================

R31 is the first release run of release 1.5 (the work behind it is R30). One clean clone of
commit 76df13e, with an empty ``HOME`` and only ``PATH`` in the environment, ran
``make signoff THREADS=8`` from 03:29 UTC and, a minute later, ``make signoff-1ghz THREADS=4``,
side by side. Whole sign-off runs take the lock one at a time, and the run was slower than R29
(the 900 MHz base tile's sign-off finished 112 minutes after the start, against 72 in R29), since
CI ran from a second clone beside it in its first 18 minutes. Neither target had ended when the
working session that started them closed at about 07:05 UTC, which stops every run, so R31 is not
a release run: its completed parts are recorded below, and release 1.5 is to be run again,
uninterrupted, from 76df13e or a later commit with the same build inputs.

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
   * - ``saca_tile_1ghz``
     - SIGNOFF OPEN (26 passed)
     - +86.6
     - +20.5
     - 120.92
     - mutants, ir (listed)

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

Not run or not finished
-----------------------

When the session closed, both second revisions' sign-off, the
hand-off views and their readback, the pin comparison, the spare reports and the project's own
checks (flat timing, scan shift, four-state, targets, IR share) had not finished or not started.
No exit status, wall time, frozen check of a second revision, figure comparison against R29 or
checksum table exists for this run. The flow's own timing of the layouts built in the work tree of
R30 at commit bf21027 (whose recursion partition differs from the release's only in the form of the
induce unit's write-queue registers) gave the 900 MHz second revision +143.0 ps of setup and
+15.7 ps of hold and the 1 GHz second revision +87.1 and +18.7 ps, and sign-off's slack,
electrical, clocks, equivalence and frozen items passed on the 900 MHz second revision there;
these are work figures, not the release's.
