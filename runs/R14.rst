R14: every level rebuilt in the frozen floorplan
================================================

R14 rebuilt the three levels with ``make route-saca_lane route-saca_recursion`` and then
``make route-saca_tile`` (4 to 6 threads), in the working tree at commit a0c4bba, on the RTL of
commit 56d8b8c. Every level now has a fixed outline, memory origins and pin table (the floorplan
chapter). The routed databases of run R12 predate two RTL changes of the recursion partition
(6fce909 and 56d8b8c), so the partition had no routed layout of its current RTL.

Router violations at the pointer file
-------------------------------------

The first rebuild placed the recursion partition's memories so that each pin edge cleared the M5
straps by at least 1.0 um, but at origins chosen freely. Detailed routing stopped after 8 rounds
with 419 violations, all on M4 along the pin edge of engine 1's pointer file (MY, pin edge at
x = 164.000 um), between y = 0.36 and 18.55 um:

::

    [WARNING DRT-9910] 419 violations are left after 8 rounds; this layout does not close.
      25 at ( 163.90 1.49 ) - ( 163.96 2.81 ): pins or wires hemmed in by obstructions or supply wires
      24 at ( 163.90 17.34 ) - ( 163.99 18.55 ): pins or wires hemmed in by obstructions or supply wires

.. list-table::
   :header-rows: 1

   * - violation
     - count
   * - metal spacing
     - 204
   * - end-of-line spacing
     - 102
   * - end-of-line keep-out
     - 55
   * - corner spacing
     - 51
   * - short
     - 6
   * - cut spacing
     - 1

Every violation pairs a signal wire with the memory's own VDD or VSS bar at x = 163.952 um. The
register file's M4 supply bars end 0.048 um inside its pin edge and its M4 obstruction 0.1 um
inside, so a wire that ends on a pin stands next to the ends of the bars. Whether the router finds
a clean access point there depends on where the pins fall against the M3 and M5 tracks. At run
R12 the same memory stood with its pin edge at 162.912 um and routed clean. The origins were
therefore taken as run R12's, moved by whole steps of 0.432 um (12 M3 tracks and 9 M5 tracks) to
the nearest place that clears the straps by 1.0 um, so that every pin meets the tracks as it did
in R12. The earlier rebuild at 6fce909, whose outline had moved with its synthesized area, had
stopped with 370 violations at the two pointer files' pin edges in the same way (the open item of
run R12).

Results
-------

.. list-table:: Routed ECO stage, slow corner setup and fast corner hold (ps)
   :header-rows: 1

   * - level
     - router violations
     - setup
     - hold
   * - ``saca_recursion``, origins chosen freely
     - 419
     - not reached
     - not reached
   * - ``saca_recursion``, origins on R12's step
     - 0
     - +42.4
     - +8.6
   * - ``saca_lane``
     - 0
     - +46.0
     - +10.1
   * - ``saca_tile``
     - 0
     - +101.9
     - +12.5

The tile's global route left 4 tracks of overflow on 4 gcell edges, which detailed routing
resolved. The floorplan check passes on both partitions' placed DEFs, with each memory's pin edge
1.19 to 2.41 um from the nearest strap.

Sign-off
--------

The whole sign-off runs of ``make signoff-saca_lane``, ``make signoff-saca_recursion`` and
``make signoff-saca_tile`` then ran one at a time on these layouts (the recursion partition again
after commit c0e254f cleared its port slices at reset, which its four-state check had found, and
after its register comparison row was closed):

::

    SIGNOFF PASS saca_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS saca_recursion: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN saca_tile (not signed off): 27 passed; open: mutants, ir; not applicable: frozen,
      antenna, rebuilt, faults, record

.. list-table:: Sign-off figures (ps unless named)
   :header-rows: 1

   * - figure
     - ``saca_lane``
     - ``saca_recursion``
     - ``saca_tile``
   * - setup, SS
     - +56.1
     - +43.0
     - +115.5
   * - hold, FF
     - +5.0
     - +7.5
     - +3.9
   * - power (mW)
     - 29.5
     - 50.3
     - 170.0
   * - synthesized cells
     - 24,726
     - 27,822
     - 3,901

The recursion partition's ``rtl`` item passes, with 6 of 19,849 compare points (the induce
write queue's slots) resting on random cycles. The tile's ``levels`` item passes. Its two open
items are listed: the mutants (24 of 30) and the IR analysis that draws each partition's current at
one node (2.74% VDD, 2.77% VSS at ``u_recursion``).

The tile's hold of +3.9 ps left too little for the second revision, whose first ECO on this base
read -1.9 ps at a scan hop (run R15); commit 9cc2b17 closes the base tile with 15 ps of hold.

Flat timing of these three sign-off runs' netlists and parasitics (``make check-flat-timing``,
after commit a071c30) passes in both modes: setup at SS +43.4 ps (func) and hold at FF +2.7 ps,
4.8 ps under the recursion partition's own figure, as hold inside a partition reads a few ps worse
in the tile. The least margin of each group of paths between the partitions and the top:

.. list-table:: Flat timing across the hierarchy, func mode (ps)
   :header-rows: 1

   * - paths through
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - dispatch to lane (``u_lane*/load_*``)
     - +180.4
     - +134.4
     - +620.7
     - +63.9
   * - lane to recursion (``u_lane*/reduce_*``)
     - +393.2
     - +189.7
     - +731.2
     - +86.0
   * - recursion to lane (``u_lane*/order_*``)
     - +468.5
     - +178.1
     - +757.1
     - +86.9
   * - drain to egress (``u_lane*/drain_*``)
     - +161.9
     - +114.5
     - +590.8
     - +53.0

Before commit a071c30 the same check failed with the port budgets counted from an ideal clock
(``out_valid`` -196.6 ps setup, ``reg_clk`` inputs -425.8 ps hold).
