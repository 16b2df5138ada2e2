==========================
Pianola-GSE design review
==========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Each finding
below gives the failing case, its severity, the fix now in the Pianola-GSE
specification, and the testbench run (``+test=NAME``) or other run that covers
it. No requirement was eased. The status column gives the result of the
sign-off run recorded as run 6 in the run records, with the testbench, the
netlist runs and the project's own checks of that run.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A one-bit generation that toggles per send aliases. With a 128-cycle
       timer and a 192-cycle answer, the answer to an early send of line A
       arrives after entry 5 has failed, been released and been allocated to
       line B, matches the toggled bit, and writes A's data under B's tag and
       waiters. A core reset also restarts generations while old answers are
       still on the link.
     - serious
     - An 8-bit generation per entry advances at each allocation, and any
       send of the current allocation may fill it. Frames are dropped during
       the 256-cycle tag sweep, and the chiplet answers within 240 cycles or
       not at all.
     - ``+test=errors``, ``+test=reset_core``, link message model
       (``make model``)
     - passes in run 6 (bench); the models pass (``make model``)
   * - R2
     - The tag valid bits sit in macros that no reset clears. The first
       lookups after reset read unknown tags, so the hit decision and
       ``tup_tvalid`` go unknown, and after scan shift random tag words give
       false hits.
     - serious
     - After a core reset a sweep writes tag word 0 to all 256 addresses of
       both tag macros with ``idx_tready`` low. The macro wrappers block chip
       enable and write enable while ``scan_mode`` is 1.
     - four-state reset simulation, ``+test=reset_core`` (index in the first
       cycle ``idx_tready`` is high), netlist bench run from a random start
       state
     - passes in run 6 (bench, netlist runs from random starts, four-state reset simulation)
   * - R3
     - A frame signal that is high on every beat of a frame never falls when
       frames follow without a gap. A lane released from reset in the middle
       of a frame counts 18 beats from the wrong place, every CRC fails, and
       at full load the link never idles to realign.
     - serious
     - ``rx_frameN`` marks the header beat only, and a lane leaving reset
       ignores beats until the next header.
     - ``+test=reset_lane`` (release in each beat of a frame, back-to-back
       frames)
     - passes in run 6
   * - R4
     - With the pass-through flops under ``core_rst_n``, a core reset during
       tile traffic forces ``pt_out`` asynchronously inside the neighbour's
       560 ps budget and loses the tile's results.
     - serious
     - The pass-through flops have no reset and keep their two-cycle latency
       through every reset.
     - ``+test=reset_core`` (every word checked two cycles later)
     - passes in run 6
   * - R5
     - Reset synchronizers on a scan chain drive the clear pins of many
       registers, so a 0 shifted through them wipes the other chains during
       shift.
     - serious
     - In ``shift`` each synchronizer passes its reset pin through, the shift
       constraints hold the resets inactive, and the synchronizer flops are
       left off the chains.
     - scan shift simulation through every chain on the final netlist
     - passes in run 6 (16 chains, 512 bits each)
   * - R6
     - A hit on line Y is decided in the cycle in which the fill of line X,
       on the same bank and set, writes. The hit reads the set one cycle
       later and returns X's data under Y's row tag.
     - serious
     - A fill writes only when no stage-3 read of its bank is in progress,
       stage 2 waits in the cycle in which a fill writes its bank, and a
       waiting lookup takes the fill's tag through the hold register.
     - ``+test=hazards`` (hit and fill on one set in each relative cycle),
       pipeline model (``make model``)
     - passes in run 6 (bench); the models pass (``make model``)
   * - R7
     - Entry E fills in the cycle in which lookup L of the same line compares
       and sees E pending. L joins one cycle later, after release has taken
       E's head, so its waiter is never released, its slot leaks, its batch
       never completes and ingress finally stops.
     - serious
     - Stage 2 reads the entry states live, so L finds E FILLED and hits. A
       waiting lookup keeps its corrected match vector and decides again
       every cycle, and no join is possible once an entry is FILLED.
     - ``+test=hazards`` (join in each cycle around a fill, also stalled for
       a waiter slot), pipeline model
     - passes in run 6 (bench); the models pass (``make model``)
   * - R8
     - With uniformly random misses about 28 entries own 5.5% of the sets,
       and a lookup that found its set owned stalled the pipeline for about
       25 cycles. Misses ran at about 2.14 cycles per line against 1.8.
     - serious
     - A miss to an owned set allocates a set-waiting entry, which sends its
       request when the owner retires, and the lookups behind it go on.
     - ``+test=workload`` (``miss_cycles_per_line`` on random lines),
       ``+test=hazards`` (several lines on one set)
     - passes in run 6 (1.799 cycles per line)
   * - R9
     - Indices with stride 2 put every line in bank 0, whose single-port
       macros then need two operations per line, so misses run at one line
       per 2.0 cycles.
     - serious
     - The bank is the parity of index bits 8:0, so strides spread over both
       banks. A stream confined to one bank still runs at one line per 2.0
       cycles, and the specification states it.
     - ``+test=workload`` (strided phase)
     - passes in run 6 (strided 1.799, one bank 2.0 as stated)
   * - R10
     - The entry lifetime inside the block was counted as 18 cycles. Stage by
       stage it is longer, so 28 entries give at best one line per 1.96
       cycles.
     - serious
     - The lifetime is recounted stage by stage (about 27 cycles inside the
       block, 29 at full rate, plus the chiplet's 32), and ``ENTRIES`` is 40
       within a legal range of 36 to 48. The workload run sets it to 44.
     - ``+test=workload`` (``miss_cycles_per_line``, chiplet model answering
       in 32 cycles)
     - passes in run 6 (1.799 cycles per line at ENTRIES = 44)
   * - R11
     - Only four batches could be open. With TLAST on every index, hits ran
       at four tuples per six cycles and misses at one line per 14 cycles.
     - serious
     - Batch numbers run from 0 to 63 (``tup_tuser[21:16]``), which covers
       the hit latency and the miss lifetime with one index per batch.
     - ``+test=workload`` (TLAST on every index, hits and misses),
       ``+test=batches``
     - passes in run 6 (hits 1.000, misses 1.938 with TLAST on every index)
   * - R12
     - The elastic-buffer read capacity was given as 73.6 bits per ns, but two
       bits of each 46-bit word carry parity results. It is 70.4 against 66
       written.
     - minor
     - Figure corrected, and the bound on the frequency offset between a
       receive clock and ``core_clk`` stated in the specification (Link
       formats and rates).
     - ``+test=clock_offset`` (each receive clock 1% fast)
     - passes in run 6 (1.812 cycles per line with each receive clock 1% fast)

Second review
=============

The revised plan was reviewed again in the same way. Each case is fixed in the
specification by the rule named.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - An entry released with an error was treated as filled. A lookup that
       matched it was decided as a good hit and returned another line's data
       from the set.
     - serious
     - Fixed by the FAILED state (specification, Coalescer, Entry states). A
       FAILED entry keeps its set, matches no lookup and accepts no frame, so
       a lookup of its line allocates a new set-waiting entry.
     - ``+test=errors`` (lookup of a line while its failed entry is being
       released), link message model
     - passes in run 6 (bench); the models pass (``make model``)
   * - S2
     - A stream of hits on the old line of a set could hold off a fill
       without limit, so the lane's next frames were lost and good reads
       ended as errors after the retries.
     - serious
     - Fixed by the port rules (specification, Coalescer, Line-buffer ports).
       Stage 2 decides no hit of a bank while a frame for that bank waits in
       a hand-off register, the fill writes in the cycle after its choice and
       never waits for the data port, and stage 3 never stalls because egress
       space is reserved at the decision. Each frame is taken within 4 cycles
       of its CRC check.
     - ``+test=hazards`` (fill against a stream of hits on the old line),
       pipeline model
     - passes in run 6 (bench); the models pass (``make model``)
   * - S3
     - Asynchronous assertion of a lane reset on the core side of the lane
       corrupted core-side logic that was still running on ``core_clk``.
     - serious
     - Fixed by the lane reset rule (specification, Clocks, modes and
       resets). The core side takes ``rx_rst_nN`` through a 2-stage
       synchronizer for assertion and release and uses it as a synchronous
       reset.
     - ``+test=reset_lane``, clock-domain crossing check of sign-off
     - passes in run 6 (bench and crossings)
   * - S4
     - A batch number could be taken again while its earlier batch was still
       open, so the two uses shared one count and TLAST came too early.
     - serious
     - Fixed by the ingress rule (specification, Batches). A new batch
       takes a number that is not open, and ingress stops only while all 64
       numbers are open.
     - ``+test=batches`` (number reuse while an earlier batch is open)
     - passes in run 6 under the earlier rule, and on the bench of the
       closure run under the new one
   * - S5
     - Set ownership decided at allocation missed entries whose requests were
       not sent yet, and a retirement one cycle earlier, so two entries could
       own one set.
     - serious
     - Fixed by the request-select check (specification, Coalescer, Set
       ownership). Ownership is checked at selection from current state,
       and a retirement clears the blocked flags of its set.
     - ``+test=hazards`` (set ownership with unsent requests), pipeline
       model
     - passes in run 6 (bench); the models pass (``make model``)

Review of the closure changes
=============================

Three later changes were reviewed in the same way: the ``core_clk`` pin beside
the transmit pins with the DDR leaf ahead of the tree and the transmit pins
held low in scan mode, batch numbers taken from the free ones, and 144 clock
gates on ``core_clk``. No fault was found in the transmit timing at either
corner, in the batch numbering or in the gate enables, resets and test enable.
The cases found were in the documents and the testbench. C7 to C9 were not
found by review but by the sign-off of run 11 and by the own clock report of
the build after it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - The integration notes still put ``core_clk`` on the north edge, with
       insertion figures of a north pin, so the top would bring its clock
       260 um to the wrong edge.
     - moderate
     - Integration notes rewritten from the views of the closure layout.
     - ``make views`` and the floorplan check of the pin sides
     - fixed
   * - C2
     - The integration notes said ``tx_data`` shows chain data in shift,
       but the pins are held low while ``scan_mode`` is 1.
     - moderate
     - Integration notes corrected.
     - document
     - fixed
   * - C3
     - No test checked that the transmit pins stay low in scan mode, so a
       design that let them move would pass.
     - moderate
     - The bench checks ``tx_data`` and ``tx_fclk`` at both edges while
       ``scan_mode`` is 1.
     - ``+test=scan_write``
     - fixed (run 12)
   * - C4
     - The interface did not say at which edge a new batch's number is
       fixed, so a number that closes between the previous TLAST and the
       next first index was predicted wrongly.
     - minor
     - Interface states that the number is fixed when the previous TLAST
       index is accepted.
     - document (the bench learns numbers from the tuples)
     - fixed
   * - C5
     - ``scan_mode`` now gates ``tx_fclk``. Changed in a high phase of
       ``core_clk``, it gives the chiplet a pulse of about 25 ps.
     - minor
     - Interface requires ``scan_mode`` to change only while ``core_clk`` is
       low or stopped.
     - document
     - fixed
   * - C6
     - Scan and register counts in the documents were those before the
       batch change (17,219 registers, 16,857 on the chains).
     - minor
     - Figures taken again from the closure layout.
     - scan shift check, ``make gated-share``
     - fixed
   * - C7
     - The testbench watched the macro enables in scan mode through a guard
       bound into the macro models, which the sign-off counts as a bench
       that reaches inside the design.
     - moderate
     - The guard runs in ``make bench`` only, and a formal own check proves
       every macro enable 0 while ``scan_mode`` is 1.
     - ``make bench`` (``scan_write``), ``make scan-macro-enables``
     - fixed (run 12)
   * - C8
     - The four egress queue entries load on separate gated clocks, so a
       reader that keeps arrays as memories found one with four write
       clocks and no mapping, and the sign-off's rtl check stopped.
     - minor
     - Each entry is a register of its own. No behaviour changed.
     - sign-off rtl check, ``make equiv``
     - fixed (run 12)
   * - C9
     - The receive skew at SS depended on where placement left the capture
       registers. Run 11 met the 50 ps limit with 0.2 ps to spare, and the
       next build missed it by 12 ps.
     - moderate
     - The flow stacks each pin's capture registers over its delay cells.
     - own clock report, receive skew
     - fixed (run 12, 28.2 ps)

Release 1.1 review
==================

Release 1.1 adds ``LANE_ERRORS`` at 0x30, because bring-up of the link needs
to see which receive lane drops frames, and ``DROPS`` lumps the four lanes and
every cause together. The change goes in as an ECO on the routed 1.0 layout.
The RTL change and the logic added to the layout were reviewed in the same way
as the plan, against the request, the interface specification and the 1.0
RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - The first patch changed only the RTL. The testbench read 0x30 once,
       after a write and with no bad frame between, so swapped lanes, a count
       that wraps at 255 or a broken clear would all pass.
     - serious
     - The patch carries testbench cases for every rule of the register,
       each with its expected value.
     - ``+test=errors`` and the runs listed in run 14
     - fixed (run 14)
   * - E2
     - A lane whose frame bit is stuck high drops a frame on every beat, 2.5
       a cycle. The frame unit reports one a cycle and holds at most 7
       waiting, so 249 truncated frames in 100 cycles read 107 in both
       ``DROPS`` and the lane's count.
     - moderate
     - The 1.0 frame unit is frozen. The interface states the limit, which
       both counters share, so their relation still holds.
     - interface specification, Register port
     - listed
   * - E3
     - A lane reset discards the drops that wait to be reported. Five
       truncated frames in two cycles, then a lane reset three cycles later,
       count 1 instead of 5.
     - moderate
     - As for E2, the interface states it.
     - interface specification, Register port
     - listed
   * - E4
     - The relation "the counts add up to the bad frames in ``DROPS`` since
       both were last cleared" fails when ``DROPS`` is cleared after
       ``LANE_ERRORS``: three bad frames, a write to ``DROPS``, two more, and
       the counts sum to 5 against 2.
     - moderate
     - The interface counts the relation from the last clear of
       ``LANE_ERRORS`` or the core reset.
     - testbench end-of-run check
     - fixed (run 14)
   * - E5
     - Chain 1 carries the 36 new registers and is 1,091 flops long. A
       tester built from the 1.0 figures shifts 36 cycles too few on it, and
       the 1.0 rule that chains differ by at most one flop no longer holds.
     - minor
     - The integration guide and the specification give the 1.1 chain
       lengths. Spreading the new registers over the chains would take long
       scan wires through the placed layout.
     - own scan shift simulation
     - fixed (run 14)


Release 1.2 review
==================

Release 1.2 lays out the 1.1 design afresh for lower power, within the pins,
pin order and outline of 1.1, and with spare cells in the base. Its RTL
changes add clock gates and make two wide registers load only with valid
data, to cut standard-cell power by at least 10% on the workload (see the
specification, Power). The RTL change was checked register by register
against the 1.1 RTL, with every assignment of a gated register held against
its gate's enable, and the layout changes against the 1.1 figures.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - The new gates of the miss-status entries and the batch counts were shut
       during reset. A reset that is low from time zero applies only at a
       clock edge in simulation, so these registers kept random start
       values: the ``batches`` run from random register values fails on seeds
       1, 7 and 8 with tuples for row tags that are not outstanding, and every
       entry's first request carries generation 0 instead of 1. Silicon, whose
       reset needs no clock, is not affected.
     - moderate
     - Both gates are open while ``core_reset_n`` is low, as the frame unit's
       field gate already was.
     - ``make bench-random`` (36 runs from random values), and
       ``make bench-random-bad``, which shows the failure
     - fixed (run 19)
   * - P2
     - ``tup_tdata`` now loads only with a tuple and keeps the last one while
       ``tup_tvalid`` is low, where 1.1 loaded the multiplexer's output in
       every free cycle. A reader that samples the data without the valid
       sees other values than in 1.1.
     - minor
     - None needed. The interface specification leaves the data undefined
       while ``tup_tvalid`` is low, and nothing inside the block reads it.
     - interface specification, Tuple stream
     - by design
   * - P3
     - With one level of clock gating more on 3,400 registers, the tree
       builder deepened the whole ``core_clk`` tree by one level. With the
       2x gate the routed block read 349.3 ps of insertion at SS in the own
       clock report, 0.7 ps under the 350 ps limit, and the transmit window
       follows the tree's mean.
     - serious
     - The gate cell is ``ICGx4_ASAP7_75t_L``, which drives a cluster with
       fewer buffers below it, and spare flip-flops beyond 20 um of a leaf
       stay tied (P4).
     - own clock report
     - fixed (run 19)
   * - P4
     - Spare flip-flops clocked from the nearest register leaf whatever the
       distance took stubs of up to 57 um, which raised the worst
       ``core_clk`` pin slew at SS from 37 to 54 ps.
     - moderate
     - A spare flip-flop farther than 20 um from every register leaf pin
       stays on its tie net, and the spare report checks that each tied one
       is out of that reach.
     - ``make spare-report``
     - fixed (run 19)
   * - P5
     - The entry gates make each entry's fill and retire decode a term of its
       own, so a mutant that breaks one entry's decode (``fill_entry ==
       ENTRY_WIDTH'(entry)`` of entry 40 stuck at 0) changes only that entry,
       which the bench fills too seldom to see. Two such mutants survived the
       sign-off draw.
     - minor
     - None in the design. After the release, the ``entries`` run holds
       every entry FILLED and answers it again, which the stuck decode
       accepts.
     - ``+test=entries``, sign-off mutants
     - fixed after the release (run 21)

Release 1.3 review
==================

Release 1.3 adds the ERROR bit of ``STATUS`` as a metal-only ECO on the spare
cells of the routed 1.2 layout (see the specification, Spare cells, and the
integration guide, Release 1.3). The plan was worked through for the hazards
of such a change, and three findings of the 1.2 sign-off were taken up with it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - The resynthesized 1.3 netlist cannot be copied into the layout. Its
       gates are not the spare kinds, its names do not match the layout's,
       and sweeping the gates that it leaves dead would remove base cells.
     - major
     - A delta module written against nets of the 1.2 layout is synthesized
       onto the spare kinds alone, and ``eco/spare_map.py`` places each gate
       on a free spare. No cell is added, removed, resized or moved.
     - ``[frozen]`` base layers (cells_added 0, cells_moved 0), the sign-off's
       ``equiv`` against the resynthesized 1.3 RTL and ``rtl`` against the
       patched RTL
     - closed (runs 23, 24)
   * - E2
     - Joining the read term at the D pin of ``reg_rdata[24]`` would take its
       scan multiplexer out and cut chain 1, which neither equivalence check
       sees, because both hold ``scan_en`` at 0.
     - major
     - The term joins the functional input of the scan multiplexer
       (``scan_mux_2628``, pin A1), and the new register uses the ``QN``
       polarity that the layout gives each register.
     - ``make scan-shift-sim`` on the ECO netlist (16 chains, 16,915 flops)
     - closed (run 23)
   * - E3
     - The router also moves neighbours and clock trunks, and the transmit
       and receive pin nets are held by dont_touch alone, which the router
       ignores, while the transmit window had 8.4 ps.
     - major
     - Every other routed net is turned into fixed special wires in a scratch
       copy (``eco/prepare.py``), only the touched nets are routed there on M2
       to M6, and their wires are spliced into the patched layout
       (``eco/splice.py``). Global routing is kept out of the mouth of the
       middle channel.
     - ``[frozen]`` nets_rerouted equal to the 53 touched nets, layers V6 to
       M9 unchanged, and the ECO report's list of nets whose DEF entry differs
     - closed (runs 23, 24)
   * - E4
     - The spare flip-flop has no reset pin, and the four-state reset check
       samples neither ``reg_rdata`` nor the netlist, so a register that
       powers up at 1 would go unseen.
     - major
     - ERROR clears through its data input while ``core_reset_n`` is low,
       which covers at least 10 ``core_clk`` edges of the shortest reset
       (specification, Clocks, modes and resets).
     - ``error_bit`` (first access after an 8-cycle reset),
       ``make bench-random``, the sign-off's netlist runs from a random start,
       the four-state check with ``reg_rdata`` sampled and
       ``make eco-fourstate-read-bad``
     - closed (run 23)
   * - E5
     - The new paths are short, the spares hold no delay cell, and
       ``core_clk`` hold at FF had 4.0 ps in 1.2.
     - moderate
     - The new paths were timed on their own after extraction. Their worst
       hold at FF is 161.8 ps, so no spare buffer was needed as delay.
     - ``eco/paths.tcl`` at SS and FF
     - closed (run 23)
   * - E6
     - The long wires to the spares load the registers that they start from.
       ``ev_fail`` also feeds the FAILS count, whose path lost 100 ps at SS
       (135.2 to 33.6 ps in the flow's report).
     - moderate
     - A spare buffer beside ``ev_fail`` drives the new wire, which took the
       path back to 74.0 ps in the flow's report (74.4 ps in 1.2).
     - the flow's reports of the ECO layout, the sign-off's slack check
     - closed (run 23)
   * - E7
     - The pins of a full spare cluster, under the held wires, leave the
       router too few tracks: with nine cells of ``spare_c2_r7`` in use, 29
       violations were left there.
     - moderate
     - A cluster gives at most five cells, and ``spare_c2_r7`` none.
     - the ECO route's violation count (0) and the sign-off's routing and DRC
     - closed (run 23)
   * - F1
     - The own clock report read the SS extraction at FF, so the FF clock
       figures rested on the wrong parasitics.
     - moderate
     - Each corner reads its own extraction and the report refuses a SPEF of
       another corner. Measured again, the 1.2 figures at FF are unchanged,
       because the kit has one set of RC rules and the two extractions differ
       only in the fourth digit on 11 nets.
     - ``make clock-report-spef-bad``, run 22
     - closed (run 22)
   * - F2
     - The global route of 1.2 left 69 gcell edges over capacity at the mouth
       of the middle macro channel, where 1.1 left none.
     - minor
     - None in 1.3, whose new wires keep out of the mouth. The run record of
       release 1.3 gives the cause and the change for the next new layout.
     - runs 19 and 23
     - open for the next layout
   * - F3
     - Mutant survivors 4, 91 and 110 had no catching test.
     - minor
     - The ``entries`` run fills every miss-status entry and catches 91 and
       110. Survivor 4 changes no port under legal traffic, by the cycle
       argument of run 21, which is not machine-checked.
     - run 21
     - 91 and 110 closed, 4 open

Release 2.0 review
==================

Release 2.0 is the 1.0 GHz speed grade: the 1.3 function in the pins, pin
order and outline of 1.2 (specification, The 1.0 GHz speed grade). The plan
was worked through for faults in ordinary operation, at limits, errors and
mode changes, and against the budgets and the draft limits, before the work
began. The first step covered the function at 1.0 ns with the testbench (runs
25 to 27). The second closed the timing with that testbench locked and signed
the release off (runs 28 to 31), and added the cases G6 to G9 that it found.
Runs 32 and 33 compared the 2.0 RTL with the 1.3 RTL and added G10 and G11.
Releases 2.0.1 and 3.0.1 close G11 and G12.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - After a core reset generations restart, and the sweep dropped answers
       for 8 + 2 + 256 = 266 cycles, which is 332 ns at 1.25 ns but 266 ns at
       1.0 ns, while the chiplet may answer 300 ns after the request. An old
       answer for entry 0, generation 1 then fills the new entry 0,
       generation 1 with the old line.
     - major
     - The chiplet's bound is stated as a time (300 ns). After a core reset
       the block keeps ``idx_tready`` low and drops answers for a start-up
       window of 384 cycles after the synchronizer releases (specification,
       Clocks, modes and resets).
     - ``reset_core``, an answer at the 300 ns bound after the shortest reset,
       and ``make bench-stale-bad``, which fails at 1.00 ns with the window of
       1.3
     - closed (run 26)
   * - G2
     - The bench's timeouts, offsets and windows were set at the 1.25 ns
       ratio, so ``errors``, ``error_bit``, ``reset_lane`` and the alignment
       monitor's targets fail at 1.00 ns.
     - major
     - Each value is derived from the period, or from ns where the link sets
       it, with no check removed or loosened. The late hand-off load needs a
       frame to complete 6 cycles after the one before on its lane, which the
       lanes cannot give at 1.0 ns, so the monitor demands it at 1.25 ns only
       and says so in its log.
     - every run at both periods on the RTL (``make bench``), and at 1.00 ns
       on the synthesized netlist (the sign-off's gatesim); the late-load
       argument is in the specification, The 1.0 GHz speed grade
     - closed (run 26)
   * - G3
     - Outside delays scaled with the clock (400, 544 and 448 ps) would leave
       the top's wires, which stay in place, too little time.
     - major
     - The outside delays stay as absolute figures (500, 680 and 560 ps), and
       the block keeps 460, 280 and 400 ps.
     - the locked limits, the constraints (early sign-off at 1.00 ns passes
       ``sdc`` and ``constrained``), and the sign-off's slack check
     - closed (runs 30 and 31)
   * - G4
     - The outline is fixed and 1.3 stands at 52.74% of a 52% band of one
       point, so the cells may grow by about 130 um² in all. Registering one
       bank's read alone would take about 149 um².
     - major
     - Utilization stays 52%. Speed comes from threshold swaps and from RTL
       changes that cost no area, each with an area budget.
     - own floorplan figures, the locked die area, the planned costs per path
       group (specification, Timing plan)
     - closed (run 30): the RTL changes took 51 um² out of synthesis, SLVT
       replaced upsizing, and the layout stands at 52.66%
   * - G5
     - Hold at FF had 2.6 ps on the receive lanes and in shift, and a
       threshold swap that speeds a short path fails it, while a swap in a
       receive capture cluster moves the receive skew.
     - major
     - Hold is closed with delay cells sized for it, within the area budget,
       and the capture clusters and their delay cells take no swap.
     - sign-off slack at FF, own receive skew report
     - closed (run 30), with the thin margins listed in its record
   * - G6
     - A falling-edge transmit launch has half a cycle at 1.0 ns to reach its
       pin against the forwarded clock, which leaves beside the ``core_clk``
       pin. With the launch registers and their gates where placement put
       them, a gate's wire to its DDR cell took 108 ps, the repair added
       inverters there, and the window missed by 42 to 65 ps at global route.
     - major
     - The clock structure step stacks the 64 launch registers and their
       gates over the DDR cells in SLVT, and repair leaves those cells and
       nets alone (specification, Timing closure).
     - the sign-off's output setup and hold on ``tx_data`` at SS, TT and FF,
       own transmit skew report
     - closed (run 30)
   * - G7
     - The keep list for the transmit gates took every net at a DDR cell's
       data inputs, and at the forwarded clock's cell that is the core-wide
       inverted ``scan_mode`` with 24 other loads. Repair could no longer
       buffer it, and the sign-off read 877 ps of slew on it.
     - major
     - Only nets with the DDR cell as their one load are kept.
     - the sign-off's electrical check in both modes (run 28 and run 30)
     - closed (run 30)
   * - G8
     - A round of repair on the extracted wires routes its changed nets
       again, and they can take a longer way. One round took a line buffer
       macro's write data from -5.7 ps to -62.9 ps and ended the chain there.
     - major
     - The chain of rounds ends with a functional round at SS and one at FF,
       and a round with nothing to mend passes the layout through.
     - the flow's ECO report and the sign-off's slack check (run 30)
     - closed (run 30)
   * - G9
     - The RTL changes for timing add and remove registers, so no proof of
       the new RTL against the 1.3 RTL exists. A change that altered a port's
       value in a cycle that the testbench does not check would pass.
     - minor
     - Each change keeps every port cycle that the interface specification
       states, by the argument in the specification (Timing closure). The
       netlists are proved equal to the new RTL.
     - the locked testbench at both periods on the RTL and both netlists, the
       mutant draw (the same two survivors as 1.3), the reference model's
       tests; ``make lockstep``, which compares every port with the 1.3 RTL
       in every cycle that the interface gives it a value (run 33: 22 runs,
       356,608 cycles, no mismatch); ``make rtl-proofs`` per unit from reset
       (run 32); ``make egress-witness``, whose replay shows the one
       NOT-EQUIVALENT verdict to be the checker's reading of a reset released
       on a clock edge
     - closed (runs 32 and 33) with two parts argued: the join of the frame
       and fill proofs, and the receive lane's ``beat_valid`` encoding that
       the frame proof takes as given; the equivalence checker alone leaves
       five units undecided
   * - G10
     - The locked testbench's register driver accepts ``reg_ack`` in the third
       cycle after a request, where the interface allows the first or the
       second, so the bench alone would pass a register port one cycle late.
     - minor
     - The lockstep compares ``reg_ack`` and ``reg_rdata`` with the 1.3 RTL in
       every cycle. The driver is locked and stays as it is.
     - ``make lockstep-bad``, which fails with ``reg_ack`` one cycle late
     - closed (run 33)
   * - G11
     - A probe saw ``tx_data`` carry the old request's ``R[31:0]`` with its
       valid bit in the next high phase when a core reset falls in the low
       phase, where the interface's reset table gives the idle word from the
       second cycle of the reset. The transmit unit is that of 1.3.
     - major
     - The reset table now counts the cycle in which ``core_rst_n`` falls as
       the reset's first, and the miss stands. The launch registers have no
       reset, so a register cleared by the core reset gates the high-phase
       data (releases 2.0.1 and 3.0.1).
     - ``+test=reset_tx``, which fails on the 2.0 RTL with the fall a half
       and a quarter period before the launch edge
     - closed (runs 38 and 40)
   * - G12
     - The receive clocks were timed at their nominal 1.000 ns, and each Gray
       pointer was bounded to 1000 ps, while a receive clock may run 6.6%
       fast (0.938 ns). Every full-cycle path of a lane had 62 ps less than
       sign-off checked, and the pointer bound was longer than the time
       between two pointer changes.
     - minor
     - The constraints time the four receive clocks and bound the pointers
       at 938 ps.
     - sign-off timing of both layouts at 938 ps
     - closed (runs 38 and 40)

Why the late hand-off load cannot occur at 1.0 ns (G2). A frame unit loads its
hand-off register late only when a frame completes while the register still
holds the lane's previous frame and the fill does not take it in that cycle.
The CRC verdict makes the register valid 3 cycles after a completion, and the
fill's round robin takes a waiting lane within 4 cycles, so the next frame
must complete at most 6 cycles after the one before. A lane packs four beats
into three words and passes them to ``core_clk`` in pairs, so a beat reaches
the core side 3 to 6 beats after its edge. The last beats of two frames on one
lane are at least 18 beats apart, so they reach the core side at least 15
beats apart, which at the fastest lane clock within the bound (0.938 ns) is
7.035 ns, or 7 cycles at 1.0 ns. A model of the pointer crossing over lane
periods of 0.9375 to 1.0 ns, 200 lane phases, every frame start beat and gaps
of 0 to 7 beats gives 7 cycles as the shortest spacing at 1.0 ns and 6 at
1.25 ns, and the alignment monitor measured the same in ``basic`` and
``clock_offset``. The argument takes the synchronizer to pass a change at the
first edge after it, as simulation does. In silicon a synchronizer that
resolves a cycle late can bring two completions 6 cycles together, so the
late-load logic stays, and ``make bench`` checks it in its 1.25 ns runs.

Release 3.0 review
==================

Release 3.0 is the wide-macro derivative: the release 2.0 design with the line
buffer's data in four ``fakeram7_256x256``, two per bank, in place of eight
``fakeram_256x128`` (specification, The wide-macro derivative). The plan was
read for faults in ordinary operation, at limits, errors and mode changes,
and against the budgets and the draft limits, before the work began, and W1
to W4 were fixed in it. W5 to W8 were found on the way (runs 34 to 37).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - W1
     - Both SDCs derated the macros' typical-only timing by naming
       ``fakeram_256x128`` and the three other 2.0 kinds. On the derivative
       that query matches nothing, and every hit and release read would lose
       the 21.8 ps derate, more than 2.0's setup margin.
     - major
     - The constraints derate every macro by its kind's pattern
       (``fakeram*``, ``fakeregfile*``), so one SDC serves both builds.
     - CI's constraint check on the placed 2.0 layout, and the sign-off's
       ``sdc`` and ``slack`` checks on both builds
     - closed (runs 35 and 36)
   * - W2
     - The scan-mode run required a guard on the 256x128's ``ce_in`` and
       ``we_in``, and the guard file bound only that kind, so on the
       derivative the run faulted and nothing watched the wide macros'
       enables. The own enable check also expected eight 256x128.
     - major
     - The guard file binds both data macro kinds, and the required kind
       comes from a bench define that the build sets. The enable check takes
       kind and count from the build's setting.
     - ``scan_write`` and ``make scan-macro-enables`` on both builds, and
       ``make bench-scan-blocking-bad`` and ``make
       scan-macro-enables-data-bad``, which fail on both builds with the data
       wrapper's scan blocking removed
     - closed (runs 35 and 36)
   * - W3
     - One make variable could not select the derivative: macro placement,
       pins, synthesis, the equivalence scripts and the floorplan check each
       named the 256x128, and the floorplan check's orientation test would
       pass on no macros at all.
     - major
     - One setting, ``DATA_MACRO`` (kind and count per bank), is read by
       synthesis, equivalence, placement, pins, the floorplan check, the
       enable check, the bench and the configuration. Each tag sits on its
       bank's back and the waiter beside bank 0's tag, toward the centre.
     - the floorplan check on both builds, which fails on either macro count,
       and ``make check-floorplan-turned-bad``, which fails with a data macro
       turned against its neighbour
     - closed (runs 34 and 36)
   * - W4
     - The plan gave 513 signal pins per wide macro (it is 523) and counted
       equal macro area by Liberty, where the floorplan counts LEF footprints
       (2,793.0 um² against 2 x 1,404.5 um²).
     - minor
     - The middle channel serves 1,046 pins, and utilization from the macros
       alone moves to about 52.53%.
     - own floorplan figures and the congestion map of each arrangement
     - closed (runs 34 and 36)
   * - W5
     - The scan-mode run never read a data macro in scan mode: its indices
       carry tags 0 to 7, no resident line had such a tag, and misses are
       not answered in scan mode. A probe counted 0 data macro requests, so
       the run passed on either build with the data wrapper's scan blocking
       removed.
     - major
     - ``scan_write`` makes one line resident in every slot at a tag of 0 to
       7 before the traffic starts, so 4 to 72 indices hit in scan mode over
       seeds 1 to 8. No check of the run was removed or loosened.
     - ``make bench-scan-blocking-bad`` on both builds
     - closed (run 35)
   * - W6
     - The sign-off's ``[frozen]`` check reads the start DEF of release 1.2
       with the build's libraries, and on the derivative it stopped at the
       eight 256x128 that the start holds.
     - minor
     - The Makefile writes that start without the eight 256x128 into the
       derivative's build (die, rows, pins and the eleven other macros
       unchanged). ``[frozen]`` keeps pins, pin order and outline and no
       macro.
     - the sign-off's ``frozen`` check on the derivative
     - closed (runs 35 and 36)
   * - W7
     - Utilization rose to 52.97% of a band that ends at 53%. The derivative
       synthesizes 35 um² more logic than 2.0 (10,136.3 against 10,101.3
       um²), and its repair, clock tree and hold cells take 205 um² more.
     - minor
     - None for 3.0. The new layout of 3.0.1 is at 52.59%, 0.41 points
       below the band's top.
     - own floorplan figures
     - closed by 3.0.1 (run 40)
   * - W8
     - ``make views-all`` ran the derivative's views from the 2.0 build's
       make, whose exported netlist path a default (``?=``) kept, so the
       derivative's floorplan stage read 2.0's netlist and stopped at the
       256x128. The views, release and macro arrangement settings leaked the
       same way.
     - minor
     - Each build runs without the exported settings that follow the build.
     - ``make views-all`` after the fix (run 37)
     - closed (run 37)
