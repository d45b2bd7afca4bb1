Lane
----

A lane (``saca_lane``) sorts one block at a time. It takes the block on ``load_``, writes the text
into its text memory and counts the symbols in its bucket file, types the positions and places the
LMS seeds, and runs the first L and S scans. It then names the LMS substrings. When a name repeats,
it sends the reduced string on ``reduce_`` and places the ranks that return on ``order_``.
Otherwise it takes the order of the LMS suffixes from the first pass. The final L and S scans
leave each suffix with its BWT byte in the four suffix-array banks, and the drain sends the entries
on ``drain_``. A lane that has finished its final S scan may load and count its next block while
the previous one drains, because the drain uses only the suffix-array banks.

.. list-table:: Units of the lane
   :header-rows: 1

   * - instance
     - module
     - contents
   * - ``u_control``
     - ``saca_lane_control``
     - phase sequence, start of each unit, block length and truncated flag
   * - ``u_loader``
     - ``saca_lane_loader``
     - ``load_`` port, two-beat queue, one counting step a cycle, text words, lowest and highest
       symbol, framing of over-long and empty blocks
   * - ``u_prefix``
     - ``saca_lane_prefix``
     - bucket ends from the counts, heads and tails, two bucket entries a cycle over the symbols seen
   * - ``u_typing``
     - ``saca_lane_typing``
     - right-to-left typing, LMS marking, reverse LMS index, first seeds, LMS position map
   * - ``u_induce``
     - ``saca_lane_induce``
     - row fetch, six-stage induce pipeline, hazard flush and chain forwarding, bucket file
       (``u_bucket_file``), suffix-array port with its write queues (``u_port``)
   * - ``u_namer``
     - ``saca_lane_namer``
     - comparison of LMS substrings in sorted order, names
   * - ``u_sender``
     - ``saca_lane_sender``
     - ``reduce_`` port
   * - ``u_regions``
     - ``saca_lane_regions``
     - list of the LMS parts of the buckets, for the final seeds
   * - ``u_seeder``
     - ``saca_lane_seeder``
     - ``order_`` port, map reads, rank checks, final seeds, the limit that the final L scan may
       not pass
   * - ``u_drain``
     - ``saca_lane_drain``
     - ``drain_`` port and egress packing, clearing behind the drain and after a reset

Every output port comes from a register. ``load_data``, ``load_keep`` and ``load_last`` go straight
into the beat queue, ``order_data`` into a rank register, and the ready inputs pass a few gates to
the queue registers. ``rst`` is registered once at the boundary and resets the control registers of
every unit, the output registers of the valid, ready, status and last flags included. ``drain_last``
and ``reduce_last`` are loaded only together with a beat, so they are low whenever their valid is
low. ``status_busy`` is high from the first ``load_`` beat of a block until the last ``drain_`` beat
of the last block that the lane holds has been taken, one cycle late. The clearing of the slots
after a reset does not count, because the lane then holds no block. The scan ports are declared,
``scan_out`` is driven 0, and ``scan_en`` reaches only the test enables of the bucket file's clock
gates.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - memory
     - instance
     - contents
   * - text, ``saca_sram_256x64``
     - ``u_text``
     - word w holds T[4w-1] to T[4w+3], the types of 4w to 4w+3 and two fields
   * - suffix array, ``saca_sram_256x32``
     - ``g_bank[b].u_bank``
     - slot i in bank i mod 4, word i/4
   * - counts, ``saca_sram_256x32``
     - ``u_counts``
     - bucket ends and the LMS position map
   * - bucket file, flip-flops
     - ``u_induce.u_bucket_file``
     - 256 pointers of 11 bits, one clock gate each

.. list-table:: Text word w
   :header-rows: 1

   * - bits
     - contents
   * - 7:0
     - T[4w-1], and T[n-1] in word 0
   * - 39:8
     - T[4w+k] in bits 8k+15 to 8k+8, k = 0 to 3
   * - 43:40
     - type of 4w+k in bit 40+k, 1 for S
   * - 53:44
     - field 0: reverse LMS index of the LMS position in lane 0 or 1
   * - 63:54
     - field 1: reverse LMS index of the LMS position in lane 2 or 3

In the final pass of a block whose names repeat, the fields of words 0 to k-1 hold instead the list
of the k LMS parts of the buckets in ascending order: field 0 the first slot and field 1 the last slot
of LMS part k.

LMS flags are not stored. A position q is LMS when it is S and q-1 is L, and the type of 4w-1 follows
from T[4w-1], T[4w] and the type of 4w, so one word gives the symbol, the left symbol, the type and
the LMS flag of each of its positions. Two LMS positions are at least two apart, so a word holds at
most two of them, one in each half. The reverse LMS index r' counts the LMS positions to the right,
so the rightmost has r' = 0 and the reduced-string index is r = m - 1 - r'.

.. list-table:: Suffix-array entry
   :header-rows: 1

   * - bits
     - first pass
     - final pass
   * - 9:0
     - suffix index
     - suffix index
   * - 10
     - valid
     - valid
   * - 11
     - 0
     - 1 (final)
   * - 12
     - LMS flag
     - LMS flag
   * - 21:13
     - name, written by naming (LMS entries)
     - BWT byte in bits 20:13
   * - 30:22
     - reverse LMS index (LMS entries)
     - unused
   * - 31
     - type of the left neighbour, 1 for S
     - type of the left neighbour, 1 for S

A cleared slot is all zero. The final scans take only entries with bit 11 set, and the first-pass
scans only entries with bit 11 clear, so the entries that the first pass leaves behind are empty to
the final pass and need no clearing between the passes.

.. list-table:: Counts memory
   :header-rows: 1

   * - words
     - bits
     - contents
   * - 0 to 127
     - 10:0, 21:11
     - bucket ends E(2w) and E(2w+1), the number of symbols not above the symbol
   * - 0 to 127
     - 31:22
     - map entry 384 + w
   * - 128 to 255
     - 9:0, 19:10, 29:20
     - map entries 3(w-128), 3(w-128)+1 and 3(w-128)+2

Map entry r' is the text position of the LMS position with reverse index r'. Typing writes the
entries below 384 three to a word as it finds them, and the entries from 384 up, which only blocks
with more than 384 LMS positions have, by a read and a write of the word that holds the bucket
ends. Only the words of the symbols seen hold valid bucket ends.

Phases and cycles
~~~~~~~~~~~~~~~~~

.. list-table:: Phases of one block, lane cycles
   :header-rows: 1

   * - phase
     - work
     - typical genomic
     - run-heavy genomic
     - one symbol
   * - load and count
     - one symbol a cycle, a text word every four
     - 1,025
     - 1,025
     - 1,025
   * - bucket ends
     - counts to ends, two entries a cycle
     - 16
     - 16
     - 6
   * - typing and seeds
     - three reads, then three write backs, with seeds at the tails
     - 527
     - 524
     - 519
   * - heads, first L scan
     -
     - 16 + 676
     - 16 + 867
     - 6 + 2,054
   * - tails, first S scan
     -
     - 16 + 675
     - 16 + 881
     - 6 + 347
   * - naming
     - two or more text words an LMS substring
     - 850
     - 774
     - 1
   * - tails after naming
     -
     - 16
     - 16
     - 6
   * - sending
     - reduced string on ``reduce_``, region starts in the bucket file
     - 435
     - 417
     - none
   * - LMS parts
     - list of the LMS parts into the text fields
     - 71
     - 71
     - none
   * - LMS move
     - first-pass LMS entries to the tails, when names are unique
     - none
     - none
     - 1
   * - heads, final L scan
     - with the ranks placed as they arrive, when names repeat
     - 16 + 830
     - 16 + 973
     - 6 + 2,054
   * - tails, final S scan
     -
     - 16 + 668
     - 16 + 882
     - 6 + 347
   * - total
     -
     - 5,853
     - 6,510
     - 6,384

The figures are the ``FIGURE lane_cycles_*`` lines of the lane testbench runs ``+test=genomic``,
``+test=runheavy`` and ``+test=homopolymer`` on the RTL (1,024 symbols each: random ACGT with short
runs, 221 LMS positions; the same with twelve runs of 10 to 40 symbols, 176 LMS positions; a single
repeated symbol). In these runs the testbench answers the reduced string at once, so the final L
scan waits on ranks that arrive one a cycle. In the tile the sending, the list of LMS parts and the
heads overlap the recursion engine, and the final L scan follows the engine's ranks. The drain of a
block (one beat a cycle, 512 beats) runs beside the next block's load and is not counted.

Bucket file and bucket loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bucket file holds 256 pointers of 11 bits. Its read multiplexer is split by the parity of the
symbol, so the even and the odd halves give a pair of entries for the bucket pointer generation and
their final 2-to-1 stage gives the loop's pointer. The loop is one cycle: the symbol register, the
256-to-1 multiplexer, an increment (L scan, counting) or a decrement (S scan, seeds,
LMS move), and the write back through that entry's clock gate. The symbol register is loaded from
the registered text word, so no memory is in the loop. The enable of each clock gate is the decoded
symbol and the step's valid, or a pair reload, or the clear at the start of a block. A step killed by
a flush in the same cycle (see below) does not write back.

The pointer generation reads a pair of counts a cycle through the split multiplexer, forms the
running sum and writes the pair of ends back into the bucket file and into the counts memory. Heads
and tails are later reloaded from the stored ends a pair a cycle. Only the pairs between the lowest
and the highest symbol seen are touched. The prefix unit's count registers load the selected pair in
every cycle from the bucket-ends phase to the first cycle of the heads phase, typing included, and
hold their values in every scan, tails, naming, sending, LMS-parts and LMS-move phase.

Induce pipeline
~~~~~~~~~~~~~~~

The controller starts the induce unit once at the start of each phase that uses it, and every start
carries that phase's command: L scan (both L scans), S scan (both S scans), stream up (naming,
sending) or stream down (LMS move). The unit is not started without one of these commands.

.. list-table:: Stages of an induce step
   :header-rows: 1

   * - stage
     - work
   * - 1
     - entry taken from the fetched row, with the write of this cycle forwarded
   * - 2
     - j = SA[i] - 1 formed, text word j/4 read
   * - 3
     - text word on the memory output
   * - 4
     - text word registered, symbol, left symbol, type and LMS flag of j extracted
   * - 5
     - bucket loop, write slot resolved
   * - 6
     - entry written, or queued behind a row read

The fetch reads a row of four consecutive slots, one from each bank, and keeps up to three rows
buffered or in flight. Buffered rows are patched by every entry write, and a row arriving from the
banks is patched with the queued writes of its word and the write of that cycle, so every fetch
takes the newest value. The fetch skips empty entries, entries of the other pass, suffix 0 and
entries whose left neighbour has the wrong type (bit 31), so only inducing steps enter the pipeline.

A row read takes all four banks, and a bank write waits in its bank's queue while a read is under
way. The row register takes each bank's output through a three-way multiplexer (the write of that
cycle, the newest queued write of that word, the bank output). This is the only logic between a
memory output and a register in the lane, and it is kept because a separate register stage would
need a further cycle of writes to be tracked. Each queue holds four writes. A row is read only while no queue holds more than two, so a write
never waits for room and the pipeline never stalls for the banks.

Hazard rule. When a step resolves its write slot (stage 6), the slot is compared with the range of
slots that the fetch has passed since the step's own slot, whether they were issued or skipped and
whatever they read. A match flushes every step whose slot is at or beyond the written slot in scan
order (stages 2 to 5, the step being issued and the buffered rows), and the fetch starts again at
that slot. The step in stage 5 is stopped before its bucket-loop write, so no pointer is rolled back.
The issue decision of a cycle reads the buffered rows without that cycle's write, to keep the issue
path short, so a write to a slot that the same cycle issued or skipped flushes from that slot one
cycle later, by the same rule.

Chain forwarding. When the written slot is the one right after the writer's own slot in scan order,
the next step is built from the written value and the text word the writer already holds, which
also holds j-1 unless j is a multiple of four, and the fetch continues after it. The chained step
enters the bucket loop two cycles after the writer. At a word boundary the writer's word still
holds the chained step's symbol (its T[4w-1]) and type, so the step enters the bucket loop just the
same, and the word to its left is read in the chain cycle to complete its entry (BWT byte, LMS flag,
reverse index, left type) in stage 6. A run of one symbol therefore costs two cycles a step. When
the seeder holds the text port in the chain cycle, the boundary step passes the text read instead.

The first L scan also starts with the sentinel's step (value n, slot -1). Entries written by the
scans carry the type of their left neighbour (bit 31), the LMS flag and, in the first pass, the
reverse LMS index taken from the text word. Writes to a slot at or beyond n are dropped.

Typing and first seeds
~~~~~~~~~~~~~~~~~~~~~~

Typing runs right to left in groups of up to three words: three reads, then the three write backs,
two cycles a word. Each word is typed in the cycle after its read data are registered, and its write
data are registered before the write. The types of a word come from a two-level prefix over the
generate (T[q] < T[q+1]) and propagate (T[q] = T[q+1]) terms of its four positions, with the type and
symbol of the word to its right as the carry, and position n-1 taken as L. Each LMS position found
gets the next reverse index in its word's field and enters an eight-entry queue, from which it is
placed at the tail of its bucket through the bucket loop and written to the map. The queue holds no
index, and a seed's entry carries 0 in bits 30:22, since the first S scan writes every LMS entry again
with the index from its text word. A group starts only when the queue has room for its six possible
seeds. Word 0 receives T[n-1] in its first byte.

Naming
~~~~~~

The fetch streams the LMS entries of the first-pass suffix array in slot order into an eight-entry
queue of the namer. For each entry the namer reads the first two words of its substring before the
next entry's. When the next LMS position lies beyond them, the reads issued for later entries are
dropped and the substring's further words are read one a cycle. Up to 12 symbols of each substring
are kept. A completed substring is registered and compared with the previous one in the next cycle.
Two substrings are equal when neither reaches the sentinel, their lengths (distance to the next LMS
position) are equal and their symbols are equal, since equal symbols up to an LMS position give equal
types. Symbols past the twelfth are compared one at a time by reading both substrings again. The name
is written back into the entry. Names are unique when their number equals m.

Reduced string and ranks
~~~~~~~~~~~~~~~~~~~~~~~~

When a name repeats, the tails are reloaded and the LMS entries are streamed again: each goes out on
``reduce_`` as index m-1-r' and its name, and passes the bucket loop as a decrementing step that
writes nothing, so the bucket file ends with the start of the LMS part of each bucket. The LMS parts
(from that start to the bucket end, for the symbols that have LMS positions) are then written as a
list into the text fields, by a read and a write back of each list word, while the engine works.

Ranks arrive smallest first, so the k-th rank belongs in the k-th LMS slot in ascending order,
whatever its symbol. Each rank r on ``order_`` is turned into r' = m-1-r (the division by three that
finds its map word has a register stage of its own), its position is read from the map, and it is
written as a final entry at the next slot of the current LMS part. The next part of the list is read
ahead, in a cycle in which the seeder holds back the fetch so that the text port is free. The final
L scan runs at the same time and passes a row only when every slot of the row lies below the next
LMS slot still to be filled, or when the last rank has been placed, so it follows the arriving ranks.
A seed write waits for a cycle in which stage 6 writes nothing. A rank not below m, a count of ranks
other than m, or a rank for which no LMS slot is left sets ``status_error`` and places nothing for
that rank, so the block still drains n entries.

When every name is unique, the tails are reloaded and the LMS entries of the first pass are streamed
from the highest slot down, each placed at the tail of its bucket as a final entry. A placement
lands at or above the slot it came from, so it never overwrites an entry not yet read.

Drain and clearing
~~~~~~~~~~~~~~~~~~

The drain reads two slots a beat from two banks, registers the bank outputs, and packs them as the
egress entries of the specification, with the sentinel flag on suffix 0 (whose BWT byte is T[n-1]),
the truncated flag of the block and a zero upper entry after an odd last slot. An empty block leaves
as one zero beat with ``drain_last``. The two banks that a beat does not read are cleared at the row
behind, so each row is cleared four slots a cycle as soon as it has been read, and the last row is
cleared after the last beat. The drain has an output register with a short queue behind it, and
reads only into free room, so it runs at a beat a cycle while ``drain_ready`` is high.
``drain_ready`` passes one gate, which forms the refill of the output register, and then only
enables that register or selects between a queue count and head pointer formed ahead for both
outcomes. A beat from the banks is written into the tail entry of the queue even when it goes
straight to the output register, so ``drain_ready`` reaches no queue entry.

After every reset the drain unit clears all 1,024 slots, four a cycle for 256 cycles, starting in
the first cycle after the reset, because the memories keep their contents through a reset and start
with random ones. The first block may load and count meanwhile, and its typing, which places the
first seed, waits for the clear. Later blocks find every slot cleared behind the previous drain.
