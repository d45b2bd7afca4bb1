Gyrfalcon-SACA interface
========================

Gyrfalcon-SACA takes blocks of up to 1,024 byte symbols on its ingest stream and returns, for each
block and in arrival order, the block's suffix array with the Burrows-Wheeler transform (BWT) byte of
every suffix on its egress stream. A register port on its own clock gives identification, control and
counters. This chapter gives what is seen at the ports of the tile and of its two hardened partitions,
fully enough to verify them. The specification's plan (doc/plan.rst) describes how the function is
built.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - ingest beat valid
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - ingest beat accepted when high with ``in_valid``
   * - ``in_data``
     - in
     - 64
     - ``clk``
     - eight symbols, symbol k in bits 8k+7 to 8k
   * - ``in_keep``
     - in
     - 8
     - ``clk``
     - valid symbols of the last beat, contiguous from bit 0
   * - ``in_last``
     - in
     - 1
     - ``clk``
     - last beat of a block
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - egress beat valid
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - egress beat taken when high with ``out_valid``
   * - ``out_data``
     - out
     - 64
     - ``clk``
     - two egress entries
   * - ``out_last``
     - out
     - 1
     - ``clk``
     - last beat of a block
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - access request, four-phase
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - access acknowledge, four-phase
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - register address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``reg_clk``
     - scan shift enable
   * - ``scan_in``
     - in
     - N
     - ``clk``, ``reg_clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - N
     - ``clk``, ``reg_clk``
     - scan chain outputs

The number of scan chains N is ``SCAN_CHAINS`` in ``saca_pkg``. Each chain stays in one clock domain.
In functional operation ``scan_en`` is held low and ``scan_in`` is not used.

Clocks
------

``clk`` clocks every register of the lanes, the recursion partition and the core of the top.
``reg_clk`` clocks only the register port front end. The two clocks have no phase relation. Both
clocks must run while their reset is asserted. Outside its reset either clock may stop, and the tile
resumes when it runs again. A register access waits while ``clk`` is stopped. In scan shift both
clocks run at 100 MHz with ``scan_en`` high.

Ingest
------

A transfer takes place at a rising edge of ``clk`` at which ``in_valid`` and ``in_ready`` are both
high. A block is the sequence of beats from the first beat after the previous ``in_last`` beat (or
after reset) up to and including the next beat with ``in_last`` high. On a beat with ``in_last`` low
all eight bytes are symbols and ``in_keep`` is ignored. On the beat with ``in_last`` high the symbols
are the bytes whose ``in_keep`` bits are set contiguously from bit 0. Bytes above the first clear bit
of ``in_keep`` are ignored, and ``in_keep`` equal to zero adds no symbol. The first symbol of a block
is byte 0 of its first beat.

``in_valid``, ``in_data``, ``in_keep`` and ``in_last`` must stay stable while ``in_valid`` is high
and ``in_ready`` is low. ``in_ready`` comes from a register and does not depend on ``in_valid`` in
the same cycle. The tile may hold ``in_ready`` low for any number of cycles, for instance while no
lane can take a new block.

A block of more than 1,024 symbols is sorted on its first 1,024 symbols. The remaining beats are
accepted and discarded, and every egress entry of that block has its truncated flag set. A block with
no symbol (an ``in_last`` beat with ``in_keep`` zero and no beat before it) is an empty block.

Egress
------

Every block leaves as a sequence of beats, in the order in which the blocks arrived. Each beat holds
two entries, entry 2k in ``out_data[31:0]`` and entry 2k+1 in ``out_data[63:32]``. The entries of a
block of n symbols are its n suffixes in ascending lexicographic order, where a suffix that is a
prefix of another is the smaller. The beat that holds the last entry has ``out_last`` high. A block
of odd length ends with an upper entry that is all zero. An empty block leaves as one beat with both
entries all zero and ``out_last`` high.

.. list-table:: Egress entry
   :header-rows: 1

   * - bits
     - field
     - contents
   * - 9:0
     - index
     - start position i of the suffix in the block
   * - 17:10
     - BWT byte
     - T[i-1] for i > 0, T[n-1] for i = 0
   * - 18
     - sentinel
     - 1 only in the entry of suffix 0
   * - 19
     - truncated
     - 1 in every entry of a block that had more than 1,024 symbols
   * - 30:20
     - zero
     -
   * - 31
     - valid
     - 1 in every entry that holds a suffix

The BWT of a block T of n symbols is taken over T followed by a sentinel that is smaller than every
symbol, so it has n + 1 symbols. Its first symbol is T[n-1], the symbol that precedes the sentinel's
own suffix, and its remaining n symbols are the entries' BWT bytes in entry order, with the byte of
the entry whose sentinel flag is set read as the sentinel. The entry of suffix 0 carries T[n-1] so
that no symbol of the transform is lost.

A transfer takes place at a rising edge of ``clk`` at which ``out_valid`` and ``out_ready`` are both
high. Once ``out_valid`` is high, it stays high and ``out_data`` and ``out_last`` stay stable until
the transfer, except when a core reset takes effect. ``out_valid`` does not depend on ``out_ready``
in the same cycle. ``out_ready`` may be held low for any time. While it is low the lanes that have
finished hold their results and new blocks are still accepted, up to eight blocks held in the tile
(counted from a block's first beat until its ``out_last`` beat is taken) and at most a finished and a
loaded block in each lane. ``in_ready`` then stays low.

Register port
-------------

The register port is a four-phase request and acknowledge handshake synchronous to ``reg_clk``. The
requester sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and keeps them
stable until ``reg_ack`` is high. The tile carries out the access in the core and then raises
``reg_ack``. After a read, ``reg_rdata`` holds the register's value while ``reg_ack`` is high, and is
zero otherwise. The requester then lowers ``reg_req``, and the tile lowers ``reg_ack``. A new request
may be raised at any edge after ``reg_ack`` has been seen low. ``reg_req`` raised while ``reg_ack``
is still high is not taken until ``reg_ack`` has fallen. ``reg_ack`` rises at most 12 ``reg_clk``
cycles after the latest of the rise of ``reg_req``, the fall of ``reg_ack`` and the release of either
reset. ``reg_clk`` runs at up to 100 MHz, and the bound holds at any such frequency while ``clk``
runs at its specified frequency.

Registers are 32 bits wide at the word addresses below. A read of any other address returns zero and
a write to it, or to a read-only register, has no effect. Counters wrap.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - reset value
     - contents
   * - 0x00
     - ``ID``
     - read
     - 0x5ACA0101
     - identification and revision: bits 31:16 0x5ACA, bits 15:8 the revision of the base layers
       (0x01), bits 7:0 the metal revisions of that base (0x00 for release 1.3, 0x01 for release
       1.4, a metal-only change of it)
   * - 0x01
     - ``CONFIG``
     - read
     - 0x00000024 (two engines)
     - bits 3:0 number of lanes (4), bits 7:4 ``RECURSION_ENGINES``
   * - 0x02
     - ``CONTROL``
     - read and write
     - 0x0000000F
     - bits 3:0 lane enable, other bits read as zero
   * - 0x03
     - ``STATUS``
     - read
     - 0x01000000 from the first access carried out after the release (0x00000000 before release
       1.4)
     - bits 3:0 lane busy, bits 7:4 lane error, bit 8 ingest inside a block, bit 9 egress inside a
       block, bits 19:16 blocks waiting for egress, bits 23:20 lane holds a block (from the first
       beat of a block the lane takes in until the last beat of the last block it holds has left
       the lane), bit 24 ``IDLE`` (no block in flight, see below; release 1.4 on), bits 15:10 and
       31:25 read as zero
   * - 0x04
     - ``BLOCKS_IN``
     - read
     - 0
     - blocks whose ``in_last`` beat was accepted
   * - 0x05
     - ``BLOCKS_OUT``
     - read
     - 0
     - blocks whose ``out_last`` beat was taken
   * - 0x06
     - ``SYMBOLS_IN``
     - read
     - 0
     - symbols accepted, including those discarded from over-long blocks
   * - 0x07
     - ``TRUNCATED``
     - read
     - 0
     - over-long blocks accepted
   * - 0x08
     - ``EMPTY``
     - read
     - 0
     - empty blocks accepted
   * - 0x09
     - ``SCRATCH``
     - read and write
     - 0
     - no function
   * - 0x0A
     - ``CLEAR``
     - write
     - reads as 0
     - a write clears ``BLOCKS_IN``, ``BLOCKS_OUT``, ``SYMBOLS_IN``, ``TRUNCATED`` and ``EMPTY``

A lane whose enable bit is clear is given no new block. It completes the blocks it already holds.
With every enable bit clear, ``in_ready`` stays low at the start of a block. A change of ``CONTROL``
applies to every block whose first beat is accepted after the write has been acknowledged. A block
whose first beat is accepted while the write is in progress may be dispatched under the old or the new
value. A lane is busy from the first beat of a block it is given until the ``out_last`` beat of the
last block it holds has been taken. ``STATUS`` bit 8 is high from the acceptance of a block's first
beat until its ``in_last`` beat is accepted, and bit 9 from the taking of a block's first egress beat
until its ``out_last`` beat is taken, so neither rises for a block of one beat. ``STATUS`` bits 19:16
count the blocks whose ``in_last`` beat has been accepted and whose ``out_last`` beat has not yet been
taken. A read shows a port event in ``STATUS`` bits 3:0, 8, 9 and 19:16 when its sampling edge
(defined below) lies four ``clk`` edges or more after the event (one for bit 8, two for bit 9, three
for bits 19:16), and in the counters when it lies three edges or more after it. Bits 7:4 and 23:20
follow events inside the lanes. A lane error bit is set when a lane finds the sorted order returned
by the recursion partition inconsistent with the reduced string it sent (a count or an index out of
range). It stays set until the core reset, and the block concerned still leaves with its entries in a
defined but unspecified order.

Counter updates and a write of ``CLEAR`` in the same cycle resolve in favour of ``CLEAR``.

``STATUS`` bit 24, ``IDLE``, tells software that the tile holds no block (release 1.4 on). A read
takes its value at one rising edge of ``clk``, the read's sampling edge S: the third rising edge of
``clk`` after the ``reg_clk`` edge R at which the front end raises its request, when no edge of one
clock coincides with an edge of the other. When ``reg_req`` rises three ``reg_clk`` cycles or more
after ``reg_ack`` has fallen, R is the first ``reg_clk`` edge at which ``reg_req`` is high. In
silicon, where the first stage of the core's request synchronizer may resolve one edge late, S is the
third or the fourth ``clk`` edge after R. A block is in flight at S when any of its
beats was accepted on ingest (``in_valid`` and ``in_ready`` high) at an edge before S, and its
``out_last`` beat was taken (``out_valid`` and ``out_ready`` high) at S or at a later edge, or has not
been taken. Then:

- ``IDLE`` reads low whenever a block is in flight at S. This holds for a block of one beat, for
  blocks sent back to back and with every lane busy.
- More exactly, ``IDLE`` reads low at S when, and only when, a block that was accepted after the
  last core reset and one of whose beats was accepted at an edge before S had its ``out_last`` beat
  taken at the edge two before S (S-2) or later, or not yet. So it reads high at every S that lies
  three edges or more after the ``out_last`` beat of the last block in flight (S-3 or earlier), with
  no beat accepted since. The bound of three edges comes from the relay of the egress events: the
  core counts a block out through the egress event register and the drain channel's relay
  register, and the count is a register of its own.
- A beat accepted at S itself is not seen by that read.

A core reset discards every block in flight, and ``STATUS`` reads 0x01000000 from the first access
carried out after the release, at every length of ``rst_n`` from the minimum on.

Resets
------

``rst_n`` resets the core (lanes, recursion partition, dispatch, egress, and the core side of the
register port). ``reg_rst_n`` resets the register port front end. Both are asserted low. Both pass a
two-stage synchronizer in their own clock domain, on assertion and on release, so the reset takes
effect at a clock edge of its domain.

Let E1 be the first rising edge of ``clk`` at which ``rst_n`` is low. The synchronized core reset
is asserted at E2, the next edge. From just after E2, ``in_ready`` and ``out_valid`` are low, because
each is its handshake register masked by the synchronized reset, a register of the same clock. No
ingest or egress transfer completes at E3 or at any later edge until the reset has been released and
the tile raises the handshake again. Transfers may complete at E1 and E2, as at any edge before the
reset (and at E3 when the first synchronizer stage resolves late in silicon, which a zero-delay
simulation does not show). The handshake registers and the logic behind the ports are reset from E3
onwards, so no port completes a transfer while the logic behind it is in reset. The release is synchronized the same way,
and ``in_ready`` rises no earlier than 8 ``clk`` cycles after the first edge at which ``rst_n`` is
high again.

A core reset discards every block that has not fully left. A block being received is lost, and the
DMA block must send it again from its first beat. A block being sent on egress ends without an
``out_last`` beat, and the first beat that is valid after the reset starts the next block. A system
that resets the tile without the output buffer must discard the partial block there. The lane memories
keep their contents through a reset, and each lane clears all of its suffix-array slots after a reset
before it places the first seed of the next block, so no earlier contents reach a result.

The register port front end handles a reset of either domain alone:

- ``reg_ack`` is low from just after the second ``reg_clk`` edge at which ``reg_rst_n`` is low until
  the reset is released. An access in progress is abandoned. A ``reg_req`` held high through the
  reset starts the access again after the release, with the request fields then on the port. A core
  answer to an abandoned access is never taken as the answer to a later one:
  after ``reg_rst_n``, the front end waits until the core has dropped its answer before it passes on
  the next request.
- The core side takes no request while ``reg_rst_n`` is low, which it sees through a synchronizer
  of its own. A front end whose registers have not yet been reset, as after power-up with both
  resets asserted together, therefore cannot start an access in the core, and the core's registers
  hold their reset values until the first access after both resets.
- During a core reset the front end keeps the request pending and ``reg_ack`` stays low. A request
  that the core had not carried out when its reset took effect is carried out after the core reset
  has been released, on the registers' reset values. A request that the core carried out before its
  reset may still be acknowledged during the reset, with the data of that access.

The minimum reset lengths are 4 ``clk`` cycles for ``rst_n`` and 4 ``reg_clk`` cycles for
``reg_rst_n``, with the clock running. A shorter pulse may be missed. These lengths cover the
synchronizer, the one-cycle delay of the partitions' registered resets, and the handshakes between the
two domains. Both resets may be asserted together, in any order and at any phase.

Contention
----------

- Dispatch gives a new block to the lowest-numbered enabled lane that can take it. A lane can take a
  new block when it is idle, or when it has finished its final scan and waits for egress.
- Lanes share the recursion engines. When several lanes request an engine at the same time, the
  round-robin arbiter serves them in lane order starting after the lane served last. A lane waits
  with its reduced string until an engine is free. The order in which lanes are served changes only
  the time a block takes, never its result or the order in which blocks leave.
- A register write and a counter update in the same cycle are described above. Register reads and
  writes never stall ingest or egress.
- The timing at the ports can differ between runs of the same input, because a synchronizer may
  resolve one edge later in silicon, so that a core reset or a write of ``CONTROL`` takes effect
  one ``clk`` edge later. The entries of every block that leaves in full, and the order in which
  blocks leave, cannot differ.

Lane partition ports
--------------------

``saca_lane`` has the ports below. All are synchronous to ``clk``. Streams use the valid and ready
rules of the ingest stream, a transfer taking place at an edge where both are high. Every output comes
from a register.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst``
     - in
     - 1
     - synchronous reset, active high, registered at the lane's boundary
   * - ``load_valid``, ``load_ready``
     - in, out
     - 1, 1
     - block input handshake
   * - ``load_data``, ``load_keep``, ``load_last``
     - in
     - 64, 8, 1
     - as ``in_data``, ``in_keep`` and ``in_last``
   * - ``drain_valid``, ``drain_ready``
     - out, in
     - 1, 1
     - result output handshake
   * - ``drain_data``, ``drain_last``
     - out
     - 64, 1
     - as ``out_data`` and ``out_last``
   * - ``reduce_valid``, ``reduce_ready``
     - out, in
     - 1, 1
     - reduced string handshake
   * - ``reduce_data``
     - out
     - 18
     - bits 8:0 name, bits 17:9 index in the reduced string
   * - ``reduce_last``
     - out
     - 1
     - last name of the reduced string
   * - ``order_valid``, ``order_ready``
     - in, out
     - 1, 1
     - sorted order handshake
   * - ``order_data``
     - in
     - 9
     - index in the reduced string of the next suffix in ascending order
   * - ``order_last``
     - in
     - 1
     - last index of the sorted order
   * - ``status_busy``
     - out
     - 1
     - the lane holds at least one block
   * - ``status_error``
     - out
     - 1
     - the returned order was inconsistent (sticky until reset)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, ``LANE_SCAN_CHAINS``, ``LANE_SCAN_CHAINS``
     - scan

``load_ready`` is high between blocks only when the lane can take a whole new block, and this holds
in the cycle after a ``load_last`` transfer too. The top keeps the lane it chose at the first beat of
a block until the ``load_last`` beat. The lane takes over-long and empty blocks unchanged from the top
and applies the framing rules itself. It drains its blocks in the order in which it received them.

The reduced string of a block is the sequence of names of its LMS substrings in text order, without
the sentinel's own. The names are 0 to K-1, ordered as the substrings, and the string has m names with
1 <= m <= 512. The lane sends it only when two substrings share a name, as m transfers in any order,
each with its index, the last one with ``reduce_last``. It then expects m transfers on ``order_``, the
last with ``order_last``: the indices of the reduced string's suffixes in ascending order, where the
reduced string is again followed by a sentinel smaller than every name.

Recursion partition ports
-------------------------

``saca_recursion`` has one ``reduce_`` and one ``order_`` port for each lane, as packed vectors with
lane l in bit l (``reduce_valid[l]``), or in bits 18l+17 to 18l for ``reduce_data`` and 9l+8 to 9l
for ``order_data``. Directions are those of the lane's ports reversed. It also has ``clk``, ``rst``,
``scan_en``, and ``scan_in`` and ``scan_out`` of ``RECURSION_SCAN_CHAINS`` bits. The answer to a
reduced string returns on the ``order_`` port of the lane that sent it. An engine takes a reduced
string from the arbiter only when it is free, and gives no answer to a lane before it has received
that lane's whole reduced string.
