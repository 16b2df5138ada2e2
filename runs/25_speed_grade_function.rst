===================================================================
Runs 25 to 27: the 1.0 GHz grade, function and trial placement
===================================================================

Release 2.0 is the 1.3 function at a 1.00 ns ``core_clk``. These runs cover
its first step: the 1.3 change folded into the sources, the stale-answer
window after a core reset made long enough in ns, a testbench that holds at
any core period, and a placement of the unchanged logic at 1.00 ns that lists
the paths to fix. No RTL change for timing was made.

Sources
=======

The 1.3 patch is now part of ``rtl/``, ``tb/``, the model and its tests
(commit 3f3b388). ERROR is an ordinary register with the core reset, on a scan
chain, where 1.3 built it from a spare flip-flop without a reset pin.
``make fourstate-read-bad`` shows the four-state check failing on
``reg_rdata`` when ERROR loses its reset, and ``make bench-error-bad`` shows
``error_bit`` failing when a ``STATUS`` write wins over an error at its edge.
The ECO flow and its configuration left the tree, and commit 873816d rebuilds
release 1.3.

After a core reset, generations restart, and 1.3 dropped answers for
8 + 2 + 256 = 266 cycles, 266 ns at 1.00 ns, against the chiplet's bound of
300 ns. The line buffer now keeps a start-up window of 384 cycles after the
reset synchronizer releases (256 of tag sweep and 128 of wait), with
``idx_tready`` low and every frame dropped at the fill (commit cbe92f2). It
costs a counter bit, the sweep's own busy flag and a compare.

Testbench at any period
=======================

On the folded sources at ``+period_ns=1.00`` (commit f367a7e) four runs
failed, and all passed at 1.25 ns. The causes and changes:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - Cause
     - Change
   * - ``errors`` (98 faults), ``reset_lane`` (3)
     - ``REPLAY`` was programmed with 6 ticks (83 to 96 cycles) where the
       answers must arrive first. Their wait is set by the link in ns (44
       queued answers take 99 ns), which 83 cycles cover at 1.25 ns (104 ns)
       but not at 1.00 ns (83 ns), so answers on their way timed out and, in
       "errors stale", the resends cascaded into 101 failures against 4.
     - The nine timeouts that answers must beat are set from 120 ns: 6 ticks
       at 1.25 ns, 8 at 1.00 ns. Timeouts that must expire, or whose cycle
       counts are checked, stay in ticks.
   * - ``errors`` sweeps (no fault)
     - The held answer's choice latency of 19 cycles was measured at
       1.25 ns, so three sweeps were off centre by 2 to 3 cycles at 1.00 ns.
     - 9 cycles plus 12 ns of lane time: 19 cycles at 1.25 ns, 21 at 1.00 ns.
   * - ``reset_core`` (no fault)
     - The in-flight answers were delayed by multiples of the period.
     - 20 + 25 *i* ns, the same at 1.25 ns and spread toward the 300 ns bound
       at 1.00 ns.
   * - ``error_bit`` (6 faults in the sign-off's mutant build)
     - Not the period. A failed entry fails at the first prescaler tick after
       its send, whose place on the 16-cycle grid depends on the cycles since
       the core reset, so the error is counted at offsets 10 to 25 over the 16
       phases. Reads from offset 8 failed at 2 of the 16 phases at each
       period.
     - The reads for a failed entry start at offset 0. All 16 phases pass at
       both periods.
   * - ``basic``, ``clock_offset`` (alignment monitor, own bench)
     - The late hand-off load targets need two frame completions of one lane
       within 6 cycles. At 1.00 ns they are at least 7 cycles apart (15 beats
       at the fastest lane clock, 7.03 ns), see the specification, The 1.0 GHz
       speed grade.
     - The monitor demands these targets only where the period allows them,
       prints the computed reason where it does not, and fails a run in which
       a late load occurs where it cannot. Closest completions measured: 7
       cycles at 1.00 ns, 6 at 1.25 ns.

No check was removed or loosened. The bench's default period is 1.0 ns. The
sign-off appends ``+period_ns`` of the first clock to each run, and when two
are given the bench takes the first: ``+period_ns=1.25 +period_ns=1.0`` ran at
1.25 ns. The sign-off's eleven runs all run at the appended 1.00 ns, and
``make bench`` runs each of them at 1.00 ns and 1.25 ns with the alignment
monitor and the macro guards.

The stale-answer test is in ``reset_core``: a request from before the
shortest core reset (8 cycles) is answered with its last beat 299.6 ns after
the request, while the first miss after the reset takes the same entry and
generation. The new line's tuple must carry its own data. On the RTL it
passes at both periods, with the answer dropped 290.6 ns (1.00 ns) and
288.3 ns (1.25 ns) after the release and ``idx_tready`` rising 387 cycles
after it. ``make bench-stale-bad`` builds the bench with the window of 1.3
(``INIT_LAST`` of 255) and fails at 1.00 ns:

.. code-block:: text

   FAIL  reset_core    1.00 ns   7.5 s  see build/tb_stale_bad/reset_core.1.00.log
         BENCH FAIL at 4408.000 ns: row tag 0241 line 35b60672 wrong data, word 0 a968cdd1 expected 408ea60c
         BENCH FAIL at 4449.000 ns: reset_core stale answer: line 35b60672, entry 0 gen 1 after the reset, was filled with the answer to line 6951028a sent before it
   bench-stale-bad: the run failed as it must

The same bad build passes at 1.25 ns. The run was also made on the RTL of
release 1.3 itself (``rtl/`` of commit 873816d with its patch applied) with
this bench, by hand, and fails at 1.00 ns with the same two faults and passes
at 1.25 ns (``reports/run26_bench.txt``).

Run 26: the sources at 1.00 ns
==============================

``make bench`` at commit 28307ad (``reports/run26_bench.txt``) passes all
eleven runs at both periods. The workload run gives, at 1.00 ns and 1.25 ns:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Figure
     - Limit at 1.00 ns
     - 1.00 ns
     - 1.25 ns
   * - Hit latency (cycles)
     - 7
     - 5
     - 5
   * - Hit throughput (cycles per tuple)
     - 1.0
     - 1.000
     - 1.000
   * - Miss throughput (cycles per line)
     - 2.25
     - 2.249
     - 1.798
   * - Miss throughput, TLAST on every index
     - 2.25
     - 2.244
     - 1.796

The landing checks on a clean checkout of commit b874111 with an empty home
(``.ci/run``, which runs ``make test``) passed the sign-off's lock, design,
bench, coverage and mutants at 1.00 ns, the flow through placement, the
equivalence proof of the placed netlist and the early sign-off
(``reports/run26_landing.txt``). Coverage is 100% of lines and 99.2% of
branches. The mutant draw catches 28 of 30 (bar 26) and 20 of 20 in control
logic (bar 14). The survivors are 4 and 22, as in release 1.3, and no other
mutant survived. The sign-off's gatesim, in the working build at commit
28307ad with the placed layout given as the final one (``-D
layout_def=build/flow/11_detail.def``, since there is no routed layout yet),
passes every run at 1.00 ns on the synthesized and on the placed netlist, from
three random starts and from all ones (22 of 22 items, also in
``reports/run26_bench.txt``).

Run 27: the bench at other seeds
================================

``make bench`` and the sign-off run seed 1 only. With seeds 1 to 3 at both
periods, 65 of the 66 runs passed at commit 733ac87. ``errors`` with seed 2 at
1.25 ns missed the monitor target "failure beside a fill, held over the next
fill", as the bench of commit f367a7e did, and more seeds showed two more
misses of the same kind.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Section
     - Cause
     - Change
   * - ``errors`` failure beside fills, last timeout, fill in the failure
       check (seed 2, and seeds 8, 9, 12 and 13, at 1.25 ns)
     - The held answers were released in whole core cycles, and every round
       is a whole number of 16-cycle ticks long, so each release met the
       lanes at the same phase. The fill's choice follows the lane beat that
       loads the answer and can move two cycles for one cycle of release. With
       seed 2 at 1.25 ns the aimed choices -4 to +1 landed at -5, -3, -3, -2,
       0 and +1, and the target needs -1. A sweep in 1/16-cycle steps found
       it only in a 0.47 ns window between two whole-cycle releases.
     - Within one cycle either way of the aimed release, the one-cycle
       uncertainty of the choice latency, the sections release at every lane
       beat that can load an answer (16 at 1.00 ns, 20 at 1.25 ns), and in
       whole cycles outside it. The repeated second pass of whole cycles
       was dropped, since it met the lanes at the same phases. ``errors``
       simulates 51 us in place of 45 us at 1.00 ns.
   * - ``basic`` lanes in step (seed 6 at 1.25 ns)
     - The late load needs a lane's frame to complete 6 cycles after its last
       while the fill serves the other three lanes, which depended on the
       seed's lane phases (hit 0 to 6 times over seeds 1 to 6).
     - Each round aligns the receive clocks and resets the lanes together
       first, as ``clock_offset`` does. The target is hit 5 to 10 times over
       seeds 1 to 10.

Every run also checks ``+period_ns`` before any stimulus and fails at once
where the bench's assumptions break: 16 core cycles must be a whole number of
the 4 ns packing cycles of the receive clock, for the 16-cycle grids of
``errors``, ``hazards``, ``reset_lane`` and ``error_bit``, and the period must
be at most 4/3 of the fastest receive clock (0.938 ns), above which a lane
overruns its elastic buffer. ``make bench-period-bad`` shows all eleven runs
failing at 1.1 ns and at 1.5 ns, each on its own message.

With these changes every run passes with seeds 1 to 6 at both periods, and
``errors`` with seeds 1 to 14, the three targets hit 3 to 12 times a run. The
sign-off's design, bench, coverage and mutant checks give the same results as
in run 26 (28 of 30 and 20 of 20 mutants, survivors 4 and 22), and its
eleven runs take 20.5 s together. The runs at other seeds were made by hand
on the bench binary of ``make bench``; ``make bench``, ``make bench-random``
and the sign-off still run seed 1. At commit b8b587f ``make bench`` passes all
22 runs, ``make bench-random`` all 44 from random register values, the four
bad-input targets of the bench fail as they must, and the sign-off's gatesim
passes every run on the synthesized and the placed netlist
(``reports/run27_bench.txt``). The landing checks (``.ci/run`` on a clean checkout
of commit d542970 with an empty home) passed in 13 min 10 s, with the same
sign-off results at 1.00 ns (mutants 28 of 30 and 20 of 20, survivors 4 and
22).

Run 25: trial placement at 1.00 ns
==================================

``make synth`` and ``make place`` on the 1.2 floorplan at 1.00 ns, at SS with
scan flops, clock gates, OCV and uncertainty in, then ``make global-route``
once without and once with the mouth's density cap (commit 0ca5c23, 8 threads;
the placement without the cap is the same at commit ac18750).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Cells
     - Area (um²)
     - Utilization
   * - Synthesis
     - 65,107
     - 10,230.0
     - -
   * - Placement
     - 77,568
     - 12,357.7
     - 52.40%
   * - Repair behind the clock tree
     - 80,707
     - 12,917.9
     - 52.54%
   * - Global route
     - 83,480
     - 13,152.7
     - 53.01%

Synthesis has 17,280 registers and estimates -353.4 ps. The placed layout
misses setup on ``core_clk`` at 1,488 endpoints, by up to 377.3 ps, in 83
path classes (``make path-classes``, ``scripts/path_classes.tcl``, excerpt in
``reports/run25_path_classes.txt``). The classes fall into these groups,
ranked by worst slack:

.. list-table::
   :header-rows: 1
   :widths: 24 28 8 8 8 8 16

   * - Group
     - Start to end
     - Worst (ps)
     - Ends
     - Levels
     - Macro / wire
     - Fix, area
   * - Match and allocate loop
     - ``u_lookup.recent_same`` to entry state, ingress head, waiter free
       list, decide_match
     - -377.3
     - 492
     - 15 to 20
     - 0 / 4 to 7%
     - RTL: bypass term at the last gate, one-hot decisions, one driver each
       for advance and allocate; +1 um²
   * - Fill hand-off
     - frame unit ``hof_entry`` to ``u_fill.lane_check``; ``write_select``
       to ``u_lookup.tag_hold``
     - -265.4
     - 31
     - 10 to 13
     - 0 / 2 to 6%
     - SLVT on the check cones; register the chosen line; -4 um²
   * - Retire
     - ``u_release`` next-line bank to entry generation and state, queue
       count, data macro ``ce_in``
     - -240.6
     - 301
     - 11 to 21
     - 0 / 2 to 7%
     - RTL: start term at the last gate; SLVT on the arbitration; +0.5 um²
   * - Waiter macro read
     - ``fakeregfile_128x64`` read to egress batch counts and ``tup_tlast``
     - -188.6
     - 121
     - 11 to 17
     - 21 to 24% / 10%
     - RTL: per-batch last flag in place of a 9-bit select; place the macro
       by egress; -5 to 0 um²
   * - North outputs (280 ps)
     - chain tails to ``scan_out``; ``tup_tdata``
     - -166.7
     - 15
     - 2 to 4
     - 0 / 12 to 20%
     - stitch each chain's last flop beside its pin; SLVT output path; 0
   * - Candidate check
     - coalescer candidate to entry age, retries, due and state
     - -166.6
     - 451
     - 13 to 20
     - 0 / 1 to 5%
     - RTL: select with the registered one-hot candidate; 0
   * - North inputs (460 ps)
     - ``tup_tready``, ``idx_tvalid``, ``reg_req``, ``idx_tdata`` to their
       registers
     - -149.2
     - 68
     - 6 to 9
     - 0 / 2 to 10%
     - RTL: both next states formed, the port selects; +6 um²
   * - Ingress, event counters
     - ``accept_batch`` to ingress results; events into 32-bit counters
     - -47.1
     - 9
     - 14 to 29
     - 0 / 0 to 2%
     - SLVT; 0

The 32 ``tx_data`` ends on the forwarded clock are left out at placement,
since that clock is only judged behind the tree. The shift mode has no setup
miss (worst +4,377.8 ps). Which registers start a class moves between
placements (the capped placement gave 1,510 ends in 74 classes, worst
-328.5 ps, in the same groups), so the table ranks logic, not single
registers. The area figures are estimates from cell footprints against the
budget of about 130 um² (design review G4), and no fix was tried.

The flow's own repairs already took the area: behind the tree they added
1,040 hold buffers and at global route 769 more buffers, and the cells reach
53.01% at global route, past the 53.0% edge of the floorplan band, before any
repair on extracted wires. At global route (``reports/run25_global_route.txt``)
``core_clk`` misses setup by 73.0 ps on 4 ends and hold at FF by 1.6 ps, the
transmit window misses by 65.2 ps on 23 of 32 pins through two inverters that
the repair added behind the falling-edge launch registers, ``core_clk``
insertion is 371.0 ps against 350 ps, and 35 pins exceed the 300 ps slew
limit.

Density cap at the mouth
------------------------

The run record of release 1.3 proposed a 70% density cap over x 100 to 113 um
and y 64 to 107 um in the timing-driven placement. The flow now has it as a
setting (``MOUTH_CAP_REGION``, ``MOUTH_CAP_DENSITY``), lifted before
legalization.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - No cap
     - Cap
   * - Cells in the window at placement (share of free rows)
     - 44.9%
     - 30.1%
   * - Gcells of run 19's window above 0.8 of their tracks
     - 89 of 1,207
     - 24
   * - Gcell edges over capacity at the end of global route
     - 0
     - 0
   * - Global route wire
     - 1,441,111 um
     - 1,514,576 um
   * - Standard cells at global route
     - 13,152.7 um²
     - 13,236.5 um²
   * - Setup at global route, ``core_clk`` / transmit (ps)
     - -73.0 / -65.2
     - -64.0 / -119.1
   * - Hold at FF at global route, ``core_clk`` (ps)
     - -1.6
     - -14.8

At 1.00 ns the global route ends with no overflow at the mouth with or
without the cap. The cap cools the mouth but moves the heat to the channel's
column just west of it, and it cost 84 um² of cells and 5.1% of wire in this
single placement. The flow therefore leaves the region empty, so that no cap
applies, until a layout overflows there again.
``doc/images/congestion_run25.png`` is the congestion map of the run without
the cap.

Not run or not met
==================

- No detailed route, extraction, sign-off of a layout or equivalence proof of
  the repaired netlist (the repair behind the tree rebuilt 249 cones of logic,
  181 with the cap). The path classes rest
  on placement parasitics with ideal clocks.
- The cells at global route (53.01%) are past the floorplan band before hold
  repair on extracted wires, and ``core_clk`` insertion is over 350 ps there.
  Both are work for the timing step.
- ``errors`` now runs about 52,000 cycles against the watchdog's 60,000.
  "errors release lookups" hits its target only 1 to 3 times a run at
  1.25 ns, and "errors retries", "hazards first cycle" and "reset_core stale
  answer" hit once a run by construction. The beat sweep of run 27 found its
  targets at every seed tried, which proves nothing for all lane phases.
- The late-load logic runs only in the 1.25 ns runs of ``make bench``, since
  the lanes cannot reach it at 1.00 ns in simulation.
- The chiplet model answers 32 core cycles after a request at either period
  (32 ns at 1.00 ns), and the bench's 16-cycle grids hold only where 16 core
  cycles are whole 4 ns packing cycles, as at 1.00 and 1.25 ns. The period
  check of run 27 fails a run elsewhere. Periods that pass it but were not run
  (0.25 to 0.75 ns) may break other derived timing.
- ``make bench-random`` and the four-state runs take the first period,
  1.00 ns.
