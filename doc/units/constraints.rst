Timing constraints
------------------

Each level is timed in two modes, functional (``func``) and scan shift (``shift``), at the slow and
fast corners. Capture uses the functional clocks, so its timing is that of ``func``. The constraints
are written in the kit's units (ps and fF) and are read unchanged by synthesis, by placement and
routing, and by sign-off.

.. list-table:: Constraint files
   :header-rows: 1

   * - file
     - contents
   * - ``constraints/LEVEL.func.sdc``
     - clocks, derates, case analysis, loads, port budgets and exceptions of ``func``
   * - ``constraints/LEVEL.shift.sdc``
     - the same for ``shift``
   * - ``constraints/LEVEL.drivers.sdc``
     - driving cells of the inputs, read after either mode's file

The timing views of the lane and the recursion partition are written from the ``func`` file alone,
without the drivers file. A driving cell on the clock port would otherwise be counted into every arc
of the view (about 25 ps), and the top would read hold at a partition's pins as better than it is.
Because ``scan_en`` is held in that file, the views carry no arc on a partition's ``scan_en`` pin.
The top times ``scan_en`` to its own registers and clock gates only, and the partition's ``shift``
file times it from the pin inward.

Clocks and modes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``, 900 MHz
     - ``clk``, 1 GHz grade
     - ``reg_clk`` (tile only)
     - ``scan_en``
   * - ``func``
     - 1,111 ps
     - 1,000 ps
     - 10 ns
     - held at 0 by case analysis
   * - ``shift``
     - 10 ns
     - 10 ns
     - 10 ns
     - timed as an input at 40% of the period

One constraint file for each mode and level serves both speed grades. The file reads the core period
in ps from the variable ``CLK_PERIOD_PS``, which the Makefile exports (1111, or 1000 with
``GRADE=1ghz``) and each sign-off configuration sets in its modes. Everything else that scales with
the grade is a table keyed by that period in the same file: the bound on the crossings and reset
inputs, which is one core period, and the partitions' port budgets. The tile's ingest and egress
budgets and the register port's stay as they are, because they are the neighbours' delays.

Both clocks are created on their ports and propagated once the tree is built. Every clock has an
uncertainty of 35 ps for setup and 8 ps for hold. Cells and nets are derated by 5% early and late.
The SRAMs (``fakeram_256x64``, ``fakeram7_256x32``, ``fakeram7_128x64`` and ``fakeregfile_128x64``)
have a typical view only, so their cell delays are derated by 10% instead. Figures that rest on those
views are estimates.

``scan_en`` is held low in ``func`` only. In ``shift`` it is an ordinary input timed against both
clocks, so that the clock gates' test enables change between the modes, the gated registers are timed
in both, and hold is repaired on the shift paths, where a scan output feeds the next scan input almost
directly at the fast corner.

Tile ports
~~~~~~~~~~

Every port budget counts from the mean clock arrival at the registers of its clock
(``at_mean_arrival`` in the sign-off helper ``/opt/signoff/sdc.tcl``). Before the clock tree is built
this is the clock edge itself. Minimum delays are 0 throughout, both for inputs and for outputs.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - ``func`` budget outside
     - ``shift`` budget outside
     - load
   * - ingest
     - ``in_valid``, ``in_data``, ``in_keep``, ``in_last``, ``in_ready``
     - ``clk``
     - 445 ps
     - 4 ns
     - 4 fF
   * - egress
     - ``out_valid``, ``out_data``, ``out_last``, ``out_ready``
     - ``clk``
     - 555 ps
     - 4 ns
     - 10 fF
   * - register port
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 5 ns
     - 4 ns
     - 4 fF
   * - scan, chains 0 to 40
     - ``scan_in``, ``scan_out``
     - ``clk``
     - 445 ps
     - 4 ns
     - 4 fF
   * - scan, chain 41
     - ``scan_in[41]``, ``scan_out[41]``
     - ``reg_clk``
     - 4 ns
     - 4 ns
     - 4 fF
   * - resets
     - ``rst_n``, ``reg_rst_n``
     - none
     - bounded to one core period (1,111 ps, 1,000 ps in the 1 GHz grade)
     - bounded to one core period (1,111 ps, 1,000 ps in the 1 GHz grade)
     -

Every input, clocks included, is driven by ``BUFx2_ASAP7_75t_L``. The register port front end is
stitched alone into the last chain (``scan_in[41]`` to ``scan_out[41]``), which is therefore timed
against ``reg_clk``. Chains 0 to 31 run through the lanes, 32 to 38 through the recursion partition,
and 39 and 40 through the top's own core registers.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every port of a lane or of the recursion partition is synchronous to ``clk``. Each output comes from
a flip-flop, and each input reaches a flip-flop through at most a few gates. Outside the partition a
port is joined either to a flip-flop of the top, which registers every route longer than about
150 um in a channel, or directly to the other partition. The ``reduce_`` and ``order_`` ports take
the direct route, because each lane's pins on its south edge lie across the 12 um spine from the
recursion partition's pins for that lane, about 50 um apart. The ``load_``, ``drain_`` and
``status_`` ports go to the dispatch region, the drain merge and the register core, and the lanes
farther than 150 um from these are reached through channel registers.

The cell delays below come from a static timing run of the cells alone on the kit's slow-corner
Liberty (LVT), and the wire delays are Elmore estimates for M4 and M5 (about 0.02 kOhm and 0.18 fF a
micron). Each figure includes the 5% derate.

.. list-table:: Port paths at the slow corner
   :header-rows: 1

   * - segment
     - estimate
     - made of
   * - inside, output
     - 140 ps
     - scan flip-flop clock to output (65 ps with four loads), ``BUFx4`` into the 15 fF load and up to
       40 um of wire from the port register to the pin (64 ps), and that wire
   * - inside, input
     - 80 ps
     - up to 40 um of wire, three gates (40 ps) and the flip-flop's setup time (30 ps)
   * - outside, from a top register
     - 205 ps
     - clock to output, ``BUFx4`` into 150 um of wire and the wire (111 ps), and 30 ps of skew between
       the top's and the partition's registers
   * - outside, partition to partition
     - 175 ps
     - the far partition's output side, 50 um of wire and 30 ps of skew

Of the 1,111 ps cycle, 35 ps go to uncertainty, which leaves 1,076 ps for the whole path. The outside
of every partition port is given 700 ps, in both directions:

.. list-table::
   :header-rows: 1

   * - partition
     - ports
     - input delay (min, max)
     - output delay (min, max)
     - driver
     - load
   * - ``saca_lane``
     - every port but ``clk`` (``scan_en`` held)
     - 0, 700 ps
     - 0, 700 ps
     - ``BUFx2_ASAP7_75t_L``
     - 15 fF
   * - ``saca_recursion``
     - every port but ``clk`` (``scan_en`` held)
     - 0, 700 ps
     - 0, 700 ps
     - ``BUFx2_ASAP7_75t_L``
     - 15 fF

The partition's own side of a port path is therefore allowed 1,076 - 700 = 376 ps, over two and a
half times the estimated 140 ps. On a direct route between the partitions both sides take at most
376 ps, and 1,076 - 2 x 376 = 324 ps remain for the wire and the skew between them, against the
estimated 35 ps. On a route from a top register the top has 700 ps against the estimated 205 ps. A
path therefore fits the cycle when each of its parts keeps to its share, and the top checks every
such path in full through the partitions' timing views. The 15 fF load stands for the wire to the
first top cell, which the top places within 75 um of a partition output (13.5 fF of wire and an
input pin).

In ``shift`` every port of a partition, ``scan_en`` included, is timed at 40% of the 10 ns period
(4 ns outside), with the same drivers and loads.

At 1,000 ps the budgets are set port group by port group from the tile's flat paths, because a
single share no longer leaves every group room. ``make port-budget`` times the tile flat over its
partitions at the slow corner (``scripts/port_budget.tcl``) and, for every partition pin, takes the
worst setup path through it. The outside share of an input is that path's arrival at the first cell
inside the partition, and of an output the period less the required time at the last cell inside,
both counted from the mean clock arrival at the instance's registers (less the uncertainty for an
output). The wires between the levels fall to the outside. A partition whose constraints give the
outside exactly that share sees the path's flat slack. Each group's budget is its largest share
plus half of its least flat slack, rounded to 10 ps, so that both sides keep half of the margin.
The shares below come from the released layouts timed at 1,000 ps (run R18), and the grade's own
layouts confirm them (run R19).

.. list-table:: Partition port budgets of the 1 GHz grade, outside share (ps)
   :header-rows: 1

   * - partition
     - ports
     - measured share, run R18
     - least flat slack, run R18
     - input delay (max)
     - output delay (max)
   * - ``saca_lane``
     - ``load_``
     - 478 in, 703 out
     - +183 in, +88 out
     - 570
     - 750
   * - ``saca_lane``
     - ``drain_``
     - 637 in, 621 out
     - +39 in, +128 out
     - 660
     - 690
   * - ``saca_lane``
     - ``reduce_``
     - 322 in, 427 out
     - +361 in, +310 out
     - 500
     - 580
   * - ``saca_lane``
     - ``order_``
     - 385 in, 399 out
     - +330 in, +340 out
     - 550
     - 570
   * - ``saca_lane``
     - ``status_``, ``scan_out``
     - 147 out
     - +572 out
     -
     - 430
   * - ``saca_lane``
     - ``rst``, ``scan_in``
     - 308 in
     - +484 in
     - 550
     -
   * - ``saca_recursion``
     - ``reduce_``
     - 384 in, 344 out
     - +310 in, +361 out
     - 540
     - 520
   * - ``saca_recursion``
     - ``order_``
     - 338 in, 340 out
     - +340 in, +330 out
     - 510
     - 500
   * - ``saca_recursion``
     - ``rst``, ``scan_in``, ``scan_out``
     - 162 in
     - +605 in
     - 460
     - 460

The ``load_ready`` and ``drain_ready`` groups take most of the cycle outside, because the top's
dispatch and drain merge decide on the ready of every lane in the same cycle. The lane's own side of
those paths is a register and an output buffer, or an input buffer and a few gates, as estimated
above.

Crossings
~~~~~~~~~

Only the tile has two clocks. ``clk`` and ``reg_clk`` have no phase relation, and every path between
them starts at a register. Sign-off checks each crossing's structure in the final netlist.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
     - qualified by
   * - ``rst_n``
     - ``u_core_reset.u_sync`` (``clk``)
     - reset synchronizer
     -
   * - ``reg_rst_n``
     - ``u_register_front.u_reset_sync`` (``reg_clk``)
     - reset synchronizer
     -
   * - ``u_register_front.request``
     - ``u_register_core.u_request_sync`` (``clk``)
     - two-stage synchronizer
     -
   * - ``u_register_core.answer``
     - ``u_register_front.u_answer_sync`` (``reg_clk``)
     - two-stage synchronizer
     -
   * - ``u_register_front.request_write``, ``request_address``, ``request_data``
     - register core (``clk``)
     - held data
     - the synchronized request
   * - ``u_register_core.answer_data``
     - ``u_register_front.read_data`` (``reg_clk``)
     - held data
     - the synchronized answer

The request fields are loaded only while the request is low, and the read data only once, at the
access, so both are stable for the two synchronizer stages before they are used.

Exceptions
~~~~~~~~~~

Each exception has its reason written beside it in the constraint file. No false path or multicycle
path lies inside one clock.

.. list-table::
   :header-rows: 1

   * - levels and modes
     - exception
     - reason
   * - every level, ``func``
     - ``set_case_analysis 0`` on ``scan_en``
     - shift is timed in its own mode, and the clock gates' test pins stay off in functional operation
   * - tile, both modes
     - ``set_max_delay`` of one core period with ``-ignore_clock_latency`` from ``rst_n`` and
       ``reg_rst_n``
     - the resets are asynchronous and reach only the first stages of their synchronizers, whose
       assertion must land within one core period
   * - tile, both modes
     - ``set_false_path -hold`` from ``rst_n`` and ``reg_rst_n``
     - no clock edge defines the hold of an asynchronous reset
   * - tile, both modes
     - ``set_max_delay`` of one core period with ``-ignore_clock_latency`` between the registers of
       ``reg_clk`` and of ``clk``, both ways
     - the held data must settle within one core period, well before the two synchronizer stages
       that qualify it, and the specification's longest bound on a crossing is one core period
       (1.111 ns, 1.0 ns in the 1 GHz grade)
   * - tile, both modes
     - ``set_false_path -hold`` between the registers of ``reg_clk`` and of ``clk``, both ways
     - the clocks have no phase relation, so a hold check between them has no meaning

The crossings keep their bound in ``shift`` too, where the functional paths stay in the netlist while
``scan_en`` is free and the two shift clocks come from separate pins.
