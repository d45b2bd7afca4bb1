Top level
---------

The top, ``saca_tile``, joins the four lanes and the recursion partition to the tile's ports. Its own
logic takes blocks in on the west edge and hands each one to a lane, merges the lanes' results into
one stream in arrival order on the east edge, and runs the register port. Every bus between the
top's logic and a partition starts and ends at a flip-flop, and every route longer than about
150 um is registered once in the spine channel.

.. list-table:: Units of the top
   :header-rows: 1

   * - instance
     - module
     - place
     - contents
   * - ``u_core_reset``
     - ``saca_core_reset``
     - near the clock root in the spine
     - ``rst_n`` synchronizer, reset registers of the partitions
   * - ``u_dispatch``
     - ``saca_dispatch``
     - dispatch region
     - ingest buffer, lane choice, open-block and held-block tracking, counter events of ingest
   * - ``u_dispatch_channel``
     - ``saca_dispatch_channel``
     - spine, at the boundary of lanes 1 and 2
     - dispatch channel stage for lanes 2 and 3, relays
   * - ``u_drain_channel``
     - ``saca_drain_channel``
     - spine, at the boundary of lanes 1 and 2
     - west merge of lanes 0 and 1, relays
   * - ``u_egress``
     - ``saca_egress``
     - egress region
     - order queue (``u_order_queue``), final merge and output buffer
   * - ``u_register_front``
     - ``saca_register_front``
     - north channel
     - ``reg_clk`` front end of the register port, ``reg_rst_n`` synchronizer
   * - ``u_register_core``
     - ``saca_register_core``
     - beside the dispatch region
     - core side of the register port, registers and counters, ``reg_rst_n`` synchronizer of the
       core

The dispatch and egress logic are separate modules so that the flow places them in their named
regions by hierarchy. Every buffer on the data path is a two-entry skid buffer
(``saca_skid_buffer``): its output and its ready are registers, and the second entry takes the beat
that arrives in the cycle after the head has stalled, so a chain of them runs at one beat a cycle
with no combinational path between stages.

Ingest and dispatch
~~~~~~~~~~~~~~~~~~~

The ingest port writes straight into the ingest buffer, whose entries hold the beat (``in_data``,
``in_keep``, ``in_last``) and the number of the lane it goes to. ``in_ready`` is the buffer's ready
register, masked by the synchronized core reset (see Reset distribution). The buffer's head drives
the dispatch bus. Lanes 0 and 1 take it directly, with ``load_valid`` decoded from the head's lane
number and the head advancing on that lane's ``load_ready``. Lanes 2 and 3 take it through the
dispatch channel stage.

A block is given to a lane when its first beat is accepted. The lane is the lowest-numbered one
that is eligible in the cycle before, and it keeps the block until the ``load_last`` beat has been
delivered. A lane is eligible when all of the following hold:

- its bit in ``CONTROL`` is set,
- its ``load_ready`` is high as the dispatch sees it (lanes 0 and 1 in the same cycle, lanes 2 and 3
  one cycle late through the channel stage),
- it has no open block, that is, no block whose last beat has not yet reached it,
- fewer than eight blocks are held by the tile after this cycle.

An open lane is left out because its ``load_ready`` still means the next beat of the open block. It
reopens in the cycle after its last beat is delivered (lanes 0 and 1) or two cycles after (lanes 2
and 3), when the dispatch sees the ``load_ready`` that the lane set after that beat. A
``load_ready`` that the dispatch sees late is safe, because a lane's ability to take a block only
grows until it is given one. At the start of a block ``in_ready`` is high only when some lane is
eligible, so with every enable bit clear the first beat waits. The choice is registered one cycle
before the first beat, so a ``CONTROL`` write applies to every block whose first beat is accepted at
the second ``clk`` edge after the write or later, long before the write is acknowledged.

A block is held from its first beat until its ``out_last`` beat is taken. The dispatch counts held
blocks up on each first beat and down on each ``out_last`` beat reported back from the egress, which
arrives two cycles late. The count therefore never falls below the true number, so the order queue
of eight entries cannot overflow, whatever the lanes do.

Beats are passed to the lane unchanged, including the beats beyond 1,024 symbols of an over-long
block and the single beat of an empty block. The lane truncates and marks the block itself. The
ingest counters count at the port, one cycle after the beat, from a registered copy of ``in_keep``
and ``in_last`` (the symbols of a beat are all eight, or on the last beat the run of ``in_keep`` bits
from bit 0). The dispatch keeps the symbol count of the block being received, so that an over-long
block is counted once in ``TRUNCATED`` at its last beat.

After a core reset ``in_ready`` stays low until a three-bit counter in the dispatch has run out, so
that the lanes have left their own registered reset before the first block is offered.

Order queue
~~~~~~~~~~~

The order queue (``u_egress.u_order_queue``) holds the lane number of every held block in arrival
order, eight entries of two bits. It has three pointers: the write pointer takes each new block, the
start pointer gives the next block to drain, and the retire pointer frees the entry when the
block's ``out_last`` beat is taken at the port. A lane is busy while any entry between the retire and
write pointers names it. That is from its block's first beat until the ``out_last`` beat of the last
block it holds, each seen a few cycles late in ``STATUS`` because the entry and the busy flags cross
the channel.

Egress merge
~~~~~~~~~~~~

The egress drains one block at a time, in the order of the queue. When the output buffer has no
open block and the queue has an entry that has not started, the egress takes it and opens the
block's source: lane 2 or 3 directly, or the west merge for lanes 0 and 1. For a block of lane 0 or
1 it also sends a start command with the lane number to the west merge. The source's ready is the
output buffer's ready register, gated by the open block and the source, so ``drain_ready`` comes
from flip-flops and falls in the cycle after the ``drain_last`` beat has been taken. The next block
is opened in the following cycle.

The west merge in the spine channel is a skid buffer whose input is the lane named by the last start
command. It drives ``drain_ready`` of lanes 0 and 1 and closes its block when it takes the
``drain_last`` beat. The output buffer in the egress region takes beats from the west merge or from
lanes 2 and 3, and its head registers are ``out_data`` and ``out_last``. ``out_valid`` is the head's
valid register, masked by the synchronized core reset. The ``out_last`` register has a synchronous
reset and is loaded only with a beat, so it is low from the reset until the first beat. Inside a
block the egress runs at one beat a cycle. Between blocks the output buffer loses one cycle, and the
first beat of a block of lane 0 or 1 can reach it three cycles after the block opens, because the
start command and the beat each cross the channel.

Channel registers
~~~~~~~~~~~~~~~~~

The lane row is about 4 x 71 um wide and the die about 309 x 238 um, so the dispatch region in the
west and the egress region in the east lie about 250 um apart. The channel stages sit in the spine
at the boundary of lanes 1 and 2, which splits every longer route into two of less than 150 um.

.. list-table:: Routes between the top's units and the partitions
   :header-rows: 1

   * - route
     - length
     - registered in
   * - dispatch region to lanes 0 and 1 (``load_``)
     - 30 to 125 um
     - none
   * - dispatch region to lanes 2 and 3 (``load_``)
     - 170 to 260 um
     - dispatch channel stage (beats one way, ``load_ready`` and last-beat delivery back)
   * - dispatch region to the order queue
     - about 270 um
     - dispatch channel stage
   * - lanes 0 and 1 to the egress region (``drain_``)
     - 190 to 260 um
     - west merge (``drain_ready`` from its ready register)
   * - lanes 2 and 3 to the egress region (``drain_``)
     - 30 to 120 um
     - none
   * - egress events to the dispatch and register core
     - about 270 um
     - west merge (``out_last`` taken, egress inside a block, lane busy)
   * - ``status_error`` and ``status_busy`` of lanes 2 and 3 to the register core
     - 170 to 260 um
     - dispatch channel stage
   * - ``reduce_`` and ``order_``
     - about 50 um across the spine
     - none, because the recursion partition's pins for lane l lie under lane l
   * - register front end to register core
     - about 170 um
     - none, a crossing bounded to one core period

Register port
~~~~~~~~~~~~~

The front end in the north channel runs on ``reg_clk`` and the core side on ``clk``. They are joined
by a four-phase level handshake: a request level from the front end, passed through ``saca_sync``
into the core, and an answer level from the core, passed through ``saca_sync`` into the front end.
The request fields (write, address, write data) are registers of the front end that change only
while the request is low and the core's answer has been seen low, and the read data is a register of
the core that changes only at an access, while the answer is low. Both are therefore stable for the
two synchronizer stages before the other side uses them (a qualified crossing).

.. list-table:: Register port crossing
   :header-rows: 1

   * - signal
     - from
     - to
     - kind
   * - ``u_register_front.request``
     - ``reg_clk``
     - ``u_register_core.u_request_sync``
     - level, two-stage synchronizer
   * - ``u_register_core.answer``
     - ``clk``
     - ``u_register_front.u_answer_sync``
     - level, two-stage synchronizer
   * - ``reg_rst_n``
     - pin
     - ``u_register_core.u_front_reset_sync``
     - level, two-stage synchronizer
   * - ``request_write``, ``request_address``, ``request_data``
     - ``reg_clk``
     - core registers and read multiplexer
     - held, qualified by the synchronized request
   * - ``u_register_core.answer_data``
     - ``clk``
     - ``u_register_front.read_data``
     - held, qualified by the synchronized answer

The front end has three states, kept in the request and acknowledge registers.

.. list-table:: Front end states
   :header-rows: 1

   * - state
     - request
     - ``reg_ack``
     - leaves when
   * - idle
     - low
     - low
     - ``reg_req`` is high and the synchronized answer is low: the fields are loaded and the
       request rises
   * - waiting
     - high
     - low
     - the synchronized answer is high: ``reg_ack`` rises with the read data (zero after a write),
       and the request falls
   * - acknowledged
     - low
     - high
     - ``reg_req`` is low: ``reg_ack`` and ``reg_rdata`` return to zero

The core makes the access at the first ``clk`` edge at which the synchronized request is high, its
answer is low, the core is out of reset and its own synchronized copy of ``reg_rst_n`` is high. At
that edge it writes the register, loads the read data
and raises the answer. The answer falls when the synchronized request falls. It has no reset, so an
access made just before a core reset is still answered, with its own data, while the core is in
reset. An access is never made at an edge at which the core's registers are being reset, so a request
that arrives during a core reset waits and is carried out after the release, on the reset values.
``reg_ack`` rises four to six ``reg_clk`` cycles after ``reg_req``.

A front end reset drops the request and the acknowledge, and ``reg_ack`` and ``reg_rdata`` are masked
by the synchronized ``reg_rst_n`` from its second edge on. The front end leaves idle only when the
synchronized answer is low, so an answer to an abandoned access is never taken for a new one. With
the specified clocks and minimum reset length the core has dropped such an answer before the front
end leaves reset. The wait matters only when ``reg_clk`` runs faster than ``clk``.

The core takes no request while ``reg_rst_n`` is low, because the front end's request register is
reset only at the third ``reg_clk`` edge of its reset, 20 to 30 ns after ``reg_rst_n`` falls. When
both resets are asserted together at their minimum lengths from an unknown state, the core's
registers run again about 7 ns in and would otherwise take the unknown request of a front end that
is not yet reset. The core therefore passes the ``reg_rst_n`` pin through a ``saca_sync`` of its own
(``u_front_reset_sync``) and gates its access with the output. That output rises two ``clk`` edges
after the release, well before the front end can raise a request at the third ``reg_clk`` edge after
it.

.. list-table:: Sources of the read-only registers
   :header-rows: 1

   * - register
     - source
   * - ``STATUS`` bits 3:0
     - lane busy from the order queue, through the west merge
   * - ``STATUS`` bits 7:4
     - ``status_error`` of each lane, registered (lanes 2 and 3 through the dispatch channel stage)
   * - ``STATUS`` bit 8
     - ingest inside a block, from the dispatch
   * - ``STATUS`` bit 9
     - egress inside a block, from the output buffer, through the west merge
   * - ``STATUS`` bits 19:16
     - blocks whose ``in_last`` beat has been taken in and whose ``out_last`` beat has not been
       taken, counted from the same events as ``BLOCKS_IN`` and ``BLOCKS_OUT`` and cleared only by
       the core reset
   * - ``STATUS`` bits 23:20
     - ``status_busy`` of each lane, registered (lanes 2 and 3 through the dispatch channel stage)
   * - ``STATUS`` bit 24
     - ``IDLE``, the NOR of registers that exist for the other fields: the dispatch's
       ``in_block`` (bit 8), ``taken`` and ``block_taken`` (the count events of the beat just
       accepted and of the last beat), ``waiting`` (bits 19:16), and the relayed egress and lane
       state (bits 9 and 3:0); release 1.4 on
   * - ``BLOCKS_IN``, ``SYMBOLS_IN``, ``TRUNCATED``, ``EMPTY``
     - ingest events, one cycle after the port plus one for the event register
   * - ``BLOCKS_OUT``
     - ``out_last`` taken, through the west merge

``IDLE`` needs every one of its terms. A block of one beat never raises ``in_block``, so
``taken`` covers the edge after its acceptance and ``block_taken`` the next one, and ``waiting``
counts it from the edge after that. The order queue's busy bits and the egress state alone rise
three edges after the first beat. ``waiting`` counts a block out two edges after its ``out_last``
beat, through the egress's event register and the drain channel's relay, and ``IDLE`` reads high
from the third edge (interface specification, "Register port").

Bits 3:0 come from the order queue, which gives the busy time at the tile's ports exactly, including
the beats that wait in the top's buffers. Bits 23:20 give the time inside each lane instead, from its
first ``load_`` beat until the last ``drain_`` beat of its last block has left it. The two differ
while beats wait in the top's buffers on their way in or out.

Reset distribution
~~~~~~~~~~~~~~~~~~

``rst_n`` passes ``saca_reset_sync`` in ``u_core_reset``, and its output drives three things: the
mask on ``in_ready`` and ``out_valid``, the synchronous reset of the top's core logic, and one
register per partition that drives the partition's ``rst``. Each partition registers ``rst`` once more
at its boundary. ``reg_rst_n`` passes its own ``saca_reset_sync`` in the front end, whose output masks
``reg_ack`` and ``reg_rdata`` and resets the front end, and a ``saca_sync`` in the register core, whose
output holds off the core's accesses. Every mask is an AND of two registers of the
same clock, so the port outputs change only just after a clock edge.

.. list-table:: Edges of a core reset (E1 is the first ``clk`` edge at which ``rst_n`` is low)
   :header-rows: 1

   * - edge
     - event
   * - E1
     - first synchronizer stage low
   * - E2
     - synchronizer output low: ``in_ready`` and ``out_valid`` are low from just after this edge
   * - E3
     - the top's core logic is reset, and the partitions' ``rst`` registers go high
   * - E4
     - the partitions' boundary registers go high
   * - E5
     - the partitions' logic is reset

The release follows the same edges. If R1 is the first edge at which ``rst_n`` is high again, the
top's logic runs from R3 and the partitions' logic from R5. The dispatch's counter then holds
``in_ready`` low until it rises just after R10, nine cycles after R1. The register port front end
follows the same scheme on ``reg_clk``: ``reg_ack`` is masked from just after its second edge, and its
registers are reset from the third.

Scan chains
~~~~~~~~~~~

The tile has ``SCAN_CHAINS`` chains, numbered in the order of the table below, each range as long
as its count in ``saca_pkg``. The partitions' chains run straight between the tile's ports and the
instances, and the top's own chains are declared with ``scan_out`` driven to zero and stitched
after placement. Each chain stays in one clock domain, and no chain ends on a synchronizer's first
stage.

.. list-table::
   :header-rows: 1

   * - chains
     - runs through
   * - 8l to 8l + 7
     - lane l (``LANE_SCAN_CHAINS`` each)
   * - 32 to 38
     - recursion partition (``RECURSION_SCAN_CHAINS``)
   * - 39 and 40
     - the top's ``clk`` registers
   * - 41
     - the register port front end (``reg_clk``)
