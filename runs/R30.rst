R30: power recovery
===================

R30 is the work behind release 1.5, a new base of every level in both grades that draws less power
with release 1.4's function, cycles, outlines, pins and spare plan (the specification's chapter
Power recovery). The release's own run is R31. The figures below come from layouts and partial
sign-off runs (``signoff run --only``) in a work tree of the named commit, at 900 MHz unless a row
says otherwise; whole sign-off runs are named as such.

.. list-table:: Commits
   :header-rows: 1

   * - commit
     - change
   * - eaa7df2
     - a clock gate in each memory wrapper and on each register-file port, test enable on
       ``scan_en``; the engines take ``scan_en``
   * - ef6690a
     - the tile built from its own RTL again (release 1.4's start rebuild and patch leave the tree)
   * - 2022025
     - the floorplan stage and check judge the outline on release 1.4's synthesized area
   * - 428fb52, 70d7ea0
     - each memory's clock gate takes its old clock buffer's place, fed only from the free-running
       tree
   * - c935fb5, 8ceaa63, 41a4afc
     - 50 register-group clock gates in a lane; each gated queue entry in its own register
   * - 7ffb2b6, adf41cd, 8f9fe03, e4b7992
     - 53 register-group clock gates in each recursion engine, then 25 more on the groups whose
       enables pass through compares; each gated write-queue entry in its own register
   * - 3e5a998, ee3f3e2, bf21027
     - ``scripts/power/enable_duty.py`` and ``scripts/power/breakdown.py``
   * - a6b510a
     - the tile's power goal in both grades

Measure first
-------------

Release 1.4's breakdown, from run R29's sign-off runs (``scripts/power/breakdown.py``):

.. list-table::
   :header-rows: 1

   * - level
     - total (mW)
     - clock tree
     - flip-flops
     - logic
     - memories
     - leakage
   * - lane, 900 MHz
     - 29.39
     - 2.49
     - 5.12
     - 1.20
     - 20.58
     - 0.78
   * - recursion partition, 900 MHz
     - 50.40
     - 3.16
     - 7.29
     - 1.54
     - 38.41
     - 1.30
   * - tile, 900 MHz (top's own cells)
     - 169.84 (1.89)
     - 0.68
     - 1.02
     - 0.19
     -
     - 0.00
   * - lane, 1 GHz
     - 32.63
     - 2.75
     - 5.73
     - 1.36
     - 22.80
     - 0.79
   * - recursion partition, 1 GHz
     - 55.93
     - 3.52
     - 8.12
     - 1.74
     - 42.56
     - 1.30
   * - tile, 1 GHz (top's own cells)
     - 188.56 (2.10)
     - 0.77
     - 1.14
     - 0.19
     -
     - 0.01

The largest units of a lane are its six memories (2.55 to 2.58 mW each, 15.38 mW from Liberty and
5.20 mW from the limits), the clock tree (2.38 mW), the induce unit (2.24 mW), the namer
(0.84 mW), the typing unit (0.67 mW) and the drain (0.56 mW). In the recursion partition they are
each engine's bucket-pointer register file (4.97 mW, two clock pins), its text, counts and two
suffix-array memories (2.55 to 2.56 mW each), the clock tree (3.16 mW), and in each engine the
naming unit (0.60 mW), the induce unit (0.60 mW), the bucket unit (0.55 mW) and the control unit
(0.43 mW). No single instance outside the memories draws more than 0.03 mW.

The part that cannot move is the limits' memory figure, 28.8 mW at the tile (32.0 mW at 1 GHz).
Each memory's Liberty power is its clock pin's charge, 2.42 mW at 900 MHz, the same within 0.3%
for a memory enabled in 6% of the cycles and one enabled in 70%; the 36 pins drew 45.9 mW at the
tile (4 x 15.38 + 30.5, less leakage).

Share of the workload's cycles in which each enable is low, on release 1.4's RTL
(``scripts/power/enable_duty.py``; the lane's workload run is 24,066 cycles, the recursion
partition's 32,007):

.. list-table::
   :header-rows: 1

   * - memory
     - lane
     - engine 0
     - engine 1
   * - text
     - 37.1%
     - 63.4%
     - 64.1%
   * - counts
     - 93.5%
     - 87.8%
     - 89.8%
   * - suffix-array banks
     - 50.5% each
     - 29.6%, 29.8%
     - 33.1%, 33.1%
   * - bucket pointers, read / write port
     -
     - 57.5% / 42.1%
     - 59.7% / 44.7%

.. list-table:: Register groups with a common enable (release 1.4's RTL)
   :header-rows: 1

   * - level
     - flip-flops
     - in enabled groups
     - in groups of 8 or more
     - low share, weighted by flip-flops
   * - lane
     - 7,353
     - 6,486 in 461 groups (2,816 behind the bucket file's gates)
     - 6,350 in 390 groups
     - 92.2% (86.4% of those not yet gated)
   * - recursion partition
     - 6,421
     - 3,682 in 246 groups
     - 3,452 in 126 groups
     - 93.3%

The largest ungated groups of a lane were the drain queue (260 flip-flops, 91.5% low), the namer's
queue (240, 96.2%), the typing unit's write registers (216, 95.8%), the suffix-array port's four
write queues (160 each, 95.5%), the loader's beats (138, 97.9%) and the row register (136,
71.5%); of an engine the control unit's level stack (259, 100%), the naming unit's previous and
result registers (132, 96.4%), its scan queue (104, 97.5%), the seeding queue (96, 97.4%), the
naming unit's current entries (77, 93.7%), the build unit's word (70, 99.9%) and the table's pending
write (71, 92.7%).

Levers, estimate and gain
-------------------------

Estimates are the idle share times the power that the lever stops: a memory's 2.42 mW internal
power (a port's half for the register file), and 1.09 uW a cycle for a flip-flop's clock pin, the
per-instance report's figure for an ungated ``SDFHx1`` at 900 MHz.

.. list-table::
   :header-rows: 1

   * - lever, commit
     - estimate
     - lane (mW)
     - recursion partition (mW)
   * - release 1.4 (R29)
     -
     - 29.39
     - 50.40
   * - memory clock gates, 428fb52
     - 8.06 lane, 15.37 recursion
     - 21.31 (-8.08)
     - 34.45 (-15.95)
   * - register-group gates, early enables, 70d7ea0 and adf41cd
     - 1.54 lane (1,414 flip-flops' worth of idle clock pins), 2.24 recursion (2,063), plus the
       tree below the gates
     - 19.08 (-2.22)
     - 31.65 (-2.80)
   * - register-group gates, late enables, 8f9fe03
     - 0.8 recursion
     -
     - 30.22 (-1.43)

The memory estimate came within 0.3% in a lane and 3.7% in the recursion partition; the register
gates saved more than their clock pins alone, since the tree below each gate stops too and the
feedback multiplexers go. The memory-access lever was estimated by reading every memory's enable
against its unit: nine cases of an access whose data no unit takes, 1.0 mW at the tile in all, the
largest needing the flush compare or the namer's step decode in a memory enable; not taken. The
operand-isolation lever has the logic column left to work on (1.07 mW a lane and 1.27 mW in the
recursion partition after the gates, run at 428fb52); not taken. The register-group gates stand on
average 0.97 um from the centre of their flip-flops in a lane (306 gates, none over 10 um) as
placed, and the tree builder builds below each, so the clock-tree lever needed no step of its own.

Gating checks and timing
------------------------

Every sign-off run below passed its slack item, which includes the gating checks. The recursion
partition's late-enable gates keep 90.1 ps (induce write queue) to 272.8 ps (table pending) of
setup at the slow corner on their enables, against a worst path of 59 ps elsewhere, so none costs
its path.

.. list-table::
   :header-rows: 1

   * - commit, level
     - items run
     - result
   * - 428fb52 lane, recursion
     - power
     - 21.306 mW, 34.449 mW
   * - 70d7ea0 lane
     - equiv, gatesim, power, slack, clocks, electrical
     - all pass; 19.083 mW, setup +39.7 ps, hold +2.5 ps
   * - adf41cd recursion
     - whole sign-off
     - SIGNOFF PASS; 31.653 mW, setup +57.3 ps, hold +9.9 ps, bench_engine_cycles 3,938
   * - adf41cd lane, 1 GHz
     - equiv, gatesim, power, slack, clocks, electrical
     - all pass; 21.247 mW, setup +35.6 ps, hold +11.1 ps
   * - 41a4afc lane
     - whole sign-off
     - SIGNOFF PASS (28 items)
   * - 8f9fe03 recursion (its own work tree)
     - equiv, gatesim, power, slack, clocks, coverage, mutants
     - all pass; 30.22 mW, setup +59.0 ps, hold +8.5 ps

Failures on the way
-------------------

- The first gated lane (8ceaa63) failed every bench run on its final netlist, while the placed
  netlist was proved equal to the RTL. Sign-off's equivalence item named the text memory's clock:
  the tree step had fed that memory's gate from a leaf buffer below a register group's gate, so the
  memory lost edges. Commit 70d7ea0 takes only leaves of the free-running tree.
- Sign-off's register comparison failed on the same lane: each entry of a gated queue wrote one
  array from its own gated clock, which the comparison reads as a memory that it cannot map
  (``$mem_v2`` in the drain and seeder queues, the typing write registers and the loader beats).
  Commit 41a4afc holds each entry in a register of its generate block; the comparison then passed.
  The recursion engines' late-enable gates (8f9fe03) brought the same form back in the induce
  unit's write queue, found by the comparison at that commit and mended the same way in e4b7992.
- A whole sign-off of the lane at 428fb52 ran while the work tree's RTL was changed under it; its
  coverage and register-comparison failures came from the mixed tree and were not counted. Later
  runs used a separate work tree.

Not done
--------

- The memory-access and operand-isolation levers (above).
- The lane's groups whose enables pass through compares (the namer's queue, the suffix-array
  port's write queues, the induce unit's row buffer and stage-5 word, the loader's word buffer:
  41 gates on 1,368 flip-flops) were written in a work tree of their own, and the lane bench passed
  with every cycle figure unchanged, but their layout's spare planning step, which takes seconds on
  the released lane, was still running after 20 minutes and was stopped (cause not found), so
  their gating checks were never read and they are not in release 1.5.
- The locked ``tb/recursion/files.f``, read by ``tb/recursion/run.sh``, lists neither
  ``saca_clock_gate.sv`` nor the clock gate's model, so that script no longer builds the recursion
  bench; sign-off and ``make`` take their file lists from ``designs/saca_recursion.json`` and are
  not affected. The lock is outside the repository.
- The benches never run scan, so a clock gate's test enable stuck low survives as a mutant in the
  recursion partition (run at 8f9fe03).

After the release candidate
---------------------------

Work on the release's RTL (commit 76df13e's, unchanged since) after R31, with its commits:

.. list-table::
   :header-rows: 1

   * - commit
     - change
   * - 149cdac
     - ``tb/pending``: reasons for the tile's six surviving mutants that the row left unexplained
   * - e760c19
     - ``scripts/spares.py``: the plan fails where a cover cluster brings no cell nearer, which
       had made it loop without end
   * - f30999c, 360e6c6
     - ``scripts/power/enable_duty.py``: the probes keep the netlist's long names, and the workload
       runs on sign-off's seed

The spare plan of the lane with late-enable gates. The plan step that was stopped after 20
minutes (above) was run again on that variant's globally placed DEF with a trace every 90 s: it
sat in the loop that adds a cluster at the farthest logic cell until every cell is within 30 um.
The farthest cell, at (42.58, 34.17) um, had the mean of the far cells around it inside the bucket
file's keep-out bins, whose nearest allowed place, (65.54, 9.95) um, lies 33.36 um from it; the
loop placed a cluster there, which brought no cell nearer, and placed it again on every pass. With
e760c19 the plan stops on that pass and names the point (about 1 s); on every released level of
both grades (the globally placed DEFs of R31) it writes the same plan byte for byte as before. The
variant's gates would need a cover step that reaches such a point, or a placement that keeps the
bucket file's cells together as the released lane does; neither was tried, and the variant is not
in release 1.5.

Enable duty of the release's gates on the workload (``scripts/power/enable_duty.py`` at commit
360e6c6 on the release's RTL, the lane's workload run 24,042 cycles with seed 1, sign-off's; the
recursion partition's 32,007). Flip-flop counts are the elaborated RTL's, before synthesis:

.. list-table::
   :header-rows: 1

   * - level, gates
     - gates
     - flip-flops (a gate)
     - low share, weighted by flip-flops
     - lowest
   * - lane, bucket file
     - 256
     - 2,816 (11.0)
     - 99.7%
     - 82.2%
   * - lane, register groups
     - 50
     - 1,568 (31.4)
     - 90.2%
     - 0.0% (two gates, below)
   * - lane, memories
     - 6
     -
     - text 37.0%, counts 93.6%, suffix-array banks 50.4% to 50.5%
     -
   * - recursion partition, register groups
     - 156
     - 3,228 (20.7)
     - 97.0%
     - 81.4%
   * - recursion partition, memories
     - 12
     -
     - text 63.4% and 64.1%, counts 87.8% and 89.8%, banks 29.6% to 33.1%, bucket pointers read
       57.5% and 59.7%, write 42.1% and 44.7%
     -

Of the lane's 7,265 elaborated flip-flops 4,384 are behind a gate; of the recursion partition's
6,357, 3,228. The largest lane groups are the suffix-array port's row register (136 flip-flops,
71.4% low), the namer's previous and window registers (107 and 106; 96.3% and 91.4%) and the
typing unit's three write registers (72 each, 98.6%).

Two lane gates are enabled in every cycle of the workload: the drain's output register (64
flip-flops) and the sender's (18). Their enable is the output's refill (the port ready, or the
word taken, or no word held), which holds in every cycle in which the port does not stall, and the
workload never stalls it; they stop the clock only under back-pressure. An enable that also needs a new word would save their clock
pins' power; not done in this release (listed in the README).
