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
#. until the clusters reach 1.7% of the globally placed logic cells (about 1.5% of the final
   count, after repair, the tree and hold buffers), a cluster goes to the 5 um bin with the most
   cells times its distance to the nearest cluster.

A cluster's place is moved to the nearest row place 1 um clear of the row's ends and, in a lane,
clear of the bucket file by a bin: the bucket file's area is every 5 um bin where its cells hold
at least half the cell area, and one bin around it. The tile's process-monitor keep-out has no
rows. A cluster's flip-flop takes the clock of the unit's own flip-flops where a unit places it,
else the clock of the 16 nearest flip-flops; a cluster in the tile's side channels north of the
spine (the old north channel's cells and wires to the north pins) has no flip-flop unless it is
the register front end's. A cluster in the dispatch or egress region joins that region's group.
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

Metal-only change (release 1.4, planned)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/spare_mapping.py`` maps the planned register-port change (``STATUS`` bit 24 ``IDLE``,
``ID`` 0x5ACA0101) on paper onto the named spares of a base tile's final DEF. The change is an OR
into the next-state nets of ``answer_data[0]`` and ``answer_data[24]``; the patch is 25 gates of
the spare kinds, built only from flip-flop outputs (``QN``) and the two next-state nets, and the
script checks it against the change on every address and every value of the access inputs, with
random values of the others, before it gives each gate the free spare of its kind nearest the read
multiplexer and lists each new connection's length. It writes no layout. With
``--synth-old`` and ``--synth-new`` it counts the two next-state cones in the released synthesis
and in a synthesis of the changed RTL.
