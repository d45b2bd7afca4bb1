Recursion partition
-------------------

The recursion partition (``saca_recursion``) sorts the reduced strings that the lanes cannot finish
themselves. Each lane's ``reduce_`` and ``order_`` ports pass a two-entry register slice, a
round-robin arbiter hands each reduced string to a free engine, and ``RECURSION_ENGINES`` engines
(``saca_engine``) sort one string each with SA-IS. An engine recurses on its own reduced strings
until the names are unique, and returns the indices of the string's suffixes on the requesting
lane's ``order_`` port, smallest suffix first.

.. list-table:: Units of the partition
   :header-rows: 1

   * - instance
     - module
     - contents
   * - ``g_lane[l].u_reduce``, ``g_lane[l].u_order``
     - ``saca_recursion_slice``
     - two-entry register slices of lane l's ports
   * - ``u_arbiter``
     - ``saca_recursion_arbiter``
     - round-robin choice of the next lane, lowest-numbered free engine
   * - ``g_engine[e].u_engine``
     - ``saca_engine``
     - one engine with its five memories

Ports and arbiter
~~~~~~~~~~~~~~~~~

Every output port (``reduce_ready``, ``order_valid``, ``order_data`` and ``order_last``) comes
from a register of a slice. The inputs ``reduce_valid``, ``reduce_data``, ``reduce_last`` and
``order_ready`` pass a few gates to the slice registers. A slice holds two transfers, so it takes one a cycle while
its reader keeps up and its ready falls one cycle after its reader stops. ``rst`` is registered
once at the boundary and resets every control register of the partition.

A lane requests an engine while its reduce slice holds a name and no engine serves it. In each
cycle the arbiter takes the first requesting lane in lane order, starting after the lane it served
last, and grants it the lowest-numbered free engine. It grants at most one lane a cycle, and after
reset the lane served last is lane 3, so lane 0 comes first. The engine then takes that lane's names
until the one with ``reduce_last``, and its indices enter that lane's order slice. The lane stays
served until its index with ``order_last`` has entered the slice, so it can be granted again only
after its whole answer has left the engine. An engine is free from the end of its output, and of
the clearing of its pointer file that runs alongside, until its next grant. A lane that sends while
every engine is busy waits with its first name in its slice.

Engine
~~~~~~

An engine receives a reduced string of m0 names, each between 0 and 511, as (index, name) pairs in
any order. The string ends with an implicit sentinel smaller than every name. Level 0 is that
string. Each level runs two rounds of induced sorting. The first sorts its LMS substrings, which
are then named. When two of them share a name, the string of names in text order is the next level,
sorted by the same steps, and its order places the final seeds of this level. When every name is
unique, the first round's order of the LMS substrings is that of the LMS suffixes, and the final
L scan takes the first round's LMS entries as its seeds where they lie. The second round gives the
level's suffix array. A level of m positions has at most m/2 LMS positions, so a string of 512 names
has at most nine levels. The answer is defined when the m transfers carry each index from 0 to
m - 1 once. Otherwise the engine still sends m indices, in an order that is not specified.

.. list-table:: Units of the engine
   :header-rows: 1

   * - instance
     - module
     - contents
   * - ``u_control``
     - ``saca_engine_control``
     - phase sequence, level stack of lengths, bucket counts and table places, round number
   * - ``u_receive``
     - ``saca_engine_receive``
     - ``in_`` handshake, each name written at its index and counted, length and name range
   * - ``u_pack``
     - ``saca_engine_pack``
     - level 0's text words from the received names, with types, LMS flags, left types and LMS
       distances
   * - ``u_table``
     - ``saca_engine_table``
     - bucket starts of level 0 from the counts, head and tail reloads, clearing of the pointer file
   * - ``u_seed``
     - ``saca_engine_seed``
     - first-round seeds at the bucket tails
   * - ``u_induce``
     - ``saca_engine_induce``
     - fetch of two slots a cycle, write queues, step queue, text read, the scan's bank ports
   * - ``u_bucket``
     - ``saca_engine_bucket``
     - bucket loop on the pointer file, hazard resolution, chain steps, write stage
   * - ``u_name``
     - ``saca_engine_name``
     - comparison of LMS substrings in sorted order, names and bucket starts of the next level
   * - ``u_build``
     - ``saca_engine_build``
     - text entries of the next level, with types and the map back to this level's positions
   * - ``u_output``
     - ``saca_engine_output``
     - ``out_`` stream of level 0's suffix array

Every memory output is registered once in ``saca_engine`` before any unit uses it, so a unit that
reads in cycle t sees the data in cycle t + 2. The units run one phase at a time, except packing and
the prefix sums of level 0, which use different memories, and the port multiplexers follow the phase.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
   * - ``u_text``
     - ``fakeram7_128x64``
     - level 0's text, four positions a word, position i in word i/4
   * - ``g_bank[0].u_array``, ``g_bank[1].u_array``
     - ``fakeram7_256x32`` (2)
     - the suffix-array space of 512 words, word w in bank w mod 2 at address w/2: received names,
       the suffix array of every level, the text entries of the levels below 0
   * - ``u_counts``
     - ``fakeram7_128x64``
     - bucket starts of level 0 from word 0, then for each deeper level its bucket starts and its
       text, four to a word, while they fit in the 128 words
   * - ``u_pointers``
     - ``fakeregfile_128x64``
     - 512 slots of 16 bits, slot s in word s/4: counts while receiving, bucket pointers in the
       scans, names and the next level's bucket starts while naming

.. list-table:: Text slot, 16 bits, in the text memory (level 0) or the counts memory
   :header-rows: 1

   * - bits
     - contents
   * - 8:0
     - name
   * - 9
     - type of the position, 1 for S
   * - 10
     - LMS flag
   * - 11
     - type of the position to the left
   * - 14:12
     - for an LMS position, the distance to the next one: 2 to 7, 1 for eight or more, 0 when none
       follows
   * - 15
     - 0

.. list-table:: Entry of a round in the suffix-array space
   :header-rows: 1

   * - bits
     - contents
   * - 8:0
     - suffix index
   * - 9
     - LMS flag of the suffix
   * - 10
     - type of the position to the left of the suffix
   * - 13:11
     - LMS distance of the suffix, as in the text slot
   * - 25:14
     - 0
   * - 30:26
     - round number
   * - 31
     - 1

.. list-table:: Text entry of a deeper level in the suffix-array space
   :header-rows: 1

   * - bits
     - contents
   * - 8:0
     - name
   * - 9
     - type of the position, 1 for S
   * - 10
     - LMS flag
   * - 19:11
     - bucket start of the name whose value equals this position
   * - 28:20
     - position of this LMS substring in the level above
   * - 29
     - type of the position to the left
   * - 31:30
     - 0

A received name is held in bits 8:0 of the word of its index, with the other bits zero, and the map
writes each level's LMS positions the same way.

Levels in the suffix-array space
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Level l's suffix array takes words 0 to m_l - 1. The text of level l >= 1 takes words 512/2^l to
512/2^l + m_l - 1 (level 1 from 256, level 2 from 128, and so on). Because m_l <= 512/2^l, a
level's suffix array never meets its own text or the text of a level above it. It does overwrite
the suffix arrays of the levels above, which are dead while it runs and are rebuilt after it, and
the next level's text is written over its own suffix array only after its naming. Level 0's text
is in the text memory.

No slot is cleared before a scan. Every entry written in a round carries that round's number, and
a scan takes a slot as holding an entry only when bit 31 is set and the round matches. The round
number is zero when a string is granted and grows by one at each round, first and final, of every
level, so it stays below 19. Received names, text entries and the positions written by the map
have bit 31 clear. Each slot of words 0 to m0 - 1 is written while the string is received, and every
other word a level reads was written earlier in the same string, so the contents left in the
memories by an earlier string or by a reset never reach a result.

.. list-table:: Word ranges in use while level l runs (B = 512/2^l)
   :header-rows: 1

   * - phase
     - suffix array, words 0 to m_l - 1
     - text of level l, words B to B + m_l - 1
     - words B/2 to B/2 + m_(l+1) - 1
   * - first round, naming
     - level l's entries
     - read
     - (inside the suffix array)
   * - build
     - dead
     - read
     - next level's text written
   * - next level runs
     - next level's suffix array and text
     - kept
     - next level's text
   * - map
     - words 0 to m_(l+1) - 1 rewritten as positions
     - kept
     - read
   * - final round
     - level l's entries
     - read
     - dead

The control keeps, for every level, its length, its number of names and the places of its bucket
starts and text. Level 0's starts come from the counts gathered while receiving. A deeper level's
starts come from the naming of the level above, which writes them to the pointer file. The build
copies them into the level's text entries and, while they fit, into the counts memory after the
words of the level above, and it writes the level's text there too, in text slots, when that also
fits. A level whose text is in the counts memory reads it as level 0 reads the text memory, four
positions a read, with LMS distances and chain steps. Otherwise it reads its text entries, one
position a bank read, and a level whose starts did not fit reloads them from its text entries, two
a cycle. The suffix-array space always holds the text entries, since the map reads the positions
in the level above from them.

Phases
~~~~~~

.. list-table:: Engine phases, for a level of m positions, K names and n LMS positions
   :header-rows: 1

   * - phase
     - units
     - work
     - cycles
   * - clear
     - table
     - pointer file set to zero after reset and after each output, while no write enters a write
       queue
     - 128
   * - receive (level 0)
     - receive, bucket
     - each name written to the suffix-array word of its index and counted in its pointer
     - m0 + 4 when the lane sends one a cycle
   * - pack (level 0)
     - pack, table
     - names read two a cycle from the top down, typed and written four to a text word, while the
       counts become bucket starts
     - the larger of m0/2 and K/4, + 5
   * - tails, heads
     - table
     - bucket ends or starts loaded into the pointers, four a cycle, or two a cycle for a deeper
       level whose starts did not fit in the counts memory
     - K/4 + 6, or hidden behind the L scan (see below)
   * - seed (first round)
     - seed, bucket
     - LMS positions placed at the bucket tails, one a cycle, in text order
     - about the larger of m/4 and n, + 6
   * - L scan, S scan
     - induce, bucket
     - induced sorting, see below
     - about 0.85 m, + up to 8 for each flush
   * - naming
     - name
     - LMS substrings compared in sorted order, names written at slot p/2 of the pointer file,
       the next level's bucket starts at slots 256 and up
     - about the larger of m/2 and 2.3 n
   * - build (when names repeat)
     - build
     - the next level's text entries written from the top down, with types, LMS flags, bucket starts
       and positions
     - about m/4 + 1.3 n
   * - map (after a deeper level)
     - induce
     - the deeper level's order turned into this level's LMS positions
     - about 1.7 n
   * - place (final round, after a map)
     - induce, bucket
     - sorted LMS positions placed at the bucket tails from the largest down, taken from the mapped
       words 0 to n - 1
     - about 1.1 n
   * - output (level 0)
     - output, table
     - level 0's suffix array read from slot 0 up, one index a cycle on ``out_``
     - m0 + 5

A level's phases run in this order: tails, seed, heads, first L scan, tails, first S scan, naming,
then either build, the next level, the map, tails and place, or, when the names are unique, nothing,
and then heads, final L scan, tails and final S scan. Level 0 starts with receive and pack and ends
with output.

A level whose names are unique has no placement. Its first S scan has left every LMS entry of the
first round in the S part of its bucket, in the order of the LMS suffixes, and the remaining slots of
the S parts hold the first round's other S entries. The final L scan takes as a seed every entry of
the first round that carries the LMS flag, beside the entries of its own round, and reads them in the
order in which the placement would have put them at the tails. The final S scan writes every slot of
the S parts before it reads it, so it never sees the old entries. This saves the tails phase and the
placement's pass over all m slots, about 0.6 m + K/4 cycles a level.

A level with at most 256 names whose bucket starts are in the counts memory keeps its heads in
pointer slots 0 to 255 and its tails in slots 256 to 511. The tails for each S scan are then
reloaded behind the L scan before it, one word at a time and only in cycles in which the L scan
leaves the pointer file's write port free, and the tails phase before the S scan is left out. The
seeds, the placement and the S scans use the upper half, the L scans the lower.

Induce pipeline
~~~~~~~~~~~~~~~

The L and S scans, the final placement and the map run through one pipeline. A step takes a slot
of the suffix array, forms the position j whose suffix it may induce, reads j's text and updates one
bucket pointer.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - fetch
     - the next two slots in scan order, one from each bank, or from a write not yet in its bank
   * - return
     - the bank's data registered
   * - decode
     - an entry of this round whose left type matches the scan (L in the L scan, S in the S scan)
       gives j = index - 1 and enters the step queue (six entries), and any other entry ends here
   * - text read
     - the queue's head reads the text word of j, from the text memory at level 0 or from bank
       j mod 2 at a deeper level
   * - text return
     - registered
   * - symbol
     - name and type of j, and the pointer file read at the bucket of the name
   * - pointer return
     - registered
   * - bucket
     - pointer incremented (L) or decremented (S, place), written back, and the target slot
       resolved: the pointer in the L scan, the pointer less one otherwise
   * - write
     - the entry of j, with its LMS flag, left type and distance, joins its bank's write queue

The pointer of a bucket written in either of the two previous cycles is taken from the bucket stage
instead of the pointer file, which returns the old word for a read in the cycle of the write. Each
bank has a write queue of three entries. A full queue writes first. Otherwise a bank writes when
neither the text read of a deeper level nor a fetch needs it, and the text read comes before the
fetch. Every fetch searches the write stage and its bank's queue and takes the newest value for its
slot, without reading the bank.

The hazard rule is that of the lane. A step may read a slot that an older step in flight will still
write. When a step resolves its target, the target is compared with the slots of every younger step
in flight, whatever each of them read: these are the slots between the step's own slot and the
farthest slot fetched in that cycle. On a match every step at or beyond the target in scan order is
removed, from the fetch stages, the step queue, the text stages and the pointer read. No younger step
has reached the bucket stage, so no pointer is undone. The entry just written to the target is known,
so the step of the target slot is formed from it and joins the step queue in the next cycle, and the
fetch resumes at the slot after the target. This needs that no slot before the target is fetched in
the cycle of the flush, so that the formed step passes no older one, and that the step queue has
room for it beyond the fetches in flight; otherwise the fetch starts again at the target.

A write into the very next slot in scan order is a chain, as in a run of one name. When position
j - 1 is in the text word already read (j not a multiple of four), the step that slot would make is
formed in the bucket stage from that word, and the fetch resumes after the slot. It reaches the
bucket stage in the next cycle when its bucket is the same, and three cycles later otherwise. A
chain at a word boundary, and every chain of a level whose text is in the suffix-array space, take
the flush. The first step of the L scan is the
sentinel's: it induces m - 1 without a fetch.

Naming
~~~~~~

The naming reads the first round's suffix array two slots a cycle and takes its LMS entries in order.
It reads the text of each LMS substring into a buffer of eight names and, in the cycle after its
last name arrives, compares the buffer with the names of the substring before. Two substrings are equal when they have the same length and the same names up to
and including their closing LMS position. When the text is in text slots, the LMS distance carried
in the entry gives the length before any text is read, so only the words of the substring are read,
and a substring that ends at the sentinel or is longer than the buffer is not read at all. Text
entries in the suffix-array space are read for the first eight positions, two a cycle. When two substrings in a row are both longer than the buffer,
they are compared position by position from the text. Up to four substrings are in progress at once.
Each name is written at slot p/2 of the pointer file, and the first sorted index of each new name,
the next level's bucket start, at slot 256 + name, four names to a write. The build then reads the
names in text order from the LMS flags and writes the next level's text.

Cycle counts
~~~~~~~~~~~~

.. list-table:: Engine cycles, from the first name received to the last index sent, partition
   testbench run ``+test=budget``
   :header-rows: 1

   * - string
     - names
     - distinct names
     - deeper levels
     - engine cycles
   * - reduced string of an English-like block
     - 338
     - 134
     - 1 (120 positions, 119 names)
     - 3,938
   * - reduced string of a typical genomic block
     - 289
     - 151
     - 0
     - 2,377

The engine is free when each string comes: the clearing after reset (about 130 cycles, once) is
not counted. The phases take these cycles, as the engine's phase register shows in a simulation of
the same run; the partition's registers add two cycles.

.. list-table:: Engine cycles per phase, ``+test=budget``
   :header-rows: 1

   * - phase
     - genomic string, level 0
     - English-like string, level 0
     - English-like string, level 1
   * - receive
     - 293
     - 342
     -
   * - pack
     - 150
     - 174
     -
   * - tails, seed, heads
     - 44 + 113 + 43
     - 40 + 143 + 39
     - 36 + 52 + 35
   * - first L scan, first S scan
     - 290 + 296
     - 284 + 284
     - 160 + 140
   * - naming
     - 222
     - 286
     - 101
   * - build; map
     - none
     - 158; 204
     - none
   * - tails, place
     - none
     - 40 + 132
     - none
   * - heads, final L scan, final S scan
     - 43 + 291 + 296
     - 39 + 285 + 284
     - 35 + 160 + 140
   * - output
     - 294
     - 343
     -
   * - total
     - 2,375
     - 3,077
     - 859

The first budget of the specification's plan, 2,700 cycles for a string of about 340 names with one
deeper level, is not met: the English-like string takes 3,938 cycles, at the top of the 3,664 to
3,954 that the reference model's schedule gives for the archive blocks of this kind
(``doc/budget.rst``). The budget has since been derived again from the tile's throughput on
repetitive genomic text, at 5,120 cycles a string on average, and the string is within it. The four
induce scans of each level are bound by the two single-port banks, which give a scan about 0.75 m
cycles before flushes, and a flush costs up to about eight cycles, fewer when the step of the target
is formed from the written entry (the genomic string's first L scan has 29 flushes in 290 cycles). A
reduced string of a typical genomic block, with no deeper level, takes 2,377 cycles, within the
budget, against a mean of 2,301 in the reference model.

Testbench
~~~~~~~~~

The partition's testbench (``tb/recursion/saca_recursion_tb.sv``, run by ``tb/recursion/run.sh``)
plays the four lanes. Each lane sends its names in a random order and checks every index it receives,
and the ``order_last`` flag, against a suffix sort of the string in the bench, and any ``order_valid``
on a lane that waits for no answer is an error. The bench draws its strings from its own generator,
so every simulator sees the same ones.

.. list-table::
   :header-rows: 1

   * - run
     - strings
   * - ``+test=directed``
     - one name, two names, 512 equal names, 512 increasing and 512 decreasing names, periodic
       strings, the design review's hazard strings as names, four 512-name strings with many
       repeats, 512 random names, and two 512-name strings with few repeats whose deeper tables do
       not fit in the counts memory
   * - ``+test=random +seed=N``
     - 48 strings with many repeats (small alphabets, repeated units, a few words, Fibonacci
       strings), with gaps in the sending and 30% of the cycles without ``order_ready``
   * - ``+test=contention``
     - 32 strings on the four lanes at once, with ``order_ready`` low 60% of the cycles
   * - ``+test=blocks``
     - the reduced strings of genomic and English-like blocks, formed in the bench as a lane forms
       them
   * - ``+test=budget``
     - alone and at full rate, a reduced string of about 340 names with one deeper level, whose
       engine cycles it prints as ``FIGURE engine_cycles``, and the reduced string of a genomic
       block
   * - ``+test=reset``
     - traffic cut by a reset, ports checked low while it lasts, then new strings on every lane
   * - ``+test=workload``
     - 24 reduced strings of genomic and English-like blocks on all lanes without stalls
   * - ``+test=exhaustive``
     - every string of up to ten names over three values, 88,572 strings (36 s in Verilator)

The step checker (``tb/recursion/saca_engine_step_check.sv``), bound into each engine in a second
build of the bench, follows every induce scan with the sequential algorithm. It keeps a copy of the
suffix-array space that takes each write when the bucket stage resolves it, and checks that the
steps reach the bucket stage in scan order, that each takes the value the sequential algorithm reads
in its slot, and that no slot the sequential algorithm steps on is passed over. ``run.sh`` runs the
directed, random and contention runs with it as well (``-c`` for others). On the exhaustive run it
follows 1.71 million steps of the two engines without a difference.

A run also fails when the engine is more than about 5% slower than measured: 4,130 cycles for the
budget string and 2,500 for the genomic string, and for the whole directed, workload and exhaustive
runs the limits below.

.. list-table:: Cycle limits of whole runs
   :header-rows: 1

   * - run
     - 1 engine
     - 2 engines
     - 3 engines
   * - ``+test=directed``
     - 75,300
     - 38,800
     - 26,200
   * - ``+test=workload``
     - 65,200
     - 33,600
     - 23,500
   * - ``+test=exhaustive``
     - 27.9 million
     - 13.9 million
     - 9.3 million

