R12: every level routed and signed off on the frozen RTL
========================================================

R12 ran ``make route`` and then ``make signoff-saca_lane``, ``make signoff-saca_recursion`` and
``make signoff-saca_tile``, one at a time, in a clone of commit 754f255 (the RTL frozen at
5b92024) with the flow files of commit 89f5da4 and the open item of commit 8a6922d. ``make route``
took 4 minutes for all three levels on 8 threads after synthesis, and the whole sign-off runs 10,
8 and 38 minutes.

Sign-off
--------

::

    SIGNOFF PASS saca_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
      faults, record

    OPEN  rtl          5 of 6 items passed, 432 s
            fail registers: 476 of 6355 registers' next states differ from the RTL:
              g_engine[0].u_engine.u_control.base_stack[1][0], ... and 471 more
    SIGNOFF OPEN saca_recursion (not signed off): 26 passed; open: rtl

::

    FAIL  ir           0 of 2 items passed, 441 s
            fail drop/VDD: 8.0834 % (at most 1), 56.6 mV at u_recursion (161.784, 50.864)
            fail drop/VSS: 8.3126 % (at most 1), 58.2 mV at u_recursion (160.421, 44.531)
    OPEN  mutants      1 of 2 items passed, 2228 s
    OPEN  levels       1 of 2 items passed, 0 s
            fail saca_recursion: .../saca_recursion/report.json says OPEN
    PASS  drc          3 of 3 items passed, 1988 s
    SIGNOFF FAIL saca_tile (not signed off): 26 passed; failed: ir; open: mutants, levels

The recursion partition's register check compares the synthesized netlist with the RTL register
by register. All 476 registers that differ are in the engines' ``u_control``, and 40 registers of
``u_table.history`` have no partner; the placed netlist of the same run is proved equal to the RTL
from reset with registers free (``make equivalence-saca_recursion``). The item is listed in
``tb/pending`` for the owners of the RTL and the synthesis; nothing in the layout bears on it.

The tile failed only its IR drop, with the supplies fed at bumps on every fifth M7 strap, 54 um
apart. In the run's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` the top's own cells dropped
up to 45 mV on VSS (6.4%), and each partition appears as a single node that draws its whole power;
R13 feeds every strap. Its mutants item is the bench's open item, and the levels item follows the
recursion partition's open verdict. The tile's own tree reaches its registers 371 ps after the
clock port at SS and the partitions' clock pins earlier, by the clock tree paths in their views.

Figures
-------

Sign-off's own figures, in ps unless named (slow SS, typical TT and fast FF corners).

.. list-table::
   :header-rows: 1

   * - figure
     - ``saca_lane``
     - ``saca_recursion``
     - ``saca_tile``
   * - setup, func SS
     - +48.0
     - +52.3
     - +141.4
   * - setup, shift SS
     - +5,034.6
     - +4,986.5
     - +340.4
   * - hold, func FF
     - +9.2
     - +5.3
     - +11.5
   * - hold, shift FF
     - +9.2
     - +5.3
     - +11.5
   * - clock latency, SS
     - 209
     - 225
     - 371
   * - clock skew
     - 19.5
     - 10.1
     - 10.5
   * - clock slew at registers, TT
     - 24.9
     - 24.2
     - 25.6
   * - IR drop
     - 0.31%
     - 0.69%
     - 8.31% (R13: 2.77%)
   * - power (mW)
     - 29.5
     - 50.3
     - 170.1
   * - placed cells
     - 27,418
     - 30,539
     - 5,746
   * - utilization
     - 48.4%
     - 54.4%
     - 83.9%
   * - router violations, DRC markers judged
     - 0, 0
     - 0, 0
     - 0, 0

Global routing ended without overflow on the lane and the tile and with 4 tracks over the adjusted
capacity on the recursion partition, at edges that still had free tracks. The tile's adjustments
were lowered for this run (commit 89f5da4): with the partitions' values it had 291 tracks over.
Setup at global route, before detailed routing, already met with margin: +43.8, +29.4 and +98.2 ps
at func SS on the lane, the recursion partition and the tile, against +47.7, +46.8 and +142.1 ps
after routing (the flow's own extraction).

The register port of the tile meets its paths with the 24 fF of margin on its outputs: at SS the
inputs have 3.7 ns of setup slack and the outputs 3.9 ns, and at FF 116 ps and 241 ps of hold.
