=====================
Pianola-GSE interface
=====================

This document specifies what you see at the ports and registers of
``pianola_gse``: every port, the stream and register protocols, the link
formats, the behaviour in reset, and the outcome wherever two requests meet on
one address or resource. The micro-architecture behind it is in the Pianola-GSE
specification.

Every index that the block accepts produces exactly one tuple. The tuple carries
the index's row tag and batch number, and either the 64-byte line named by the
index with the error bit clear, or zero data with the error bit set when the
line could not be read from the chiplet. Tuples leave in any order, within the
batch rules below.

Ports
=====

All ``core_clk`` ports are sampled and driven on the rising edge. Every output
is driven straight from a register, except ``tx_data`` and ``tx_fclk``, which
come from DDR output cells, and ``scan_out``.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 800 MHz in releases 1.x, 1.0 GHz in release 2.0
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously
   * - ``idx_tvalid``
     - in
     - 1
     - core
     - Index stream valid
   * - ``idx_tready``
     - out
     - 1
     - core
     - Index stream ready
   * - ``idx_tdata``
     - in
     - 64
     - core
     - [31:0] line index, [47:32] row tag, [63:48] reserved, ignored
   * - ``idx_tlast``
     - in
     - 1
     - core
     - Last index of a batch
   * - ``tup_tvalid``
     - out
     - 1
     - core
     - Tuple stream valid
   * - ``tup_tready``
     - in
     - 1
     - core
     - Tuple stream ready
   * - ``tup_tdata``
     - out
     - 512
     - core
     - Line data, bits [32k+31:32k] are data beat *k* of the frame
   * - ``tup_tuser``
     - out
     - 23
     - core
     - [15:0] row tag, [21:16] batch, [22] error
   * - ``tup_tlast``
     - out
     - 1
     - core
     - Last tuple of a batch
   * - ``reg_req``
     - in
     - 1
     - core
     - Register request
   * - ``reg_write``
     - in
     - 1
     - core
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - core
     - Byte address, word aligned
   * - ``reg_wdata``
     - in
     - 32
     - core
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - core
     - Acknowledge, one cycle
   * - ``reg_rdata``
     - out
     - 32
     - core
     - Read data, valid with ``reg_ack``
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 in the shift mode and scan tests
   * - ``scan_en``
     - in
     - 1
     - core
     - 1 to shift
   * - ``scan_in``
     - in
     - 16
     - core
     - Chain inputs
   * - ``scan_out``
     - out
     - 16
     - core
     - Chain outputs, tied low in the RTL until stitching
   * - ``pt_in``
     - in
     - 512
     - core
     - Pass-through input, west edge
   * - ``pt_out``
     - out
     - 512
     - core
     - Pass-through output, east edge, two cycles after ``pt_in``
   * - ``rx_data0`` to ``rx_data3``
     - in
     - 32 each
     - ``rx_fclkN``
     - Receive lane data, one beat on each clock edge
   * - ``rx_frame0`` to ``rx_frame3``
     - in
     - 1 each
     - ``rx_fclkN``
     - 1 on the header beat of a frame only
   * - ``rx_parity0`` to ``rx_parity3``
     - in
     - 1 each
     - ``rx_fclkN``
     - Odd parity of each beat
   * - ``rx_fclk0`` to ``rx_fclk3``
     - in
     - 1 each
     -
     - Forwarded receive clocks, 1.0 GHz, data on both edges
   * - ``rx_rst_n0`` to ``rx_rst_n3``
     - in
     - 1 each
     - async
     - Lane reset, active low, asserted asynchronously
   * - ``tx_data``
     - out
     - 32
     - ``tx_fclk``
     - Request words, one half on each clock phase
   * - ``tx_fclk``
     - out
     - 1
     -
     - Forwarded transmit clock, ``core_clk`` through a DDR output cell

Index stream
============

The index port is an AXI4-Stream slave without TKEEP, TSTRB, TID or TDEST. An
index is accepted at a rising edge where ``idx_tvalid`` and ``idx_tready`` are
both high. Once the master raises ``idx_tvalid`` it must hold it, with
``idx_tdata`` and ``idx_tlast`` stable, until the index is accepted.
``idx_tready`` comes from a register and may rise before ``idx_tvalid`` or fall
without a transfer.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Field
     - Bits
     - Meaning
   * - line index
     - ``idx_tdata[31:0]``
     - Number *L* of the 64-byte line in the chiplet's feature memory
   * - row tag
     - ``idx_tdata[47:32]``
     - Returned unchanged in ``tup_tuser[15:0]``
   * - reserved
     - ``idx_tdata[63:48]``
     - Ignored
   * - end of batch
     - ``idx_tlast``
     - 1 on the last index of a batch

``idx_tready`` is low in each of these cases:

* while ``core_rst_n`` is low and until the start-up window after it ends, 386
  to 388 cycles after ``core_rst_n`` rises,
* when the 16-index FIFO has no room for another index,
* when the next index would start a new batch and all 64 batch numbers are open.

The block numbers batches 0 to 63, and every index of a batch carries its
batch's number. A number is open from the acceptance of the first index of its
batch until the tuple that completes the batch enters the egress queue. The
first batch after a core reset takes number 0. Each later batch takes the first
number that is not open, counting up from the one after the previous batch's
number and wrapping from 63 to 0. The number is fixed at the edge that accepts
the previous batch's TLAST index, from the open numbers of the cycle before, so
a number that closes at that edge or the edge before is passed over, and one
that closes later does not change the choice. While all 64 numbers are open,
the number is fixed as soon as one closes, and of numbers that close at one
edge it is the first counting up. The first index of a new batch is refused
only while all 64 numbers are open, and ``idx_tready`` may stay low for two
cycles after a number closes. Indices after the first one of a batch are
accepted whenever the FIFO has room.

Tuple stream
============

The tuple port is an AXI4-Stream master. A tuple leaves at a rising edge where
``tup_tvalid`` and ``tup_tready`` are both high. ``tup_tvalid`` does not depend
on ``tup_tready``, and once raised it stays high with the tuple stable until the
tuple leaves, except when ``core_rst_n`` is asserted.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Field
     - Bits
     - Meaning
   * - data
     - ``tup_tdata[511:0]``
     - The line, bits [32k+31:32k] holding data beat *k* of the frame (beat
       *k* + 1 on the link). Zero when the error bit is set. Undefined while
       ``tup_tvalid`` is low.
   * - row tag
     - ``tup_tuser[15:0]``
     - Row tag of the index
   * - batch
     - ``tup_tuser[21:16]``
     - Batch number of the index
   * - error
     - ``tup_tuser[22]``
     - 1 when the chiplet did not deliver the line within the retries
   * - end of batch
     - ``tup_tlast``
     - 1 on the tuple that completes its batch

A batch is complete when its TLAST index has been accepted and all its tuples
have left. ``tup_tlast`` is set on the last of the batch's tuples to leave, which
need not be the tuple of the TLAST index. Every tuple of one use of a batch
number leaves before any tuple of the next use of that number. Apart from these
two rules the order of tuples is free.

A hit gives ``tup_tvalid`` 5 cycles after the index is accepted when the block is
otherwise idle (index accepted at the edge ending cycle 0, ``tup_tvalid`` high in
cycle 5). The limit without contention is 7 cycles. Hits give one tuple per
cycle and misses one line per 2.25 ns (1.8 cycles at 1.25 ns, 2.25 at 1.0 ns)
while ``tup_tready`` is high.

Register port
=============

The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable and holds them until ``reg_ack``. If ``reg_req`` is first
sampled high at edge *E*, ``reg_ack`` is sampled high at edge *E* + 2 in the
present design (*E* + 1 is also allowed) and at no other edge of the access.
The cycle before that edge is the ack cycle. ``reg_rdata`` is valid in the ack
cycle and is 0 on writes and outside the ack cycle. After the ack cycle the master holds ``reg_req`` low
for at least one cycle. A request is taken only while ``reg_ack`` is low.

A write takes effect at the edge at which ``reg_ack`` rises, so the new value is
in force from the ack cycle on. A read returns the value that the register held
in the cycle before the ack cycle. Addresses not in the map, and addresses with
``reg_addr[1:0]`` not zero, read 0, ignore writes and are acknowledged. The port
answers during the start-up window.

.. list-table::
   :header-rows: 1
   :widths: 10 14 18 16 42

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - read only
     - 0x47534501
     -
   * - 0x04
     - REPLAY
     - read, write
     - 0x00000310
     - [5:0] timeout in 16-cycle ticks, 0 turns replay off. [10:8] retry
       limit. Other bits read 0.
   * - 0x08
     - STATUS
     - read, write clears [24]
     - 0x00800001 during the start-up window
     - [0] init_busy, [15:8] entries not FREE, [23:16] free waiter slots,
       [24] ERROR, other bits 0. Releases before 1.3 read 0 in [24] and
       ignore writes.
   * - 0x10
     - HITS
     - read, write clears
     - 0
     - Lookups decided as hits
   * - 0x14
     - ALLOCS
     - read, write clears
     - 0
     - Entries allocated
   * - 0x18
     - JOINS
     - read, write clears
     - 0
     - Lookups joined to an entry
   * - 0x1C
     - REQUESTS
     - read, write clears
     - 0
     - Request words sent, resends included
   * - 0x20
     - REPLAYS
     - read, write clears
     - 0
     - Resends
   * - 0x24
     - FILLS
     - read, write clears
     - 0
     - Lines written into the line buffer
   * - 0x28
     - DROPS
     - read, write clears
     - 0
     - Frames dropped: bad (parity, CRC, truncated), stale, or lost for a
       full hand-off register
   * - 0x2C
     - FAILS
     - read, write clears
     - 0
     - Entries released with the error bit, counted when the release starts
   * - 0x30
     - LANE_ERRORS
     - read, write clears
     - 0
     - Bad frames of each receive lane, lane N in [8N+7:8N]. From release
       1.1 on; release 1.0 reads 0 here.

The counters are 32 bits wide and wrap. A write to a counter clears it whatever
the data. DROPS can advance by up to 5 in one cycle (one frame per lane and one
stale frame at the fill). Frames that a reset cuts off, and header beats with a
parity error, are not counted. When the block is idle and no counter has been
written since reset, or since every counter was cleared while the block was
idle, these relations hold:

* HITS + JOINS + ALLOCS equals the number of indices accepted,
* REQUESTS − REPLAYS equals ALLOCS,
* ALLOCS equals FILLS + FAILS.

LANE_ERRORS holds four 8-bit counts, one per receive lane. A lane's count
advances by 1 for each frame that the lane drops as bad (parity, CRC or
truncated), in the same cycle in which DROPS counts that frame. Stale frames
and frames lost for a full hand-off register are counted in DROPS only, and
frames that a reset cuts off are counted in neither. Each count stops at 255
and holds there until it is cleared. A write to LANE_ERRORS clears all four
counts whatever the data, and a write to DROPS leaves them as they are. A lane
reset leaves the counts as they are, and a core reset clears them.

While no count has reached 255, the sum of the four counts equals the number
of bad frames that DROPS has counted since LANE_ERRORS was last cleared or the
core was reset. Because the two registers are read in different accesses,
check this relation while the link is quiet.

ERROR (STATUS[24]) tells firmware that the engine has seen an error since
STATUS was last written, so that the counters need to be read only then. It is
set at the edge at which LANE_ERRORS counts a bad frame on any lane, also when
that lane's count holds at 255, and at the edge at which FAILS counts a release
with the error bit. It holds until a write to STATUS, which clears it whatever
the data, at the edge at which the write takes effect. An error at that same
edge leaves it set, so no error is lost. A core reset clears it and a lane reset
leaves it as it is. The other fields of STATUS are read only, and a write leaves
them as they are.

To lose no error, write STATUS first and then read the counters. Each error
that the counters show after the write either set ERROR again or was counted
before the write, so the next poll finds ERROR set for every error that the
counters have not yet shown.

A lane's frame unit reports at most one dropped frame a cycle. A run of frames
shorter than three beats (a header on every beat, say) can drop frames faster,
and up to 7 of them wait to be reported. Drops beyond those 7, and drops still
waiting when the lane is reset, are counted in neither DROPS nor LANE_ERRORS.

Link transmit
=============

A request word *R* is 64 bits.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 0
     - valid
     - 1 for a request, 0 in the idle word
   * - 8:1
     - entry
     - Entry number, 0 to ``ENTRIES`` − 1
   * - 16:9
     - generation
     - Generation of the entry's current allocation
   * - 48:17
     - line
     - Line index
   * - 55:49
     - zero
     -
   * - 63:56
     - check
     - XOR of the bytes R[7:0], R[15:8], ..., R[55:48]

The idle word is all zero, check byte included. One word is sent per
``core_clk`` cycle. ``tx_fclk`` is ``core_clk`` passed through the same DDR
output cell as the data pins, with its low-phase select held at 0. R[31:0] is on ``tx_data`` during the high phase of
``tx_fclk``, launched at its rising edge, and R[63:32] during the low phase,
launched at its falling edge. Data and clock change together (edge aligned),
and each data pin is within ±40 ps of ``tx_fclk`` at both corners. A request
selected in cycle *c* (``req_valid`` high at the input of link transmit) is on
the pins in cycle *c* + 3. Link transmit samples it at the edge ending cycle
*c* and launches R[31:0] at the rising edge two cycles later.

Example: entry 5, generation 1 and line 0x00012345 give R = 0xC7000002468A020B,
so ``tx_data`` carries 0x468A020B in the high phase and 0xC7000002 in the low
phase.

The chiplet must answer every request within 300 ns of the request's last
beat (its high half), counted to the last beat of the answer, or not at all.
That is 240 cycles at a 1.25 ns core clock and 300 cycles at 1.0 ns. It may
answer a request more than once and on any lane.

Generations restart at a core reset, so an answer to a request sent before the
reset could match an entry allocated after it. The block therefore drops every
frame that reaches the fill in the start-up window, which lasts 384 cycles
after the reset synchronizer releases the core (256 cycles of tag sweep and
128 of wait). With the shortest reset of 8 cycles, the window ends 394 cycles
after ``core_rst_n`` falls. The last request leaves the pins at most 2 cycles
after the fall, and a frame reaches the fill at most 14 cycles after its last
beat, so the window covers an answer at the bound with 78 cycles to spare at
1.0 ns and 138 at 1.25 ns.

A pending entry is sent again when ``REPLAY.timeout`` ticks of 16 cycles pass
without an answer, so the timeout must exceed the answer bound for the chiplet
to answer before the first replay. The reset value of 16 ticks gives 241 to
256 cycles (301 to 320 ns) at 1.25 ns. At 1.0 ns the same 16 ticks are only
241 to 256 ns, so every answer later than that is asked for again. Write a
timeout of 20 ticks (``REPLAY`` = 0x00000314, 305 to 320 ns) after each core
reset at 1.0 ns to keep the timing of the reset value at 1.25 ns. A replay that
comes before the answer costs link bandwidth and counts in REPLAYS, and the
entry still takes the first answer of any send.

Link receive
============

A response frame is 18 beats on one lane. Beats are taken on both edges of
``rx_fclkN``, the rising-edge beat first within a period, and a frame may start
at either edge. Frames may follow each other without a gap.

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 56

   * - Beat
     - ``rx_frameN``
     - ``rx_dataN`` bits
     - Content
   * - 0
     - 1
     - 7:0
     - Entry number
   * -
     -
     - 15:8
     - Generation
   * -
     -
     - 31:16
     - Zero (ignored by the block, covered by the CRC)
   * - 1 to 16
     - 0
     - 31:0
     - Beat *k* + 1 holds line bits [32k+31:32k]
   * - 17
     - 0
     - 31:0
     - CRC-32 of beats 0 to 16

Between frames the lane sends idle beats with ``rx_frameN`` = 0, any data and
correct parity. ``rx_parityN`` gives odd parity on every beat, idle beats
included: the XOR of ``rx_dataN``, ``rx_frameN`` and ``rx_parityN`` is 1.

The CRC runs over the 32 data bits of beats 0 to 16 (544 bits). The register is
preset to 0xFFFFFFFF, and each beat is processed bit 31 first, with
``fb = crc[31] ^ d[i]`` and ``crc = (crc << 1) ^ (fb ? 0x04C11DB7 : 0)``. There is no
reflection and no final inversion. This is the CRC-32/MPEG-2 of the 68 bytes of
beats 0 to 16, each beat taken most significant byte first.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Input
     - CRC
   * - ASCII "123456789" (byte-wise check value)
     - 0x0376E6E7
   * - One beat, 0x12345678
     - 0xDF8A8A2B
   * - Beats 0 to 16 all zero
     - 0x4A8914F7
   * - Header 0x00000105 (entry 5, generation 1), data beats 0x0 to 0xF
     - 0xF1754682

Each lane's frame unit applies these rules.

1. Outside a frame, a beat with ``rx_frameN`` = 1 and good parity is a header
   and starts a frame. Every other beat is ignored and not counted.
2. Inside a frame, a beat with ``rx_frameN`` = 1 in beats 1 to 17 drops the
   frame as truncated. That beat starts a new frame if its parity is good.
3. A parity error on any beat of a frame, or a CRC mismatch, drops the frame.
4. A good frame goes to the lane's hand-off register. If, in the cycle in
   which the new frame's last beat is assembled, the register still holds an
   earlier frame that the fill does not take in that cycle or the next, the new
   frame is lost.
5. The fill takes the hand-off registers in round robin. A frame whose entry
   number is not below ``ENTRIES``, whose entry is not PEND, or whose generation
   differs from the entry's is dropped as stale.

Each dropped or lost frame is counted once in DROPS. The line of a dropped frame
is recovered by replay.

The receive pins are centre aligned. Each beat is valid from 180 ps before to
180 ps after its ``rx_fclkN`` edge at the pins. A receive clock may run at most
6.6% faster than nominal relative to ``core_clk`` (a shortest period of
0.938 ns), and it may also run slower than nominal, by any amount. A receive
clock may stop while its lane is idle, from 8 of its periods after the last
beat of a frame, and must run during every reset.

Pass-through
============

``pt_out`` equals ``pt_in`` delayed by two ``core_clk`` cycles. The two register
stages have no reset, so the bus keeps this latency through every reset of the
engine. They are on the scan chains, so while ``scan_en`` is 1 they shift chain
data instead.

Scan
====

In the shift mode ``scan_mode`` and ``scan_en`` are 1, ``core_clk`` runs at
100 MHz, and 16 chains shift from ``scan_in[15:0]`` to ``scan_out[15:0]``. The
lane clocks follow ``core_clk`` while ``scan_mode`` is 1. The macros are neither
read nor written while ``scan_mode`` is 1, and every reset pin must stay high
during shift. ``tx_data`` and ``tx_fclk`` are held low while ``scan_mode`` is 1,
and the chiplet must ignore the link then. The other outputs driven by chain
flops (``tup_*``, ``idx_tready``, ``reg_ack``, ``reg_rdata`` and ``pt_out``) show
chain data during shift. ``scan_mode`` must change only while
``core_clk`` is low or stopped, so that ``tx_fclk`` never gives a short pulse. A
core reset must follow every scan test before functional use.

Reset
=====

Every reset pin must be held low for at least 8 ``core_clk`` cycles (10 ns at a 1.25 ns clock, 8 ns at 1.0 ns) with
``core_clk`` and every ``rx_fclkN`` running. No port accepts a transfer while the
logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Port
     - While ``core_rst_n`` is low
     - After ``core_rst_n`` rises
   * - ``idx_tready``
     - 0
     - 0 until the start-up window ends, 386 to 388 cycles later
   * - ``tup_tvalid``, ``tup_tlast``, ``tup_tuser``
     - 0, at once (a tuple on the port is dropped without a handshake)
     - 0 until a tuple is ready
   * - ``tup_tdata``
     - not reset
     - undefined while ``tup_tvalid`` is 0
   * - ``reg_ack``, ``reg_rdata``
     - 0
     - A request sampled at the third rising edge or later is taken.
       Registers hold their reset values and counters are 0.
   * - ``tx_data``
     - idle word from the second cycle of the reset, in both phases
     - idle until a request is sent
   * - ``tx_fclk``
     - follows ``core_clk``
     - follows ``core_clk``
   * - ``pt_out``
     - unaffected
     - unaffected
   * - ``rx_*`` of every lane
     - ignored
     - The lane hunts for a header. Frames that reach the fill during the
       start-up window are dropped as stale.

The first cycle of a reset is the one in which ``core_rst_n`` falls.

A core reset discards every index, waiter and tuple inside the block, so an
index accepted before the reset gets no tuple, and batch numbering restarts at
0. ``rx_rst_nN`` resets lane *N* alone. Its pins are ignored while it is low, a
frame in flight on it and a frame in its hand-off register are lost without being
counted (a frame that the fill chose in the cycle before is still written), and
afterwards the lane hunts for the next header. The other lanes, the
index and tuple streams and the registers are not affected, and replay recovers
the lost line.

Where requests meet
===================

The table gives the outcome wherever two events meet on one line, set, entry,
port or register, in any relative cycle.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Two lookups of one missing line, in consecutive or later cycles
     - The second joins the first one's entry. One request is sent and both
       tuples carry the line.
   * - A lookup and the fill of the same line
     - The lookup gives one tuple with the line's data, as a waiter of the
       entry or as a hit. It is never lost and never duplicated.
   * - A lookup of line Y and the fill of line X on the same bank and set
     - A hit on Y decided before the fill writes returns Y's data. A lookup
       decided after it misses and allocates. X's data never leaves under Y's
       row tag.
   * - A join and the release of one entry
     - Cannot overlap. An entry takes no join once it is FILLED or FAILED.
   * - A lookup of a line around the cycle in which its entry fails
     - Free. The lookup gets an error tuple if it joined the entry no later
       than the cycle of the failure, and the line through a new entry if it
       was decided after.
   * - A lookup of a line whose failed entry awaits release
     - The lookup allocates a new entry, which waits for the failed entry to
       retire and then sends its request. The failed entry's waiters get error
       tuples and the new lookup gets the line.
   * - Two misses on one bank and set, different lines
     - The first entry sent owns the set. The second waits without stalling
       the lookups behind it, and sends when the owner retires. Each tuple
       carries its own line.
   * - A resend and a late answer to an earlier send
     - The first answer to arrive fills the entry. The other is dropped as
       stale and counted in DROPS.
   * - A late answer after the entry was released and allocated again
     - Dropped as stale, because the generation differs.
   * - A duplicate answer, on the same or another lane
     - Dropped as stale.
   * - An answer for a FAILED entry
     - Dropped as stale. The waiters leave with the error bit.
   * - A fill and a due resend of the same entry in one cycle
     - The fill wins, and no resend or failure follows.
   * - Frames completing on several lanes in one cycle
     - The fill takes them one per cycle in round robin, each within 4
       cycles of its CRC check, which is before that lane's next frame
       completes. No frame is lost.
   * - A hit and a frame waiting for the fill on one bank
     - The hit waits until the fill has chosen the frame, at most 4 cycles.
   * - A fill and a release line read on one bank
     - The fill writes first. Both finish within a few cycles.
   * - Hits and released waiters on the tuple port
     - Order free. Hits wait while a chain is being walked.
   * - Several waiters of one line
     - Order free.
   * - A new batch while all 64 batch numbers are open
     - Ingress waits until a number closes.
   * - A write to REPLAY and the replay logic
     - The new timeout and retry limit apply from the ack cycle on. A pending
       entry whose age has reached a lowered timeout becomes due at the next
       tick. An entry that is already due stays due when the timeout is
       raised. A timeout of 0 stops replays and failures, including for
       entries already due. While the timeout is 0, ages stay at 0, so a
       pending entry becomes due a whole timeout after a nonzero timeout is
       written. A retry limit applies at each entry's next check.
   * - A write to a counter and its event in the cycle before the ack cycle
     - The write clears the counter and the event is counted after the clear,
       so the counter reads 1 (or the number of drops in that cycle).
   * - A write to LANE_ERRORS and bad frames that DROPS counts in the cycle
       before the ack cycle
     - The write clears all four counts and the frames are counted after the
       clear, so each lane with such a frame reads 1 and the others read 0.
   * - A read of LANE_ERRORS and a bad frame in the cycle before the ack cycle
     - The frame is counted but appears only in a later read.
   * - A bad frame on a lane whose count is 255
     - The count stays at 255. DROPS counts the frame, and ERROR is set.
   * - A write to STATUS and a bad frame or a failed release that is counted
       at the edge at which the write takes effect
     - ERROR stays set.
   * - A read of STATUS and an error in the cycle before the ack cycle
     - ERROR is set but appears only in a later read, as the count does.
   * - A read of a counter and its event in the cycle before the ack cycle
     - The event is counted but appears only in a later read.
   * - A reset and a transfer on any port
     - No transfer takes place while the port's logic is in reset. An index
       offered in the first cycle ``idx_tready`` is high after reset is taken
       normally.
   * - A core reset and answers in flight
     - Lost or dropped. Those that reach the fill during the start-up window
       count in DROPS.
   * - A lane reset and a frame in flight on that lane
     - The frame is lost without being counted, whatever beat the reset is
       asserted or released in. A frame whose header arrives after the lane
       is out of reset on both sides is received.
   * - A lane reset and traffic on the other lanes
     - The other lanes are not affected.
   * - Any reset and the pass-through
     - Not affected.
