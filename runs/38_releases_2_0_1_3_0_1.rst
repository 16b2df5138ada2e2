===============================================================================
Runs 38 to 42: releases 2.0.1 and 3.0.1, the transmit reset and the lane clocks
===============================================================================

Releases 2.0.1 and 3.0.1 carry two mends into both data macro settings, each
in one new layout from the sources: link transmit keeps ``tx_data`` idle in
both phases from the second cycle of a core reset, and the constraints time
the four receive clocks at their shortest period, 938 ps. Run 38 signed 2.0.1
off. Run 39 was the first sign-off of 3.0.1 and failed shift hold at FF by
0.3 ps. Run 40 signed 3.0.1 off after a change to the routed repair, and runs
41 and 42 applied the release bars to both layouts.

The transmit pins in a core reset
=================================

A probe had seen ``tx_data`` carry a request's ``R[31:0]`` with its valid bit
in the high phase of a reset's second cycle (design review G11). The word
register of link transmit is cleared by the core reset at once, but the two
launch registers in front of the DDR output cells have no reset. When
``core_rst_n`` falls in the low phase after the falling edge has loaded the
low half, that half is still driven in the next high phase, which is the
reset's second cycle. The low-phase register loads the cleared word at the
first rising edge of the reset, so only the high phase was affected.

The mend (5cb1a32) adds one register, cleared by the core reset, that gates
the high-phase data. It opens at the first rising edge after the release,
while the high-phase register still holds the cleared word, so it never moves
a pin that carries data. The gate is a rising-edge register with the core
reset, like the word register, so its recovery check has a whole cycle, and
no falling-edge register needed a reset. The other outputs in the reset table
(``idx_tready``, ``tup_tvalid``, ``tup_tlast``, ``tup_tuser``, ``reg_ack``,
``reg_rdata``) come from registers with the asynchronous core reset, as the
table requires.

The bench's new run ``reset_tx`` repeats one request's traffic from the same
state and drops ``core_rst_n`` at each quarter period from two cycles before
to one cycle after the request's launch edge E. It checks ``tx_data`` a
quarter period into both phases of the reset's second and every later cycle,
and logs every change there. On the 2.0 RTL it fails at E - 2/4 and E - 1/4
at both periods, and passes at the other eleven offsets:

.. code-block:: text

   BENCH FAIL at 4476.750 ns: reset_tx, fall at E-2/4: cycle 2 of the reset, high phase, tx_data 48560203
   BENCH FAIL at 4486.000 ns: reset_tx, fall at E-2/4: cycle 2 of the reset, low phase, tx_data changed from 48560203 to 00000000 at 4477.000 ns
   BENCH FAIL at 4974.750 ns: reset_tx, fall at E-1/4: cycle 2 of the reset, high phase, tx_data 48560203
   BENCH FAIL: 6 faults

At 1.25 ns the word is ``9fc20203``. With the mend the run passes at both
periods and all 13 offsets, and ``make bench-reset-tx-bad`` builds a copy
with the gate left open and fails as it must. ``make bench`` passes all 24
runs (12 runs at 1.00 and 1.25 ns), and ``make lockstep`` at fc0751c passes
24 of 24 on both builds, 373,185 core cycles each, with 0 mismatches
against the 1.3 reference, whose
``tx_data`` the checker masks from a reset's fall to the next high phase
(``reports/run38_lockstep.txt``).

The receive clocks' period
==========================

The interface lets a receive clock run 6.6% fast, a shortest period of
0.938 ns, but the constraints timed the lanes at 1.000 ns and bounded each
Gray pointer to 1000 ps (design review G12). The functional constraints now
create ``rx_fclk0`` to ``rx_fclk3`` at 938 ps and bound each pointer to its
first synchronizer stage by the same figure (3a79a47). The receive pins'
input delays stay at 320 and 180 ps, the nominal half period's, which at
938 ps leave the window stricter than it needs. The reset pins' bound stays
at 1000 ps. The locked limits give 1.0 ns as the longest receive period, so
they are unchanged.

The timer warns that it found no common period between a receive clock and
``core_clk``, because 1000 and 938 ps meet only after 469 core cycles. It
then takes the tightest alignment of the two clocks' edges that it finds in
100 core cycles, about 14 ps, against which any path between the clocks that
no exception bounds would fail. The clocks are asynchronous, every path
between them is bounded by a maximum delay or passes through a listed
synchronizer, and the sign-off's ``slack``, ``constrained`` and
``exceptions`` checks pass.

The limiting class in both layouts is the receive pins into the
falling-edge capture registers, which have half of the shorter period behind
the 320 ps input delay: 72.1 ps at SS in 2.0.1 (``rx_data2[28]``) and 70.4 ps
in 3.0.1 (``rx_data3[22]``). The pointer bound has 730.6 and 750.7 ps of
slack at SS.

Run 38: release 2.0.1
=====================

``make route FLOW_THREADS=8`` built the new layout, and ``make signoff
FLOW_THREADS=8 SIGNOFF_ARGS=--record`` at fc0751c in the checkout beside the
locked files (68 min in all, beside other runs) proved it equal to the RTL, built the views
(manifest: release 2.0.1, commit fc0751c, clean tree), ran the whole
sign-off, the power breakdown, the own checks and the output constraint
comparison. SIGNOFF PASS with 29 checks passed, the lock check among them
(antenna, rebuilt, levels, faults and record not applicable), and every own
check passes (``reports/run38_signoff.txt``, ``reports/run38_own_checks.txt``).
``make -k own-checks-bad`` then saw all 20 of its checks and bench runs fail
on their bad inputs, ``bench-reset-tx-bad`` among them.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 727 s
   PASS  bench        19 of 19 items passed, 933 s
           note: the runs took 40 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      24 of 24 items passed, 2308 s
   PASS  mutants      2 of 2 items passed, 2657 s
   SIGNOFF PASS pianola_gse_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Global route left 38 tracks of overflow on 33 edges, and detailed route
ended with no violation.

Runs 39 and 40: release 3.0.1
=============================

``make route FLOW_THREADS=8 DATA_MACRO=fakeram7_256x256:2`` built the
derivative's layout, and run 39 started ``make signoff`` on it at d199b42.
Its slack check failed one end in shift at FF, and the run was stopped there:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 507 s
           fail hold/shift/FF: -0.000321 ns (at least 0), g_frame[0].u_rx_frame.saved_entry[4]$_DFF_P_/QN to u_release.push_line[260]$_DFF_P_/SI; 1 of 32871 endpoints miss, by 0.000321 ns in all

The flow had read that scan path at +0.2 ps, and its repair rounds behind
the detailed route act only on ends below 0. They now act on hold ends below
``ECO_HOLD_FLOOR``, 2 ps for the derivative and 0 for 2.0.1 (cbd3dfc). The
derivative's rounds added 235 hold cells at FF, 217 of them in shift, and the
flow then read shift hold at FF at 5.1 ps. The 2.0.1 build ran its rounds
again with the floor at 0 and wrote a byte-identical routed DEF
(``fe36016c...``), so run 38 stands for cbd3dfc too.

Run 40 is ``make signoff FLOW_THREADS=8 DATA_MACRO=fakeram7_256x256:2
SIGNOFF_ARGS=--record`` at cbd3dfc (68 min in all, beside other runs), with the views'
manifest naming release 3.0.1, commit cbd3dfc and a clean tree. SIGNOFF PASS
with 29 checks passed, the lock check among them, and every own check passes
(``reports/run40_signoff.txt``, ``reports/run40_own_checks.txt``). Shift hold
at FF is 2.5 ps.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 514 s
   PASS  gatesim      24 of 24 items passed, 2370 s
   PASS  mutants      2 of 2 items passed, 2739 s
   SIGNOFF PASS pianola_gse_w: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The derivative's utilization is 52.59%, 0.38 points below 3.0's, so the
thin margin to the band's top (design review W7) is gone. Global route left
72 tracks of overflow on 58 edges, and detailed route ended with no
violation.

The output constraint comparison
================================

``make output-constraints-diff`` times every output with the views'
parasitics in the router's timer, under the block's constraints and under the
top's copy. In 3.0.1 the worst north output has 51.4 ps of setup slack at SS
under the block's own constraints and 32.1 ps under the copy. In 2.0.1 it is
``tup_tdata[47]``, with 1.0 ps under the block's own constraints and -13.3 ps
under the copy (``reports/run38_output_diff.txt``). The sign-off reads the
same output at 33.7 ps under the block's own constraints. The path's
parasitics agree within 1 ps between the views and the sign-off (566.6 and
565.6 ps of arrival in OpenSTA with either SPEF), so the difference lies in
the clock arrival from which each timer counts the port budget. The
sign-off's constraints take it from the clock pin of
``u_passthrough.pt_out[348]``, and the router's timer, with the same helper,
from that of ``g_frame[3].u_rx_frame.hold_second[3]``, which it reaches at
272.3 to 316.5 ps. This was
not resolved, and a top that closes against the copy may see
``tup_tdata[47]`` of 2.0.1 miss by up to 13 ps at SS.

Runs 41 and 42: release bars
============================

Runs 41 and 42 are ``signoff run signoff/pianola_gse_1g.toml --release --out
build/signoff/release -j 8`` and the same for ``signoff/pianola_gse_w.toml``
into ``build/signoff/release_w``, in a clean checkout of dcea7c3 beside the
locked files, on the layouts of runs 38 and 40 (43 and 42 min). Each gives
SIGNOFF PASS with 30 checks passed, the lock check and the record check
(23 of 23 figures) among them (``reports/run41_release.txt``,
``reports/run42_release.txt``).

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pianola_gse_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pianola_gse_w: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures
=======

.. list-table:: Worst sign-off slack per clock group, 2.0 (run 30) -> 2.0.1 (run 38) and 3.0 (run 36) -> 3.0.1 (run 40), ps; the receive clocks at 1000 ps before and 938 ps after
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Group
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - ``core_clk``, 2.0 -> 2.0.1
     - 18.8 -> 33.7
     - 155.9 -> 151.2
     - 25.7 -> 23.4
     - 3.0 -> 4.0
   * - ``core_clk``, 3.0 -> 3.0.1
     - 27.1 -> 47.5
     - 161.5 -> 172.5
     - 26.5 -> 25.9
     - 2.2 -> 4.3
   * - ``rx_fclk0`` to ``rx_fclk3``, 2.0 -> 2.0.1
     - 95.1 -> 72.1
     - 138.4 -> 110.7
     - 40.9 -> 37.9
     - 1.9 -> 2.2
   * - ``rx_fclk0`` to ``rx_fclk3``, 3.0 -> 3.0.1
     - 104.2 -> 70.4
     - 142.4 -> 110.3
     - 30.5 -> 34.6
     - 3.0 -> 3.1
   * - Transmit window (``tx_fclk``), 2.0 -> 2.0.1
     - 8.3 -> 9.5
     - 21.9 -> 23.0
     - 7.8 -> 7.6
     - 15.9 -> 14.9
   * - Transmit window (``tx_fclk``), 3.0 -> 3.0.1
     - 9.4 -> 8.6
     - 23.1 -> 22.1
     - 7.9 -> 9.0
     - 15.1 -> 16.3
   * - Recovery and removal, 2.0 -> 2.0.1
     - 334.7 -> 433.0
     - 630.0 -> 673.6
     - 82.5 -> 99.4
     - 35.5 -> 38.4
   * - Recovery and removal, 3.0 -> 3.0.1
     - 132.1 -> 219.1
     - 525.7 -> 590.0
     - 85.1 -> 89.1
     - 35.7 -> 38.3
   * - Shift, 2.0 -> 2.0.1
     - 4,244.3 -> 4,253.7
     - 4,347.5 -> 4,354.4
     - 18.4 -> 16.6
     - 1.9 -> 2.1
   * - Shift, 3.0 -> 3.0.1
     - 4,257.7 -> 4,252.9
     - 4,354.1 -> 4,355.7
     - 18.8 -> 17.2
     - 2.2 -> 2.5
   * - Gray pointer bound (938 ps), 2.0.1 and 3.0.1
     - 730.6, 750.7
     - 848.3, 856.1
     - -
     - -

.. list-table:: Layout figures, 2.0.1 (run 38) and 3.0.1 (run 40)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 2.0.1
     - 3.0.1
   * - Macros, macro area
     - 19, 13,036.1 um²
     - 15, 12,972.3 um²
   * - Cells synthesized, routed standard cells
     - 62,840, 79,998
     - 63,011, 82,051
   * - Standard-cell area routed (um²)
     - 12,961.6
     - 13,005.1
   * - Spare cells
     - 675 (76.8 um²)
     - 690 (78.5 um²)
   * - Utilization, cells and macros over the core
     - 52.63%
     - 52.59%
   * - Threshold shares, routed (RVT / LVT / SLVT)
     - 68.63% / 25.83% / 5.54%
     - 71.49% / 23.16% / 5.35%
   * - ``core_clk`` insertion and skew, SS / FF (own clock report, ps)
     - 344.8, 48.9 / 223.9, 30.6
     - 333.3, 59.2 / 216.6, 28.2
   * - Receive clocks' insertion, SS / FF (ps)
     - 140.6 to 147.5 / 84.5 to 90.9
     - 134.6 to 155.6 / 81.6 to 96.1
   * - Receive skew, widest lane, SS / FF (ps)
     - 28.2 / 9.0
     - 30.2 / 9.5
   * - Transmit pins against ``tx_fclk``, worst, SS / FF (ps)
     - 10.6 / 5.0
     - 12.1 / 6.1
   * - Static IR drop, VDD / VSS
     - 1.78 / 1.87%
     - 1.78 / 1.87%
   * - Global route overflow, detailed route violations
     - 38 tracks on 33 edges, 0
     - 72 tracks on 58 edges, 0
   * - Wire length (sign-off)
     - 1.201e6 um
     - 1.069e6 um
   * - Power at TT on the workload, standard cells and total (mW)
     - 32.89, 160.2
     - 31.35, 146.7
   * - Coverage, lines and branches
     - 99.78%, 97.94%
     - 99.78%, 97.94%
   * - Mutants caught, whole and control draw
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The new layouts differ from 2.0 and 3.0 in every cell's place, since the
synthesized netlist changed by one register and the receive paths were
repaired against the shorter period. The transmit window, the thinnest
setup margin, is 9.5 ps in 2.0.1 and 8.6 ps in 3.0.1.

What was not done
=================

* The mends went into new layouts from the sources, not into ECOs on the
  routed databases of 2.0 and 3.0, so no ECO script or patch is needed. 2.0
  and 3.0 rebuild from their own commits.
* ``reset_tx`` checks ``tx_data`` in zero-delay RTL simulation and in the
  sign-off's gate-level runs, seed 1 and one request word per period. It
  does not look at ``tx_fclk``, and it does not drive a fall that coincides
  with a clock edge from before the edge (E - 1/4 covers that case).
* The bench's runs take 40 s in the sign-off's simulator, at its bound, so
  its mutant and gate-level checks run slower.
* The timer's reading of the two asynchronous clock pairs rests on its
  search over 100 cycles, since 938 ps and 1000 ps have no short common
  period.
