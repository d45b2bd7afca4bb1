Power recovery
--------------

Release 1.5 is a new base of every level in both grades that draws less power with release 1.4's
function, cycle counts, outlines, pins and spare plan. Power is sign-off's power item at the
typical corner on each level's ``workload`` run; the tile's figure adds the partitions' own runs to
the top's cells.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 1.4 (run R29) drew 169.8 mW at 900 MHz and 188.6 mW at 1 GHz at the tile. Leakage is under
3% of every level, so the power is dynamic.

.. list-table::
   :header-rows: 1

   * - level (R29)
     - total (mW)
     - clock tree
     - flip-flops
     - logic
     - memories
   * - lane, 900 MHz
     - 29.39
     - 2.49
     - 5.12
     - 1.20
     - 20.58
   * - recursion partition, 900 MHz
     - 50.40
     - 3.16
     - 7.29
     - 1.54
     - 38.41
   * - lane, 1 GHz
     - 32.63
     - 2.75
     - 5.73
     - 1.36
     - 22.80
   * - recursion partition, 1 GHz
     - 55.93
     - 3.52
     - 8.12
     - 1.74
     - 42.56

The memory column holds two parts. The figure that the locked limits add for each memory (1.2 mW a
256x64, 0.8 mW every other memory; 5.2 mW a lane, 8.0 mW in the recursion partition, 28.8 mW at
the tile, 32.0 mW at 1 GHz) cannot move. The rest is the memories' own Liberty power, about
2.42 mW a memory at 900 MHz whatever it does: the timing models charge about 2.7 pJ at each clock
pin on every cycle, enabled or not, and almost nothing on an access. Before this release every
memory clock pin toggled every cycle (36 pins, 15.4 mW a lane and 30.4 mW in the recursion
partition at 900 MHz). Most of the flip-flop column is the clock pins of the 7,250 flip-flops of a
lane and the 6,400 of the recursion partition; only the lane's bucket file was gated.

The gain must come from cycles in which a memory or a register does nothing while its unit works.
``scripts/power/enable_duty.py`` measures, for each register group with a common enable and each
memory, the share of the workload's cycles in which the enable is low. It elaborates the RTL,
places a clock gate on every enabled group (the RTL's own gates where it has them), runs the
level's locked bench on that netlist and counts each gate's enabled edges.

.. list-table::
   :header-rows: 1

   * - memory (release 1.4 RTL)
     - enable low, lane
     - enable low, recursion engine 0 / 1
   * - text
     - 37.1%
     - 63.4% / 64.1%
   * - counts
     - 93.5%
     - 87.8% / 89.8%
   * - suffix-array banks
     - 50.5% each
     - 29.6% / 33.1%
   * - bucket pointers, read and write port
     -
     - 57.5% and 42.1% / 59.7% and 44.7%

Levers
~~~~~~

The levers are taken in the order of the power that the measurement gives them. Each estimate is
the measured idle share times the power that it stops; each gain is sign-off's figure at 900 MHz
(run R30) against release 1.4's.

.. list-table::
   :header-rows: 1

   * - lever
     - estimate (900 MHz)
     - gain, lane
     - gain, recursion partition
     - taken
   * - memory clock gates
     - 8.06 mW a lane, 15.37 mW in the recursion partition, 47.6 mW at the tile
     - 8.08 mW
     - 15.95 mW
     - yes
   * - register-group clock gates
     - 1.5 mW a lane and 3.0 mW in the recursion partition at the flip-flops' clock pins, more in
       the tree below the gates
     - 2.22 mW
     - 4.35 mW
     - yes
   * - memory accesses
     - about 1.0 mW at the tile
     -
     -
     - no
   * - operand isolation
     - under 0.3 mW at the tile
     -
     -
     - no
   * - clock trees inside the partitions
     - none left
     -
     -
     - already so

Memory clock gates. Each memory wrapper (``saca_sram_*``) clocks its macro through a clock gate
enabled by the access enable, and the register file has one gate a port, so a memory's clock pin
toggles only in a cycle with an access. The memory samples the same enable at the same edge, so the
gate passes exactly the edges on which the memory acts; a memory's read data now holds after a
cycle without an access, where the model leaves it undefined, and no unit reads it then. The gate's
test enable is ``scan_en``. In the layout each memory's gate takes the place of the buffer that fed
the memory's clock pin before: the tree step takes the gates off the clock net while the tree is
built, then places each gate at its memory's pin edge, sizes it to ``ICGx4`` and feeds it from the
feed net of the nearest leaf of the free-running tree (``flow/cts.tcl``). The memories' hold is
timed again at every corner by sign-off's slack item.

Register-group clock gates. Every group of at least eight flip-flops that load under one enable
formed early in the cycle, from registers or a few gates after them, has a clock gate of its own in
the RTL behind ``saca_clock_gate``, like the bucket file's entries: 50 gates on 1,680 flip-flops in
a lane and 78 gates on about 1,660 flip-flops in each recursion engine. A gate's enable is the group's
load condition together with every synchronous reset and clear of those registers, so a reset
reaches a gated register exactly as before (design review PR2), and the gated registers keep no
feedback multiplexer. In the engines the groups whose enables pass through compares (the naming,
seeding and build scan queues, the naming unit's current entries, the table's pending write and the
induce unit's write queue) are gated too, since their gating checks keep 90 ps or more of setup
at the slow corner. In a lane the groups whose enables pass through the induce unit's slot
compares are not gated in this release (the namer's queue, the suffix-array port's four write
queues, the induce unit's row buffer and stage-5 word, the loader's word buffer; 1,368 flip-flops),
since their layout's spare plan could not cover a point whose far cells' mean lay in the bucket
file's keep-out and looped without end (the plan now fails on that case, run R30), so their gating
checks were never read; nor are the engines' bucket unit and induce pipeline, whose enables take a
memory's read data. The bucket loop stays as released (PR3).

On the workload the gated flip-flops' enables are low in 96.3% of the cycles in a lane, weighted
by flip-flops (the bucket file's 256 gates 99.7%, the 50 group gates 90.2%), and in 97.0% in the
recursion partition (156 gates, none under 81.4%), measured on the release's RTL (run R30). Two
lane gates, on the drain's and the sender's output registers (82 flip-flops), are enabled in every
cycle of the workload, since their enable is the output's refill, which holds whenever the port
does not stall.

Memory accesses. A memory enabled for a read whose data no unit takes costs a clock-pin charge now
that its clock is gated. A reading of every memory's enable found nine such cases, the largest a
fetch issued in the cycle of a flush (about 0.2 mW at the tile), a bucket-pointer read that the
forwarding replaces and a namer read whose data an epoch change discards; together about 1.0 mW
at the tile. Most of them need the flush compare or the namer's step decode in the memory's enable
and gate, the deepest terms of their units, so they are not taken in this release.

Operand isolation. The registers behind the new gates already hold their values in the cycles in
which nothing loads them, and the logic after them draws 1.1 mW a lane and 1.3 mW in the recursion
partition in all (run R30), so isolating the select and index registers that remain is not taken.

Clock trees. The tree builder builds a tree below each gate, and each register-group gate stands on
average 1.0 um from the centre of its flip-flops in a lane (none over 10 um) without a placement
step of its own. The builder sizes its buffers from its own list (``BUFx4``, ``BUFx8``,
``BUFx12``), with ``BUFx4`` at the leaves, whose nets carry most of the tree's power. The top's
clock tree, trunk and buffers stay as released (PR4).

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - level, run R30
     - 900 MHz (mW)
     - 1 GHz (mW)
   * - lane, memory clock gates only
     - 21.31
     -
   * - lane
     - 19.08
     - 21.25
   * - recursion partition, memory clock gates only
     - 34.45
     -
   * - recursion partition
     - 30.10
     -

The target is the tile at most 152.8 mW at 900 MHz and 169.7 mW at 1 GHz, 10% under release 1.4,
held as a goal on ``power_mw`` in the tile's sign-off configurations. The release's figures are in
the README's targets table.

What stays
~~~~~~~~~~

The function and every bench are release 1.4's, and every cycle figure that the benches print is
unchanged. The outlines, partition origins, pins, channels, keep-out, power grid and spare plan
stay; the plan's rules are release 1.4's, and where a lane's clusters stand follows its new
placement and the plan's mend for clusters piled at the keep-out's edge (run R32). The floorplan check still judges the outline on release 1.4's synthesized area at the start
utilization (6,996.1 um2 in a lane, 7,891.3 um2 in the recursion partition at 900 MHz; 6,984.9 and
7,947.4 um2 at 1 GHz) and gives the new base's utilization beside it, which falls where
multiplexers go; nothing is added to raise it (PR5). ``ID`` stays 0x5ACA0101, since the register
map and the function are release 1.4's; layouts are told apart by their release record's
checksums.
