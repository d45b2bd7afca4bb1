R15: the second revision, north strip ceded
===========================================

R15 made the second revision with ``make route-saca_tile_ceded`` and ``make compare-pins`` (4
threads) at commit cd881dc, in a build folder of its own that held copies of the routed tile of run
R14 (``final.def`` SHA-256 bc777e50…) and of the partitions' views and GDS that R14 had routed
against. The ECO stage and the GDS merge took 45 s together. The sign-off command then ran
``--only frozen,placement,routing,macros,grid,antenna,slack,electrical,clocks,ir`` on the result
with the configuration of commit e05e195. No whole sign-off run was made.

What moved
----------

The die lost 18.957 um at the north (0.07 of 270.810 um, rounded up to the 1 nm grid). The lanes
and the recursion partition moved south by the south channel, 7.29 um, and the spine's cells over
the lanes' width went with them.

.. list-table:: Cells of the top, by what the ECO did with them
   :header-rows: 1

   * - cells
     - count
   * - partitions moved whole
     - 5
   * - moved with the spine, mirrored into their new row (165 of them taps)
     - 4,993
   * - placed again: from the south channel, now under the recursion partition
     - 62
   * - placed again: north of the new edge, at the top of the ingest and egress channels
     - 87
   * - placed again: spine ends that landed in a named region or on a cell that stayed
     - 440
   * - placed again: in the ingest and egress channels under the lanes' new halo
     - 44
   * - placed again: on a north pin over a lane
     - 1
   * - taps removed with their rows
     - 284
   * - cells added, removed or resized (sign-off's frozen check)
     - 0

The stage's own summary::

    base die 351.984 x 270.810 um; strip 18.957 um; new die 351.984 x 251.853 um; partitions south by 7.290 um
    spine: 5496 cells, taps included, moved south with the partitions
    rows: 1871 in the base, 1836 in the new outline
    north pins on the new edge: 77
    cells placed again: 634; taps removed: 284; cells moved in all: 5627
    nets routed again: 6429 of 6620 (cell 5691, wire 245, partition 488, pin 5)
    repair round 1: 1 nets over a slew or load limit, 1 of their cells placed again
    repair round 2: 0 nets over a slew or load limit, 0 of their cells placed again

Almost every signal net was routed again, because nearly every net of the top reaches a partition
pin or a spine cell. The global route left 444 tracks over the adjusted capacity on 444 gcell
edges, all with free tracks, and detailed routing ended with 0 violations.

Register port
-------------

In the base the register port's buffers stood at the north ends of the ingest and egress channels
and reached their pins through the north channel. That channel is gone, so a north pin over a lane
can only be reached on M7 straight down over the lane, about 185 um. The first tries of this run
failed there. With the displaced cells put straight above or below their old places, global
routing stopped on congestion along the new edge (up to 510% near x = 330 um). With the cells of
the north pins put under their pins, the router still ran wires at 36 places through the 0.21 um
sliver between the lanes and the new edge, and 45 pins broke the 320 ps slew limit. With each cell
at the centre of its nets, 14 pins still did. The fixes now in
the script are an obstruction below M7 over that sliver, a search for the free place that holds
down the delays of each displaced cell's nets (so that a chain of buffers spreads along the path
from the pin to the channel), and a repair round that weighs the nets still over a limit more. In
one try the spine moved only over the recursion partition's width, so the ``reg_clk`` tree's
buffers at the spine's east end were placed again, and sign-off found hold at FF failing by 2.8 ps
(``reg_addr[7]`` to ``u_register_front.request_address[7]``). Moving the spine over the lanes'
width keeps that tree in one piece.

.. list-table:: Register port, flow's timing of the routed databases (ps unless named)
   :header-rows: 1

   * - figure
     - base, R14
     - second revision, R15
   * - longest register port net
     - 180.2 um (``reg_wdata[4]``)
     - 314.4 um (``reg_rdata[5]``)
   * - setup from the inputs, func SS
     - +3594.0
     - +3617.4
   * - setup to the outputs, func SS
     - +3566.4
     - +3440.9
   * - hold from the inputs, func FF
     - +14.3
     - +4.1

Before and after
----------------

.. list-table:: Tile, base against second revision
   :header-rows: 1

   * - figure
     - base, R14 (flow)
     - second revision, R15 (flow)
     - second revision, R15 (sign-off)
   * - die
     - 351.984 x 270.810 um
     - 351.984 x 251.853 um
     - 88,648 um2 (goal at most 88,648.3)
   * - setup, func SS
     - +101.9
     - +101.1
     - +115.9
   * - hold, worst of both modes at FF
     - +12.5
     - +4.0
     - +1.5 (shift), +4.5 (func)
   * - router violations
     - 0
     - 0
     - 0
   * - signal wire
     - 126,273 um
     - 145,266 um
     - 145,266 um
   * - clock latency at a port register, SS
     - 367.5
     - 411.8
     - 558 (``reg_clk``), skew 17.9
   * - design area with the partitions
     - 76,501 um2
     - 76,518 um2
     -
   * - static IR drop
     -
     -
     - 0.23% VDD, 0.24% VSS

Sign-off's lines::

    N/A   antenna      the kit has no antenna rules
    PASS  frozen       3 of 3 items passed, 45 s
    PASS  placement    4 of 4 items passed, 48 s
    PASS  routing      6 of 6 items passed, 76 s
    PASS  electrical   13 of 13 items passed, 80 s
    PASS  slack        36 of 36 items passed, 80 s
    PASS  grid         7 of 7 items passed, 88 s
    PASS  macros       11 of 11 items passed, 105 s
    PASS  clocks       16 of 16 items passed, 129 s
    PASS  ir           2 of 2 items passed, 212 s
    figures: die_area_um2=88648 core_area_um2=88570 cell_area_um2=819.76 wire_length_um=1.4527e+05 period_ns=1.111 setup_slack_ns=0.11587 hold_slack_ns=0.001535

The frozen check counted 5,467 cells moved and 6,289 nets routed again, and none added, removed or
resized. The clock root moved from the south edge, now under the recursion partition, into the
spine, which adds about 44 ps of latency at the port registers.

Pins
----

``make compare-pins`` wrote ``build/saca_tile_ceded/reports/pins.txt``; from it::

    pin            edge   layer  base x, y (um)    second x, y (um)  result
    in_valid       west   M4     0.042, 61.308     0.042, 61.308     same place and layer
    out_valid      east   M4     351.942, 63.036   351.942, 63.036   same place and layer
    clk            south  M7     169.168, 0.035    169.168, 0.035    same place and layer
    reg_clk        north  M7     233.168, 270.776  233.168, 251.818  on the new edge
    reg_ack        north  M7     349.136, 270.776  349.136, 251.818  on the new edge

    edge   pins  layers  result
    west     75  M4 M6   75 at the same place and layer
    east     67  M4 M6   67 at the same place and layer
    south    87  M7      87 at the same place and layer
    north    77  M7      77 on the new edge at 251.853 um, same order and pitches

    PINS PASS

The targets check (``check-targets-saca_tile_ceded``) passes: outline 0.07 of the height less at
the north, widest gap 12.00 um, keep-out 42.336 um square with no cell and no signal wire, 306 pins
on their edges and layers.

Not checked
-----------

The sign-off items lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, power (beyond what ir needed), drc, lvs, corners, parasitics, sdc, constrained,
exceptions, rebuilt, levels, goals, faults and record were not run, since a whole run is left to
``make signoff``. The goal on the die area was read from the figures, not judged. Hold at FF has
1.5 ps of margin in shift mode, against 12.5 ps in the base, and the netlist may not change, so a
rebuilt base with less hold margin on the register port can fail here.
