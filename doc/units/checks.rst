Own checks
----------

The sign-off command judges most of the design. Five checks that it does not make are the
project's own: a scan shift through every chain, a short four-state simulation after reset, flat
timing of the tile across its partitions, the targets of the specification that the command
does not measure, and the static IR drop shared between the levels, which stands in for the
command's drop analysis at the tile. Each is a short script run by make, prints one ``PASS`` or
``FAIL`` line with its figures, and exits non-zero on a failure. A script that cannot run, finds no
input or cannot read a report fails as well. ``make check-own`` runs all five and fails if any
level fails one of them. The tools behind each target are named in ``tools/checks.mk``.

.. list-table:: Own checks
   :header-rows: 1

   * - target
     - script
     - data
     - passes when
   * - ``check-scan-shift``
     - ``scripts/scan_shift/``
     - the level's netlist after scan stitching (the routed netlist once it exists), with the
       partitions' netlists at the tile
     - every scan input reaches the scan output of the same index through a chain of at most
       1,100 flip-flops, and a pattern longer than the chain leaves it after exactly its length
   * - ``check-four-state``
     - ``scripts/four_state/``
     - the RTL, the synthesized netlist and the layout's netlist of each level
     - no control output is X or Z at any clock edge after the shortest reset
   * - ``check-flat-timing``
     - ``scripts/flat_timing.tcl``
     - every level's netlist, the tile linked flat over each partition instance, with each level's
       parasitics
     - setup and hold slack are not negative in ``func`` and ``shift`` at the slow and the fast
       corner, and every loaded driver has parasitics
   * - ``check-targets``
     - ``scripts/check_targets.tcl``
     - each level's placed (later routed) database
     - the utilization, SLVT share and top-level gaps below are within their limits
   * - ``check-ir-share``
     - ``scripts/ir_share/ir_share.py``
     - the voltage files of the tile's sign-off run and of each partition's own run
     - the top's own cells drop at most 1.0%, each partition's cells at most 1.5%, and the two
       together at most 2.5%, on each rail

Scan shift
~~~~~~~~~~

``chains.py`` reads the netlists and follows each ``scan_in`` bit from scan input to scan input
(``SI``) through buffers, inverters and the partitions' ports until it reaches a ``scan_out``
bit. A chain that ends nowhere, branches, ends at another index's output or has no flip-flop fails
here. The chain's length and its polarity come from the same trace: each scan flip-flop (SDFH,
which has only ``QN``) and each inverter on the path inverts. The limit of 1,100 flip-flops is the
flow's ``scan_chain_limit``, the plan's 1,000 with 10% let pass.

The testbench ``scan_shift_tb.sv`` then holds ``scan_en`` high, runs every clock at the 10 ns shift
period from an unknown state, and shifts into every chain at once a pattern 320 bits longer than
the longest chain: 64 alternating bits, a one walking through runs of zeros that widen by one
each time, and a pseudo-random tail that differs per chain, so that no shift by a few places
matches. Each scan output must show its first known bit exactly one chain length after the first
shifted bit, and then every bit of the pattern, inverted where the chain inverts. The simulation
uses the ASAP7 cell models with their timing off; the kit has models of the RVT cells only, and
``cell_models.py`` makes run-time copies under the LVT and SLVT names.

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

Each level has its own testbench (``four_state_tile_tb.sv``, ``four_state_lane_tb.sv``,
``four_state_recursion_tb.sv``). Every register and memory starts unknown, the level's reset is
applied from the first edge for exactly its minimum length, and the inputs stay idle apart from a
little legal traffic. From the edge at which a reset is released, the watched outputs are sampled
before every rising edge of their clock.

.. list-table:: Four-state runs
   :header-rows: 1

   * - level
     - reset
     - traffic
     - outputs watched
     - length
   * - ``saca_tile``, ``both``
     - ``rst_n`` for 4 ``clk`` cycles, ``reg_rst_n`` for 4 ``reg_clk`` cycles, both from the start
     - one block of 12 symbols (ACGTACGTACGA), SCRATCH and CONTROL written, ID read, then every
       register read and a block out
     - ``in_ready``, ``out_valid``, ``out_last`` and ``out_data`` (while valid) at ``clk``;
       ``reg_ack`` and ``reg_rdata`` at ``reg_clk``
     - at most 20 us
   * - ``saca_tile``, ``core``
     - as ``both``, then ``rst_n`` alone for 4 ``clk`` cycles while a block is sorted, falling at
       the ``reg_clk`` edge at which the register front takes a read of SCRATCH
     - as ``both``; the held read must complete after the core reset with SCRATCH at 0 and CONTROL
       at 0xF, and ingest must restart
     - as ``both``
     - at most 20 us
   * - ``saca_tile``, ``register``
     - as ``both``, then ``reg_rst_n`` alone for 4 ``reg_clk`` cycles during a read and a block load
     - as ``both``; the first read after the release must find SCRATCH and CONTROL as written, and
       the core keeps sorting
     - as ``both``
     - at most 20 us
   * - ``saca_lane``
     - ``rst`` for 4 cycles
     - the same block on the load port, ``drain_ready`` and ``reduce_ready`` high
     - ``load_ready``, ``drain_valid``, ``drain_last``, ``reduce_valid``, ``reduce_last``,
       ``order_ready``, ``status_busy``, ``status_error``
     - 600 cycles
   * - ``saca_recursion``
     - ``rst`` for 4 cycles
     - the reduced string 1 1 0 from lane 1, every ``order_ready`` high
     - ``reduce_ready``, ``order_valid``, ``order_last`` of every lane
     - 600 cycles

The tile's three cases (``+reset=both``, ``core`` or ``register``) each run on the RTL and on the
synthesized and final netlists. A single-domain reset needs the other domain out of its unknown
state first, so every case starts with both resets and traffic, and the ``core`` and ``register``
cases then reset one domain while the other is in use. The partitions' reset is held for 4 cycles
because the tile's shortest ``rst_n`` reaches them as a ``rst`` of that length. The netlists run with the cell models of the scan shift and the
memories' simulation models.

Every simulation runs on ``THREADS`` threads (4 by default) under a wall-clock limit of 30 s. The
tile bench's watchdog of 20 us counts simulated time, so it cannot stop a run whose time no longer
advances, and the partition benches have none. A run still going at the limit is stopped and
fails with ``FOUR STATE FAIL LEVEL: stopped at the wall-clock limit of 30 s``. Each result line
ends with the run's wall-clock time. In nine runs of the check on 4 threads, on the RTL and the
synthesized and final netlists of release 1.1 (run R20, five on the 900 MHz builds and four on the
1 GHz ones), no simulation took longer than 1.9 s (the tile's final netlist), the partitions' at
most 0.7 s and the RTL at most 0.3 s. The limit is about 16 times the longest run, to leave room
for a loaded machine. With it the check passes on both grades' builds of release 1.1.

Flat timing
~~~~~~~~~~~

``flat_timing.tcl`` reads the netlists of the tile and both partitions and links the tile flat
with its hierarchy kept, so that every one of the five partition instances is timed through its
own cells. Each level's parasitics are read once for the tile and once for each instance of a
partition (``read_spef -path``). The tile's ``func`` or ``shift`` constraints and its driver
constraints are read as they stand, with their 5% derate. The memories sit inside the partitions,
so the script sets the partitions' 10% derate on the memories' typical-only views. Each session
times one mode at one corner: SS Liberty at the slow corner and FF at the fast one, with
parasitics for the maximum and minimum RC respectively (ASAP7 has one RC set, so both are the
same). The session fails on a negative setup or hold slack, and on any driver without parasitics that has a load, as
a level's file that does not match its netlist would leave.

Until the layouts are routed, the check runs on the placed databases: the script first estimates
each level's parasitics from its placement with the platform's wire values and writes them as
SPEF, and the clocks are ideal. Once the sign-off command has written every level's routed netlist
and extracted parasitics (``build/signoff/LEVEL/layout/final.v`` and
``build/signoff/LEVEL/parasitics/SS.spef`` and ``FF.spef``), the check takes those and propagates
the clocks. Every result line names the parasitics and clocks that it used.

Targets
~~~~~~~

``check_targets.tcl`` reads one level's database and holds it to these targets:

- The utilization of each partition after placement, counting every cell (buffers and taps of the
  placement included) and the memories over the core, lies within the floorplan check's tolerance
  of 3 points around the floorplan's target (46% for the lane, 52% for the recursion partition)
  and at most at 70%.
- At most 35% of the standard cells are SLVT (their names end in ``_SL``), at each level and over
  the whole tile with every partition counted at each of its instances. Taps, fill and decap cells
  are not counted. The tile takes the partitions' counts from their own runs of the check.
- No gap of the tile's top-level space is wider than 12 um, in the base outline and in the second
  revision. The space is the die less the partitions and the keep-out, so the two named regions of
  top logic are part of it. The widest gap equals the side of the largest empty square that fits in
  that space, which the script finds on the grid of all edges. The second revision removes 0.07 x
  height at the north and moves the partitions south as whole instances by the south channel. The
  keep-out stays in the south-east corner, and the partitions must end below the new north edge.

- The second revision's routed database (level ``saca_tile_ceded``) has the base's outline less
  0.07 of its height at the north, taken from the base's DEF and rounded to the manufacturing
  grid, and no top-level gap wider than 12 um. Its keep-out is a square of 0.12 x width in the
  south-east corner with no cell and no signal wire in it, and every pin is on its edge and layer
  (ingest west and egress east on M4 or M6, the register port north and clock and test south on
  M7).

For the base tile and the partitions, the outline's aspect ratio, the keep-out's size and
position, the cells and wires inside it, and the edges and layers of every pin are held by the
floorplan check (``scripts/check_floorplan.tcl``) on the same database, so this script leaves them
out and says so in its output. The flow's cell count after placement also holds each level's own
SLVT share.

IR drop between the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~

The drops of the levels add, so the specification's static drop of 2.5% a rail is shared between
them as the table below gives, and each level's sign-off limits hold its own share. The command's
analysis of the tile reads a partition only through its supply pins and draws the partition's whole
current at one node, which overstates the drop there (run record R13). ``ir_share.py`` therefore
judges each level on the cells that it owns. It reads ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` of the tile's run (``$(SIGNOFF_OUT)/saca_tile``) and of each partition's own
run (``$(SIGNOFF_OUT)/saca_lane`` and ``$(SIGNOFF_OUT)/saca_recursion``). In the tile's files a row
whose instance is a partition, by the cell that the run's ``power/instances.tsv`` gives it, is that
partition's node. Every other row is a cell of the top.

.. list-table:: IR share limits, on each rail
   :header-rows: 1

   * - figure
     - data
     - limit
   * - the top's own cells
     - the tile's run, partition nodes left out
     - 1.0%
   * - each partition
     - every row of its own run
     - 1.5%
   * - the top and the worst partition together
     - the two figures above
     - 2.5%

A drop is the distance of a node's voltage from its rail's supply, in percent of the VDD supply
that the analysis used. That is the ``Supply voltage`` line of each run's ``ir/VDD.log``, 0.7 V
at the typical corner, and every run must give the same value. The script prints each figure
with its worst node, then the partitions' nodes in the tile's run as figures that are not judged,
and a final ``IR SHARE PASS`` or ``IR SHARE FAIL`` line. A missing file or rail, a run of another
design, a partition with no instance or no node, and an empty or unreadable line fail.

On the tile's voltage files of run R13 and the partitions' own runs of R12 the check passes. The
top's own cells drop 0.60% (VDD) and 0.75% (VSS), the lane 0.31% and 0.29%, the recursion
partition 0.69% and 0.66%, and the top and the recursion partition together 1.29% and 1.41%. The
drop of the top's grid at the partitions' pins, with each partition's current spread as it draws
it, is not measured, and the top's own cells stand for it.

Results
~~~~~~~

The checks ran in the release run R16 (commit a071c30, ``make signoff`` from a clean checkout) on
the routed layouts: the final netlists and databases of every level, and for flat timing and the
IR share the sign-off runs' netlists, parasitics and voltage files.

.. list-table:: Results on the routed levels (run R16)
   :header-rows: 1

   * - check
     - ``saca_lane``
     - ``saca_recursion``
     - ``saca_tile``
   * - scan shift
     - PASS: 8 chains, longest 904 flip-flops
     - PASS: 7 chains, longest 907 flip-flops
     - PASS: 42 chains through the partitions, longest 907 flip-flops
   * - four-state (RTL, synthesized and final netlists)
     - PASS
     - PASS
     - PASS
   * - targets
     - PASS: start utilization 45.9%, 48.3% routed, SLVT 3.3%
     - PASS: start utilization 52.0%, 54.6% routed, SLVT 0.9%
     - PASS: SLVT 2.8% over the tile; widest gap 12.00 um in both revisions; the second
       revision's outline, keep-out and pins
   * - IR share
     - 0.24% (VDD), 0.22% (VSS) in its own run
     - 0.50%, 0.57% in its own run
     - PASS: top's own cells 0.59% and 0.74% (second revision 0.65% and 0.74%)

In R16 the targets check left the two named regions out of the top-level space. It now measures
them with it and fails on the tile in both revisions and grades (32.18 um in the base, 25.92 um in
the second revision, run R35), a miss listed in ``tb/pending``.

.. list-table:: Flat timing of the routed tile (run R16), extracted parasitics, propagated clocks
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
     - result
   * - ``func``
     - SS
     - 43.4
     - 28.9
     - PASS
   * - ``func``
     - FF
     - 290.8
     - 10.3
     - PASS
   * - ``shift``
     - SS
     - 209.7
     - 28.9
     - PASS
   * - ``shift``
     - FF
     - 660.9
     - 10.3
     - PASS

The groups of paths between the partitions and the top have at least 149.6 ps of setup at SS
(drain to egress) and 56.6 ps of hold at FF; run R16 lists each group. On the same layouts before
commit a071c30 the flat check failed because it read the port budgets before the parasitics and
without the clock tree flag (run R14). On the placed levels of commit a52158c the checks had
failed on chains longer than 1,100 flip-flops, unknown ``last`` flags and hold at the recursion
partition's memory inputs; the chain counts, the reset of the ``last`` flags (the recursion
partition's in commit c0e254f, found by this check) and the hold repair after the tree mended them.

Failures on bad inputs
~~~~~~~~~~~~~~~~~~~~~~

Each check was run once on inputs broken on purpose, in scratch copies outside the repository.

.. list-table:: Checks seen to fail
   :header-rows: 1

   * - check
     - bad input
     - output
   * - scan shift
     - the lane's placed netlist with the ``SI`` pin of ``u_induce.descending``, flip-flop 636 of
       chain 4, tied to 0
     - ``chain 4: broken after 635 flip-flops: reaches no scan input and no scan output`` and
       ``SCAN SHIFT FAIL saca_lane: 1 of 6 chains broken or missing``
   * - scan shift
     - the same netlist with that flip-flop's ``SE`` pin tied to 0, which the trace cannot see
     - ``chain 4: FAIL, 1217 flip-flops, 894 of 1537 bits wrong from bit 0, first known output at
       cycle 1310``
   * - four-state simulation
     - the lane's synthesized netlist with the driver of ``status_busy`` cut from the port
     - ``status_busy: unknown at 600 of 600 clk edges after reset, first at edge 1`` beside the two
       outputs above, and ``FOUR STATE FAIL saca_lane: 3 control outputs unknown``
   * - four-state simulation
     - release 1.1's RTL and netlists (run R20, 900 MHz) with the wall-clock limit lowered to 0.5 s
       on the command line (``FOUR_STATE_WALL=0.5``)
     - ``synth/both: FOUR STATE FAIL saca_tile: stopped at the wall-clock limit of 0.5 s (0.5 s)``,
       the same for the tile's five other netlist runs and the recursion partition's final
       netlist, and ``check-four-state: 2 of 3 levels failed``. The RTL runs, the partitions'
       synthesized netlists and the lane's final netlist (0.5 s) finished within the limit and
       passed.
   * - flat timing
     - every second net of the first 4,000 removed from the lane's parasitics for instance
       ``u_lane1``
     - ``FLAT TIMING FAIL func SS: 1999 loaded drivers without parasitics, such as
       u_lane1/u_control.length[0]$_DFFE_PP_/QN ...``
   * - flat timing
     - the placed design as it stands, at the fast corner
     - ``FLAT TIMING FAIL func FF: ... hold WNS -5.4 ps, TNS -391.4 ps``
   * - targets
     - the tile's own routed database, whose two named regions are wider than 12 um (run R35)
     - ``FAIL base revision (351.98 x 270.81 um): widest top-level gap 32.18 um, in 297.65 42.34
       339.98 74.52 (at most 12 um)`` and ``FAIL second revision (351.98 x 251.85 um): widest
       top-level gap 25.92 um, in 0.00 0.00 25.92 42.34``
   * - targets
     - the lane's database with 9,000 cells swapped to their SLVT twins
     - ``FAIL SLVT 10291 of 26295 cells, 39.1% (at most 35%)``
   * - IR share
     - a copy of the tile's ``ir/VDD.voltage.csv`` of run R13 with ``FILLER_0_10`` lowered from
       0.699840 V to 0.690000 V
     - ``top VDD: 10.00 mV, 1.43% at FILLER_0_10 (0.594, 0.270) over 352005 nodes, at most
       1.0%: FAIL`` and ``IR SHARE FAIL: top VDD 1.43%``
   * - IR share
     - a copy of the recursion partition's ``ir/VSS.voltage.csv`` of run R12 with one filler
       raised to 0.013 V
     - ``IR SHARE FAIL: saca_recursion VSS 1.86%; top and saca_recursion VSS 2.61%``
   * - IR share
     - the tile's copy without ``ir/VSS.voltage.csv``, and with line 1000 of it emptied
     - ``IR SHARE FAIL: .../ir/VSS.voltage.csv is missing`` and ``IR SHARE FAIL:
       .../ir/VSS.voltage.csv line 1000 not read: ''``

Not checked
~~~~~~~~~~~

The scan shift checks shifting only, not capture. The four-state runs cover one short traffic
pattern each.
Flat timing of the second revision ran on the layouts of run R16 after that run (check of commit
d21ac59) and passes with FF hold +9.9 ps. The IR share judges the top's own cells and each
partition's own run, not the top grid's drop at the partitions' pins with their current spread as
they draw it, and the lanes' currents could not be traced apart in the tile's current file.
