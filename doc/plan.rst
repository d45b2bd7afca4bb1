Gyrfalcon-SACA specification
============================

Gyrfalcon-SACA is one tile of the indexing accelerator. It builds the suffix array and the
Burrows-Wheeler transform of independent blocks of up to 1,024 byte symbols by induced sorting
(SA-IS). Blocks arrive from the DMA block on the west edge, are sorted by four identical lanes, and
leave in arrival order on the east edge. A recursion partition with ``RECURSION_ENGINES`` engines
sorts the reduced strings whose names a lane cannot make unique. The tile is implemented on ASAP7 at
900 MHz at the slow corner (SS, 0.63 V, 100 C), and in a faster grade at 1 GHz (Speed grades).

What is seen at the ports, the framing of blocks, the packing of the output, the register map and the
behaviour of each reset are specified in the interface chapter (doc/interface.rst). This chapter
describes how the function is built, its budgets, its floorplan, clocking, scan and power.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - SRAMs
   * - top
     - ``saca_tile``
     - 1
     - none of its own
   * - lane partition
     - ``saca_lane``
     - 4 (``u_lane0`` to ``u_lane3``)
     - 6 each
   * - recursion partition
     - ``saca_recursion``
     - 1 (``u_recursion``)
     - 5 per engine

The lane and the recursion partition are hardened once each and placed as instances at the top. The
number of engines is the package constant ``RECURSION_ENGINES`` in ``saca_pkg``, so no instance
overrides a parameter of a hardened block.

Algorithm
---------

A block T of n symbols is sorted with an implicit sentinel that is smaller than every symbol. Each
position is typed S or L from right to left (position i is S if T[i] < T[i+1], or if T[i] = T[i+1]
and i+1 is S; the last symbol is L). A position is LMS when it is S and its left neighbour is L. The
lane places the LMS positions at the tails of their buckets, induces the L suffixes in a left-to-right
scan from the bucket heads and the S suffixes in a right-to-left scan from the bucket tails, which
sorts the LMS substrings. It names the substrings in that order. If every name is unique, the order
of the LMS suffixes follows directly. Otherwise the reduced string of names is sorted by a recursion
engine, which runs the same algorithm on names of up to 9 bits and recurses on its own reduced
strings. The sorted LMS suffixes are placed at the tails of their buckets, and a final L scan and a
final S scan give the suffix array. The reference model (model/saca_model.py) implements exactly
these steps.

RTL freeze
----------

The RTL is frozen at commit 5b92024. From there on, an RTL change needs a reason from a report, a
review or a failing test, and its commit names that reason. Eight changes have been made since:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 6fce909
     - a deeper level's fit in the engine's counts memory judged on its positions
     - the failing partition bench run ``+test=counts``
   * - 56d8b8c
     - five dead entries of the engine's start history removed, and the level stack written only
       below level 7
     - sign-off's register comparison with the RTL (40 registers without partner, 476 with other
       next states)
   * - c0e254f
     - the recursion partition's port slices clear their output word at reset and load it only
       with a beat
     - the project's four-state check (``order_last[1]`` unknown after reset)
   * - dec49ff
     - assertions of three invariants: no write queued in an engine's clear phase, no start of a
       lane's induce unit without a command, and the prefix unit's count registers held in the
       scan, tails, naming, sending, LMS-parts and LMS-move phases (every netlist unchanged)
     - the tile's mutants item in runs R16 and R20 (24 of 30 caught, the bar is 26)
   * - b7155d9
     - ``STATUS`` bit 24 ``IDLE`` and ``ID`` 0x5ACA0101, made in release 1.4 as a metal-only
       change of release 1.3 (chapter Spare cells)
     - the late register-port change that the spares were placed for (design review SP2)
   * - eaa7df2
     - a clock gate in front of every memory's clock pin, enabled by its access enable (chapter
       Power recovery)
     - release 1.5's power measurement: the memories' clock pins drew 15.4 mW a lane and 30.4 mW
       in the recursion partition in every cycle (run R30, design review PR1)
   * - c935fb5, 8ceaa63, 41a4afc
     - 50 register-group clock gates in a lane, each entry of a gated queue in its own register
     - the same measurement: 1,568 enabled flip-flops of a lane idle in 90% of the workload's
       cycles; the entries' form from sign-off's register comparison (design review PR2)
   * - 7ffb2b6, adf41cd, 8f9fe03, e4b7992
     - 78 register-group clock gates in each recursion engine, each gated write-queue entry in its
       own register
     - the same measurement: 3,682 enabled flip-flops of the partition idle in 93% of the
       workload's cycles; the entries' form from sign-off's register comparison (design review
       PR2)

Speed grades
------------

The released design runs at 900 MHz (1,111 ps). The 1 GHz grade (1,000 ps at the same corner) is
built beside it from the same RTL, memories, partitions, outlines, memory and partition origins,
pins and edges, in both revisions of the outline. Only synthesis, placement, the clock trees, repair
and routing differ, with the core period and the partitions' port budgets in the constraints. The
throughput target stays 400 symbols a kilocycle, counted in cycles.

.. list-table::
   :header-rows: 1

   * - item
     - 900 MHz
     - 1 GHz grade
   * - build
     - ``make``, ``make signoff``, under ``build/``
     - ``make GRADE=1ghz``, ``make signoff-1ghz``, under ``build/1ghz/``
   * - sign-off configurations
     - ``signoff/LEVEL.toml``
     - ``signoff/LEVEL_1ghz.toml``, generated from the former by ``scripts/grade_files.py``
   * - level settings
     - ``flow/settings/LEVEL.tcl``
     - the same, then ``flow/settings/LEVEL_1ghz.tcl``
   * - synthesis
     - leakage price 0.04 on the fastest threshold
     - leakage price 0.01, so that speed comes from the threshold mix, which keeps each cell's
       footprint
   * - SLVT share
     - at most 35% of the tile's cells
     - at most 35% of the tile's cells
   * - SRAM power for the IR analysis
     - 1.2 mW a 256x64, 0.8 mW others
     - 1.334 mW and 0.889 mW, scaled with the clock

The grade keeps the start utilization of the frozen outlines (46% lane, 52% recursion partition,
within 3 points), which the floorplan stage checks before any cell is placed. Hold at the fast
corner is repaired after the last setup swap at every level, in the routed ECO too, whenever it
falls under 10 ps in a partition or 15 ps at the top. No clock is skewed on purpose: the tree
builder is bounded to its skew target at every level, and sign-off's clocks item and hold in scan
shift judge what repair leaves. The second revision's ECO adds no cell, so the 1 GHz base tile is
closed with at least 25 ps of setup and 15 ps of hold, and the ECO is run and timed after every
build of the base.

The base also carries the drive that the second revision's wires need, in both grades from
release 1.3 (at 1 GHz from release 1.2). The ECO places the cells of the old north channel again
in the spine, where the north pins' M7 wires come down, up to 190 um from loads in the west and
east channels, and it may resize nothing. The base therefore runs the ECO's own placement on its
routed database (``eco/estimate_drive.tcl``), estimates each moved net's slew at the slow corner
with the long runs priced on M6 and M7, and gives every driver that misses 224 ps the weakest size
of its kind that meets it. The target is the library's 320 ps times 0.70: on the moved nets of
release 1.1 this estimate read at least 0.805 of sign-off's slew, and after release 1.3's spares
moved the base's placement it read 0.736 on one net (run R23). The base's routed ECO applies the
sizes after its repair. Nets driven by a pin keep the outside's driving cell, which neither
revision can size.

.. include:: units/lane.rst

.. include:: units/recursion.rst

.. include:: units/top.rst

.. include:: budget.rst

.. include:: units/floorplan.rst

.. include:: units/spares.rst

.. include:: units/power.rst

.. include:: units/constraints.rst

.. include:: units/verification.rst

.. include:: units/checks.rst
