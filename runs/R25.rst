R25: the lane model's optimistic arc and the full adder
=======================================================

R25 finds why the views readback of release 1.3's first run (R24) failed in the 900 MHz grade, and
tries the fix before the release is run again (run R26). R24's readback gave the lane's timing
model the setup arc at ``order_valid`` (rise) 5.45 ps more slack than the netlist at SS (1014.84
against 1009.39 ps), 3.65 ps more at TT and 2.71 ps more at FF, where 3 ps or 0.5% of the arrival
is allowed; the falling arc agreed to the hundredth (1008.22 ps on both sides).

The path
--------

The readback's netlist side was run again by hand on R24's hand-off netlist and SPEF of the lane
(SS, the functional constraints and the readback's port delays), with the worst path from
``order_valid`` reported for each edge.

- Rise (slack 1009.39 ps, arrival 232.27 ps): ``input2343``, ``remap3063``, ``remap1993``, then
  the full adder ``_42077_`` (``FAx1``) from ``A`` (rise) to ``CON`` (fall, 25.36 ps) and from
  ``CON`` to ``SN`` (rise, 23.69 ps), then ``remap2079`` and ``remap2103`` to
  ``u_seeder.order_ready``.
- Fall (slack 1008.22 ps): the same cells, but through the adder from ``A`` to ``SN`` directly
  (43.02 ps).

The full adder's library gives ``SN`` timing arcs from ``A``, ``B`` and ``CI`` and also from
``CON``, its other output. In the same session, with only that adder's ``CON`` to ``SN`` arcs
disabled, the worst rising path runs from ``A`` to ``SN`` directly (43.70 ps) and its slack is
1014.84 ps: the model's figure to the hundredth. The timing model writer leaves the arc from one
output to another out of the model, so a port path that runs through a full adder's carry into
its sum reads optimistic in the model by the difference between the two ways through the cell.

Two small netlists of their own (a full adder between three ports and a flip-flop, its carry
loaded by four inverters; and two simple gates in its place) gave models 3.5 to 7 ps optimistic
with the adder and 3 to 13 ps pessimistic with the gates, so they do not separate the missing arc
from the writer's other approximations on a netlist without a clock tree; the lane's probe above
does, and it is the evidence for the cause.

Which cells
-----------

A scan of the slow-corner libraries of all four threshold flavours for timing arcs whose related
pin is an output of the same cell finds two cells: ``FAx1`` and ``HAxp5``, both with arcs from
``CON``. ``HAxp5`` was already kept out of every netlist (``*xp*``, the platform's congested sizes).
R24's final netlists held ``FAx1`` cells: 159 in the lane, 352 in the recursion partition and 13 in
the top at 900 MHz; 143, 343 and 13 at 1 GHz.

The fix
-------

Commit ed91624 adds ``FAx1_*`` to the cells that synthesis and repair may not use
(``flow/platform.mk``), so that no netlist holds an arc from one output to another and every
partition model holds every path of its netlist. The RTL, the constraints, the floorplan and the
flow's scripts do not change. Synthesis maps the adders to simple gates instead.

The rebuild
-----------

A clean clone of commit 6ec13f3 with only the line of cells kept out changed as in ed91624 ran ``make
route-saca_lane route-saca_recursion``, ``route-saca_tile``, ``route-saca_tile_ceded``, ``views``
and ``check-views`` at 900 MHz (``THREADS=4``), the 1 GHz partitions and views likewise, and
``signoff run CONFIG --only slack,electrical`` on each second revision. No final netlist holds a
full adder.

The flow's own final figures (functional mode, setup at SS and hold at FF, in ps) against R24's
layouts:

.. list-table::
   :header-rows: 1

   * - level
     - R24 setup
     - R25 setup
     - R24 hold
     - R25 hold
   * - ``saca_lane``
     - 35.7
     - 37.7
     - 6.2
     - 7.4
   * - ``saca_recursion``
     - 35.1
     - 38.9
     - 11.3
     - 11.0
   * - ``saca_tile``
     - 90.3
     - 127.2
     - 20.9
     - 20.8
   * - ``saca_lane`` (1 GHz)
     - 31.3
     - 27.2
     - 13.4
     - 13.1
   * - ``saca_recursion`` (1 GHz)
     - 41.6
     - 31.0
     - 11.0
     - 10.7

The views readback, worst difference between model and netlist over every arc at SS, TT and FF
(3 ps or 0.5% allowed):

.. list-table::
   :header-rows: 1

   * - level
     - R24
     - R25
   * - ``saca_lane``
     - FAIL: 5.45, 3.65, 2.71
     - PASS: 0.53, 0.34, 0.24
   * - ``saca_recursion``
     - PASS: 0.53, 0.32, 0.22
     - PASS: 0.54, 0.34, 0.23
   * - ``saca_tile``
     - PASS: 1.89, 1.16, 0.92
     - PASS: 1.35, 1.08, 0.87
   * - ``saca_tile_ceded``
     - PASS: 1.63, 1.15, 0.98
     - PASS: 1.44, 1.68, 0.96
   * - ``saca_lane`` (1 GHz)
     - PASS: 0.55, 0.38, 0.30
     - PASS: 0.75, 0.53, 0.24
   * - ``saca_recursion`` (1 GHz)
     - PASS: 0.51, 0.36, 0.25
     - PASS: 0.47, 0.39, 0.24

The 900 MHz second revision's slack and electrical items pass: setup +131.1 ps, hold +17.05 ps,
worst slew 271.9 ps at ``output1698/A`` (limit 320 ps; R24 276.8 ps).
The 1 GHz second revision's slack and electrical items pass too: setup +36.0 ps (R24 +66.9 ps),
hold +19.7 ps, worst slew 213.9 ps at ``rebuffer976/A`` (R24 240.1 ps). Its worst setup path now
runs from the top's input ``out_ready`` (555 ps of input delay) through two hold buffers to the
egress buffer's ``skid_data[40]``; it stays above the 25 ps that the 1 GHz base repairs to (G4 in the
design review). The release run gives each level's sign-off figures against R24 (run R26).
