Cycle budget
------------

The tile's throughput follows from three figures: the cycles a lane spends on one block of its own
(the recursion wait excluded), the cycles an engine is occupied by one reduced string (from the first
name received to the last rank sent), and the way four lanes share the engines and the in-order
egress. The cycle model (``model/cycles.py``) takes the sequential steps of the reference model and
replays them through the schedule of this section, phase by phase, and an event-driven model of the
tile runs four lanes with one to three engines.

Every figure in this section was made by ``python3 -m model.cycles --alternatives`` at commit
a73ef5b, with 16 blocks of 1,024 symbols a workload and 240 blocks a tile run, except those of the
repetitive genomic workload and of the engine budget, whose sources are named where they appear.
The model's figures are estimates, not simulation results.

.. list-table:: Targets
   :header-rows: 1

   * - budget
     - target
     - model
   * - lane, own cycles, typical genomic block
     - at most 6,800
     - 5,286 mean, 5,370 highest
   * - engine, one reduced string, transfers and deeper levels included, averaged over a sustained
       stream of blocks that all recurse
     - at most 5,120 (derived from the tile's throughput, see Engine budget)
     - 2,301 mean on typical genomic blocks, 3,513 mean and 4,179 highest on repetitive genomic
       blocks
   * - tile with two engines, every workload
     - at least 400 symbols per kilocycle (one engine has no throughput target)
     - 424 (run-heavy genomic) to 704 (random bytes)

Workloads
~~~~~~~~~

The generators are in ``model/workloads.py``. Each block is a function of its seed alone, so every
run sees the same blocks.

.. list-table::
   :header-rows: 1

   * - workload
     - contents
     - LMS positions, mean
   * - typical genomic
     - A, C, G and T drawn evenly, a run continued with probability 0.08 (up to 8), and a tandem
       repeat of a 2- or 3-symbol unit 3 to 6 times at 2% of the draws
     - 283
   * - run-heavy genomic
     - the typical text with homopolymers of 10 to 40 symbols at 1.2% of the positions and single N
       symbols at 0.6%; every fourth block is archive text with a zero tail instead
     - 202
   * - repetitive genomic
     - tandem repeats of an 8- to 63-symbol unit copied 3 to 11 times with 1% point changes (40% of
       the draws), copies of 64 to 400 earlier symbols with 0.5% point changes (40%), and unique
       stretches of 16 to 63 symbols
     - 290
   * - archive text
     - English-like text from a fixed list of 122 words, capitalized sentences of 6 to 18 words,
       numbers in 4% of the words, line breaks after one sentence in five
     - 326
   * - random bytes
     - independent uniform bytes
     - 340

A zero-padded archive block holds archive text for one eighth to seven eighths of the block and zero
bytes after it.

Lane schedule
~~~~~~~~~~~~~

In the rules below n is the block length, s the number of symbols from the lowest to the highest
symbol seen, and m the number of LMS positions.

.. list-table:: Lane phases
   :header-rows: 1

   * - phase
     - work
     - cycles
   * - load and count
     - one counting step a cycle in the bucket file, a text word every four symbols, one discarded
       beat a cycle past 1,024 symbols
     - n + 2, at least 256 after a reset
   * - bucket ends and tails
     - counts to ends, two bucket entries a cycle, ends written to the counts memory
     - s/2 + 3
   * - typing and seeds
     - each text word read and written back, seeds at the tails through the bucket loop, reverse
       LMS index into the text word, LMS position map into the counts memory
     - 2 n/4 + 3
   * - heads, first L scan
     - induce pipeline, below
     - s/2 + 3, then measured
   * - tails, first S scan
     - induce pipeline
     - s/2 + 3, then measured
   * - naming
     - LMS entries in slot order, each substring compared with the one before it
     - measured, below
   * - seed starts
     - tails reloaded, then turned into the starts of the LMS part of each bucket while sending
     - s/2 + 3
   * - sending
     - LMS entries fetched again, one name a cycle on ``reduce_``
     - the larger of m and n/4 + 4
   * - recursion wait
     - not counted
     -
   * - seeding
     - per rank: map read in the counts memory, text read of the position, bucket loop, entry write
     - m + 7, one rank a cycle
   * - LMS move
     - only with unique names, instead of sending and seeding
     - the larger of m and n/4, + 3
   * - heads, final L scan
     - induce pipeline
     - s/2 + 3, then measured
   * - tails, final S scan
     - induce pipeline
     - s/2 + 3, then measured

The drain (n/2 beats at one a cycle) and the clearing behind it run beside the next block's load and
are not counted. No clearing is needed between the passes, because the final scans take only
entries marked final.

The induce scans are modelled from the reference model's step list with these rules:

- Only entries that induce become steps, since every entry carries the type of its left neighbour.
  The fetch reads a row of four slots a cycle (two for an engine) and may run two cycles ahead of the
  issue.
- One step a cycle enters the bucket loop (stage 5), four cycles after it takes its entry.
- A step whose slot was fetched before an older step's write to that slot resolved is flushed and
  fetched again the cycle after the write, so it reaches the bucket loop five cycles after the
  writer.
- A step whose slot is the one right after its writer's, in scan order, is chained. It enters the
  bucket loop 2 cycles after the writer, or 5 cycles when its value is a multiple of four and its
  text word must be read again.
- Every bank does one access a cycle. A scan takes at least as many cycles as its busiest bank has
  accesses: one per row fetched (refetches included) and one per entry written.

Naming takes the LMS entries as the fetch finds them (a row a cycle) and spends, for each, one cycle
per text word that its substring spans plus one cycle to see its end. The first four words of the
previous substring are kept, and words beyond them are read again when the comparison reaches them.

Lane figures
~~~~~~~~~~~~

.. list-table:: Lane cycles per phase, mean of 16 blocks
   :header-rows: 1

   * - phase
     - typical genomic
     - run-heavy genomic
     - archive text
     - random bytes
   * - load and count
     - 1,026
     - 1,026
     - 1,026
     - 1,026
   * - bucket ends and tails
     - 13
     - 26
     - 59
     - 131
   * - typing and seeds
     - 515
     - 515
     - 515
     - 515
   * - heads, first L scan
     - 13 + 588
     - 26 + 1,023
     - 59 + 569
     - 131 + 557
   * - tails, first S scan
     - 13 + 547
     - 26 + 578
     - 59 + 601
     - 131 + 554
   * - naming
     - 825
     - 702
     - 910
     - 938
   * - seed starts
     - 13
     - 26
     - 59
     - 131
   * - sending
     - 283
     - 260
     - 326
     - none
   * - seeding or LMS move
     - 290
     - 209
     - 333
     - 343
   * - heads, final L scan
     - 13 + 588
     - 26 + 1,023
     - 59 + 569
     - 131 + 556
   * - tails, final S scan
     - 13 + 546
     - 26 + 578
     - 59 + 601
     - 131 + 554
   * - total
     - 5,286
     - 6,068
     - 5,805
     - 5,828
   * - highest total
     - 5,370
     - 7,833
     - 5,836
     - 5,878

Every block of the typical genomic, archive and run-heavy sets needs the recursion, and no random
block does. The run-heavy set averages 365 chained steps and 267 flushes a block over the four scans.
Its highest totals are the zero-padded archive blocks, whose long zero tail is one chain in each L
scan.

.. list-table:: Directed blocks, lane cycles
   :header-rows: 1

   * - block
     - lane
     - engine
     - lane without chain forwarding
   * - 1,024 times one symbol
     - 7,719
     - none
     - 12,327
   * - bytes 255 down to 0, four times
     - 6,513
     - 332
     - 6,515
   * - ACG repeated
     - 5,769
     - 3,189
     - 5,775
   * - abcabcabd repeated
     - 5,757
     - 3,822
     - 5,763
   * - zero-padded archive text
     - 7,746
     - 1,168
     - 10,700
   * - one symbol
     - 56
     - none
     - 56

The descending block flushes on nearly every step of its L scans, because each step writes into the
next bucket a few slots ahead of the fetch. The lane chapter's testbench measures 7,911 cycles on the
RTL for the block of one symbol, against 7,719 here.

Engine schedule
~~~~~~~~~~~~~~~

An engine handles each level of recursion with the same phases. Level 0 is the reduced string that
a lane sends, with K names in m0 positions.

.. list-table:: Engine phases of one level
   :header-rows: 1

   * - phase
     - work
     - cycles
   * - receive (level 0)
     - one name a cycle written to the suffix-array word of its index, marked empty, and counted in
       the bucket pointers
     - as the lane sends
   * - tails and counts
     - prefix over the counts, four a cycle
     - K/4 + 3
   * - packing (level 0)
     - names read two a cycle from the top down, typed, written four to a text word
     - m0/2 + 3
   * - typing and seeds
     - level 0: text words read from the top down, one seed a cycle; deeper levels: each entry read
       and written back
     - level 0: words plus second seeds, + 3; deeper: m + 3
   * - heads, first L scan
     - induce pipeline with a fetch of two slots a cycle
     - K/4 + 3, then measured
   * - tails, first S scan
     - induce pipeline
     - K/4 + 3, then measured
   * - naming
     - as in the lane, four names a text word at level 0, two a read at deeper levels, and the
       entries of the level cleared as the fetch passes
     - measured
   * - scatter (when names repeat)
     - names of the next level written to its text at their index, with the map to this level's
       positions
     - next level's length + 3
   * - collect (when names repeat)
     - the next level's order turned into this level's sorted LMS positions
     - 1.5 for each position
   * - final seeds
     - tails reloaded, then sorted LMS positions placed from the largest down
     - the larger of K/4 + 3 and the LMS count + 3
   * - heads, final L scan; tails, final S scan
     - induce pipeline
     - K/4 + 3 each, then measured
   * - output (level 0)
     - one rank a cycle on ``order_``, smallest first, slots cleared behind the reads
     - m0

The first level below level 0 keeps its text, two entries of 9 bits (a name of up to 8 bits and its type) to a word, in the spare bits of
level 0's text words, so it steps like level 0. Levels below that keep their text in suffix-array
words, in the half of the suffix-array space that the level above leaves free, and each step adds a
bank read there.

.. list-table:: Engine cycles per phase, mean over the blocks that recurse
   :header-rows: 1

   * - phase
     - typical genomic
     - run-heavy genomic
     - archive text
   * - receive
     - 283
     - 260
     - 326
   * - tails and counts, packing, typing and seeds
     - 41 + 145 + 93
     - 34 + 104 + 70
     - 48 + 166 + 127
   * - heads, first L scan
     - 41 + 232
     - 34 + 163
     - 48 + 250
   * - tails, first S scan
     - 41 + 231
     - 34 + 168
     - 48 + 258
   * - naming
     - 284
     - 203
     - 331
   * - deeper level, scatter and collect included
     - none
     - none
     - 453 (1,208 over the blocks that need it)
   * - final seeds
     - 82
     - 62
     - 125
   * - heads, final L scan
     - 41 + 232
     - 34 + 164
     - 48 + 250
   * - tails, final S scan
     - 41 + 231
     - 34 + 168
     - 48 + 258
   * - output
     - 283
     - 202
     - 326
   * - total
     - 2,301
     - 1,733
     - 3,108
   * - highest total
     - 2,413
     - 2,001
     - 3,954

The reduced strings of the genomic workloads have unique names at the engine's level 0, so they
need no deeper level. Six of the 16 archive blocks need one. They take 3,664 to 3,954 engine cycles,
and the other ten take 2,586 to 2,713.

Tile
~~~~

The tile model dispatches each block to the lowest-numbered lane that can take it, loads blocks one
at a time on the ingest (one symbol a cycle), lets a finished lane load its next block while it waits
for egress, and starts the next block's typing only after the previous block has drained. A lane
requests an engine when its naming ends, the arbiter grants free engines round-robin, the engine
receives as the lane sends, and the lane's seeding follows the ranks as they arrive. Egress drains
blocks in arrival order at one beat a cycle with ``out_ready`` held high. Throughput is counted over
the last three quarters of the blocks and averaged over three block sets.

.. list-table:: Tile throughput, symbols per kilocycle (lowest and highest block set)
   :header-rows: 1

   * - workload
     - 1 engine
     - 2 engines
     - 3 engines
   * - typical genomic
     - 443 (440 to 447)
     - 581 (578 to 582)
     - 581 (578 to 582)
   * - run-heavy genomic
     - 406 (359 to 487)
     - 424 (414 to 431)
     - 473 (455 to 482)
   * - archive text
     - 338 (324 to 351)
     - 477 (469 to 484)
     - 477 (470 to 485)
   * - random bytes
     - 704
     - 704
     - 704

Every column holds the model's estimates. The RTL, simulated on the same block sets, falls short of
them with one engine, and on typical genomic text with two (Limits found). With two engines the
lanes limit the tile on typical genomic and archive text, so a third engine adds nothing there. One engine limits the tile on archive text and
typical genomic. The run-heavy figures spread widely because a block with a long zero tail holds the
in-order egress, and the lanes behind it wait to drain.

Repetitive genomic text loads the engines most. Every block recurses, and its reduced string of
about 290 names recurses two or three levels further in the engine. ``python3 -m model.cycles
--workload repetitive-genomic`` at commit db92ac6 gives 5,373 lane cycles a block, 3,513 engine
cycles a string (4,179 highest), and a tile figure of 289 (276 to 308) with one engine, 469 (462 to
477) with two and 469 (464 to 477) with three.

Engine budget
~~~~~~~~~~~~~

The specification binds the tile's throughput, and the engine budget of 2,700 cycles a string was
derived from first estimates. It is derived again from the tile testbench's ``repetitive`` run
(commit ce72825, RTL of commit 56d8b8c, Verilator), which sends 24 blocks of repetitive genomic
text from ``tests/cases`` back to back. Each block's reduced string has 273 to 334 names and
recurses two or three levels further. With the design's two engines the tile takes 451 symbols a
kilocycle, one block every 2,266 cycles (19 blocks in 43,064 cycles).

Two limits follow from the 400 symbols a kilocycle that the tile must hold, one block every 2,560
cycles:

- Four lanes share two engines, so each engine must release one string every two blocks, every
  5,120 cycles on average.
- Each lane waits for its own string. A lane takes one block in four, every 9,066 cycles in the run
  against 10,240 allowed, so the wait may grow by 1,174 cycles a block.

In the same run the engines held their strings for 3,741 to 4,813 cycles, 4,235 on average, from
the grant to the last rank. These figures were read from the engines' phase registers in a copy of
the testbench, because the testbench itself reads no signal inside the design. The lanes' wait
allows 4,235 + 1,174 = 5,409 cycles a string, so the engines' share is the tighter limit. The
engine budget is therefore 5,120 cycles a string, transfers and deeper levels included, averaged
over a sustained stream of blocks that all recurse. A single string may take longer where its
neighbours take less, and the ``repetitive`` run, which fails below 400, remains the check. The
recursion bench's string of 338 names with one deeper level (3,938 cycles) is within the budget.

Alternatives
~~~~~~~~~~~~

Each alternative below changes one rule of the schedule above, on the same blocks.

.. list-table:: Alternatives, mean lane cycles, engine cycles and two-engine tile throughput
   :header-rows: 1

   * - schedule
     - typical genomic lane, engine, tile
     - run-heavy genomic lane, engine, tile
   * - schedule above
     - 5,286, 2,301, 581
     - 6,068, 1,733, 424
   * - final L scan follows the ranks as they arrive
     - 5,243, 2,301, 584
     - 5,966, 1,733, 468
   * - map in the text words, written during naming, two text reads a rank
     - 6,092, 2,301, 520
     - 6,536, 1,733, 458
   * - text word without its left symbol, BWT byte written back by the final scans
     - 5,352, 2,304, 575
     - 6,116, 1,733, 422
   * - one pipeline step for every slot, no skipping
     - 7,204, 2,678, 438
     - 7,877, 1,992, 363
   * - no chain forwarding
     - 5,326, 2,354, 571
     - 6,906, 1,763, 355
   * - chain step of 1 cycle, 2 at a word boundary
     - 5,262, 2,300, 583
     - 5,524, 1,733, 581
   * - two equal symbols counted in one step
     - 5,134, 2,301, 593
     - 5,820, 1,733, 431
   * - two counting steps a cycle
     - 4,774, 2,301, 626
     - 5,556, 1,733, 429
   * - names sent during naming, from the first repeated name
     - 5,262, 3,077, 583
     - 6,068, 2,350, 422
   * - engine receives into its text memory, a read and a write a name
     - 5,569, 2,492, 565
     - 6,216, 1,811, 415

Following the ranks needs the LMS part of each bucket to be known without the bucket file, which
then holds the heads, and the counts memory has no room for it beside the map. It gains about 45
cycles a typical block, so seeding stays a phase of its own.

Keeping the map in the spare bits of the text words costs a read and a write of a map word for each
name during naming, and the seeding competes with the final L scan for the text port. It loses 800
cycles a typical block against the map in the counts memory, which typing writes at no cost.

Two counting steps a cycle would take a second read multiplexer and write port on the bucket file,
which the one-cycle bucket loop does not allow. Counting two equal neighbours in one step keeps one
update a cycle and saves about 150 cycles a block. Neither is needed for the targets.

Sending the names while naming runs would occupy the engine for the whole naming (3,077 cycles on a
typical block) and gains nothing in the tile, so the names are sent after naming.

Receiving into the engine's text memory needs a read and a write of a text word for each name,
because names arrive in any order and the memory has no write mask. It costs about 190 engine cycles
a string against receiving into the suffix-array banks and packing.

Limits found
~~~~~~~~~~~~

An engine cannot meet the first budget of 2,700 cycles on a reduced string of about 340 names that
needs one deeper level. With two single-port suffix-array banks a scan fetches m/2 rows on both
banks and writes about m/2 entries, so each bank is busy for 0.75 m cycles a scan, and the four
scans and the two transfers alone take about 5 m cycles (1,700 at m = 340). The archive blocks of
this kind take 3,664 to 3,954 cycles. The tile still reaches 0.40 symbols a cycle with two engines on
every workload, and the budget derived from the tile's throughput (Engine budget) is 5,120 cycles.

A chain step of 2 cycles, and 5 at a word boundary, keeps the lane within 6,800 cycles on typical
genomic blocks but not on blocks that are one long run: a block of one symbol takes 7,719 cycles and
a zero-padded archive block up to 7,833. A chain step of 1 cycle, and 2 at a word boundary, as the
induce pipeline's forwarding allows, brings the run-heavy mean to 5,524 cycles and its two-engine
tile figure from 424 to 581.

With one engine the model estimates 443 symbols per kilocycle on typical genomic text, 338 on
archive text, 406 on run-heavy genomic text, with block sets as low as 359, and 289 on repetitive
genomic text. The RTL with ``RECURSION_ENGINES`` at 1 takes less (run R36). Given 32 blocks of
each workload from its generator (Workloads; seeds 1 to 3, the first 16 blocks of
each the model's own block set), back to back with ``out_ready`` high and no idle ingest cycle,
and counted from the ``out_last`` beat of the 9th block to that of the 32nd, it takes 348.5 to 351.1
symbols per kilocycle on typical genomic text, about 21% under the model's 443, and 279 to 303 on
archive text, 10% to 17% under the model's 338. Every block of both workloads uses the recursion
partition. The cause of the gap to the model was not looked into. An integrator who fits one
engine should plan on about 350 symbols per kilocycle on typical genomic text. With two engines
the same blocks give 554 to 558 on typical genomic text (model 581) and 469 to 499 on archive text
(model 477).

The tile testbench's own generators give other one-engine figures (run R34): 435 to 442 symbols
per kilocycle on its typical genomic blocks, which start a run of 3 to 9 symbols at 6% of the
draws and have no tandem repeats, and 278 to 310 on its archive blocks, or 257 to 273 without zero
tails. On that copy the testbench's ``repetitive`` run gives 240, and its ``workload`` run, two
typical genomic blocks to one run-heavy block, gives 393 (Tile testbench, section Throughput).
