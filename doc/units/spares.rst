Spare cells
-----------

From release 1.3 every level of both grades carries spare cells in its base layers, so that a
later functional change can be made in the metal layers alone. The RTL does not change for them.

Cluster
~~~~~~~

A cluster is 18 cells: two inverters (``INVx1``), a buffer (``BUFx2``), three NAND2, three NOR2,
a NAND3 and a NOR3 (``x1`` sizes), an AND-OR-invert and an OR-AND-invert of two pairs
(``AOI22x1``, ``OAI22x1``), an AND-OR of two pairs (``AO22x1``, which with an inverter stands in
for a 2-to-1 multiplexer, a cell that the 7.5-track library lacks), an XOR2 (``XOR2x1``), all in
the main logic flavour (LVT), one flip-flop of the design's scan master in the flip-flops' own
flavour (``SDFHx1``, RVT), and a tie-low and a tie-high cell (``TIELOx1``, ``TIEHIx1``). The
inputs of the inverters, the buffer, the NAND gates and the AND-OR, and the flip-flop's ``D``,
``SI`` and ``SE``, are tied low; those of the NOR gates, the AND-OR-invert, the OR-AND-invert and
the XOR are tied high; each tie cell drives 19 pins of its own cluster. Every output is open. The
combinational spares, the ties and the tie nets are kept from repair, resizing and removal
(don't-touch). The flip-flop is left free for the tree builder and is clocked from the root of the
clock of the logic around it, so that a later change can use it without touching the clock tree;
it is on no scan chain.

Instances are named ``spare_CLUSTER_KIND_N``, for example ``spare_regmux1_nand2_0``; the cluster
names the unit that it serves (``control``, ``induce``, ``saport``, ``sender`` in a lane;
``eng0ctl``, ``eng1ctl``, ``arbiter`` in the recursion partition; ``regfront``, ``dispatch``,
``egress``, ``regmux0`` to ``regmux2`` at the top) or is numbered (``c7``) where the distance rule
placed it.

Flow
~~~~

The spares are created at the start of the placement stage ``3_4_place_detail``, after global
placement and before repair, legalization and the clock tree (``flow/spares.tcl``). The plan of
the clusters comes from ``scripts/spares.py plan`` on the globally placed DEF with the level's rules
in ``flow/settings/spares.json``:

#. each named unit gets a cluster at its medoid, the cell nearest the mean place of the unit's
   flip-flops (combinational cells carry no hierarchical name after synthesis); cells that global
   placement left off the rows (over a partition) are taken at the nearest row place;
#. at the top, three clusters stand 6 um apart at the medoid of the register core's read
   multiplexer, the cells within three levels ahead of ``answer_data``;
#. while a logic cell, a port's future buffer (every port's place, taken at the nearest row) or,
   at the top, a sampled row place (every 4 um along every fourth row, since repair, the tree and
   hold buffers later land in rows that hold no cell yet) is more than 30 um from every cluster,
   a cluster goes to the mean place of the uncovered cells within 15 um of the farthest one;
   the plan fails if a cluster brings no cell nearer;
#. until the clusters reach 1.7% of the globally placed logic cells (about 1.5% of the final
   count, after repair, the tree and hold buffers), a cluster goes to the 5 um bin with the most
   cells times its distance to the nearest cluster, among the bins whose centre is clear (below),
   so that no two clusters take one place.

A cluster's place is moved to the nearest row place 1 um clear of the row's ends and, in a lane,
clear of the bucket file's area, every 5 um bin where its cells hold at least half the cell area,
and one bin around it. In a lane a place is clear when the cluster's footprint, 2 um either side
and 0.7 um up or down, is clear of that area, since the bucket file's cells still move after the
plan; a covering cluster takes the clear place nearest the mean, or else nearest the farthest
cell, where it reaches that cell within 30 um, and the place nearest the mean otherwise (run R32).
The tile's process-monitor keep-out has no rows. A cluster's flip-flop takes the clock of the unit's own flip-flops where a unit places it,
else the clock of the 16 nearest flip-flops; a cluster in the tile's side channels beside the
lane row of either revision (the old north channel's cells and wires to the north pins), from
67.23 um up, has no flip-flop unless it is the register front end's. The band from 67.23 to
74.52 um is the spine's end in the base, but the second revision moves the lanes down onto it
while the top's cells there keep their place. A cluster in the dispatch or egress region joins that region's group.
The cells are set down in rows of five about the place, and the placement stage's legalizer seats
them with the design's cells.

The second revision keeps the base's netlist. Its ECO moves a cluster with a displaced cell (a
cell that lost its row, as in the south channel, which the revision removes, or north of the new
edge) as one, to the row place nearest its old centre outside the named regions, and the legalizer
seats it with every other cell locked. Sign-off's frozen check of the netlist against the base
holds as before.

Start utilization and the floorplan window are judged on the synthesized area as before; the
floorplan check reports the spares' area beside it (``make check-floorplan-LEVEL``).

Spare report
~~~~~~~~~~~~

``make check-spares`` runs ``scripts/spares.py report`` on the final DEF of every level and of the
second revision (``build/LEVEL/reports/spares.txt``). It lists the cells by kind with their area,
each flip-flop's clock (traced through buffers, inverters and clock gates to a port), the worst
distance from a logic cell to its nearest cluster and, at the top, the register core's read
multiplexer with its three nearest clusters. It fails when:

- a spare's name does not give its cluster and kind, or a cluster lacks a kind or has two
  flip-flops;
- a spare is not of its kind's master, an input is not tied to its cluster's tie cell of the
  right value, an output is connected, or a tie cell drives a pin outside its cluster;
- a flip-flop is clocked from anything but a clock port of the level, a cluster in the tile's side
  channels other than the front end's has a flip-flop, or another cluster has none;
- a cluster's cells stand more than 10 um from its centre, a spare stands over the bucket file's
  area or in the keep-out;
- a logic cell is more than 40 um from its nearest cluster, or fewer than three clusters stand
  within 15 um of the read multiplexer;
- spares are under 1.3% of the logic cells, or the synthesized netlist names a spare instance.

The scan check (``make check-scan-shift``) names the spare flip-flops as not scanned and fails if
any other flip-flop is on no chain or a spare is on one. The targets check gives the cell count
and the SLVT share with and without the spares.

Metal-only change (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 adds ``STATUS`` bit 24 ``IDLE`` and reads ``ID`` as 0x5ACA0101 (interface
specification, "Register port") as a change of release 1.3's metal layers only, in both grades.
The RTL, the specification and the tile's testbench carry the change. The partitions and the base
layers of the tile stay as released, and the second revision is derived again from the patched
base by its own ECO.

Both bits change only the value that the register core loads into ``answer_data``, so the patch is
an OR into two next-state nets::

    answer_data[0]  next = old next | (access & address == ID)
    answer_data[24] next = old next | (access & address == STATUS & IDLE)

Both old values are zero at those addresses, which the mapping checks. ``IDLE`` is the NOR of the
twelve registers of the RTL's term, each taken from its flip-flop's ``QN`` or a buffered copy of
it. The access enable and the two decodes are nets that the read multiplexer already has, next to
the spares, which saves the new decoders and the 250 um wires from the front end's address
registers that the paper mapping of release 1.3 needed.

.. list-table:: Patch gates
   :header-rows: 1

   * - gates
     - kind
     - output
   * - six
     - NAND2 of two ``QN`` of the idle terms
     - a pair has a block
   * - two
     - NOR3 of three pairs
     - six terms idle
   * - one
     - NAND2 of the two groups
     - busy
   * - one
     - NOR3 of not access, not STATUS and busy
     - the STATUS read finds the tile idle
   * - one
     - NOR2 of not access and not ID
     - the ID read
   * - two
     - AO22 with one input of each pair tied high, as OR2
     - the new next state of ``answer_data[24]`` and ``answer_data[0]``

Release 1.4's flow (``flow/metal.mk`` at its commit, 04a60a7) ran in four steps. Release 1.5 is
a new base, built from its own RTL at every level, so these scripts are no longer in the tree:

#. ``make start`` rebuilds release 1.3 from its commit (``git archive`` into
   ``build/start/tree``) at the thread count of its release run (8 for 900 MHz, 4 for 1 GHz), since
   the router's results depend on it, and compares each level's ``final.v``, ``final.def`` and
   ``final.gds`` with the SHA-256 in release 1.3's run record (R26) through
   ``scripts/start_sums.py``. It stops with ``START FAIL`` when the commit is not in the
   repository's history, when the build fails or when a checksum differs. The partitions' folders
   are then copied into the build folder, and the explicit rules of ``flow/metal.mk`` keep them
   from being built again.
#. ``scripts/metal_patch.py`` reads the start's final DEF and the slow-corner Liberty, simulates
   the cells ahead of the answer register with their Liberty functions on 4,096 random vectors
   (the address mostly at ``ID`` or ``STATUS``, the access mostly made) and finds the nets equal
   to not-access, not-ID and not-STATUS. It gives each gate the free spare of its kind that needs
   the least new wire to its placed inputs and, for the two last gates, to the answer register's
   flip-flop, with the ``regmux`` clusters preferred by 20 um. It simulates the gate list on the
   layout's own nets against the change and writes the mapping and its table
   (``build/saca_tile/patch/``).
#. ``flow/metal_patch.tcl`` reads the start's database, connects the spares' inputs to the named
   nets (away from their ties), creates the patch's nets, moves the two ``D`` pins, removes the
   wires of every touched net, including the tie nets, and routes them again with the global
   router's incremental mode and the detailed router. It fails when a cell was added, removed,
   moved or resized, on any antenna violation (a diode would be a base-layer cell) and on any
   slew, capacitance or fanout violation, and it lists the touched nets with their routed length
   (``reports/patch_nets.tsv``). A connection that broke a limit or the register crossings'
   one-period maximum delay would get a spare buffer on its way, but none does in either grade.
#. Sign-off of the patched base (``signoff/saca_tile.toml``) adds a frozen table: the base layers,
   pins and outline against the start's final DEF. Its equivalence check takes the changed RTL's
   synthesized netlist as reference, and its RTL check the changed RTL. The second revision is
   derived from the patched base as before, and its frozen check holds its netlist to the patched
   base's.

The spare report names each spare that the patch took (its output drives logic or an input takes
a signal from outside its cluster) and holds only the others to the tie rules. The distance rule
is judged as before, since the clusters keep their free spares.
