Design review
=============

The plan was reviewed against the requirements alone, from three sides: ordinary operation, limits
and mode changes, and budgets. A second reading of the plan added four cases (S1 to S4). The 1 GHz
speed grade was reviewed against the released run's figures (G1 to G5), and the release review of
1.0 added two findings on the hand-off and the resets (V1 and V2). The plan for the items that
release 1.1 left listed was reviewed (L1 to L5), and the reading of release 1.1 added three findings
(A1 to A3). The plan for spare cells and the metal-only change was reviewed (SP1 to SP5), and the
reading of release 1.2 added two findings (B1 and B2); release 1.3's first run added one on the
timing models (V3). The plan for power recovery was reviewed against the locked limits, the
memories' timing models, the lane's RTL, the floorplan check and release 1.4's records (PR1 to
PR5, and a lesser finding, PR6); release 1.5's second release run added one on the spare plan
(V4), and a reading of the reset rules found one on ``STATUS`` after a core reset (V5). Each row
gives the failing case, its severity, the fix now in the specification, and the test or run that
covers it. The status of every check is kept in the README's results table and in the pending lists.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - The first hazard rule replayed only younger steps that had read the written slot as empty. In
       the S scan a write can land on a slot that still holds an LMS seed, so "CAAABBA" sorted to
       [6,-,-,3,5,4,0]. Replaying only the matching step let a younger step take a bucket pointer
       out of order on "ACGTACGTACGA", and a fetch issued between address resolution and the bank
       write was never checked.
     - critical
     - A resolved write address is compared with every younger step in flight whatever it read. The
       pipeline is flushed from the oldest match and fetched again in order, and every fetch searches
       stage 6 and the bank write queues for the newest value.
     - Lane bench: the three strings, random-byte and genomic blocks with forced bank conflicts, an
       assertion that each suffix-array read equals the sequential algorithm's value at that step,
       and every string of up to 10 symbols over three letters (``+test=exhaustive``). Engine bench:
       the same rule on reduced strings.
   * - R2
     - The lane total of 10,024 cycles was 240 under the 10,240 that 0.40 symbols a cycle allows, and
       typing, counting, engine time and chains of one symbol were all under-counted.
     - high
     - Chain forwarding, LMS placement folded into typing, bucket pointers over the seen range only,
       clearing hidden behind the drain and the recursion wait, ranks streamed smallest first, and a
       budget of 6,800 own cycles a lane and 2,700 an engine. The engine's budget is derived again
       from the tile's throughput on repetitive genomic text, at 5,120 cycles a string on average.
     - Per-phase cycle counts from the reference model and from the lane and engine benches. The tile
       bench's sustained runs, each failing below 400 symbols a kilocycle: ``workload`` on typical
       and run-heavy genomic blocks (544), and ``repetitive`` on repetitive genomic blocks whose
       reduced strings recurse two or three levels further in an engine (451 with two engines, 240
       with ``RECURSION_ENGINES`` at 1).
   * - R3
     - With ``scan_en`` held by case analysis in both modes, the inserted enable holds one value in
       every mode, and clock gates with the test enable at 1 pass no edge in the timer, so the bucket
       files are untimed in shift and the scan hops get no hold repair.
     - high
     - ``scan_en`` is 0 by case analysis in ``func`` only, and is timed as a 100 MHz input in
       ``shift``.
     - Early sign-off (constrained) on each placed level, and shift-mode hold at the fast corner after
       the clock tree.
   * - R4
     - ``in_ready`` from a register with a synchronous reset stays high through the first edge of a
       reset, so a beat is handed over and dropped. ``out_valid`` does the same.
     - high
     - Replaced by S2: both resets are synchronized on assertion and release, the port handshake
       outputs are masked one cycle ahead of the reset of the logic behind them, and the specification states
       at which edges a transfer can still complete and what happens to a block that a reset cuts off.
     - Tile bench: each reset alone at a random phase during traffic, checking that no transfer
       completes from the third edge of the reset on, and an access in the first cycle after it ends.
   * - R5
     - Laying out the top again after the partitions move rebuilds the clock tree and reruns repair,
       so the second revision's netlist differs from the first.
     - high
     - The second revision is an ECO on the first revision's routed top, with the netlist and pin
       order frozen, and the register port nets of the first revision closed with margin.
     - The second revision's sign-off run with its netlist and pin order frozen
       (``signoff/saca_tile_ceded.toml``) and the pin comparison (``make compare-pins``), runs R15
       and R16.
   * - R6
     - The top-level space above the keep-out and east of the recursion partition is 37 x 17.7 um,
       wider than the 12 um channel limit.
     - medium
     - That space is the named egress region, and every other gap outside the two named regions
       stays within 12 um in both outlines. The regions themselves do not meet the limit (32.18 um
       in the base, 25.92 um in the second revision), which is listed as a miss.
     - Floorplan check of every named channel in both outlines; the targets check of the widest
       top-level gap, regions included, fails.
   * - R7
     - The transform over T with a sentinel has n + 1 symbols, and T[n-1] was lost.
     - low
     - The entry of suffix 0 carries T[n-1] with a sentinel flag.
     - BWT compared on every run of the tile bench.
   * - R8
     - A block of odd length ended in half a beat that could not be marked.
     - low
     - Each egress entry has a valid flag.
     - Blocks of 1 and 1,023 symbols.
   * - R9
     - Clearing the suffix array was not budgeted.
     - low
     - Clearing runs behind the drain and during the recursion wait.
     - Per-phase cycle counts.
   * - R10
     - The keep-out allowed no wires while the top's straps crossed the tile.
     - low
     - The straps stop at the keep-out's edge.
     - Floorplan check.
   * - R11
     - Each SRAM input needs about 50 ps of hold at every corner, about five buffers a pin.
     - low
     - SRAM clock pins hang on the register tree.
     - Cell count and hold after the first clock tree.
   * - R12
     - The bucket loop is 750 to 850 ps at the slow corner, not 550.
     - low
     - Budgeted at that figure, with the loop kept to the multiplexer, incrementer and write enable.
     - The loop's placed path report.
   * - R13
     - A block of one repeated symbol makes every L-scan step a chain, about 16,000 cycles without
       forwarding.
     - low
     - Chain forwarding (R2).
     - An all-one-symbol block in the tile and lane benches, with its cycle count.
   * - S1
     - The suffix-array SRAMs keep their contents through a reset and start with random contents. The
       first block after a reset places its seeds among old entries, and a short first block leaves
       old entries above its length that corrupt a later, longer block. A block with unique names has
       no recursion wait in which to clear.
     - high
     - After a reset a lane clears all 1,024 slots before its first LMS placement, and with unique
       names it clears the first pass's entries before the final seeds.
     - Lane bench: a reset during the final S scan of a 1,024-symbol block, then a short and a long
       block; gate-level runs from random memory contents.
   * - S2
     - Gates on ``in_ready``, ``out_valid`` and ``reg_ack`` driven by an asynchronously asserted
       reset drop the handshake too late for the partner (445 ps outside) or inside its setup window,
       so a beat is counted as taken and lost, and timing analysis does not constrain the assertion.
     - high
     - No asynchronous gate. Both resets are synchronized on assertion, the handshake outputs are
       masked by the synchronized reset (a register of the same clock) from the edge after it is
       asserted, and the handshake registers and the logic behind them are reset one cycle later.
       The minimum reset length includes this.
     - Tile bench: resets at a random phase, checking the edges at which transfers may complete.
   * - S3
     - The register port front end kept running while the core was in reset, so a request could be
       acknowledged and lost, hang until its own reset, or be answered with an old core answer after
       a register-port reset.
     - high
     - The request is held as a level until the core answers, ``reg_ack`` is withheld during core
       reset, an interrupted access runs after the core reset, and after a register-port reset the
       front end waits for the old answer to clear.
     - Tile bench: each reset alone during register traffic, and a reset in each cycle of a read and
       of a write.
   * - S4
     - No lane memory kept the text position of each LMS suffix, which a returned rank needs, and
       the map and its reads were not in the budget.
     - high
     - The lane keeps the map from reduced-string index to LMS position in spare bits of the text
       words, and its writes and reads are in the text-port and cycle budgets.
     - Lane bench with a slow order return; per-phase cycle counts.

Review of the first full pass
-----------------------------

The first full pass (run R12) was reviewed in turn. Its findings, each with the fix and the test
or run that covers it:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - finding
     - severity
     - fix
     - test or run
   * - F1
     - The outlines followed the synthesized area at every run, so the one RTL fix after the freeze
       moved the recursion partition's outline and memories, and its rebuild stopped with 370 router
       violations at the memories' pin edges.
     - high
     - Outline, memory origins, strap offsets and pins are fixed numbers in each level's floorplan
       settings. Each memory's pin edge keeps 1.0 um from the M5 straps, on R12's track phase.
     - Floorplan stage and floorplan check (frozen origins, strap clearance, start utilization
       within 3 points), run R14.
   * - F2
     - The recursion partition had no routed layout of its current RTL.
     - high
     - Rebuilt in the frozen floorplan with no router violation.
     - Runs R14 (419 violations before, none after) and R16, SIGNOFF PASS.
   * - F3
     - Sign-off's register comparison failed on 476 stack registers and 40 history registers of the
       engines.
     - high
     - RTL change 56d8b8c: five history entries that no slot read are gone, and the stack write is
       bounded by ``level < 7``, where the unreachable levels 8 to 14 let synthesis wrap the index.
     - The ``rtl`` item of the recursion partition's sign-off runs R14 and R16.
   * - F4
     - The tile's IR drop was listed as a fault of the command without evidence.
     - medium
     - The current file shows the partition's whole 71.8 mA entering at one node (run R13). An own
       check shares the 2.5% between the levels.
     - ``make check-ir-share`` (``scripts/ir_share``), seen to fail on lowered voltages; runs R13
       and R16.
   * - F5
     - The tile's mutants were 24 of 30 caught against 26.
     - medium
     - Every survivor was reread and simulated; none can reach a port, and the reasons stand in
       ``tb/pending``. The design was not changed.
     - Sign-off's ``mutants`` item, still 24 of 30 (open).
   * - F6
     - The tile's ``levels`` item failed while the recursion partition was open.
     - medium
     - Follows F2 and F3.
     - The tile's sign-off run R16, ``levels`` item.
   * - F7
     - The project's own scripts ran on placed data only.
     - medium
     - Flat timing (with each group of paths between partitions and top), scan shift, four-state
       simulation and targets run on the routed layouts in ``make signoff``. The four-state check
       then found ``order_last[1]`` unknown after reset, fixed in c0e254f.
     - ``make check-own`` in run R16.
   * - F8
     - The engine took 3,938 cycles on one reduced string against a 2,700-cycle budget.
     - medium
     - The tile's throughput binds. A repetitive genomic workload measures 451 symbols a kilocycle
       with two engines, and the engine budget is derived again from it (5,120 cycles a string).
     - Tile bench ``+test=repetitive``.
   * - F9
     - CI took 1,589 s against the 20-minute aim.
     - low
     - Three groups of steps run side by side, and each level's bench, coverage and mutants share
       one run.
     - The fresh-clone CI runs R17: 897 s, 866 s at 66a8577 and 752 s at b272ea0.
   * - F10
     - Long commit subjects, and a hand-made list of supply feed points.
     - low
     - Subjects within about 70 characters. The feed points are generated by
       ``scripts/feed_points.py`` from the routed DEF.
     - The tile's sign-off configurations of both revisions.
   * - G1
     - The frozen outlines leave about 470 um2 (lane) and 450 um2 (recursion partition) before the
       start utilization leaves 46% and 52% within 3 points, so synthesis at 1,000 ps could stop
       the floorplan.
     - high
     - Speed comes from the threshold mix, which keeps each footprint (synthesis prices the fastest
       threshold at 0.01 in place of 0.04), and the floorplan stage checks the synthesized area
       against the window before placing any cell. The window is unchanged.
     - The floorplan stage and ``make check-floorplan-LEVEL`` of every 1 GHz level (46.1% lane,
       52.1% recursion partition in run R19), in CI too; the targets check counts the SLVT share.
   * - G2
     - Fast-corner hold was +5.0 ps in the lane and +7.5 ps in the recursion partition, less than
       two cells swapped to a faster threshold.
     - high
     - Hold is repaired after the last setup swap at every level, in the routed ECO whenever hold
       falls under 10 ps in a partition or 15 ps at the top.
     - Hold at FF in every 1 GHz level's sign-off run and in the flat timing (run R19).
   * - G3
     - A skewed register's scan hop misses hold by its skew, skewed port registers break the port
       checks, and the bucket loop is one register to itself.
     - high
     - No clock is skewed on purpose: the tree builder is bounded to its skew target at every level,
       and the flow sets no clock latency.
     - Hold in scan shift and the clocks item in every 1 GHz sign-off run (run R19).
   * - G4
     - The second revision's ECO cost 19.5 ps of setup and 7.2 ps of hold at 900 MHz, which a base
       closed at 1 GHz with 10 ps in hand cannot absorb, since the ECO adds no cell.
     - high
     - The 1 GHz base tile repairs until setup holds 25 ps and hold 15 ps, and the second
       revision's ECO runs after every build of the base.
     - Sign-off of ``saca_tile_ceded_1ghz`` (run R19).
   * - G5
     - The plan took the lane's shortfall from its internal paths, where its worst slack was on its
       input ports.
     - low
     - Shortfalls from the release run: 55 ps lane, 68 ps recursion partition and flat, 28 ps top.
       The partitions' port budgets are derived again from the tile's flat paths at 1,000 ps.
     - None for the plan's figures; the port budgets are derived in run R18.
   * - V1
     - The hand-off views were written and never read back by another tool.
     - medium
     - ``make check-views`` reads each LEF against its DEF (pins, layers, boxes, obstructions), each
       corner's Liberty model in a one-instance wrapper against the level's own netlist and SPEF
       (3 ps or 0.5%), and each mode's SDC on its final netlist. It runs in ``make signoff`` and
       ``make signoff-1ghz``, and failed on a moved LEF pin and on an arc scaled by 1.1.
     - ``make check-views`` in both grades' sign-off targets.
   * - V2
     - The four-state simulation applied both resets together only.
     - medium
     - The tile also runs with ``rst_n`` alone, the register port in use, and with ``reg_rst_n``
       alone, on the RTL and the synthesized and final netlists of both grades.
     - ``make check-four-state`` in both grades' sign-off targets.
   * - V3
     - A partition's timing model leaves out the full adder's carry-to-sum arc, an arc from one
       output to another, so a port path through it read optimistic: the lane's ``order_valid``
       rise setup arc by 5.45 ps at SS (run R24, views readback failing).
     - medium
     - The full adder is kept out of synthesis and repair, as the half adder already was; no other
       kept cell has such an arc (run R25).
     - ``make check-views`` in both grades' sign-off targets (runs R25 and R26).
   * - L1
     - The ECO scripts serve both grades, so a placement or layer rule written into them rebuilds
       the 900 MHz second revision, whose +10.1 ps of fast-corner hold no ECO cell can repair; an
       equivalence proof would pass even with cells renumbered.
     - high
     - Every new rule runs only where a grade's settings set it (``cede_drive_target``,
       ``cede_global_route_report``), and the 900 MHz final netlists and DEFs are compared byte for
       byte with release 1.1's.
     - Run R21: every 900 MHz ``synth.v``, ``final.v`` and ``final.def`` equal to R20's; the release
       record gives the checksums (run R22).
   * - L2
     - A north pin reaches top-level space only where its M7 wire comes down in the spine; moving
       its first cell toward the loads leaves the long run on a net that the outside's BUFx2 drives,
       which no revision can size.
     - high
     - The pin's first cell stays in the spine, and the base sizes the cell that drives the long run.
     - Run R21: the anchoring rule without sizing left 23 pins over (517.2 ps); the drive estimate
       alone passes at 297.9 ps.
   * - L3
     - Judging the ECO's repair rounds with the extraction's difference from sign-off repeats R19's
       first attempt, which oscillated.
     - medium
     - The measured difference sets only the base's sizing target (258 ps); the ECO's rounds keep
       their released judging.
     - The base's drive estimate (``cede_estimate/drive.tsv``) and sign-off's electrical item, run
       R21.
   * - L4
     - An engine enables a bank read on every fetch that a flush may then kill, so an assertion of
       reads only with a consumer fires with no mutant on.
     - high
     - No such assertion; the read-enable survivor stays listed as of the set-aside class.
     - The tile's mutants row in ``tb/pending``.
   * - L5
     - Bit 9 of a deeper level's seed groups and the region symbol in reset differ in no checkable
       cycle, and the prefix unit loads its counts whenever it selects counts, typing included.
     - medium
     - Those two stay listed; the counts invariant is stated by phase.
     - The mutants runs on the released draw, run R21 (the same 30 and 20 sites).
   * - A1
     - Release 1.1 was not one run of each target: the 1 GHz target was stopped and finished by
       hand, and the stop ended the 900 MHz target's wait on its tile run.
     - high
     - A release is one uninterrupted ``make signoff`` and one uninterrupted ``make signoff-1ghz``
       from a clean checkout of one commit, each recorded with its commit, wall time and exit
       status.
     - Run R22.
   * - A2
     - R19's three slew attempts were margins of one kind and left the cause, drivers sized for the
       base's short wires, untouched.
     - high
     - Drive, placement and wire rules were tried one by one and together; the base's drive
       estimate closes the item and the other two rules were taken out.
     - Run R21, attempts A to D.
   * - A3
     - The six mutant survivors had no better test: the bench sees only the ports and is locked.
     - medium
     - Three invariants are stated in the specification and asserted in the RTL. The mutants check
       removes RTL assertions from the design it simulates, so they catch no mutant there and the
       figure stays 24 of 30.
     - The assertions fired on hand-made copies of their survivors, run R21; the tile's mutants row.
   * - SP1
     - A patch cut against a rebuild: sign-off's frozen start is built in the same run, so a shared
       script change that reaches the base build would cut the patch against layers that differ
       from the released ones, and sign-off would still pass.
     - medium
     - Release 1.3's record gives the SHA-256 of every level's final netlist, DEF and GDS in both
       grades. The start of the metal-only change is rebuilt from release 1.3's commit in a tree
       of its own (``make start``) and stops on a missing commit or a differing checksum.
     - The checksums in run R26, release 1.3's record, which replaced R24's; ``make start``
       matched all nine files of each grade and was seen failing on an altered checksum and on a
       history without the commit (run R27); release 1.4's runs R28 and R29, the release.
   * - SP2
     - ``IDLE`` taken from ``ingest_block``, ``waiting`` and ``lane_busy`` reads high in the first
       cycles after a one-beat block is accepted, since ``ingest_block`` never rises for it.
     - high
     - ``IDLE`` is specified from the port events, and its term takes the dispatch's ``in_block``,
       ``taken`` and ``block_taken`` registers with ``waiting``, the relayed ``egress_block`` and
       the relayed ``lane_busy``: twelve registers.
     - The tile bench's ``IDLE`` check on every ``STATUS`` read, against a reference of the port
       events, with the sampling edge swept after one-beat, empty and five-beat blocks, back to
       back, with every lane busy and about the last ``out_last`` beat (runs R27, R28 and R29); the
       patch's own function check on the layout's nets (run R27).
   * - SP3
     - Too few spares beside the register core for a NOR of twelve signals and its insertion into
       two read bits, and a multiplexer cell that the library lacks.
     - medium
     - Three clusters within 15 um of the read multiplexer (``regmux0`` to ``regmux2``), three
       NAND2, three NOR2, a NAND3 and a NOR3 a cluster, and an AND-OR of two pairs with an inverter
       in place of the multiplexer; the change mapped on paper before release.
     - The spare report's read-multiplexer line and the paper mapping of 25 gates onto the three
       clusters in run R26, which replaced R24's; release 1.4 took 13 spares, from the read
       multiplexer's own decodes, in run R27.
   * - SP4
     - A ``clk`` spare flip-flop where only ``reg_clk`` logic lives pulls a ``clk`` branch north of
       the lanes for the second revision to move.
     - low
     - Each spare flip-flop takes the clock of its unit's flip-flops or of the 16 nearest; the
       clusters in the side channels north of the spine have none but the register front end's;
       the flip-flop is ``SDFHx1`` in the flip-flops' flavour (RVT).
     - The spare report's flip-flop clocks and the clocks item of every tile sign-off run in run
       R26.
   * - SP5
     - Editing the locked bench for the new value while the start is rebuilt from the current tree
       would fail the frozen design.
     - raised
     - The start comes from release 1.3's commit in its own work tree; RTL, specification and bench
       change together in release 1.4, with the lock taken off for that job.
     - Release 1.4's bench and sign-off runs (runs R27 and R28, and R29, the release).
   * - B1
     - The plan for the tile's survivors assumed that an RTL assertion catches a mutant; the
       command reads the RTL without its assertions when it draws and simulates mutants.
     - medium
     - A third attempt of another kind: the tile's mutants item run with the patience that the
       survivors' proofs need, each survivor's proof recorded with its verdict, and the setting
       kept only if it decides a proof.
     - The two mutants runs of run R23 and the tile's mutants row in ``tb/pending``.
   * - B2
     - The README's targets table gave release 1.1's 1 GHz tile figures where release 1.2's run
       moved them.
     - low
     - The table takes each figure from the run of the release that it describes and names it.
     - The README's targets table.
   * - PR1
     - Part of the figure cannot move: the locked limits add 28.8 mW of the tile's 169.8 mW (32.0 of
       188.6 at 1 GHz), and the memories' timing models charge their clock pins on every edge,
       enabled or not, so fewer accesses alone save nothing.
     - high
     - The fixed part is stated, and each memory's clock pin takes a clock gate on its access
       enable, with the memories' hold timed again at every corner.
     - The breakdown and the memory measurement in run R30 (15.4 mW a lane and 30.4 mW in the
       recursion partition at the clock pins, 8.08 and 15.95 mW recovered); sign-off's power and
       slack items of every level in the release run.
   * - PR2
     - A gated register misses its synchronous reset when its gate's enable is the load condition
       alone (the lane sender's ``sent`` counter).
     - high
     - Every gate's enable includes each synchronous reset and clear of its registers.
     - The benches' reset runs on the gated RTL and netlists (sign-off's bench and gatesim items),
       the four-state runs of each partition bench in run R30 and the project's four-state check
       after each reset in the release run.
   * - PR3
     - Holding the bucket select in cycles without an induce step breaks the prefix and regions
       units' pair reads, and a hold would add a gate to the one-cycle loop.
     - medium
     - The bucket loop is left as released.
     - The bucket file is unchanged since release 1.4; the lane bench's counts and regions runs in
       sign-off's bench item.
   * - PR4
     - Resizing the top's clock buffers works against the second revision's ECO, which moves them
       without resizing.
     - medium
     - The top's RTL, clock tree, trunk and buffers stay as released; clock buffers are sized for
       their load inside the partitions only.
     - Sign-off of both second revisions in both grades in the release run.
   * - PR5
     - The two-sided floorplan check fails once the removed feedback multiplexers take the
       utilization more than 3 points under the start figure.
     - medium
     - The outlines stay; the floorplan stage and check judge them on release 1.4's synthesized
       area and give the new utilization beside it, with nothing added to raise it.
     - The floorplan stage's start-utilization line and ``make check-floorplan-LEVEL`` in run R30
       and the release run.
   * - PR6
     - A mutant at an enable that only saves power changes no output, and the locked benches cannot
       catch it.
     - low
     - Such a survivor is listed with its reason.
     - The partitions' mutants items in run R30 and the release run.
   * - V4
     - The spare plan's fill step, scoring bins inside a lane's bucket-file keep-out, put every new
       cluster on the one allowed place nearest that bin, six or eight clusters on one spot; at
       1 GHz their cells, and a covering cluster's cell on the keep-out's edge, spread over the
       kept-out logic, and the spare report failed.
     - medium
     - Fill clusters take only bins whose centre is clear; in a lane a place is clear when the
       cluster's whole footprint is; a covering cluster that the keep-out pushes out of reach is
       placed near the farthest cell instead, and the plan fails where a cluster brings no cell
       nearer (the specification's chapter Spare cells).
     - ``make check-spares`` at every level of both grades on the mended plan in a work tree (run
       R32), and in the next release run.
   * - V5
     - A ``STATUS`` read pending across a core reset of the minimum length (4 ``clk`` cycles), with
       finished blocks held on lanes 2 and 3, returned 0x01C00000: ``IDLE`` set with the two lanes
       still holding a block. Their state reached the register core through two registers without
       reset, the dispatch channel's relay and the core's sampled copy, and the first access after
       the release came before the lanes' cleared bits had passed them.
     - medium
     - Every register that carries a lane's busy or error bit into the register core takes the core
       reset, so ``STATUS`` reads 0x01000000 from the first access after the release (the interface
       specification's register map).
     - The tile testbench's ``reset_sweep`` run reads ``STATUS`` across such a reset with its
       sampling edge at E1+2 to E1+6; it fails on the former RTL at all five and passes on the
       mended RTL (run R35).

