=========================
Pianola-GSE specification
=========================

Pianola-GSE is the feature gather engine beside one die-to-die port of the graph
neural network accelerator. The tensor tile sends it 32-bit line indices with a
16-bit row tag. The engine looks each 64-byte line up in a 512-line direct-mapped
line buffer and returns the line with its row tag as a 512-bit tuple. A line that
is not in the buffer is read from the feature-memory chiplet over the link, and
misses to one line are coalesced, so a line is read once however many rows wait
for it. Tuples leave in any order. Hits give one tuple per cycle and misses one
line per 2.25 ns, which is the link rate (1.8 cycles at 800 MHz).

The block is one flat level, ``pianola_gse``, in ASAP7 at an 800 MHz core clock,
with about 50,000 placed cells and 19 macros. Release 2.0 runs it at 1.0 GHz
(see `The 1.0 GHz speed grade`_). The ports, register map and link
formats are specified in the Pianola-GSE interface document. This document is
the plan the RTL, the testbench and the layout are built from.

Parameters
==========

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Name
     - Value
     - Meaning
   * - ``ENTRIES``
     - 44
     - Miss-status entries, a parameter of the top, legal 36 to 48, set by the
       measured miss rate (see `Entry count`_)
   * - entry number
     - 6 bits
     - Carried in 8-bit fields on the link
   * - ``WAITERS``
     - 128
     - Waiter slots, fixed by the 128x64 macro, slot number 7 bits
   * - ingress FIFO
     - 16
     - Indices, in flops
   * - egress queue
     - 4
     - Tuples, the output register and three behind it
   * - batch numbers
     - 0 to 63
     - Carried in ``tup_tuser[21:16]``
   * - generation
     - 8 bits
     - Per entry, advanced at every allocation

Units and data flow
===================

Each unit is one module in its own file. Wrappers hide every macro, clock mux,
DDR output cell and synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Unit
     - Module
     - Function
   * - Ingress
     - ``gse_ingress``
     - AXI4-Stream slave, 16-entry FIFO, batch numbering
   * - Lookup
     - ``gse_lookup``
     - Stages 1 and 2: tag read, line compare, hit, join, allocate or wait
   * - Coalescer
     - ``gse_coalescer``
     - Entry table, replay timer, request select
   * - Line buffer
     - ``gse_linebuf``
     - Two banks of tag and data macros, port arbitration, tag sweep
   * - Waiters
     - ``gse_waiters``
     - Waiter chains in the 128x64 macro, free slots
   * - Release
     - ``gse_release``
     - Ready queue, line read, chain walk
   * - Egress
     - ``gse_egress``
     - Tuple queue, batch accounting, TLAST, AXI4-Stream master
   * - Link transmit
     - ``gse_link_tx``
     - Request word, DDR output, forwarded ``tx_fclk``
   * - Receive lane (4)
     - ``gse_rx_lane``
     - DDR capture, parity, packing, elastic buffer, unpacking
   * - Frame unit (4)
     - ``gse_rx_frame``
     - Frame assembly, CRC check, hand-off register
   * - Fill
     - ``gse_fill``
     - Lane arbitration, entry and generation check, tag and data write
   * - Pass-through
     - ``gse_passthrough``
     - 512-bit bus, two flop stages on ``core_clk``, no reset
   * - Registers
     - ``gse_regs``
     - Register port, replay control, status, event counters

Data flows from the south edge, where the link pins are, to the north edge,
where the tile's index and tuple ports are. An index enters ingress, is looked
up, and leaves either as a hit straight from the data macros or as a waiter that
release sends out once the line has arrived.

Hit path
========

Cycle *k* ends at edge E\ *k*. The index handshake is sampled at E0.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Cycle
     - Stage
     - Work
   * - 0
     - ingress
     - ``idx_tvalid`` and ``idx_tready`` are high, and the index is written
       into the FIFO at E0.
   * - 1
     - stage 1
     - The FIFO head addresses the tag macro of its bank, which is read at E1.
       The line is compared with the line of every entry, and the match vector
       is registered at E1.
   * - 2
     - stage 2
     - The tag word is compared and the lookup is decided. A hit reserves an
       egress slot at E2.
   * - 3
     - stage 3
     - The four data macros of the bank are read at E3.
   * - 4
     - egress
     - The macro outputs are pushed into the egress queue at E4.
   * - 5
     - output
     - ``tup_tvalid`` is high.

The hit latency without contention is therefore 5 cycles, against the limit of
7. Two cycles are left for stages that timing closure may add.

Miss path
=========

A miss allocates an entry in stage 2 and writes its first waiter. The request
select sends the entry's request, link transmit puts it on the pins, and the
chiplet answers on any of the four lanes. The lane captures the frame, the frame
unit checks it, and the fill writes tag and data in one cycle. The entry then
joins the ready queue, and release reads the line once and walks the entry's
waiter chain, one tuple a cycle. The stage-by-stage timing is counted in
`Entry count`_.

Line address
============

The 32-bit line index *L* is split as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Field
     - Bits
     - Use
   * - set
     - ``L[8:1]``
     - Address in the tag macro and in the data macros
   * - bank
     - ``^L[8:0]``
     - Parity of the low nine bits, selects bank 0 or 1
   * - tag
     - ``L[31:9]``
     - Stored in the tag word

Because the bank is the parity of ``L[8:0]`` and the set holds ``L[8:1]``, a
(bank, set) pair stands for exactly one value of ``L[8:0]``, and ``L[0]`` equals
bank XOR ``^set``. A tag compare on ``L[31:9]`` is therefore a compare of the
whole index. Strided gathers spread over both banks. With stride 2, for example,
the bank follows the parity of the set and alternates in most steps. A stride
of 512 keeps one (bank, set) and serializes on it (see `Set ownership`_).

The tag word at address set of the bank's 256x32 tag macro holds the valid bit
in bit 23, the tag in bits 22:0, and zero in bits 31:24. Bank *b* has four
256x128 data macros. Macro *q* (0 to 3) holds line bits ``[128q+127:128q]`` at
address set.

Coalescer
=========

Entry states
------------

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - State
     - Meaning
     - Owns its set
     - Matches a lookup
   * - FREE
     - Not in use
     - no
     - no
   * - WAIT
     - Allocated, request not sent yet
     - no
     - yes (join)
   * - PEND
     - Request sent, fill awaited
     - yes
     - yes (join)
   * - FILLED
     - Line written, release awaited
     - yes
     - yes (hit)
   * - FAILED
     - Retries exhausted, release with error awaited
     - yes
     - no

An entry holds its state, ``line[31:0]``, ``gen[7:0]``, ``head[6:0]`` (the
newest waiter slot), ``count[7:0]`` (waiters in its chain), ``retries[2:0]``,
``age[5:0]``, ``due`` and ``blocked``. A WAIT entry whose (bank, set) is owned
by another entry is called set-waiting. At most one entry owns a (bank, set),
and at most one entry in WAIT, PEND or FILLED holds a given line.

Stage-2 decision
----------------

A lookup of line *a* in bank *b*, set *s* and tag *t* decides on three inputs:

* the tag word, taken from the tag macro output in the first stage-2 cycle and
  from the stage-2 tag hold register in later cycles,
* the match vector *m*, the raw compare of *a* with the line field of every
  entry, registered in stage 1 and corrected by the newest-allocation bypass,
* the entry states, read live in the cycle of the decision.

The compare in stage 1 sees every entry written before that cycle. The entry
*n* allocated at the edge that ends stage 1 may have been FREE with another
line during the compare, so its bit is replaced by a fresh compare::

   m_eff = (m & ~onehot(n)) | (onehot(n) & (line[n] == a))

While stage 2 waits, it keeps ``m_eff`` in its register. This stays exact
because only stage 2 allocates. An entry that retires while the lookup waits
becomes FREE, and a FREE bit in ``m_eff`` has no effect.

``tag_hit`` is ``valid && tag == t``. The decision is taken in this order.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Condition
     - Outcome
     - Needs, else the lookup waits
   * - ``m_eff`` selects an entry in WAIT or PEND
     - JOIN
     - a free waiter slot
   * - else ``m_eff`` selects a FILLED entry, or ``tag_hit``
     - HIT
     - a free egress slot and no active chain walk
   * - else
     - ALLOC
     - a free entry and a free waiter slot

In every case stage 2 also waits while a fill or a release line read of bank *b*
is waiting for the data port, and in the cycle in which a fill writes bank *b*.
A FAILED entry never matches, so a lookup of its line allocates a new entry,
which is set-waiting because the FAILED entry still owns the set.

A JOIN writes the waiter word {row tag, batch, next = the entry's head}, sets
the entry's head to the new slot and increments its count. An ALLOC sets the
entry to {WAIT, line *a*, gen + 1, head = slot, count = 1, retries = 0, age = 0,
blocked = 0} and writes the waiter word {row tag, batch, next = 0}. The waiter
word is written into the macro one edge after the decision. The free entry and
the free waiter slot are prefetched from registered state, so that no path runs
from the decision into a priority encoder.

The decision reaches every entry late in the cycle, so only the state of the
prefetched free entry depends on it. That entry's line, head, count, retries,
age and blocked fields are written every cycle as for an allocation, because a
FREE entry does not use them. Its generation is advanced when it retires, and
reset sets every generation to 1, so the allocation finds gen + 1 in place. A
join writes only the entries that the join selects.

Line-buffer ports
-----------------

Each bank has one tag port and one data port, both single-port macros.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Users, highest priority first
   * - tag, bank *b*
     - reset sweep, fill write, stage-1 read
   * - data, bank *b*
     - stage-3 hit read, fill write, release line read

The tag macro reads every cycle at the stage-1 address. Stage 1 advances only if
its bank's tag port is not taken, and the result is used only if it advanced.

A fill writes the tag word {valid = 1, tag} and all four data macros of its bank
at one edge, and only when no stage-3 read of that bank is in progress. While a
fill or a release read waits for the data port, stage 2 does not advance lookups
of that bank, so stage 3 is free of the bank one cycle later. In addition, stage
2 decides no hit of a bank while a hand-off register holds a frame for a WAIT
or PEND entry of that bank. The fill writes in the cycle after it chooses a
lane, so its write never meets a stage-3 read and does not wait. Stage 3 itself
never stalls, because a hit reserves its egress slot when it is decided.

The stage-2 tag hold register loads the macro output at the end of the first
stage-2 cycle. While stage 2 waits, a fill of the same bank and set also writes
its new tag word into the hold register, so the waiting lookup decides on the
current tag. When both load the register at one edge, the fill's word wins. Together with the live state read, this covers every relative
timing of a lookup and a fill.

* A lookup of the filled line that waits through the fill finds the entry
  FILLED and hits.
* A lookup of another line on the same set decides on the new tag, so it misses
  and allocates.
* A hit on the old line that was decided before the fill reads the old data in
  stage 3, because the fill cannot write while that read is in progress.

Set ownership
-------------

Ownership is checked when a request is selected, from the current state.

1. Each cycle a round robin picks one candidate among the entries in WAIT with
   ``blocked`` clear and the entries in PEND with ``due`` set, leaving out the
   candidate already registered. The candidate is registered.
2. In the next cycle the candidate is checked.

   * WAIT: if another entry of the same bank and set is in PEND, FILLED or
     FAILED, ``blocked`` is set, unless an entry of that bank and set retires
     in the same cycle. Otherwise the request is sent, the state becomes PEND
     and age is cleared.
   * PEND with ``due`` set: see `Errors and replay`_.
   * Anything else, for example an entry filled meanwhile: no action. A fill
     of the candidate in the check cycle wins over its replay or failure.

3. When an entry of bank *b* and set *s* retires, ``blocked`` is cleared on
   every entry of (*b*, *s*).

At most one request per cycle goes to link transmit. A set-waiting entry does
not hold up the lookups behind it, so random misses keep the pipeline moving.
Lines that share one (bank, set) are fetched one after the other, each after
the previous owner retires.

Waiter chains
=============

Waiter chains are last in, first out. A waiter word holds the row tag in bits
15:0, the batch number in bits 21:16 and the next slot in bits 28:22, and the
remaining bits are zero. A join is a single macro write, and the walk follows
the next field from the head for ``count`` words. The next field of the oldest
waiter is not used. Release order within one line is newest first, but the
interface makes no promise about it.

The waiter macro is used with one write port and one read port, both on
``core_clk``. A waiter word is written one edge after its decision, and the
earliest read of it is two edges later, so a read never meets a write of the
same word.

Release and egress
==================

A fill pushes its entry into the ready queue, a FIFO of ``ENTRIES`` entry
numbers with one push per cycle. A failed entry is pushed in the first cycle in
which the fill does not push. The release then runs as follows.

1. The next-line stage pops the queue and reads the entry's head, count, bank,
   set and whether it failed.
2. The line read is requested on the data port of the bank when the walker will
   be free in the next cycle, that is, when it is idle or is issuing its last
   waiter read now. In the cycle the read is granted (at once for a FAILED
   entry, which needs no read), the walker takes head, count and the error
   flag, and the entry retires. It becomes FREE at that edge and clears
   ``blocked`` on its set.
3. The line register loads the macro outputs at the next edge. For a FAILED
   entry it loads zero and every tuple carries the error bit.
4. The walker reads one waiter word per cycle, at the head and then at the next
   field of the word just read. It reads only if no stage-3 hit read is in
   progress in that cycle and an egress slot is free, and it reserves that slot.
   The word returns in the next cycle and the tuple {line register, row tag,
   batch, error} is pushed at that edge. The slot returns to the free list.

While the walker has waiters left to read, stage-2 hits do not advance. A hit
and a waiter read never push in the same cycle, so the egress queue takes one
push per cycle. Consecutive lines are walked without a gap, because the next
line's read is granted in the cycle of the last waiter read.

The egress queue holds four tuples, and its head is the output register that
drives ``tup_*``. A counter of used and reserved slots is incremented by a hit
at its decision and by the walker at each read, and decremented when a tuple
leaves. With ``tup_tready`` high, a stream of hits holds three slots, so one
tuple leaves per cycle.

Batches
=======

Ingress numbers batches 0 to 63. Batch 0 is the first after a core reset, each
later batch takes the first number that is not open, counting up from the one
after the previous batch's number, and every tuple carries the batch of its
index. Egress keeps, for each batch number *b*, an 8-bit ``count[b]`` of tuples
still to leave, ``closed[b]`` and ``open[b]``.

* Accepting an index of batch *b* increments ``count[b]``, sets ``open[b]`` and
  sets ``closed[b]`` to the index's TLAST.
* Pushing a tuple of batch *b* sets its TLAST to ``closed[b] && count[b] == 1``
  from registered state, and decrements ``count[b]``. A tuple with TLAST clears
  ``open[b]``.

Ingress keeps the number for the next batch in a register with a found flag.
Every cycle it searches the registered ``open`` flags for the first free number
after the current batch's, or after the kept number when an index with TLAST
hands the kept number to the next batch in that cycle. Egress sets ``open[b]``
two edges after the acceptance, so the search also treats the current number
and the number that an index with TLAST closed at the edge before as open.
Ingress accepts an index only when it is out of reset and the tag sweep, the
FIFO has room, and the current batch has a number, which it lacks only while all
64 numbers are open. ``idx_tready`` then rises two cycles after a number closes.

Sixty-four numbers cover the hit latency and the miss lifetime even with TLAST
on every index. In a miss stream with one index per batch, a batch is open for
about 65 cycles from its index to its tuple and a new number is taken every 1.8
cycles, and the indices waiting in the FIFO hold numbers as well. In the
testbench's workload run, TLAST on every miss keeps 56 to 60 numbers open at
each acceptance once the stream is steady, so little margin is left.

Errors and replay
=================

Every send of an entry carries its current generation, and the generation
advances at every allocation. The fill accepts a frame for entry *e* with
generation *g* only if *e* < ``ENTRIES``, the entry is PEND and its generation is
*g*. The check is made in the cycle in which the fill chooses the lane, and the
write follows in the next cycle. The check treats an entry that the fill writes
or that fails at the end of that cycle as not PEND, and the request select never
fails an entry in the cycle of its write, so the entry is still PEND when it is
written. Any send of the current allocation can fill the entry, and the first
answer does. Every other frame is dropped as
stale. An answer to an earlier allocation of the entry carries an older
generation and is dropped, and so is a duplicate answer, which finds the entry
FILLED.

A prescaler ticks every 16 core cycles. At each tick the age of every PEND
entry that is not yet due advances, stopping at 63, and the entry becomes due
when its age reaches ``REPLAY.timeout``. Age is cleared at every send. With the
reset value (16 ticks) an entry becomes due 241 to 256 cycles after its last
send. When a due entry is checked by the request select and its retries are
below ``REPLAY.retry_limit``, the same request is sent again and retries
increments. Otherwise the entry becomes FAILED and enters the ready queue. Its
waiters then leave with the error bit set and zero data. A due entry at its
limit that is checked while another failed entry is held for the ready queue
is checked again at its next pick, so in a burst of failures an entry can fail
several rounds of the request select after it became due. With the reset value
(limit 3) an entry whose answers are all lost is sent four times and fails
after four timeouts, about 1,000 cycles after its first send. A timeout of 0 turns
replay and failure off, including for entries that are already due, so a lost
answer is never recovered then.

The frame unit of each lane drops a frame with a parity error on any of its
beats, a CRC mismatch, or a frame bit in beats 1 to 17. A complete good frame
waits in the lane's hand-off register until the fill takes it. If the register
is still full when the next good frame completes, that frame is lost. Dropped,
stale and lost frames are counted in ``DROPS``. In every case replay recovers
the line.

Release 1.1 counts the bad frames of each lane apart in ``LANE_ERRORS``. The
frame unit already reports each bad frame on a one-cycle event (``ev_bad``),
once per frame and at most one a cycle, and the fill adds the lanes' bad and
lost events and its own stale drops into the step of ``DROPS`` one cycle
later. The register port registers the four bad events once, so that a lane's
count and ``DROPS`` move in the same cycle for the same frame, and counts each
lane in 8 bits that stop at 255. Stale and lost frames never reach the lane
counts, because only ``ev_bad`` feeds them.

The frame unit loads the hand-off register when the frame's last beat is
assembled (cycle *c*), because the next frame overwrites the assembly register at
once, and the CRC verdict makes it valid from cycle *c* + 3. The read side
unpacks at most 8 beats in 3 cycles, so the lane's next frame completes in cycle
*c* + 6 at the earliest. If the register is still full then, the frame unit
keeps the first data beat and the header fields of the new frame for one more
cycle and loads the register in cycle *c* + 7 if the fill takes it in that
cycle. Only a register still full in cycle *c* + 7 loses the new frame. At
1.0 ns per beat pair the spacing is 6 cycles for about one frame in seven.

The fill chooses one valid lane per cycle in round robin, checks the entry in
the same cycle, and takes the lane at once: ``hof_take`` comes from a register
and is high in the next cycle, in which the fill writes the line from the
hand-off register. The frame unit frees the register in that cycle. Each lane
has at most one frame waiting, so a lane that becomes valid in cycle *c* + 3 is
chosen by cycle *c* + 6 and taken in cycle *c* + 7, also when all four lanes
become valid together. A stale frame is dropped at its choice and uses no write
cycle, and the write never waits for the data port (see `Line-buffer ports`_).
No frame is therefore lost at any receive clock within the bound derived in
`Link formats and rates`_.

Link formats and rates
======================

The request word, the response frame, the CRC and the pin timing are defined in
the Pianola-GSE interface document, sections Link transmit and Link receive.
This section derives the rates.

A request is one 64-bit word per core cycle on 32 DDR pins, 51.2 Gbit/s. The
miss stream needs one request per 1.8 cycles, so the transmit link runs at 56%
of its rate at full miss throughput and has room for replays.

A response frame is 18 beats of 32 bits (header, 16 data beats, CRC), 72 bytes
for a 64-byte line. Each lane carries two beats per ``rx_fclk`` period of
1.0 ns, so one frame takes 9 ns, and four lanes deliver one frame every 2.25 ns.
At 1.25 ns per core cycle that is

.. math::

   \frac{9\ \text{ns} / 4}{1.25\ \text{ns}} = 1.8\ \text{cycles per line}.

Each beat reaches the elastic buffer as 33 bits (data and frame), so one lane
writes 66 bits per ns. Two macros that took one beat per write would each be
written once per ns but could be read at most 0.8 times per ns. The lane
therefore packs four beats into three 44-bit words and writes them alternately
into two macros, 0.75 writes per ns each. The read side reads both macros once
per core cycle, 88 bits of beat data per 1.25 ns:

.. math::

   \frac{2 \times 44\ \text{bits}}{1.25\ \text{ns}} = 70.4\ \text{bits/ns},
   \qquad \frac{70.4}{66} = 1.0667 .

The read side never stalls, and the lane writes every beat, idle beats
included, so the buffer holds only while the lane period is longer than 0.75
core periods (0.9375 ns), whatever the traffic. A receive clock may therefore
be at most 6.6% fast relative to ``core_clk``, a shortest lane period of
0.938 ns. Within the bound, the buffer holds only the pairs in flight through
the pointer synchronizer, about 4 to 6 of its 32 pairs.

Receive lane
============

The lane clock is ``rx_fclkN`` in functional mode and ``core_clk`` in shift
mode, selected by ``gse_clock_mux``. One rising-edge and one falling-edge
register capture the 34 pins (data, frame and parity). Each pin reaches its two
registers through the same chain of delay cells, which gives them hold margin
in shift mode, and the layout stacks the two registers directly over those
cells. The lane's 68 capture registers take their clock from one buffer at
their centre. Every bit then has the same short data wire, which matters
because the last delay cell is weak. Left to placement, a register could sit up
to 25 um from its pin and move its bit by up to 45 ps against the lane. A pair
register then takes the two beats of each period, rising-edge beat first, and
checks odd parity on each.

Beats *b0* to *b3* of each group of four (33 bits each, data in 31:0 and frame
in 32) are packed into three words, bit 0 on the right::

   w0 = {b1[10:0],  b0[32:0]}     flags [45:44] = {0, perr0}
   w1 = {b2[21:0],  b1[32:11]}    flags [45:44] = {0, perr1}
   w2 = {b3[32:0],  b2[32:22]}    flags [45:44] = {perr3, perr2}

The flags carry the parity results of the beats that complete in the word. Word
*j* is written to macro *j* mod 2 at address (*j*/2) mod 32. The pair pointer
(6 bits, Gray coded) counts pairs whose two words are written, at the edge that
writes the odd word, and crosses to ``core_clk`` through a 3-stage synchronizer.

The read side reads both macros at the read pointer whenever the synchronized
pair pointer differs from it, one pair per cycle, and unpacks up to three beats
per cycle into registers that feed the frame unit. The frame unit hunts for a
header (frame bit set, good parity), runs the CRC three beats per cycle, and
loads the hand-off register.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 32 24

   * - Macro
     - Count
     - Size (um)
     - Use
     - Clocks
   * - ``fakeram_256x128``
     - 8
     - 16.72 x 84.00
     - Line data, four per bank, 128 bits of each line
     - ``core_clk``
   * - ``fakeram7_256x32``
     - 2
     - 8.36 x 42.00
     - Tags, one per bank
     - ``core_clk``
   * - ``fakeregfile_32x46``
     - 8
     - 6.08 x 16.80
     - Elastic buffers, two per lane
     - write ``rx_fclkN``, read ``core_clk``
   * - ``fakeregfile_128x64``
     - 1
     - 8.36 x 33.60
     - Waiter chains
     - write and read ``core_clk``

A data or tag macro reads at an edge with chip enable set, and a write returns
the old word. The register files write under a bit mask and hold their read
output when not read, with a clock-to-output of about 218 ps and a setup of
50 ps. The kit's simulation models of the register files have the wrong ports
and OR each write into the old word, so the project has its own models. The
macro Liberty views are typical only, so timing derates them by 10%, and every
figure that rests on them is an estimate. Every macro wrapper forces chip enable
and write enable low while ``scan_mode`` is 1. The wide-macro derivative holds
four ``fakeram7_256x256`` (33.25 x 84.00 um), two per bank, in place of the
eight ``fakeram_256x128`` (see `The wide-macro derivative`_).

The testbench's ``scan_write`` run holds ``scan_mode`` at 1 over running
traffic. In the project's own bench (``make bench``) a guard is bound into the
macro models and fails the run on any chip, write or read enable at a macro
clock edge while ``scan_mode`` is 1. It binds to both data macro kinds, and
the bench's define for the build names the kind that it requires. The run
also fails if one of the eight guarded pins has no bound guard or no checked
edge. The sign-off's testbench
drives and observes only the ports, so it has no guard. Its ``scan_write`` run
checks that ``tx_data`` and ``tx_fclk`` stay low and that traffic after the
scan is correct, but not the macro enables.

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 38

   * - Clock
     - Source
     - Period
     - Sinks
   * - ``core_clk``
     - input pin, chip PLL
     - 1.25 ns
     - core logic, data, tag and waiter macros, read side of the elastic
       buffers, DDR output cells
   * - ``rx_fclk0`` to ``rx_fclk3``
     - input pins, one per lane
     - 1.00 ns, data on both edges
     - capture registers, packing, write side of the lane's elastic buffer
   * - ``tx_fclk``
     - generated from ``core_clk`` at its output pin
     - 1.25 ns
     - none inside, forwarded with ``tx_data``

The receive clocks are asynchronous to ``core_clk`` and to each other. Only the
Gray-coded pair pointers and the reset synchronizers cross between them. The
constraints time each receive clock at its shortest period, 0.938 ns, and bound
each pointer to its first synchronizer stage by the same figure, the least time
between two pointer changes. The
modes are ``func`` and ``shift``. In ``shift``, ``scan_mode`` is 1, each lane's
clock mux selects ``core_clk``, ``scan_en`` is 1, and the chains shift at
100 MHz on ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - Clears
     - Alone, it does this
   * - ``core_rst_n``
     - Every core-domain register except the pass-through, and every lane,
       both sides
     - Stops all traffic, discards every index, waiter and tuple in flight,
       restores registers to their reset values and counters to 0, then runs
       the 384-cycle start-up window (tag sweep and wait) with
       ``idx_tready`` low and every frame dropped. The pass-through keeps running.
   * - ``rx_rst_nN``
     - Lane *N* alone, both sides of its elastic buffer, its frame unit and
       hand-off register
     - Lane *N* ignores its pins. Afterwards its frame unit hunts for a
       header. A frame in flight or waiting in the hand-off register is lost,
       uncounted, and recovered by replay, unless the fill chose it in the
       cycle before. The other lanes and the core go on.

``core_rst_n`` is asserted asynchronously and released through a 2-stage
synchronizer on ``core_clk``, which gives ``core_reset_n`` to every core unit.
The lane side of lane *N* is reset asynchronously by ``rx_rst_nN & core_rst_n``
and released through a 2-stage synchronizer on the lane clock. The core side of
lane *N* (read side and frame unit) is reset asynchronously by the core reset,
and synchronously by ``rx_rst_nN`` through a 2-stage synchronizer that
synchronizes both assertion and release. Two stages against the pointer's three
ensure that the read side sees a lane reset no later than the pointer change it
causes. The pointer synchronizer has no reset and is flushed by the minimum
reset length.

Each reset must be held low for at least 8 ``core_clk`` cycles (10 ns at 1.25 ns,
8 ns at 1.0 ns) with every clock running. The core side of a lane sees the assertion within 3 edges, and
the write pointer's reset value crosses the 3-stage pointer synchronizer within
4 edges, so after 8 cycles both pointers are at 0 before the read side leaves
reset, with one cycle of margin. In 8 ns a receive clock at its nominal rate
or faster gives at least 7 rising edges, more than its 2-stage release needs. A
slower clock releases its lane's write side later, at its second rising edge
after the reset pin rises. ``core_rst_n`` has the same minimum because it
resets every lane.

The transmit unit's request and word registers are cleared by the core reset
at once. Its two launch registers have no reset and load the cleared word at
the next edge of their own, so the low half is idle from the reset's first
rising edge. A register cleared by the core reset gates the high half, because
a half loaded at the falling edge before a reset that falls in the low phase
would otherwise reach the pins in the next high phase. The gate opens at the
first rising edge after the release, while the high-phase register still holds
the cleared word, so ``tx_data`` is idle in both phases from the reset's second
cycle. The ``reset_tx`` run drops ``core_rst_n`` at each quarter period from two
cycles before to one cycle after a request's launch edge and checks both phases
of every later cycle of the reset.

After the core reset is released, the sweep writes tag word 0 to addresses 0 to
255 of both tag macros, one address per cycle, and a wait of 128 cycles
follows. Over this start-up window of 384 cycles ``STATUS.init_busy`` reads 1,
``idx_tready`` stays low, and the fill takes every hand-off register and drops
its frame as stale. Generations restart after a core reset (the first
allocation of every entry carries generation 1), so an answer to a request sent
before the reset must not reach the fill after the window. The chiplet
delivers the last beat of every answer within 300 ns of the last beat of its
request, or not at all. The shortest reset, its release and the window last
8 + 2 + 384 = 394 cycles, the last request leaves the pins at most 2 cycles
after the reset falls, and a frame reaches the fill at most about 14 cycles
after its last beat. The window thus covers 378 cycles of answer time, against
300 at a 1.0 ns core clock and 240 at 1.25 ns. Release 1.3 had no wait and
covered 250 cycles, which was enough only at 1.25 ns. The wait costs one
register bit and its compare, and the sweep keeps its address counter.

ERROR (``STATUS[24]``) is a register with the core reset, on a scan chain like
the other registers of the register port. It holds the OR of the registered
lane error steps and ``ev_fail``, and a write to ``STATUS`` clears it unless
an error comes at the same edge. Release 1.3 built it from a spare flip-flop
with no reset pin and cleared it through its data input; the sources now hold
it as ordinary logic. The ``error_bit`` run reads ``STATUS`` in the first
access after a core reset of 8 cycles and expects ERROR at 0, and the four-state
reset check reads ``STATUS`` first after the reset and fails when ``reg_rdata``
is unknown or not 0 outside the ack cycle. ``make fourstate-read-bad`` shows
that check failing when ERROR loses its reset, and ``make bench-error-bad``
shows the ``error_bit`` run failing when a ``STATUS`` write wins over an error
at the same edge.

In ``shift`` each reset synchronizer passes its reset pin straight through, the
shift constraints hold every reset pin inactive, and the synchronizer flops are
left off the chains, so no shifted bit can clear a register. A core reset
follows every scan test.

Entry count
===========

Little's law sets the entry count: entries in use equal the miss rate times the
entry lifetime. An entry is held from its allocation to its retirement, which is
when its line read is granted. The lifetime below is counted stage by stage from
the allocation edge for the RTL's pipelines, with a chiplet response time *R*
measured from the edge that launches the last request beat to the edge of the
first frame beat at the pins. The plan assumes *R* = 32 core cycles.

.. list-table::
   :header-rows: 1
   :widths: 64 12 12

   * - Step
     - Cycles
     - Total
   * - Request select registers the entry as candidate
     - 1
     - 1
   * - Candidate checked, state PEND, request registered
     - 1
     - 2
   * - Link transmit request register
     - 1
     - 3
   * - Request word with check byte
     - 1
     - 4
   * - Launch registers, low half on the pins at the next rising edge
     - 1
     - 5
   * - High half from the falling edge (last request beat)
     - 0.5
     - 5.5
   * - Chiplet response *R*
     - 32
     - 37.5
   * - Frame beats 1 to 17 at 0.5 ns
     - 6.8
     - 44.3
   * - Receive path from the beat-17 edge to a valid hand-off register:
       capture, pair and word registers, macro write and pair pointer (2.5 to
       4.5 ns), pointer synchronizer (2 to 3 cycles), read, unpacking, frame
       assembly and CRC verdict (9.4 to 11.4 cycles measured)
     - 10.4
     - 54.7
   * - Fill chooses the lane
     - 1
     - 55.7
   * - Fill writes, entry FILLED, ready queue push
     - 1
     - 56.7
   * - Next-line register
     - 1
     - 57.7
   * - Line read granted, entry retires
     - 1
     - 58.7

The block itself holds an entry for about 27 cycles. At full rate the fill's
round robin, the release's port wait and the ready queue add about 2 more, so
the plan takes

.. math::

   L(R) = R + 29 \ \text{cycles},\qquad
   \text{cycles per line} = \max\left(1.8,\ \frac{R + 29}{\texttt{ENTRIES}}\right).

With *R* = 32 the lifetime is 61 cycles and full link rate needs 61 / 1.8 = 34
entries. Random misses land on an owned set about 6% of the time, and a
set-waiting entry lives on average about half an owner's lifetime longer, which
adds about 2 cycles to the mean lifetime and one entry. ``ENTRIES`` = 44 covers a
lifetime of 79 cycles, so the link stays the limit up to *R* = 50 cycles. For
longer response times the entries are the limit. When misses arrive faster than
the link returns lines, answers queue in the chiplet, so the measured lifetime
grows until every entry is in use (44 x 1.8 = 79 cycles). The count above is the
lifetime without that queue.

The count leaves little room at the link rate, so ``ENTRIES`` is set from the
workload run (random misses, *R* = 32, measured over 1,000 lines in steady
state). The link alone gives 1.798 cycles per line (strided misses).

.. list-table:: Measured random-miss rate, seeds 1 to 5
   :header-rows: 1
   :widths: 30 35 35

   * - ``ENTRIES``
     - Cycles per line
     - Worst seed against 1.8
   * - 40
     - 1.802 to 1.809
     - over
   * - 42
     - 1.798 to 1.801
     - over on 2 seeds
   * - 44
     - 1.796 to 1.799
     - met on every seed
   * - 46
     - 1.798 to 1.800
     - met
   * - 48
     - 1.796 to 1.802
     - over on 2 seeds

44 is the smallest count that meets the goal on every seed. More entries do not
lower the rate further, because the link is then the limit. The row for 44 was
measured again on the committed RTL (commit 62f4335). The other rows come from
the same workload run with the default of ``ENTRIES`` changed in a copy of the
RTL, made while the fill took its final form, and were not repeated.

.. list-table:: Miss throughput with ``ENTRIES`` = 44
   :header-rows: 1
   :widths: 25 25 25 25

   * - *R* (cycles)
     - Lifetime (cycles)
     - Cycles per line
     - GB/s of lines
   * - 32
     - 61
     - 1.80 (link)
     - 28.4
   * - 64
     - 93
     - 2.11
     - 24.2
   * - 96
     - 125
     - 2.84
     - 18.0
   * - 128
     - 157
     - 3.57
     - 14.3

The waiter slots are not a limit. Each slot is held for about one lifetime, so one
waiter per line needs about 34 slots and a full miss stream with several waiters
per line stays well under 128.

Bank rates
==========

With traffic spread over both banks each port stays under one operation per
cycle. The tag port of a bank sees every lookup of the bank and every fill of
it, (1 + 0.56) / 2 = 0.78 operations per cycle at full hit and miss rate. The
data port sees hit reads, fills and one release read per line.

A miss stream confined to one bank needs two operations per line on each of
that bank's ports: a tag read and a tag write, and a fill write and a release
read. It therefore runs at one line per 2.0 cycles at best, against 1.8 for a
stream spread over both banks. A hit stream confined to one bank still runs at
one tuple per cycle.

Floorplan
=========

The outline follows from the cell and macro areas at 52% utilization and an
aspect ratio of 1.4:1, taller than wide, to fit the tile column.

.. figure:: images/placed.png
   :width: 350

   Detailed placement of the 1.0 flow (stage ``11_detail`` of run 12, commit
   37959e7), with the M7 straps. The eight data macros stand in one row, the
   tag and waiter macros north of it, the elastic buffers along the south
   edge, and the two pass-through stages by the west and east edges.

.. list-table::
   :header-rows: 1
   :widths: 34 12 20 20

   * - Item
     - Count
     - Size (um)
     - Area (um²)
   * - ``fakeram_256x128``
     - 8
     - 16.72 x 84.00
     - 11,235.8
   * - ``fakeram7_256x32``
     - 2
     - 8.36 x 42.00
     - 702.2
   * - ``fakeregfile_32x46``
     - 8
     - 6.08 x 16.80
     - 817.2
   * - ``fakeregfile_128x64``
     - 1
     - 8.36 x 33.60
     - 280.9
   * - Macros
     - 19
     -
     - 13,036.1
   * - Standard cells (planned, about 0.15 um² each)
     - 50,000
     -
     - 7,500
   * - Total
     -
     -
     - 20,536

The core area is 20,536 / 0.52 = 39,492 um². At 1.4:1 the width is
sqrt(39,492 / 1.4) = 168.0 um and the height 235.1 um, so the outline is about
168 um by 235 um. The first synthesis replaces the cell estimate, and the outline
is recomputed from it before it is frozen.

Synthesis at ``ENTRIES`` = 44 (run 12) gives 65,138 standard cells with
10,207 um² of area (17,241 registers, 14,922 inverters, most of them on the QN
outputs of the kit's flip-flops, and 144 clock gates). Every legal ``ENTRIES``
value gives more than the planned 50,000 cells, because the registers alone are
a third of that count. ``ENTRIES`` is therefore set by throughput (see
`Entry count`_) and not by the cell count. Scan, timing repair, the clock
trees, hold buffers and port buffers add about a quarter to the synthesized
area, so the floorplan sizes the core for the routed cells: 1.24 times the
synthesized cell area plus the macros, at 52% and 1.4:1. The core is then
187.3 um wide and 263.8 um tall, the die with its margins 191.6 um by
268.1 um, and the routed block of run 12 has 82,968 standard cells
(12,975 um²) at 52.7% utilization.

From release 1.2 on, the die, the core and the pins are those of release
1.1, which the top has closed against. ``layout/pianola_gse_1.1_die_pins.def``
holds them, written from the routed 1.1 layout by
``scripts/die_pins_def.py`` (``make die-pins-def``). The floorplan takes the
die and the core from it, and the pin stage computes the pin places as before
and then puts every pin exactly where that DEF has it. The computed places
and those of 1.1 agree (no pin moves). The utilization then follows the
cells, and the clock gates of release 1.2 took away the enable multiplexers
of about 3,000 registers, which left room for the spare cells below.

Spare cells
-----------

The base layout carries clusters of spare cells, so that a late logic fix
can be made in metal and vias alone. The spare stage (``10_spares``) lays a
grid of 6 columns by 8 rows over the core, at a pitch of 31.2 um across and
33.0 um up, and places one cluster at each point, 2.2 um wide over three
rows. A point that falls on a macro or its halo moves to the nearest rows
that are free, and vertical moves count double, so the points of the
line-buffer row go into the channels and edge strips beside the macros. A
point that then lands within half a pitch of a cluster already placed is
dropped, which leaves one cluster instead of two at each of the three
points in the middle channel. The 45 clusters hold 675 cells and 76.8 um²,
which is 0.59% of the 13,017 um² of routed standard cells, and no row site
is farther than 24.4 um from the centre of a cluster.

.. list-table::
   :header-rows: 1
   :widths: 40 14 22 24

   * - Cell
     - Count
     - Width (um)
     - Inputs
   * - ``NAND2x1_ASAP7_75t_R``
     - 3
     - 0.324
     - tie net
   * - ``NOR2x1_ASAP7_75t_R``
     - 3
     - 0.324
     - tie net
   * - ``INVx2_ASAP7_75t_R``
     - 2
     - 0.216
     - tie net
   * - ``BUFx2_ASAP7_75t_R``
     - 2
     - 0.270
     - tie net
   * - ``AOI22x1_ASAP7_75t_R``
     - 1
     - 0.540
     - tie net
   * - ``OAI22x1_ASAP7_75t_R``
     - 1
     - 0.540
     - tie net
   * - ``DFFHQNx1_ASAP7_75t_R``
     - 2
     - 1.080
     - D on the tie net, CLK on ``core_clk``
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - 0.162
     - drives the tie net
   * - Cluster
     - 15
     - 6.318 (1.71 um²)
     -

Cells are named after their grid column and row, their kind and a number
(``spare_c3_r5_nand2_0``), and the cluster's tie-low cell drives the net
``spare_c3_r5_tie_low``, which holds every gate input and flip-flop data
input of the cluster. Every output is left open. To use a spare in a fix,
you take its inputs off the tie net and connect them and its output to the
nets of the fix, with no change below the metal.

The flip-flops are clocked from ``core_clk``. Until the tree is built their
clock pins are on the tie net as well, because the tree builder stops at a
register that is kept. The clock tree stage then connects each spare
flip-flop to the nearest leaf net of the free-running register tree, that
is, a net reached from the ``core_clk`` pin through buffers alone that feeds
registers and nothing else, if a pin of that net lies within 20 um. A
flip-flop farther away stays on its tie net, because clock stubs of up to
57 um raised the worst clock pin slew at SS from 37 to 54 ps. In the routed
layout 59 of the 90 spare flip-flops are clocked and 31 are tied. A fix that
needs one of the tied ones takes its clock from the nearest leaf in metal.
The spare flip-flops are on no scan chain.

Detailed placement legalizes the clusters, and the spare cells are fixed
from then on, so no later legalization moves them. The spare cells and their
tie nets are set dont_touch in every stage from the clock tree on, so that
no repair sizes, removes or buffers them. ``make spare-report`` checks the
routed layout for every kind in every cluster, every input on its own tie
net, every output open, every flip-flop on the register tree or tied beyond the
20 um reach, the share of
0.5% to 1% and the reach of 25 um, and ``make spares-picture`` draws the
clusters on the placed layout (``images/spares.png``).

Release 1.3 uses 28 of the spares for the ERROR bit of ``STATUS``, as a
metal-only change, with the scripts and files of commit 873816d that this
section names. The added logic (``eco/gse_error_delta.sv``) is written
against nets of the 1.2 layout (the ``QN`` outputs of the register port's
``busy``, ``request_write`` and ``request_address`` registers, of the four lane
error steps and of ``ev_fail``, a net of ``core_reset_n``, and the functional
input of the scan multiplexer in front of ``reg_rdata[24]``) and synthesized
onto the spare kinds alone, which gives 26 gates and one flip-flop. A script
(``eco/spare_map.py``) gives each gate the nearest free spare that can stand
for it, then moves gates between free spares while that shortens the wires. An
``OAI22`` or ``AOI22`` with its input pairs joined stands in for a ``NAND2`` or
``NOR2``, and a ``NAND2`` with both inputs joined for an inverter. A cluster
gives at most five cells, and ``spare_c2_r7`` none, because the route left
violations among their pins whenever more were used there. One spare buffer
beside ``ev_fail`` takes the new wire, since ``ev_fail`` also drives the FAILS
count, which lost 100 ps at SS when it drove the long wire itself. The flip-flop
is a spare that the tree already clocks. The functional input of
``reg_rdata[24]`` is joined at the data input of its scan multiplexer, so the
chain through that register stays as it is.

.. list-table:: Spares used by release 1.3
   :header-rows: 1
   :widths: 40 20 40

   * - Cell
     - Count
     - Functions
   * - ``NAND2x1_ASAP7_75t_R``
     - 15
     - 14 NAND2, 1 inverter
   * - ``NOR2x1_ASAP7_75t_R``
     - 5
     - NOR2
   * - ``INVx2_ASAP7_75t_R``
     - 5
     - inverter
   * - ``OAI22x1_ASAP7_75t_R``
     - 1
     - NAND2
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - buffer for ``ev_fail``
   * - ``DFFHQNx1_ASAP7_75t_R``
     - 1
     - the ERROR register

The other 647 spares stay tied with their outputs open, and
``make eco-own-checks`` runs the spare report with the 28 counted apart. The
ECO route is described in the integration guide (Release 1.3).

Data flows from south to north in five bands (heights planned).

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Band
     - y (um)
     - Contents
   * - South strip
     - 0 to 22
     - Lanes 0 and 1 at the west, the transmit pins and DDR cells in the
       middle, lanes 2 and 3 at the east (about 37 um per lane and 20 um for
       transmit). Each lane has its 36 pins, its capture registers stacked
       over the pins' delay cells, and its two elastic-buffer macros on either
       side with their pin edges facing the capture cluster.
   * - Link band
     - 22 to 64
     - Unpacking, frame units, CRC and hand-off registers above each lane, the
       fill in the middle, the request select and link transmit registers
       beside the transmit cells.
   * - Pass-through band
     - 64 to 80
     - Stage one by the west edge and stage two by the east edge. The bus runs
       on M4 and M6 and is crossed by the fill data on M5 and M7.
   * - Line-buffer row
     - 80 to 166
     - The eight data macros in one row, bank 0 in the west half and bank 1 in
       the east half.
   * - North band
     - 166 to 235
     - Tag macros (bank 0 west, bank 1 east), coalescer, lookup, waiter macro,
       release and egress, with ingress, registers and the tuple output
       register by the north pins.

Every macro has its pins on one long edge, on M4. The data macros are paired
back to back, so that their pin edges face outward and five channels serve the
eight pin edges. The row is 8 x 16.72 = 133.8 um of macros, which leaves 34.2 um
for channels, about 8 um for each of the three inner channels, which serve two
pin edges each, and about 5 um for the two at the edges. The macros block M1 to
M4 only, so the line data runs north and the fill data south over them on M5
and M7. The hit path to the north pins does not cross the pass-through bus.

Routing layers are M1 to M7 for signals. The power grid uses the M1 and M2
rails, with straps on M5, M6 and M7 (planned pitches 2.16, 4.32 and about
10 um). The M7 straps are the block's supply pins, and the top's M8 straps are
taken to cross them every 20 um, where the grid is fed in the drop analysis. M8
and M9 stay free for the top.

Clock trees and scan
====================

The ``core_clk`` pin sits on the south edge beside ``tx_fclk``, in the middle of
the transmit pins. Its tree is balanced over flops and macros to 80 ps of skew
and 350 ps of insertion delay. Each
``rx_fclkN`` pin sits in its lane's part of the south edge. After the lane's
clock mux, one buffer at the centre of the 68 capture registers drives them, so
that data and clock to them match within 50 ps, and the rest of the lane has a
tree of 350 ps insertion. The capture registers are clocked earlier than the
pair register, so the paths between them need hold buffering. The 32 data cells
and the clock cell of link transmit (33 DDR output cells) hang on one leaf
buffer that the ``core_clk`` pin drives ahead of the tree, and sit in one row,
so each data pin stays within 40 ps of ``tx_fclk``. The clock of these cells is
also the data of their pins, so the timer gives the path no common-path credit
and derates all of it, both ways. From a pin on the north edge that path took
about 350 ps at SS, and 10% of two such paths left no room in the 80 ps window.
Beside the pin it takes about 105 ps.

Registers that load under an enable take their clock through an integrated
clock gate (``gse_clock_gate``, one kit ICG cell each, ``ICGx4_ASAP7_75t_L``).
There are 332 gates on ``core_clk``, one for each enable, and 13,645 of the
17,277 registers (79.0%) sit behind one: the frame units' line words, hand-off,
group, hold, header, saved and CRC registers, the lanes' unpacked beats, each
miss-status entry's line, chain and state fields, each place of the index
FIFO, each batch count, the release stages, the egress skid places and tuple
data, the waiter free list, the lookup head and tag hold, the event counters
and the replay settings. The gates that release 1.2 adds, and why each pays,
are given in `Power`_. A gate in front of registers with a reset is open while
``core_reset_n`` is low, so that the reset also takes effect at a clock edge
in simulation. The test enable of every gate is ``scan_en``, so all chains
shift through open gates. The tuple data is the one output register behind a
gate. The other port-path registers, the transmit launch registers, the
synchronizers and the capture registers are never gated. The tree behind each
gate is built first, so that the register tree balances gated and free
registers alike. The 4x gate drives a cluster of registers with fewer buffers
below it than the 2x gate of release 1.1, which took the gated registers'
insertion delay back to that of 1.1.

Scan uses 16 chains, ``scan_in[15:0]`` to ``scan_out[15:0]``, stitched by
location after the first placement. The routed block of release 1.2 has
16,915 flops on the chains, 1,057 or 1,058 in each, which load in about
10.6 us at 100 MHz. The spare flip-flops are on no chain, and so is the
ERROR register of release 1.3, which is one of them. Each
chain starts with a rising-edge flop. The 32 falling-edge transmit launch
registers follow straight after the first flop of their chains, because a
falling-edge flop at the head would leave ``scan_in`` only half a cycle after
its input delay. No lock-up latch is needed, and such a chain shifts out one
cycle earlier than its length. The synchronizer flops and the lane capture
registers, which take the receive pins directly, are left off the chains. The
rest of each lane shifts on its lane tree, fed by ``core_clk`` through the clock
mux. Until stitching, ``scan_out`` is tied low in the RTL.

Timing budgets at the ports
===========================

All budgets are in ``func`` at the SS corner (0.63 V, 100 C), with setup
uncertainty 40 ps on ``core_clk``, 30 ps on the receive clocks and 1 ps on
``tx_fclk``, and 10 ps hold uncertainty on every clock. Data and ``tx_fclk``
leave on the same ``core_clk`` edge, so the clock's jitter is common to both.
``tx_fclk`` carries 1 ps only because sign-off wants every clock's setup
uncertainty above zero. The input and output delays are taken from the clock at
the block's pin, so the block's own insertion delay counts in its favour on
inputs and against it on outputs.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Ports
     - Outside
     - Left inside
   * - ``idx_tvalid``, ``idx_tdata``, ``idx_tlast``, ``tup_tready``,
       ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - 500 ps input
     - 1,250 − 500 − 40 = 710 ps from pin to register, plus the capturing
       register's clock insertion
   * - ``idx_tready``, ``tup_*``, ``reg_ack``, ``reg_rdata``
     - 680 ps output
     - 1,250 − 680 − 40 = 530 ps from the clock pin to the output pin. With
       350 ps of insertion, 180 ps remain for clock-to-output and the wire,
       so these registers sit at their pins.
   * - ``pt_in``
     - 560 ps input
     - 650 ps to stage one, plus its clock insertion
   * - ``pt_out``
     - 560 ps output
     - 650 ps from the clock pin, 300 ps after insertion. Stage one to stage
       two crosses the block in a full cycle.
   * - ``rx_dataN``, ``rx_frameN``, ``rx_parityN``
     - valid 180 ps before to 180 ps after each ``rx_fclkN`` edge
     - The data-minus-clock delay from the pins to the capture registers must
       lie in a window of 360 − 30 − 10 = 320 ps less the registers' setup and
       hold. The spread of that delay across a lane's 34 bits is held to
       50 ps.
   * - ``tx_data``
     - ±40 ps of ``tx_fclk`` on both edges
     - Matched cells on one leaf and matched output wires
   * - ``scan_in``, ``scan_out`` (``shift``)
     - 5.0 ns
     - Half the 10 ns shift period

The reset pins are asynchronous and are timed only into their synchronizers.
Inside the block, the loop through line compare, decision and allocation is one
cycle by design, closed with the limited share of SLVT cells (at most 25%).

Power
=====

Power is the sign-off's figure for the routed block on the workload run
(``+test=workload``), at TT, with the activity of every pin from a
simulation of the final netlist and extracted wires. Macro power rests on
estimates: the fakeram Liberty charges a fixed energy at every clock edge,
and the requirements' figures (3.5, 1.2, 0.8 and 1.5 mW) are added to each
macro. Release 1.2 lowers the standard-cell power, the total less the
macros' part, and a saving from gating a macro clock would be the model's
and is not counted. No macro clock gate was added.

``make power-breakdown`` sums the sign-off's per-instance power by unit and
by kind. Release 1.1, measured again with the locked testbench (run 17),
draws 139.28 mW, of which 106.49 mW are macros and 32.79 mW standard cells.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Kind (release 1.1)
     - Cells
     - mW
   * - Registers
     - 17,277
     - 14.13
   * - Clock tree buffers
     - 1,658
     - 6.34
   * - Logic
     - 48,793
     - 5.87
   * - Repair buffers
     - 4,909
     - 4.87
   * - Port buffers
     - 1,696
     - 0.90
   * - Hold buffers
     - 4,811
     - 0.52
   * - Clock gates
     - 144
     - 0.10
   * - Scan multiplexers and scan enable tree
     - 3,958
     - 0.07

Registers and their tree are 62% of the standard-cell power. A register
clocked in every cycle draws about 1.0 uW whether it loads or not, and one
behind a gate 0.15 to 0.5 uW, and 6,769 registers (39%) had no gate. Of
those, about 3,000 have an enable that is rarely true: the index FIFO writes
one place a cycle, each miss-status entry changes its state fields a few
times a miss, a batch count moves only with its own tuples, and a frame unit
writes two or three of the sixteen words of its line a cycle. The egress skid
places loaded every pushed tuple, although they are read only when a tuple
waits behind a full output register. Standard-cell leakage at TT is about
0.1 mW in all (the 2.55 mW of leakage are nearly all macros), so threshold
recovery has nothing to gain. The pass-through bus (4.98 mW) and the lanes'
capture and packing registers move data in every cycle by their function,
and the lookup's compare logic draws 0.34 mW in all, so neither gating nor
isolation of them pays.

.. list-table::
   :header-rows: 1
   :widths: 30 34 12 24

   * - Measure
     - Why
     - Expected (mW)
     - Measured (run 18, mW)
   * - Clock gates on the rarely loading registers: 15 FIFO places, 44
       entry state groups, 64 batch counts, 16 words a frame unit, the frame
       units' saved fields and the tuple data
     - 3,400 registers clocked in every cycle, and the leaf buffers that
       clock them
     - 3.0
     - 3.61 (registers 14.13 to 10.77, tree 6.34 to 5.20, logic and enables
       up 0.69)
   * - Skid places load only with a tuple that waits
     - 1,608 registers loaded with every tuple, 0.79 mW
     - 0.6
     - 0.71
   * - 4x clock gate cell in place of the 2x
     - insertion delay (see P3 of the design review), not power
     - 0
     - 0.04 more
   * - Tree clusters of 32 registers and 25 um in place of 24 and 20
     - fewer leaf buffers
     - 0.3
     - 0.28 more, so not kept

The gates' enables are exact. Each is true in every cycle in which the old
code could change one of its registers, or is the old enable itself, so the
values seen at the ports are those of 1.1, with one exception. ``tup_tdata``
loads only with a tuple, and between tuples keeps the last one, which
``tup_tvalid`` low marks as unused. The skid places now load only with a
waiting tuple, and only a waiting tuple is read out of them. The frame
units' saved fields load only when a hand-off load has to wait, and only
that late load reads them.

Model checking of the coalescer
===============================

Two Murphi models check the coalescer's rules on a scaled-down design before
you run the testbench. ``link_messages`` treats the link as a set of messages
that can be lost, duplicated, delayed and reordered, and checks generations,
replay, failure and the core reset. ``lookup_pipeline`` follows the RTL cycle by
cycle, from stage 1 through the fill, the ready queue, the line read and the
chain walk, and checks the bypasses, the data-port arbitration and the request
select. You run both with ``make model``. The runs are outside CI, each is
limited to 300 s and two threads, and a run that does not finish fails.

Sizes
-----

The models are small enough to explore every state, and each size is chosen so
that the hazard it targets can still occur.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Model
     - Size
   * - ``link_messages``
     - One bank with three lines. Lines 0 and 1 share set 0, line 2 is alone in
       set 1. Two entries (a scalarset, so symmetric states are merged), three
       waiter slots, three messages in flight, two generations, a retry limit of
       1 and one core reset.
   * - ``lookup_pipeline``
     - One bank with four lines. Lines 0 and 1 share set 0, lines 2 and 3 are
       alone in sets 1 and 2 and carry the tag bits of line 0, so a tag word of
       the wrong set can give a false hit. Two entries, three waiter slots, an
       egress queue of 4 and a retry limit of 1. Lookups use lines 0 and 1.
       Each rule fires one clock cycle with its inputs (an index, an answer, a
       replay that becomes due, an egress drain).

``lookup_pipeline`` runs in three settings that must pass:

* the default above,
* ``lookup_pipeline_two_sets`` with two waiter slots, lookups of lines 0 to 2,
  a stalling egress and no replays,
* ``lookup_pipeline_failure_held``, the failure push that the RTL uses (see
  below).

What the models check
---------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Properties
   * - Ownership
     - At most one entry in PEND, FILLED or FAILED per set, and at most one
       entry in WAIT or PEND per line. A blocked entry has an owner. No fill
       writes a set that another entry owns, or a line that release has not
       read yet.
   * - Data
     - A hit, a fill and every tuple carry the data of their own line. A
       filled line is in the buffer. A fill takes only the answer of the
       current allocation, and a frame from before a core reset is never
       taken.
   * - Order
     - One writer of an entry state, one ready-queue push and one egress push
       per cycle. A waiter word is read only after its write and only inside
       its chain, the chain length equals the entry's count, and no waiter
       joins after the next-line stage. A fill waits at most one cycle for the
       data port, a release read at most one cycle per entry.
   * - Deadlock
     - Deadlock detection, and the liveness property that every lookup is
       decided and every waiter released.

Every passing run also reports its cover properties, for example a fill of
the set in the first stage-2 cycle, a failure due in the cycle its fill
writes, and a set-waiting candidate checked in its owner's retire cycle. A
cover that is never hit shows that the model cannot reach the hazard.

What the models leave out
-------------------------

The models have one bank, two entries and two generations, where the RTL has
two banks, 44 entries and 8-bit generations. Lane reception, CRC, the four
hand-off registers and the fill's lane round robin are reduced to one
hand-off register in ``lookup_pipeline`` and to lossy messages in
``link_messages``. The replay prescaler is an input that makes an entry due in
any cycle. Batches, TLAST, the registers and the pass-through are not modelled.
``lookup_pipeline`` lets a fill wait one cycle behind a hit read, whereas the
RTL holds the hits of a bank while one of its hand-off registers waits, so the
RTL fill never waits. The testbench covers what the models leave out.

Rules the models settled
------------------------

Each rule is a constant of a model. The passing runs use the values in the
table, and each broken-rule run flips one of them.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Constant
     - Rule
   * - ``ANSWER_BOUND``
     - The chiplet answers long before an entry is allocated again with the
       same generation. In the RTL this is the 300 ns answer bound against
       8-bit generations.
   * - ``SWEEP_BOUND``
     - The start-up window after a core reset ends only after every answer to
       a request from before the reset has arrived. In the RTL the 300 ns
       answer bound is shorter than the minimum reset and window at either
       core clock (see `Clocks, modes and resets`_).
   * - ``FAILED_MATCHES``
     - A FAILED entry never matches a lookup.
   * - ``RELEASE_FAILED``
     - A FAILED entry joins the ready queue and its waiters leave with the
       error bit.
   * - ``BYPASS_FIRST_CYCLE``, ``BYPASS_CHECKS_SET``
     - A fill writes its tag word into the stage-2 hold register also in the
       lookup's first stage-2 cycle, and only for the lookup's own bank and
       set.
   * - ``FILL_STALLS_STAGE2``
     - Stage 2 holds the lookups of a bank while a fill of that bank waits for
       the data port.
   * - ``FAIL_WAITS_FOR_FILL``, ``FILL_WINS_ITS_ENTRY``, ``FAIL_HELD``
     - A failure never meets a fill in one ready-queue push. The default
       model fails no entry in a cycle with a fill. The RTL instead lets the
       fill of the candidate win over its failure, holds a failed entry in a
       register until a cycle without a fill push, and fails no other entry
       while one is held. ``lookup_pipeline_failure_held`` checks that choice.
   * - ``CHECK_AT_PICK``
     - Ownership is checked in the cycle after the pick, from the current
       state, not at the pick.
   * - ``RETIRE_CLEARS_BLOCKED``
     - The retire of an owner clears ``blocked`` on every entry of its set.

Results
-------

The figures below are from one run of ``make model`` at the RTL of commit
6766c99, with two threads for each verifier (all sixteen runs, compilation
included, took 6 min 38 s). Times are wall-clock seconds as reported by the
verifier.

.. list-table:: Runs that must pass
   :header-rows: 1
   :widths: 40 22 22 16

   * - Run
     - States
     - Rules fired
     - Time (s)
   * - ``link_messages``
     - 746,407
     - 5,563,880
     - 36
   * - ``lookup_pipeline``
     - 310,141
     - 1,389,327
     - 30
   * - ``lookup_pipeline_two_sets``
     - 1,075,273
     - 8,974,800
     - 154
   * - ``lookup_pipeline_failure_held``
     - 332,965
     - 1,444,623
     - 28

Each broken-rule run must stop on the named check. Its counterexample shows the
hazard, and a directed testbench test drives the RTL into the same alignment.
The test is named by its testbench run and the label it prints. The tests
drive the alignment from the ports alone. ``make bench`` adds a monitor that
counts each targeted alignment inside the design and fails a run in which one
was never hit. The sign-off's testbench runs the same stimulus without it.

.. list-table:: Broken-rule runs
   :header-rows: 1
   :widths: 20 16 34 30

   * - Run (flipped rule)
     - Stops on
     - Hazard in the counterexample
     - Testbench test
   * - ``link_answer_bound`` (``ANSWER_BOUND``)
     - old answer carries the new generation
     - An entry fails, is freed, and is allocated twice more until its
       generation wraps. A resend of the first allocation then matches the new
       one.
     - ``errors``, "stale answer after an error release and entry reuse"
   * - ``link_sweep_bound`` (``SWEEP_BOUND``)
     - old answer carries the new generation
     - An answer sent before a core reset arrives after the sweep and meets an
       entry that restarted at generation 1.
     - ``reset_core``, "answers in flight across the reset"
   * - ``link_failed_matches`` (``FAILED_MATCHES``)
     - hit returns another line's data
     - A lookup of a FAILED entry's line hits and returns the data of the set.
     - ``errors``, "lookups while a failed entry is released"
   * - ``link_failed_kept`` (``RELEASE_FAILED``)
     - deadlock
     - The waiters of a FAILED entry are never released.
     - ``errors``, "retries exhausted"
   * - ``link_failed_kept_liveness`` (``RELEASE_FAILED``)
     - liveness property
     - As above, with deadlock detection off.
     - ``errors``, "retries exhausted"
   * - ``pipeline_bypass_first_cycle`` (``BYPASS_FIRST_CYCLE``)
     - hit on a line not in the buffer
     - A lookup of a resident line reads a tag hit in its first stage-2 cycle
       while the fill of its set mate writes, and hits on the old line.
     - ``hazards``, "fill of the own set and of a same-tag set in a lookup's
       first stage-2 cycle"
   * - ``pipeline_bypass_any_set`` (``BYPASS_CHECKS_SET``)
     - hit on a line not in the buffer
     - A waiting lookup takes the tag word of a fill of another set with the
       same tag bits and hits.
     - ``hazards``, "fill of the own set and of a same-tag set in a lookup's
       first stage-2 cycle"
   * - ``pipeline_failure_with_fill`` (``FAIL_WAITS_FOR_FILL``)
     - two writers of one entry state
     - The answer of an entry is written in the cycle its last timeout is
       checked, so the fill and the failure both write the entry.
     - ``errors``, "answer chosen in the cycle the last retry times out" and
       "failure of an entry deferred by its own fill in the check cycle"
   * - ``pipeline_failure_deferred`` (``FAIL_WAITS_FOR_FILL`` with
       ``FILL_WINS_ITS_ENTRY``)
     - two ready-queue pushes in one cycle
     - An entry fails beside the fill of a second entry, and its deferred push
       meets the fill of a third entry in the next cycle.
     - ``errors``, "failure while two other entries fill back to back"
   * - ``pipeline_fill_starved`` (``FILL_STALLS_STAGE2``)
     - fill waits too long for the data port
     - A stream of hits on the old line keeps the data port, and the fill of
       its set mate waits.
     - ``hazards``, "fill against a stream of hits on the old line"
   * - ``pipeline_check_at_pick`` (``CHECK_AT_PICK``)
     - one owner per set
     - Two misses on one set are allocated in consecutive cycles. The second
       is picked while the first is still WAIT, so both send.
     - ``hazards``, "two misses on one set in consecutive cycles" and
       "several lines on one set"
   * - ``pipeline_blocked_kept`` (``RETIRE_CLEARS_BLOCKED``)
     - blocked entry has an owner
     - A set-waiting entry is blocked in the cycle before its owner retires
       and stays blocked with no owner.
     - ``hazards``, "set ownership with unsent requests and tup_tready low"
       and "miss on a set whose owner retires"

The first two rules are bounds on the chiplet and the reset, not on the RTL,
so their tests check that answers inside the bounds are dropped as stale. A
generation wrap within the answer bound cannot be driven on the RTL.

The 1.0 GHz speed grade
=======================

Release 2.0 runs the same function at a 1.0 ns ``core_clk`` for the
accelerator's faster bin. It keeps the pins, pin order and outline of release
1.2 (die 191.6 um x 268.1 um), ``ENTRIES`` = 44, utilization 52% and every
other target of the block. The receive lanes are unchanged at 1.0 GHz DDR, and
the transmit lane runs at 2.0 Gbit/s per pin.

The link still delivers one frame a lane every 9 ns, so one line every
2.25 ns, which is now 2.25 core cycles:

.. math::

   \frac{9\ \text{ns} / 4}{1.0\ \text{ns}} = 2.25\ \text{cycles per line}.

The miss stream then needs one request per 2.25 cycles, 44% of the transmit
rate. The elastic buffer's read side gains margin, since two 44-bit words a
core cycle are 88 bits per ns against 66 written. The entry lifetime is
counted in core cycles and does not change. With the chiplet answering in *R*
cycles, the 44 entries hold the link rate up to *R* = 44 x 2.25 - 29 = 70
cycles. The workload run at 1.0 ns measures a hit latency of 5 cycles, one
tuple per cycle on hits, and 2.249 cycles per line on misses (2.244 with TLAST
on every index, 2.247 strided), at *R* = 32 cycles.

A frame unit loads its hand-off register late, one cycle after the frame
completes, only when the frame completes at most 6 cycles after the one before
on the same lane (see `Errors and replay`_). The lane passes beats to
``core_clk`` in pairs of packed words, so a beat reaches the core side 3 to 6
beats after its edge, and the last beats of two frames, at least 18 beats
apart, reach it at least 15 beats apart. At the fastest lane clock within the
bound (0.938 ns) that is 7.035 ns, or 7 cycles at 1.0 ns, so the late load does
not occur at 1.0 ns. At 1.25 ns the 15 beats are 5.6 cycles and it does. The
argument takes the pointer synchronizer to pass a change at the first edge
after it, as simulation does. A synchronizer that resolves a cycle late can
bring two completions within 6 cycles in silicon, so the late-load logic stays
in the design, and the project's bench checks it in its 1.25 ns runs.

The testbench derives every stimulus time, replay timeout and expected window
that the link sets in ns from the period. The sign-off runs its eleven runs at
1.0 ns, and ``make bench`` runs each of them at 1.0 ns and at 1.25 ns, since a
1.0 GHz part must also work at 800 MHz.

The delays outside the block at the north and west-east ports stay the same in
ns, because the slot and the top's wires stay. The block keeps the rest of the
1.0 ns cycle, less 40 ps of uncertainty:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Ports
     - Outside
     - Left inside
   * - index, ``tup_tready`` and register inputs
     - 500 ps input
     - 460 ps from pin to register, plus the register's clock insertion
   * - ``idx_tready``, ``tup_*``, ``reg_ack``, ``reg_rdata``
     - 680 ps output
     - 280 ps from the clock pin to the output pin
   * - ``pt_in``, ``pt_out``
     - 560 ps input and output
     - 400 ps each

The chiplet's answer bound is 300 ns, which is 300 cycles at 1.0 ns. The
start-up window after a core reset therefore lasts 384 cycles (see `Clocks,
modes and resets`_), and firmware sets ``REPLAY.timeout`` to 20 ticks at
1.0 ns (interface specification, Link transmit). The macro power for the
static drop analysis scales with the clock: 4.375, 1.5, 1.0 and 1.875 mW for
the 256x128, 256x32, 32x46 and 128x64 macros.

Timing plan
-----------

The first synthesis and placement of these sources at 1.0 ns (run 25 in the
run records) miss setup on ``core_clk`` by up to 377 ps at placement, at SS
with scan flops, clock gates, OCV and uncertainty in, on 1,488 endpoints. The
misses fall into the groups below. The fixes cost area only where stated,
because the outline and the 52% utilization stay, and release 1.3 stood at
52.74% of a band that ends at 53%. That leaves about 130 um² of standard-cell
growth for every repair and hold buffer.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 38 20

   * - Group
     - Worst (ps)
     - Ends
     - Fix in the next step
     - Area
   * - Match and allocate loop (stage 2 of lookup into ingress, waiters and
       coalescer)
     - -377
     - 492
     - RTL: take the bypass of the newest entry to the last gate of the join
       term, one-hot decisions from registered state, one driver each for the
       advance and allocate controls
     - about +1 um²
   * - Fill hand-off (frame unit entry into the fill's check, chosen line into
       the stage-2 tag bypass)
     - -265
     - 31
     - SLVT on the four check cones; register the chosen line instead of its
       select
     - about -4 um²
   * - Retire (next-line stage into the entries, data macro enables and the
       ready queue)
     - -241
     - 301
     - RTL: the start term enters each entry's update at its last gate; SLVT on
       the port arbitration
     - about +0.5 um²
   * - Waiter macro read into the batch counts of egress
     - -189
     - 121
     - RTL: a per-batch flag for the last open index replaces a 9-bit select and
       compare; place the waiter macro beside egress
     - about -5 to 0 um²
   * - North outputs (280 ps)
     - -167
     - 15
     - stitch each chain's last flop beside its ``scan_out`` pin; SLVT on the
       tuple output path
     - 0
   * - Candidate check of the request select
     - -167
     - 451
     - RTL: select with the registered one-hot candidate and reuse its prefix
     - 0
   * - North inputs (460 ps)
     - -149
     - 68
     - RTL: form both next states and let the port select at the register
     - about +6 um²
   * - Ingress, event counters
     - -47, -37
     - 9
     - SLVT
     - 0

Threshold swaps keep the footprint, but SLVT stays at most 25% of the cells and
the receive capture clusters and their delay cells take no swap, since they set
the receive skew. Hold at FF is closed with delay cells sized for it, within
the area budget. The trial's repairs already spent the budget: behind the clock
tree they added 1,040 hold buffers and at global route 769 more buffers, which
took the cells to 53.01% before any repair on extracted wires.

Timing closure
--------------

Release 2.0 meets 1.0 ns with four RTL changes that cost no area and five
changes to the layout flow. The RTL changes keep every port cycle that the
interface specification states. Each one moves a late signal to the last gate
of its cone, or replaces a decode behind a register with a one-hot form of the
same register. The locked testbench passes on the RTL at 1.00 ns and 1.25 ns,
the netlists are proved equal to the RTL, and the reference model's tests pass.
The changes add or remove registers, so no proof of the new RTL against the
1.3 RTL exists, and the testbench is the evidence that the function is kept.

Match and allocate loop
  Stage 2 forms hit, allocation, join, advance and head advance for both tag
  results and without the bank hold, and the tag compare and the hold select
  them in the last gate. The older entries and the newest one are reduced
  apart, and ``recent_same`` corrects the newest entry after the 44-way
  reductions, so the loop stays one cycle with the newest entry's bypass.
  Stage 2 keeps its tag compare result instead of the 24-bit tag word. A fill
  of its set is compared as it is written, which is exact because the stage 2
  line changes only at a head advance, after which the flag is loaded again.
  The ingress head, the spare entry and the spare slot load behind clock gates,
  so the late advance and allocation drive one gate enable each, and the stage
  2 registers have their own copies of the last advance and allocation gates.
  Ingress forms the bank parity as a line enters the head instead of storing it
  in each place. The decision and its cycle are unchanged.

Fill hand-off
  Each frame unit registers its hand-off entry a second time, as a one-hot row
  (entry / 8) and column (entry mod 8), on the clock gate of ``hof_entry``. The
  fill then reads the entry table through one AND gate instead of a decoder
  behind the hand-off register. The copy loads at the same edges as
  ``hof_entry``, and the fill reads it only while the hand-off is valid, so
  every lane check and fill write happens in the same cycle as before.

Egress and the north inputs
  Each batch keeps a last-tuple flag from its own count and closed flag, so the
  batch number read from the waiter macro only selects one flag. Every egress
  register that depends on ``tup_tready`` has its next value formed for both
  values of the pin, which selects at the last gate, and the side fields load
  behind their own clock gate. The register port captures the request fields
  in every idle cycle, and ``reg_req`` decides only whether the access starts.
  The fields are read only during the access, so ``reg_ack`` and ``reg_rdata``
  keep their cycles.

Retire and the candidate check
  The ready queue forms its count for both outcomes of the head load, and its
  store is read with a rotating one-hot pointer. Each entry compares the
  registered retire number and set ahead of the strobe, and the generation has
  a clock gate of its own whose data is only the increment. The candidate check
  reads the candidate's state, due flag and retry test through the registered
  one-hot pick instead of decoding the binary candidate, and the pick forms its
  two round-robin searches in parallel. The event counters form their increment
  ahead and the event only selects it. The same candidate is picked, and the
  same request, replay, failure and count happen in the same cycle.

The layout flow changes are these:

* Repair may use SLVT cells, in place of larger cells and buffers. The receive
  capture registers and their delay cells are kept out of every swap and
  sizing. SLVT stays far under the 25% limit (see the run records).
* The transmit launch registers and their gates stand in SLVT in rows of their
  own above the DDR cells, and repair leaves the gates and the registers' nets
  to them alone. A falling-edge launch has half a cycle at 1.0 ns to reach its
  pin against the forwarded clock, which leaves the core beside the
  ``core_clk`` pin. From where placement put them, the gate's 19 fF wire took
  108 ps and broke the transmit window by 42 ps at global route.
* Each scan chain ends at the flop nearest its ``scan_out`` pin, since in
  functional mode that flop drives the pin within the 280 ps output budget.
* Synthesis runs at high effort, which gave 4% fewer cells and 77 um² less
  area for the same estimated slack.
* The repair on the extracted wires ends with a functional round at SS and one
  at FF, because a round's routes can take a longer way than the ones before.

The waiter macro stays at the west junction of the north band, and the density
cap over the middle channel's mouth stays off. After the egress change the
waiter read meets timing without a move, and the global route has no
overflow at the mouth. Hold at FF is closed by the hold repair, the one step
that may use the kit's delay cells (HB1 to HB4). Of the 3,998 cells that it
added in run 30, 3,930 are delay cells and 68 are buffers.

The clock tree builder and its settings are those of 1.2. The insertion of
371 ps that run 25 read at global route is the router's estimate of the clock
wires on their global routes, which overstates them. In run 28 one tree read
372.7 ps at global route and 318.5 ps on its extracted wires at SS. The own
clock report reads 345.2 ps at SS on the final layout, where the longest
branches run through the clock gates of large register groups and their own
subtrees (run records, run 30).

The sign-off of release 2.0 (run 30, commit 40f2b84) measures:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit
     - Release 2.0
   * - Worst setup slack, SS to FF, both modes
     - 0
     - 8.3 ps (transmit window), 18.8 ps on ``core_clk``
   * - Worst hold slack, SS to FF, both modes
     - 0
     - 1.9 ps (receive lane 1 and shift, at FF)
   * - Standard cells, synthesized and routed
     - 100,000
     - 62,575 (10,101.3 um²), 81,830 (12,977.2 um²)
   * - Utilization
     - 52% ± 1
     - 52.66%
   * - SLVT share of cells
     - 25%
     - 4.35%
   * - ``core_clk`` insertion and skew, SS / FF
     - 350 ps, 80 ps
     - 345.2 and 54.6 ps / 236.4 and 42.7 ps
   * - Receive skew per lane, SS / FF
     - 50 ps
     - 29.0 / 9.0 ps
   * - Transmit pins against ``tx_fclk``, SS / FF
     - ±40 ps
     - 11.0 / 5.8 ps
   * - Static IR drop, VDD / VSS
     - 2.5%
     - 1.78 / 1.87%
   * - Power at TT on the workload, standard cells and total
     - none
     - 32.61 mW, 159.9 mW


The wide-macro derivative
=========================

The derivative, release 3.0, is the release 2.0 design with the line buffer's
data in four ``fakeram7_256x256`` macros, two per bank, in place of eight
``fakeram_256x128``. Slice 0 of a bank holds line bits 255:0 and slice 1 bits
511:256. The function, the 1.0 ns clocks, the ports, the pins, the pin order
and the outline are those of 2.0, and every other unit is unchanged. Both
releases build from one tree, and the build setting ``DATA_MACRO`` selects
one of them:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 2.0
     - Release 3.0
   * - ``DATA_MACRO``
     - ``fakeram_256x128:4`` (the default)
     - ``fakeram7_256x256:2``
   * - Design file, configuration
     - ``design.json``, ``signoff/pianola_gse_1g.toml``
     - ``designs/pianola_gse_w.json``, ``signoff/pianola_gse_w.toml``
   * - Data wrapper
     - ``rtl/gse_sram_data.sv``
     - ``rtl/wide/gse_sram_data.sv``
   * - Build folder
     - ``build``
     - ``build/w``
   * - Data macros, macros in all
     - 8 (16.72 x 84.00 um, 267 signal pins), 19
     - 4 (33.25 x 84.00 um, 523 signal pins), 15
   * - Macro power for IR at 1.0 GHz
     - 4.375 mW each
     - 8.75 mW each

The data wrapper of the build carries the package ``gse_data_pkg``, whose
``SLICE_BITS`` gives the line bits of one macro, and the line buffer
instantiates ``512 / SLICE_BITS`` slices per bank under the block name
``g_quarter``, so that the 2.0 build keeps its instance names. Synthesis and
the equivalence scripts read the build's Liberty list, macro placement, pins,
the floorplan check and the scan-mode enable check take the kind and count,
and the bench gets the kind as a define for its macro guard. The
constraints derate every macro by its kind's pattern, so one SDC serves both.

The two macros have the same Liberty timing. One 256x256 footprint (2,793.0
um²) is 16 um² smaller than two 256x128, so the macros take 12,972.3 um² and
utilization from the macros alone moves from 52.66% to about 52.53%. A line
access enables two macros in place of four, so the 256x256 is taken at twice
the 256x128's power estimate for IR, and the data macros' total stays 35 mW.

The data row stays between the pass-through band and the north band, bank 0
west and bank 1 east. Each bank's pair stands back to back, so the outer
channels serve one pin edge each (523 pins) and the middle channel two
(1,046 pins). ``OUTER_CHANNEL_WEIGHT`` of 0.5 splits the 54 um of free width
1:2:1, into channels of 13.6, 27.0 and 13.1 um, or 39 pins per um. Each tag
sits on its own bank's back, and the waiter beside bank 0's tag, toward the
centre and the egress. The two other arrangements, each pair face to face
and every pin edge facing west, overflowed more or missed setup at global
route (run 34 in the run records).

``scan_write`` makes one line resident in every slot at a tag of 0 to 7
before it starts, because its scan-mode indices carry such tags, and without
resident lines they all missed and no data macro was enabled in scan mode.
With them 4 to 72 indices hit in scan mode over seeds 1 to 8, and the guards
see the data macros held off. ``make bench-scan-blocking-bad`` shows the run
failing on either build with the data wrapper's scan blocking removed.

Releases
========

Release 1.0 (commit 37959e7) is the first layout. Release 1.1 (commit 671f2a9)
added ``LANE_ERRORS`` as a functional ECO on the routed 1.0 layout, with the
RTL and testbench change as a patch and the added logic placed into the 1.0
database by a script, so that the 1.0 pins, placement and timing stayed as
delivered. Release 1.2 (commit aa889ff) folds that change into the sources and
lays the design out afresh for power (see `Power`_), within the die, core and
pins of 1.1 (see `Floorplan`_), with spare cells in the base. Release 1.3
(commit 873816d) adds ERROR to ``STATUS`` as a metal-only ECO on the spares of
the 1.2 layout (see `Spare cells`_). Each release rebuilds from its commit with
``make signoff FLOW_THREADS=8``, and 1.2 also from the commit of 1.3 with
``make signoff-1.2 FLOW_THREADS=8``.

Release 2.0 (commit 40f2b84) is the 1.0 GHz speed grade: the 1.3 function
with ERROR as an ordinary register, the longer start-up window after a core
reset, and the RTL changes for timing, laid out afresh in the die, core and
pins of 1.1 (see `The 1.0 GHz speed grade`_). Release 1.3 remains the 800 MHz
release. Release 2.0 rebuilds from its commit with ``make signoff
FLOW_THREADS=8``.

Release 3.0 (commit 4184515) is the wide-macro derivative of release 2.0,
with four 256x256 data macros (see `The wide-macro derivative`_). Release 2.0
remains the 256x128 release, and both build from the same tree: ``make
signoff FLOW_THREADS=8`` builds 2.0 and ``make signoff FLOW_THREADS=8
DATA_MACRO=fakeram7_256x256:2`` builds 3.0.

Planned and measured figures
============================

The measured figures are those of release 1.2, from its sign-off (run 19 in
the run records, commit aa889ff). Release 1.3 (run 23) has the same layout
below the metal, and its figures equal these except where the run record of
1.3 gives others. Where release 1.1 differs, its figure from
run 14 (commit 671f2a9) is given in parentheses. The figures of release 2.0
(run 30 in the run records, commit 40f2b84) are in `The 1.0 GHz speed
grade`_.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Planned
     - Measured
   * - Standard cells
     - about 50,000, 7,500 um²
     - 63,800 and 10,155 um² after synthesis (65,266 and 10,240 um²),
       82,004 and 13,017 um² routed, 675 spare cells included (83,246 and
       13,009 um²)
   * - ``ENTRIES``
     - 40
     - 44, from the workload run (see `Entry count`_)
   * - Outline
     - 168 um x 235 um
     - 191.6 um x 268.1 um die, 187.3 um x 263.8 um core
   * - Utilization
     - 52%
     - 52.74% routed (52.72%)
   * - Scan flops per chain
     - about 800
     - 1,057 or 1,058 in each of 16 (1,091 in chain 1, 1,054 or 1,055 in
       each of the other 15)
   * - Miss lifetime
     - *R* + 29 cycles
     - the workload run (``miss_cycles_per_line``)
