Tile testbench
--------------

The tile testbench (``saca_tile_tb`` in ``tb/saca_tile_tb.sv``, with its package
``saca_tile_tb_pkg``) is written from the interface specification alone. It drives the tile only at
its ports, as the DMA block, the output buffer and a register-port requester would, and reads no
signal inside the design. It computes the expected result of every block itself, checks every
ingest, egress and register transfer against the rules of the interface chapter, and ends each run
with ``BENCH PASS`` or ``BENCH FAIL``. The same source runs in Verilator (the sign-off bench) and in
the four-state simulator.

Structure
~~~~~~~~~

.. list-table:: Parts of the testbench
   :header-rows: 1

   * - part
     - clock
     - function
   * - clock generators
     - 
     - ``clk`` at the period of ``+period_ns`` (1.111 ns, high 0.555 ns and low 0.556 ns);
       ``reg_clk`` at 10.0 ns with its first rising edge at 3.137 + 0.713 x (seed mod 7) ns
   * - ingest driver
     - ``clk``
     - offers the beats of queued blocks, with random idle cycles, junk ``in_keep`` on beats that are
       not last and junk data while ``in_valid`` is low
   * - ingest monitor
     - ``clk``
     - frames the accepted beats into blocks by the interface's rules, computes the expected
       entries and compares the accepted symbols with those the driver meant to send
   * - egress driver and monitor
     - ``clk``
     - drives ``out_ready`` (always high, random, low, or alternating) and checks every beat taken
   * - register requester
     - ``reg_clk``
     - runs four-phase accesses from a queue, raises some requests while ``reg_ack`` is still high,
       and checks each answer against the bench's register model
   * - reset tracker
     - both
     - numbers the edges of each reset and checks what the ports may do at each of them
   * - scenario
     - 
     - one process per run: queues blocks, sets the stall patterns, writes registers and applies
       resets

Both drivers and both monitors sample at the rising edge and drive with nonblocking assignments
from an ``always`` block of their clock, so both simulators order them like registers. Random
choices come from a seeded xorshift generator of the bench's own, one stream each for the scenario,
the ingest driver, the egress driver and the register requester, so a run is repeated exactly by its
plusargs in either simulator.

Expected results
~~~~~~~~~~~~~~~~

For each block the ingest monitor frames, the bench sorts the suffixes of its first 1,024 symbols
with a merge sort that compares suffixes symbol by symbol, a suffix that is a prefix of another
being the smaller. It forms each entry as the egress entry table gives it (index, BWT byte with
T[n-1] for suffix 0, sentinel flag, truncated flag for blocks of more than 1,024 symbols, valid
bit) and the beats as the packing rule gives them (entry 2k low, entry 2k+1 high, an all-zero upper
entry after an odd last entry, one all-zero beat for an empty block).

A second check does not use the sort. From the received entries alone it builds the transform of
n + 1 symbols (the byte of the sentinel entry first, then the entries' bytes with the sentinel
entry's byte read as the sentinel) and inverts it by the last-to-first mapping. The inversion must
give back the block's text and close on the sentinel, and exactly one entry must carry the sentinel
flag.

The ``cases`` run checks the bench's own reference against the reference model: before sending, it
compares the beats it expects for every directed case with ``tests/cases/sequence.out.hex``, and
during the run it compares every egress beat with that file as well.

Checks in every run
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - rule
     - what it proves, and what it does not
   * - every egress beat equals the expected beat of the oldest undelivered block, ``out_last``
       included
     - egress order, entry format, packing
     - no beat lost, duplicated or reordered, and blocks leave in arrival order; says nothing about
       the internal schedule
   * - the inverse transform of each block's entries gives back its text
     - BWT with the sentinel convention
     - the BWT bytes and the sentinel flag are consistent on their own, independently of the sort
   * - ``out_valid``, ``out_data`` and ``out_last`` hold while ``out_ready`` is low (a concurrent
       assertion, off while ``rst_n`` is low)
     - egress stability
     - holds at every stalled edge of every run
   * - every accepted beat was offered, and each accepted block equals the block sent
     - ingest framing
     - the bench's own framing and the wires agree; a fault here is the bench's
   * - at most eight blocks are held from their first beat until their ``out_last`` beat
     - egress backpressure
     - the bound; the ``backpressure`` run also shows that eight are reached
   * - ``in_ready``, ``out_valid`` and ``reg_ack`` are never unknown out of reset, nor
       ``out_data`` and ``out_last`` while ``out_valid`` is high
     - reset values of the control outputs
     - meaningful in the four-state simulator only
   * - reset edges, register handshake and register values, as described below
     - resets, register port, register map
     -
   * - a watchdog ends the run after 60,000 ``clk`` cycles without a transfer while blocks are
       outstanding (egress not stopped on purpose), or at 600,000 cycles, and a register access fails
       after 4,000 ``reg_clk`` cycles without ``reg_ack``
     - liveness
     - a hang is a failure, never a time-out of the run

Resets
~~~~~~

At every ``clk`` edge the bench counts the edges at which ``rst_n`` has been low (E1, E2, E3 and
so on) and, after the release, the edges at which it has been high (R1 onwards). Transfers at E1 and
E2 are taken as real. At E2 the bench drops every block that has not fully left, including a block
partly received or partly sent, and sets its register model to the reset values. At E3 and every
later low edge ``in_ready`` and ``out_valid`` must be low, and at R1 to R9 ``in_ready`` must be low
and no egress transfer may complete (``in_ready`` rises no earlier than 8 cycles after R1). After the
release the first valid egress beat must start the first block accepted after the reset, and the
driver sends the cut-off block again from its first beat.

At every ``reg_clk`` edge the bench counts the edges at which ``reg_rst_n`` has been low (F1 onwards).
``reg_ack`` and ``reg_rdata`` must be low at F3 and every later low edge and at the first edge after
the release, the power-on reset included. The requester, which is reset with its domain, abandons
its access at F1.

Every reset ends with an access on each port in the first cycle after it: the driver offers a beat
(a short block is queued if none is), ``out_ready`` is high for three cycles, and a register read is
pending or raised at the first ``reg_clk`` edge. Resets are asserted at a random phase between 5% and
95% of a cycle of their own clock, never at an edge.

Register port
~~~~~~~~~~~~~

The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` at an edge
that sees ``reg_ack`` low, takes ``reg_rdata`` at the first edge that sees ``reg_ack`` high, and
then lowers ``reg_req``. About a fifth of the background requests, and a directed series in the
``registers`` run, are raised at the edge after ``reg_req`` was lowered while ``reg_ack`` is still
high, and those wait for ``reg_ack`` to fall before taking an answer. Outside the reset windows the
bench checks at every ``reg_clk`` edge that ``reg_ack`` rises only while ``reg_req`` is high and
was high at the previous edge, falls only after ``reg_req`` was low (or a request was raised early),
that ``reg_rdata`` is zero while ``reg_ack`` is low and stable while it is high, and that an access
is acknowledged within 12 ``reg_clk`` cycles of ``reg_req`` when it starts at least 16 ``clk``
cycles after a core reset's release and 4 ``reg_clk`` cycles after a register port reset's, is not
raised early and meets no reset.

.. list-table:: Register model
   :header-rows: 1

   * - register
     - value accepted by the bench
   * - ``ID``, ``CONFIG``
     - 0x5ACA0100, and 4 lanes with ``RECURSION_ENGINES`` from ``saca_pkg`` in bits 7:4
   * - ``CONTROL``, ``SCRATCH``
     - one of the values the register may hold: the last value written or read back (``CONTROL``
       keeps bits 3:0), the reset value after a core reset, and the value of a write that a reset
       may have cut off
   * - ``STATUS``
     - no lane error bit and no reserved bit set, at most 8 blocks waiting; zero when no block is
       outstanding and no transfer or reset happened for 64 cycles before the access; when no
       transfer happened for 64 cycles, bits 19:16, 8 and 9 equal the bench's count of blocks
       between ``in_last`` and ``out_last`` and its ingest and egress framing states, and no lane
       holds a block (bits 23:20) without being busy (bits 3:0)
   * - ``BLOCKS_IN``, ``BLOCKS_OUT``, ``SYMBOLS_IN``, ``TRUNCATED``, ``EMPTY``
     - between the bench's count 8 ``clk`` cycles before ``reg_req`` rose and its count when
       ``reg_ack`` was seen, less the count at the last ``CLEAR`` (taken between that write's request
       and acknowledge) or core reset
   * - ``CLEAR`` and every unmapped address
     - zero
   * - any register, access overlapping a core reset
     - its value before the reset or its reset value (counters between zero and the count before the
       reset)

A write to a read-only or unmapped address is checked through the reads that follow it, which would
see a changed ``SCRATCH``, ``CONTROL`` or counter. An abandoned write may still land until a later
access has been answered, so its value stays among those accepted until then.

Runs
~~~~

Each run is one plusargs entry, ``+test=NAME`` and ``+seed=N`` (default 1), to which sign-off adds
``+period_ns``. Unless a run says otherwise, blocks mix genomic text (typical, run-heavy with
homopolymers, short tandem repeats and gaps of N, and repetitive with copies of a few units),
English-like archive text with and without zero-padded tails, and random bytes over 2, 3, 4, 20 or
256 letters, with lengths from 0 to 1,024. Each block is framed cleanly, with junk in the bytes and
``in_keep`` bits that must be ignored, or with an extra last beat whose ``in_keep`` adds no symbol.

.. list-table:: Runs
   :header-rows: 1

   * - run
     - drives
     - checks beyond those of every run
   * - ``workload``
     - 24 genomic blocks of 1,024 symbols (every third run-heavy), ``in_valid`` always high,
       ``out_ready`` high 95% of cycles
     - prints ``FIGURE symbols_per_kilocycle`` (see Throughput), at least 400, and
       ``FIGURE workload_window_cycles`` within its cycle limit; gives the activity for power
   * - ``archive``
     - 14 archive blocks (10 of 1,024 symbols), half with zero-padded tails; 20% idle ingest cycles,
       ``out_ready`` 80%
     -
   * - ``edge``
     - a typical genomic block and a block of 1,024 A, each alone on the idle tile; then directed
       blocks spread over the lanes (see below): lengths 1, 2, 3, 5, 7, 9, 1,023 and 1,024; runs of
       0x00, 0xFF and G; periodic text of periods 2, 3, 7 and 12; runs of 10 and 63 A; nested
       periods (AB repeated 8 or 40 times, then AAB), whose reduced strings hold runs of one
       name; units of AB repeated 8 to 12 times and closed by AAB, AAC or ABB at random, whose
       reduced strings hold equal LMS substrings of more than eight names in different contexts;
       alternating low and high symbols, whose reduced strings have about 511 names, and the same
       with earlier stretches copied in 4% or 20% of the draws, whose deeper levels do not fit beside
       the engine's level 0 in its counts memory; symbol ranges 0x41 to 0x42, 0x42 to 0x43, 0x00 to 0x02, 0xFD to 0xFF and all bytes;
       empty blocks; blocks of 1,025, 1,031, 1,033, 1,100, 1,500 and 2,050 symbols, and of 1,024
       symbols with a last beat that adds none; CAAABBA, mmiissiissii, ACGTACGTACGA, mississippi,
       abracadabra
     - prints ``FIGURE typical_block_cycles`` and ``FIGURE homopolymer_cycles``, the cycles from the
       first beat accepted to the ``out_last`` beat taken, each within its cycle limit; ``STATUS`` is
       0x00F8000F whenever eight blocks are held
   * - ``keep``
     - every ``in_keep`` value of the last beat once, after 0 to 2 full beats with junk ``in_keep``,
       with random bytes in every position, ordered by the number of symbols it keeps and spread
       over the lanes, the values of 6, 7 and 8 symbols repeated up to four
     - only the contiguous low bits of ``in_keep`` count; a last ``in_keep`` with bit 0 clear and no
       beat before it is an empty block; every lane's framing sees every count of symbols
   * - ``backpressure``
     - six phases of three mixed blocks with ``out_ready`` at 50%, alternating, 10% and 70%, the last
       three with a stall of 3,000 to 15,000 cycles; then ten short genomic blocks with egress stopped
     - the tile fills to exactly eight held blocks and takes no ninth
   * - ``repetitive``
     - the 24 blocks of the ``repetitive`` stream of ``tests/cases`` (repetitive genomic text of
       1,024 symbols) back to back, ``in_valid`` always high, ``out_ready`` high 95% of cycles
     - every egress beat equals the stream file's; the bench's own LMS naming finds repeated names
       in every block, so every lane sends a reduced string and the lanes meet at the recursion
       engines; prints ``FIGURE repetitive_symbols_per_kilocycle`` (see Throughput), at least 400,
       and ``FIGURE repetitive_window_cycles`` within its cycle limit
   * - ``registers``
     - reset values of every register; a series of requests raised before ``reg_ack`` falls; a read
       of all 256 addresses and writes to read-only, unmapped and aliased addresses (0x12, 0x19,
       0x1A and others) during traffic; a walking one in ``SCRATCH``; exact counters when idle,
       ``CLEAR`` when idle; background accesses with ``CLEAR`` and random ``CONTROL`` values during
       traffic with an over-long and an empty block; then lane enables with egress stopped
     - ``CONTROL`` keeps bits 3:0; with every lane disabled no block is taken for 2,000 cycles; with
       lane 2 alone, ``STATUS`` is 0x00420004 with one finished and one loaded block and a third
       block is not taken; with lanes 1 and 3, two long blocks give 0x00A2000A; with all lanes, four
       long blocks give busy and holding bits 0x1, 0x3, 0x7, 0xF in turn (lowest free lane first); ``STATUS``
       bit 8 with ingest paused inside a block and bit 9 with egress stalled inside a block
   * - ``reset_alone``
     - ten rounds of five mixed blocks with background register traffic; ``rst_n`` alone (4 to 20
       cycles) in rounds 0 to 4 and ``reg_rst_n`` alone (4 to 8 cycles) in rounds 5 to 9, each at
       one of five moments: egress inside a block, ingest inside a block, a register access pending,
       both streams inside a block, a random time
     - the reset rules above; blocks after each reset are correct, and a register port reset
       disturbs no block
   * - ``reset_both``
     - power-on with both resets at their minimum length (4 ``clk`` and 4 ``reg_clk`` cycles); then
       ten rounds of four mixed blocks and register traffic, each ending with both resets at their
       minimum length, in random order, 0 to 50 ns apart, at a random phase and after a random
       50 to 8,000 cycles
     - the reset rules above from a random traffic state
   * - ``reset_sweep``
     - for ``rst_n`` and then ``reg_rst_n``, for a read and a write: the reset at its minimum length
       starting in each ``reg_clk`` cycle of the transfer, from the cycle before ``reg_req`` rises to
       the third cycle after the edge that sees ``reg_ack`` high (by then ``reg_ack`` has fallen), at
       a random phase; reads alternate between ``ID`` and
       ``SCRATCH`` and the first read after the reset takes the other one; then, with ``CONTROL``
       at 0xC and egress stopped, a finished block held in each of lanes 2 and 3 and a ``STATUS``
       read raised so that its sampling edge would fall at each of E1+2 to E1+6 of a core reset
       of exactly 4 ``clk`` cycles
     - a core reset never loses the request and never answers with a stale value; a register port
       reset abandons the access, and the next access gets its own register's value; ``STATUS``
       reads 0x00C2000C before each such reset and 0x01000000 from every read across it
   * - ``random``
     - 40 blocks of random bytes, lengths 1 to 1,024, 25% idle ingest cycles, ``out_ready`` 75%
     -
   * - ``cases``
     - every directed case of ``tests/cases`` back to back, as the files give the beats
     - the bench's reference agrees with the case files, and every egress beat equals the file's

The ``edge`` and ``keep`` runs send most blocks in groups of eight with ``out_ready`` low until
the whole group is accepted. Blocks then fill the lanes in order, two in each (lane 0, 1, 2, 3, then
each again as it finishes), so four copies of a case in a row reach the four lanes, the first copy
framed cleanly, the second with junk and the third with an extra last beat that adds no symbol. The
longest cases are sent once.

Throughput
~~~~~~~~~~

The ``workload`` run sends 24 genomic blocks of 1,024 symbols with no idle ingest cycle. The first
four blocks go to the four idle lanes at once, so the steady state starts when a lane has to finish
before the fifth block is taken. ``symbols_per_kilocycle`` is the number of symbols in the 5th to the
23rd block over the cycles from the acceptance of the 5th block's first beat to that of the 24th
block's first beat, times 1,000 (19 blocks, 19,456 symbols). The window therefore measures the rate
at which the tile takes blocks while all four lanes are busy, and excludes the start and the drain of
the last blocks. The run fails below the specification's bound of 400 (0.4 symbols a cycle).

The ``repetitive`` run measures the same window on the blocks that load the recursion engines
most. Its blocks are repetitive genomic text from the reference model (tandem repeats and segmental
duplications with few point changes), and each block's reduced string of 273 to 334 names recurses
two or three levels further in an engine. It fails below 400 as well. With the design's two engines
the tile takes 451 symbols a kilocycle (19,456 symbols in 43,064 cycles), in Verilator on the RTL
of commit 56d8b8c. A copy of the RTL with ``RECURSION_ENGINES`` at 1 gives 240 on the same run,
and 393 on the ``workload`` run, and both runs fail.

Cycle limits
~~~~~~~~~~~~

A figure that only a slower design changes, such as a lane that scans longer or reduced strings that
all wait for one engine, leaves every result right. Four cycle figures are therefore held to the
value measured with seed 1 plus 5%, and a run with seed 1 fails above it. Other seeds print the
figures without a limit. The figures below were measured in Verilator by ``tb/run.sh``, the first
three on the RTL of commit fb1a77c and the last on that of commit 56d8b8c.

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - measured
     - limit
   * - ``workload_window_cycles``, the throughput window
     - ``workload``
     - 35,747
     - 37,534
   * - ``typical_block_cycles``
     - ``edge``
     - 7,992
     - 8,391
   * - ``homopolymer_cycles``
     - ``edge``
     - 6,951
     - 7,298
   * - ``repetitive_window_cycles``, the throughput window
     - ``repetitive``
     - 43,064
     - 45,217

A change of the RTL that moves a figure by more than the margin needs the limit measured again.

Running the bench
~~~~~~~~~~~~~~~~~

``tb/run.sh`` builds the bench with the RTL of the design description and the macro models of
``tb/files.f`` and makes every run of the description, four at a time, printing each run's verdict,
time and figures. ``tb/run.sh -s four-state`` runs the same plusargs in the four-state simulator,
whose command is ``FOUR_STATE_SIM`` from the environment or, when that is not set, from the tools'
make include ``tools/tools.mk``. All twelve runs pass there with the same figures as in Verilator
(RTL of commit 56d8b8c, 10 s with four runs at a time). Plusargs given on the command line replace
the description's list, for instance ``tb/run.sh "+test=reset_sweep +seed=7"``. ``+trace`` prints
every register access and every core reset.

What the bench does not check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- That ``in_ready`` and ``out_valid`` do not depend on ``in_valid`` and ``out_ready`` in the same
  cycle. A zero-delay simulation cannot tell.
- A transfer at E3 when the first synchronizer stage resolves late, which zero-delay simulation does
  not show.
- Internal order: which lane or engine takes a block, the step order of the scans and the hazard
  replays are covered by the lane and recursion benches and their step traces. The tile bench sees
  only the busy and holding bits of ``STATUS`` at moments with no transfer.
- That the four copies of an ``edge`` or ``keep`` case reach four different lanes. The fill order
  follows from the dispatch rule, and the bench checks only that eight held blocks keep every lane
  busy and holding.
- The lane error bits are only checked to stay clear. Setting one needs an inconsistent answer from
  the recursion partition, which the ports cannot cause.
- That register traffic never stalls ingest or egress, which no run measures.
- Which value ``CONTROL`` applies to a block whose first beat is accepted while the write is in
  progress (both are allowed), and counter wrapping at 2^32.
- Resets shorter than the minimum length, and the scan ports, which are held at zero.
- Unknown values, which only the four-state simulator shows.
- Internal state that no port shows. Six of the sign-off check's mutants survive for this reason,
  listed below.

Mutants
~~~~~~~

The sign-off run of lock, design, bench and mutants on commit c0e254f catches 24 of the 30 mutants
drawn over all modules (the bar is 26) and 16 of the 20 in control logic (the bar is 14). The twelve
runs took 48 s of simulation together in that run, with the machine loaded by other jobs, and 20 s
in ``tb/run.sh`` on the same sources. The run of lock, design, bench and coverage on commit ce72825 reaches
99.5% of the RTL's lines and 99.1% of its branches. No input reaches the six survivors:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port shows it
   * - a lane's region symbol set during reset (``saca_lane_regions``)
     - the symbol is loaded with the lowest symbol when the regions pass starts, and the lane's
       port multiplexers pass it only in that pass
   * - the write-stage valid of engine 1 set during reset (``saca_engine_bucket``)
     - the one write it adds enters the induce unit's write queue in the clear phase that follows
       every reset, and the queue drains it there without a bank write, because the banks take that
       queue only in scan phases. A simulation of that mutant with the reset at eight points of the
       engine's map phase and two after it, each followed by the whole ``repetitive`` stream, saw no
       bank write and every result right
   * - the read enable of engine 0's first bank held high in the scans (``saca_engine_induce``)
     - extra reads whose data no unit takes
   * - the prefix unit's counts captured during a tails pass (``saca_lane_prefix``)
     - the captured counts feed only the counts memory's write data, which is written in the counts
       pass, and the reload of that pass, both after fresh captures
   * - bit 9 of the seed groups of a level whose text is in the suffix-array space
       (``saca_engine_seed``)
     - such a level is below level 0 and has at most 256 positions, so the bit is never set
   * - every phase of a lane starting its induce unit (``saca_lane_control``)
     - the start with no command stops nothing that runs, and a stream started where the block has no
       LMS position is stopped by the next phase's start before it reads a row

Three of these survivors break an invariant that the specification states, and the RTL asserts
each in the unit that owns it (commit dec49ff): no write is queued in an engine's clear phase, the
induce unit starts only on a command, and the bucket counts load only in the bucket-ends and
typing phases. Each assertion fired in all twelve tile runs on a copy of the RTL with its survivor's
change made by hand, and no run fires one with no mutant on. The sign-off check still counts these
three as survivors (run R21): it simulates a mutated copy of the design that it reads with its
assertions removed, so only the bench's own checks can catch a mutant, and the bench is locked.

Four control mutants survive as well. A lane's ascending row requests that ignore the block's length
fetch rows past its end, which the scan never issues. Engine 1's first substring taken as following
another changes the repetitive run's window by 24 cycles and no result. The lane's bucket-loop valid
set during reset meets a block length of zero, so it writes nothing. Engine 0's level-zero flag
cleared after the final scan of level 0 holds only through the output phase, where a level 0 table
is always stored and the text is not read.