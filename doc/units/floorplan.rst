Floorplan
---------

The tile is a rectangle 1.3 times as wide as it is high. From south to north it holds a south
channel, the recursion row, a spine channel, the lane row and a north channel. The four lanes abut
each other in the lane row between the ingest channel on the west and the egress channel on the
east. The recursion partition sits in the recursion row with the dispatch region west of it and the
egress region east of it, above the process monitor's keep-out in the south-east corner. Every
partition pin faces the spine, which carries the dispatch bus, the drain merge, the
lane-to-recursion traffic, the clock trunk and the scan chains between partitions.

.. list-table:: Tile floorplan at run R5
   :header-rows: 1

   * - item
     - size (um)
     - origin (x, y)
   * - die
     - 351.984 x 270.810
     - 0, 0
   * - lanes ``u_lane0`` to ``u_lane3``
     - 82.080 x 185.220 each
     - 11.664 + 82.080 l, 73.710
   * - recursion partition ``u_recursion``
     - 270.432 x 55.350
     - 27.216, 7.290
   * - keep-out
     - 42.336 square
     - 309.648, 0
   * - dispatch region
     - 27.216 x 62.640
     - 0, 0
   * - egress region
     - 54.336 x 20.304
     - 297.648, 42.336

Outlines
~~~~~~~~

The outlines are derived from the synthesized areas at every run, so that they follow the RTL. A
partition's core holds its synthesized cells and memories, each flip-flop counted as the scan
flip-flop that replaces it (SDFHx1 is 0.0729 um2 larger than DFFHQNx1), at its target utilization:
46% for the lane, whose bucket file is wire-bound, and 52% for the recursion partition.

.. list-table:: Areas at run R5
   :header-rows: 1

   * - level
     - cells
     - flip-flops
     - area with scan
     - utilization
     - core
     - outline (um)
   * - ``saca_lane``
     - 24,856
     - 7,301
     - 6,989 um2
     - 46%
     - 15,194 um2
     - 82.080 x 185.220
   * - ``saca_recursion``
     - 27,432
     - 6,163
     - 7,781 um2
     - 52%
     - 14,964 um2
     - 270.432 x 55.350
   * - ``saca_tile`` (own cells)
     - 3,905
     - 1,003
     -
     -
     -
     - 351.984 x 270.810

The recursion row's height h_r is set by its memories: the text and counts memories of an engine
are stacked (2 x 21.6 um), with a strip of 12 um above them for the pins and the port logic, so
h_r = 55.35 um, and the partition's width is its core area over that height. The lane's height and
width and the tile's size are fixed together. With a lane width w, the ingest and egress channels
give the die width W = 4w + 23.664 um (the first lane starts at 11.664 um, the largest grid step
under 12 um), and the die height is H = W / 1.3. The rows stack as H = s + h_r + c + h_l + n. The
south channel s is the strip ceded later (0.07 H) less the north channel n, so that the second
revision can move the partitions south by s, and with n and the spine c at 12 um,
H = (h_r + h_l + 12) / 0.93. For the lane's core area A_l this gives

    4 A_l / h_l + 23.664 = 1.3 (h_r + h_l + 12) / 0.93,

which the floorplan solves for h_l and then searches row by row, because the outlines stand on the
partition grid (0.27 um rows, and 0.432 um in x for sites and M5 tracks together). At R5 it gave
h_l = 185.22 um and w = 82.08 um, a lane at 46.2% and a recursion partition at 52.2%.

The keep-out is 0.12 W = 42.24 um, rounded up to 42.336 um on the grid. The recursion partition
ends 12 um west of the keep-out, which leaves the dispatch region 27.2 um wide, and the egress
region above the keep-out is 20.3 um high. The floorplan stops if the dispatch region would be
narrower than 20 um; a taller recursion row is then the remedy.

The plan's estimates were 71 x 159 um for the lane and 225 x 50 um for the recursion partition,
for 20,000 and 19,500 cells. The first synthesized lane filled 58% of the estimated outline
(run R2).

Channels
~~~~~~~~

.. list-table:: Top-level gaps at run R5 (um)
   :header-rows: 1

   * - gap
     - base revision
     - second revision
   * - north channel
     - 11.88
     - 0.21
   * - spine
     - 11.07
     - 11.07
   * - south channel
     - 7.29
     - 0
   * - ingest channel
     - 11.664
     - 11.664
   * - egress channel
     - 12.00
     - 12.00
   * - recursion partition to keep-out
     - 12.00
     - 12.00

Apart from the two named regions no gap is wider than 12 um in either revision. The second
revision cedes 0.07 x 270.81 = 18.96 um along the north edge and moves the lanes and the recursion
partition south by the south channel, 7.29 um, as whole instances.

Lane
~~~~

The lane is tall (82.080 x 185.220 um at R5). Its six memories stand in two columns of three
along the west and east edges, flush with the north edge: banks 0 and 1 and the text memory on the west,
mirrored (MY) so that their pins face east; banks 2 and 3 and the counts memory on the east, in R0,
facing west. The bucket file and the induce pipeline fill the channel between the columns, and the
text and counts memories sit lowest, nearest the load port. The part of the lane below the columns
holds the loader, the drain and the port logic. Every pin is on the south edge on M5, toward the
spine.

Recursion partition
~~~~~~~~~~~~~~~~~~~

The recursion partition is wide (270.432 x 55.350 um at R5), with its memories in one row along
the south edge. Each engine has four columns: text over counts, the two suffix-array memories and
the pointer register file. They are paired pin to pin across a logic channel: the stack (MY) faces the first
suffix-array memory (R0), and the second (MY) faces the pointer file (R0). Engine 1 mirrors engine
0, and the two pointer files face the centre channel. The five channels share equally the width
that the memories leave. Every pin is on the north edge on M5, and
each lane's ``reduce_`` and ``order_`` pins lie in the quarter of the edge under that lane, lane 0
westmost.

Pins of the tile
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layers
     - span
   * - ``in_*``
     - west
     - M4, M6
     - from the recursion row to the lane row, below the ceded strip
   * - ``out_*``
     - east
     - M4, M6
     - from the keep-out to the lane row, below the ceded strip
   * - ``reg_*``
     - north
     - M7
     - whole edge
   * - ``clk``, ``rst_n``, ``scan_*``
     - south
     - M7
     - west of the keep-out

Power grid
~~~~~~~~~~

Each partition has M1 and M2 rails under its rows and straps on M5 (0.12 um, 5.4 um pitch) and M6
(0.288 um, 5.4 um pitch). The M6 straps are the partition's supply pins. A memory's supply bars on
M4 meet the M5 straps that cross it. The top adds the same rails and M5 and M6 straps around the
partitions for its own cells, and M7 straps (0.544 um, 10.8 um pitch) across the whole tile, which
are its supply pins and meet the partitions' M6 straps. The vias between M6 and M7 are given a cut
pitch of 0.34 x 0.08 um, since the default cuts stand closer than the kit's V6 spacing allows. The keep-out is an obstruction on every routing layer and a placement
blockage, and the rows end at its west edge, so the grid and the taps stop at its edge.

Scan
~~~~

After the floorplan every flip-flop is replaced by the scan flip-flop of the same drive and
threshold (DFFHQNx1 to SDFHx1 and so on). SDFH has only an inverted output, as DFFHQN has, so the
chains invert at each stage. After a first global placement the flip-flops of each clock domain are
split into as many chains as the level has scan ports, by their position along the long side of the
outline, and each chain is ordered by nearest neighbour from its scan input. The tile's ``reg_clk``
front end is its own chain, the last of the top's three. No chain ends on a synchronizer's first
stage, and ``scan_en`` reaches the flip-flops and clock gates through a buffer tree built by the
placement repair.

The chain count of each level is its RTL package's (``LANE_SCAN_CHAINS``,
``RECURSION_SCAN_CHAINS`` and ``TOP_SCAN_CHAINS``). At run R8 the lane has 7,301 flip-flops in
eight chains of up to 913, and the top 1,011 in chains of 466, 466 and 79. The recursion partition
has 6,305 flip-flops in four chains of up to 1,577, over the plan's 1,000, which the floorplan check
fails: it needs seven scan ports.

Checks
~~~~~~

``scripts/check_floorplan.tcl`` reads a level's placed DEF and the flow's settings and holds them to
these targets: the partition's utilization within 3 points of its target, every memory unrotated
with its pins facing free core area, every pin on its edge and layer, routing and pins at most on
M6 in a partition and M7 at the top, the tile's aspect ratio, keep-out, south channel and the gaps
of both revisions, the west and east pins below the ceded strip, a keep-out free of cells and wires,
the two named regions, and each own scan chain traced from its input to its output in one clock
domain, at most 1,100 flip-flops long (about 1,000) and not ending on a synchronizer's first stage.
``make check-floorplan-LEVEL`` runs it.
