==================================================================
Runs 28 to 31: release 2.0, timing closure and sign-off at 1.0 GHz
==================================================================

Release 2.0 is the 1.3 function at a 1.00 ns ``core_clk`` and ``tx_fclk``, in
the pins, pin order and outline of 1.2. Run 25 placed the unchanged logic at
1.00 ns and missed setup by 377.3 ps on 1,488 ends. These runs close the
timing with changes to the layout flow (run 28) and to the RTL (run 29), and
sign the release off from a clean checkout of commit 40f2b84 (runs 30 and 31).
The testbench stayed locked throughout.

Run 28: the layout flow
=======================

Run 28 is six rounds of ``make route FLOW_THREADS=8`` in the working build on
the 1.3 RTL, each judged at global route and on the routed layout with the
flow's own extraction, and one partial sign-off. Every round went through
detailed routing, since a whole round took about seven minutes.

.. list-table:: Rounds of run 28 (flow reports, SS unless named, ps)
   :header-rows: 1
   :widths: 7 35 12 12 10 12 12

   * - Round
     - Change
     - ``core_clk`` setup, global route / routed
     - Transmit setup, global route / routed
     - FF hold, routed
     - Utilization
     - Commit
   * - 25
     - trial, no change
     - -73.0 / -
     - -65.2 / -
     - -1.6 (global route)
     - 53.01% (global route)
     - 0ca5c23
   * - A
     - repair may use SLVT; capture registers and transmit launch nets kept
     - -73.9 / -73.8
     - -41.6 / +7.4
     - 5.3
     - 52.84%
     - ae70971, with a keep list that took only nets of one load
   * - B
     - transmit launch registers stacked over the DDR cells; chains end at
       their ``scan_out`` pins
     - -87.2 / +8.7
     - +8.3 / +8.8
     - 5.2
     - 53.01%
     - 068dafe, e14bfbb
   * - C
     - size and threshold recovery behind the tree (dropped)
     - - / -36.4
     - - / +8.5
     - -
     - 53.15%
     - not committed
   * - D
     - synthesis at high effort
     - - / -5.7 before the ECO, -92.3 after it
     - - / +8.3
     - -
     - 52.82%
     - 1f53821
   * - E
     - ECO chain ends with a round at SS and one at FF; the launch register's
       repair buffer moves with it
     - - / +5.5
     - - / +8.8
     - -
     - 52.85%
     - 17ed104
   * - F
     - the forwarded clock cell's enable net left free
     - - / +3.4
     - - / +8.8
     - 5.2 and 3.7 (lane 0)
     - 52.81%
     - 1548d70

A dash is a figure that the round did not record. Round A showed the causes
behind the trial's other misses. The repair behind the tree, now free to take
SLVT, left only the fill hand-off (``hof_entry`` to ``lane_check``) and the
ports failing, but the ECO on the routed layout made that path worse (-24.0 to
-73.8 ps): the nets that it resized were routed again around the macros. The
transmit window missed at global route because the gate behind each
falling-edge launch register drove a 19 fF wire to its DDR cell in 108 ps:

.. code-block:: text

    500.0  clock core_clk (fall edge)
    882.3  u_link_tx.launch_high_phase[24]$_DFF_N_/CLK (SDFLx1_ASAP7_75t_L)
    963.4  .../QN
   1071.8  _090496_/Y (NOR2x1_ASAP7_75t_L)          cap 19.45 fF, slew 239.6 ps
   1138.9  u_link_tx.g_data[24].u_ddr_out.output_cell/Y (AO22x2_ASAP7_75t_SL)
   1170.5  tx_data[24]                             required 1128.8, slack -41.6

At 1.25 ns the half cycle left 125 ps more. Round B stacks the 64 launch
registers and their gates in SLVT in rows above the DDR cells, and the
transmit clock's worst end is then the window itself, as in 1.x (+8.3 ps at
global route). Round B met setup everywhere but reached 53.01% utilization,
just over the band.

Round C tried a recovery of size and threshold on paths with slack behind the
tree. It recovered nothing while the transmit window stood under its margin,
and a trial with no margin ran setup repair and left -283 ps. It was dropped.
Round D synthesized at high effort (62,513 cells and 10,152.8 um² against
65,107 and 10,230.0 um², same estimated slack) and brought the utilization
back to 52.82%. Its ECO again took a routed layout from -5.7 ps to -92.3 ps,
this time on a line buffer macro's write data, whose slew repair added
buffers that the reroute took a longer way. Round E ends the ECO chain with a
functional round at SS and one at FF after the others, and the layout then met
every check of the flow.

The sign-off's slack, electrical, clocks and ir groups on round E's layout
(``--only``, 20 min 42 s) passed slack with setup 8.5 ps and hold 0.9 ps, and
failed electrical: 25 pins over the slew limit, the worst at 877 ps at SS in
both modes. They were the loads of the core-wide inverted ``scan_mode``,
which the keep list had frozen because the forwarded clock's DDR cell takes
it on A2. Round F keeps only nets with the DDR cell as their one load, and
its routed layout has no slew, capacitance or fanout violation.

Run 29: the RTL changes
=======================

Four changes move late signals to the last gate of their cones or replace a
decode behind a register with a one-hot copy of that register, as the
specification's Timing closure section describes: the match and allocate
loop (commit eeb82f4), the fill hand-off, egress and the north inputs
(8725d8b), and retire and the candidate check (40f2b84). Each was made and
checked alone in a build of its own, then all three were built together at
40f2b84. For the classes of run 25, placed before any repair:

.. list-table:: Path classes of run 25 against 40f2b84, placed, SS, before repair (ps)
   :header-rows: 1
   :widths: 36 14 14 36

   * - Class (run 25 rank)
     - Run 25
     - 40f2b84
     - Fix
   * - ``recent_same`` to entry state, ingress, waiters (1 to 10, 12 to 15,
       17 to 19 and 10 more)
     - -377.3
     - gone as a start; the loop now starts at the entry states, -356.4 into
       ``u_waiters.free_count``
     - bypass and tag result at the last gate, own last-gate copies
   * - ``hof_entry`` to ``u_fill.lane_check`` (11)
     - -265.4
     - -107.5 (from the entry states)
     - one-hot row and column beside ``hof_entry``
   * - retire: ``u_release.line_bank`` to generations, queue, macro enables,
       and the queue pointer to the head (16, 20, 27, 34, 46, 69, 75)
     - -240.6
     - ``line_bank`` gone as a start; -205.4 from ``u_lookup.read_valid``
       into the one-hot queue pointer
     - retire compares ahead of the strobe, generation gate
   * - ``u_fill.write_select`` to ``u_lookup.tag_hold`` (21)
     - -189.0
     - gone (register removed)
     - tag compare result held instead of the tag word
   * - waiter macro read to the egress batch flags (22, 23, 38, 47)
     - -188.6
     - batch flags gone; -68.8 into ``tup_tlast``
     - per-batch last flag
   * - chain tails to ``scan_out`` (24, 26, 33 and 5 more)
     - -166.7
     - -52.6 (``u_regs.counter`` at the end of its chain)
     - chains end at their pins (flow)
   * - candidate check (25, 28, 30 to 32, 35, 37 and more)
     - -166.6
     - -274.4 (entry state to entry age), -169.8 (one-hot candidate to
       ``candidate_index``)
     - one-hot candidate, both searches in parallel
   * - ``tup_tready`` to egress (29, 53, 71, 78, 83)
     - -149.2
     - gone
     - both next states formed, the pin selects
   * - ``reg_req`` to the register port (54, 64, 70, 72)
     - -55.2
     - gone
     - fields captured in every idle cycle
   * - ingress batch search (60, 79, 82)
     - -47.1
     - -93.0
     - none in this release
   * - event counters (66, 80, 81)
     - -37.4
     - gone
     - increment formed ahead

Placed before repair, 1,068 ends in 67 classes fail by up to 356.4 ps
(``reports/run30_path_classes.txt``), against 1,488 in 83. The ranking moves
between placements, so the table follows logic, not single registers. New
classes lead from ``u_release.walk_count`` and ``u_fill.hof_take`` into the
ingress and stage 2: they were hidden behind the old loop. After repair and
routing every class meets timing. The classes under 60 ps of slack on the
routed layout with extracted wires (``make path-classes-final``,
``reports/run30_path_classes_final.txt``) are led by the ingress batch search
(+2.8 ps, ``previous_batch`` to ``hold_result``), its ``take_result`` (+22.2
ps) and the tuple outputs (+35.1 ps). The fill hand-off class stands at
+49.6 ps and the candidate check at +43.0 ps. The classes that still fail at
placement are closed by the repair behind the tree, which takes SLVT cells
where it needs them.

The area of each measure, synthesized at high effort unless named:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Measure
     - Cell area (um²)
     - Cells
   * - 1.3 RTL, default effort (run 25)
     - 10,230.0
     - 65,107
   * - 1.3 RTL, high effort (round D)
     - 10,152.8
     - 62,513
   * - 2.0 RTL, high effort (40f2b84)
     - 10,101.3
     - 62,575
   * - Threshold swaps (routed SLVT share 4.35%)
     - 0
     - -
   * - Repair for timing, routed
     - 252.3 and 51.2 of resizing
     - 3,714
   * - Repair for slew and capacitance, routed
     - 257.9
     - 2,341
   * - Hold repair, routed (3,930 delay cells HB1 to HB4, 68 buffers)
     - 264.4
     - 3,998
   * - Spare cells
     - 76.8
     - 675

Each change passed the locked testbench at both periods (22 of 22 runs), the
model's 43 tests and the equivalence proof of its synthesized netlist in its
own build. The changes add and remove registers (the 24-bit tag hold, the bank
bit of each ingress place and the fill's 176-bit select copy go; one-hot copies,
a one-hot queue pointer and clock gates come), so the proof of the new RTL
against the 1.3 netlist does not apply as a whole. Where it was tried:

* The loop change's first step ended undecided after 26 minutes, because the
  new clock gates have no partner.
* The fill and egress change ended undecided after about 31 minutes, with 330
  registers without a partner. An earlier egress version (the per-batch last
  flag, the one-hot batch select and the ``tup_tready`` selects, every other
  file as in 1.3) was proved equal. The final egress alone gave NOT-EQUIVALENT
  at ``tup_tuser[0]``, with a witness that the checker marked incomplete and
  that names the new side-field clock gate as a register without a partner.
  That witness was not followed up.
* An earlier form of the event counters (data always the increment, the
  event only in the clock gate) gave NOT-EQUIVALENT at ``reg_rdata[0]`` and
  was rewritten as a late select of the 1.3 function. The final form was not
  proved against 1.3. The testbench is the
evidence that the 1.3 function is kept (design review G9). Together at
40f2b84 the build passed ``make bench`` (22 of 22), the model tests, the
sign-off's design, bench, coverage and mutants, and the four-state reset and
scan shift checks, before run 30.

Run 30: make signoff at 40f2b84
===============================

``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` in a clean checkout of
40f2b84 took 48 min 8 s. It built the layout, proved the
routed netlist equal to the RTL, built the views (manifest: release 2.0,
commit 40f2b84, clean tree), ran the whole sign-off, the power breakdown,
every own check and the output constraint comparison. The sign-off gives
SIGNOFF PASS with 29 checks passed (antenna, rebuilt, levels, faults and
record not applicable), and writes 21 figures to ``signoff.csv``
(``reports/run30_signoff.txt``). Every own check passes
(``reports/run30_own_checks.txt``).

.. code-block:: text

   PASS  slack        42 of 42 items passed, 304 s
   PASS  mutants      2 of 2 items passed, 1702 s
   figures: ... cell_area_um2=12977 ... power_mw=159.9 period_ns=1 setup_slack_ns=0.008253 hold_slack_ns=0.001948 ...
   SIGNOFF PASS pianola_gse_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Worst slack per clock group, sign-off timing reports (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group, 1.3 (run 23) -> 2.0 (run 30)
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - ``core_clk``
     - 94.7 -> 18.8
     - 331.8 -> 155.9
     - 22.3 -> 25.7
     - 4.0 -> 3.0
   * - ``rx_fclk0`` to ``rx_fclk3``
     - 101.4 -> 95.1
     - 141.4 -> 138.4
     - 51.8 -> 40.9
     - 2.6 -> 1.9
   * - Transmit window (``tx_fclk``)
     - 8.4 -> 8.3
     - 22.7 -> 21.9
     - 7.6 -> 7.8
     - 14.9 -> 15.9
   * - Recovery and removal
     - 275.3 -> 334.7
     - 740.5 -> 630.0
     - 93.3 -> 82.5
     - 35.3 -> 35.5
   * - Shift
     - 4,243.8 -> 4,244.3
     - 4,345.4 -> 4,347.5
     - 16.6 -> 18.4
     - 2.6 -> 1.9

The 1.3 recovery and removal figures are those of 1.2 (run 19), which 1.3
did not change. The worst ``core_clk`` setup end is ``u_ingress.hold_result``
from ``accept_batch``, the worst hold at FF is the write data of lane 1's
elastic buffer macro (1.9 ps, typical-only macro view), as the shift mode's.

.. list-table:: 1.3 against 2.0, layout figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.3 (run 23)
     - 2.0 (run 30)
   * - Cells synthesized, routed
     - 63,954, 82,004
     - 62,575, 81,830
   * - Standard-cell area routed (um²)
     - 13,017
     - 12,977.2
   * - Utilization, cells and macros over the core
     - 52.74%
     - 52.66%
   * - Threshold shares, routed (RVT / LVT / SLVT)
     - - / - / 2.68%
     - 72.09% / 23.55% / 4.35%
   * - ``core_clk`` insertion and skew, SS / FF (own clock report, ps)
     - 337.4, 53.3 / 231.4, 46.6
     - 345.2, 54.6 / 236.4, 42.7
   * - Receive clocks' insertion, SS / FF (ps)
     - -
     - 136.5 to 158.2 / 82.0 to 97.4
   * - Receive skew, widest lane, SS / FF (ps)
     - 27.9 / 9.0
     - 29.0 / 9.0
   * - Transmit pins against ``tx_fclk``, worst, SS / FF (ps)
     - 11.8 / 5.2
     - 11.0 / 5.8
   * - Static IR drop, VDD / VSS
     - 1.58 / 1.66%
     - 1.78 / 1.87%
   * - Hold buffers (power breakdown), hold repair area
     - 4,432 (1.2), -
     - 4,302, 264.4 um² (3,998 repair cells) and 23.0 um² of pin delay cells

Each corner of the own clock report reads its own extraction (the views'
SPEF of that corner) in a session of its own. The ``core_clk`` insertion at
SS is 345.2 ps, to ``u_release.push_line[10]``. Its path runs through four
levels of the main tree (108 ps to the first split), a leaf buffer and the
release stage's clock gate ``u_release.u_line_gate`` (189 ps), then three
levels of the gate's own subtree (299 ps with the early derate). The gated
groups with a subtree of their own are the longest branches, and the tree
builder balances the others to them. The trial's 371.0 ps at global route was
the router's estimate: in round A one tree read 372.7 ps at global route and
318.5 ps extracted. The limit is met, by 4.8 ps. Copying the large gates down
to the leaves would shorten those branches. The router's option to copy clock
gates while it builds the tree, tried once on the placement of 40f2b84 after
run 31, made no copy: the tree's DEF was byte-identical to run 30's. Copying
the gates by a script of the flow was not tried.

Power at TT on the workload is 159.9 mW, 32.61 mW of it in standard cells
against 27.98 mW in 1.3 at 800 MHz (``reports/run30_power_breakdown.txt``).
By kind (mW): registers 11.35, clock gates 0.26, tree buffers 6.07, logic
7.27, repair buffers 5.81, port buffers 1.18, hold buffers 0.52, scan 0.08,
spares 0.07, and the macros 79.42 before the sign-off's scaled estimates. No
power goal applies to 2.0.

At the middle channel's mouth (x 100 to 113, y 64 to 107 um) the first global
route left none of its 43 congestion markers, and the final global route
after repair has no edge over capacity on any layer. The density cap stays
off and the lane 0 and 1 frame units stay where placement puts them. The
congestion map (``doc/images/congestion_run30.png``, drawn from the final
global route's guides against an estimate of the tracks) shows the channels
between the middle macro pairs as the busiest places, with a largest use of
1.85 of the estimated tracks and 3.1% of the gcells over 0.8. The router's own
count has no edge over capacity there. The routed layout is
``doc/images/routed.png``.

The output constraint comparison (``reports/run30_output_diff.txt``) gives
the top's copy of the constraints 19.8 to 24.6 ps less slack than the
block's own on the north outputs at SS, and 14.9 to 28.3 ps on the
pass-through outputs, on setup and hold alike (13.1 to 15.9 ps at FF). The
transmit pins agree exactly. The cause is in the constraints, not the layout.
The block's own SDC counts the budgets from a reference register's clock pin,
so the timer credits the clock path that the launching register shares with
that pin (clock reconvergence pessimism). The copy gives the reference's
arrival as two numbers, and no path is shared. On ``pt_out[474]`` the own
path carries a credit of 28.29 ps and the copy none, which is the whole
difference of 28.32 ps. Each output's difference is the derate on the part
of its clock path that it shares with the reference register, so it follows
the tree and varies between layouts: 13.8 ps in run 19 and 22.4 ps in
run 23 for the pass-through bus. The copy is the pessimistic side.

Run 31: the release bars
========================

``signoff run signoff/pianola_gse_1g.toml --release --out
build/signoff/release -j 8`` on run 30's layout in the same checkout gives
SIGNOFF PASS with 30 checks passed in 28 min 43 s (``reports/run31_release.txt``):
the 29 of run 30, the lock check among them, and the record check with 23 of
23 figures within 2% of the ones that run 30 wrote. Nothing is pending.

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pianola_gse_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults

What was not done
=================

* No proof of the 2.0 RTL against the 1.3 RTL (run 29).
* Copying the large clock gates toward the leaves by a script, for more
  insertion margin (the router's own option made no copy).
* The ingress batch search, the worst routed class (+2.8 ps in the flow,
  +18.8 ps at sign-off), was not changed.
* The waiter macro was not moved, since its read meets timing after the
  egress change.
* The testbench ran at seed 1 in the sign-off and ``make bench``, and
  ``bench-random`` on four seeds.
