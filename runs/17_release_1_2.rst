==============================================
Runs 17 to 20: release 1.2, a layout for power
==============================================

Release 1.2 lays out the 1.1 design afresh, with standard-cell power at least
10% below 1.1's on the workload, the pins, pin order and outline of 1.1, and
spare cells in the base. Run 17 measures 1.1 again with the locked testbench,
run 18 judges the power measures on routed layouts, run 19 builds and signs
off the release from a clean checkout, and run 20 applies the release bars.

Run 17: release 1.1 measured again
==================================

Run 14 measured 1.1 with an earlier testbench, so its power was measured again
on the same layout with the bench and limits of this release. The run is
``signoff run signoff/pianola_gse_eco.toml --only power`` in a checkout of
commit e0ae00d (whose patch gives the locked bench), on the layout that run 14
built from commit 671f2a9, with the locked limits, which take the power from
``+test=workload``.

.. code-block:: text

   PASS  power        7 of 7 items passed, 633 s
   figures: power_mw=139.28

Of the 139.28 mW, the macros take 106.49 mW (68.19 mW from their Liberty and
38.30 mW of the requirements' estimates) and the standard cells 32.79 mW:
clock 6.55, sequential 14.13 and combinational 12.11 mW by the sign-off's
groups. ``make power-breakdown`` on the instance file gives the kinds and
units in the specification (Power). The goal of ``signoff/pianola_gse.toml``
bounds standard-cell power at 29.50 mW, 10% below this figure.

Run 18: power measures on routed layouts
========================================

Each layout below ran the flow to GDS and ``signoff run ... --only power`` on
it. Insertion and slack are the flow's final stage reports (``17_fill``) at
SS, which read about 22 ps below the own clock report.

.. list-table:: Standard-cell power and clock of each layout
   :header-rows: 1
   :widths: 34 12 12 12 14 16

   * - Layout
     - Commit
     - Power (mW)
     - Insertion (ps)
     - core_clk setup (ps)
     - Transmit setup (ps)
   * - 1.1 (runs 14 and 17)
     - 671f2a9
     - 32.79
     - 312.2
     - 59.8
     - 9.4
   * - Clock gates, 2x gate cell
     - da49866
     - 29.18
     - 325.9
     - 56.7
     - 8.6
   * - The same, 4x gate cell
     - trial
     - 29.22
     - 319.1
     - 89.2
     - 9.0
   * - 4x gate, clusters of 32 sinks and 25 um
     - trial
     - 29.50
     - 312.0
     - 33.7
     - 9.0
   * - 4x gate, skid places load only when a tuple waits
     - f07d4d3
     - 28.51
     - 321.3
     - 41.6
     - 9.1

The gates took registers from 14.13 to 10.77 mW and the tree from 6.34 to
5.20 mW, while logic and gate enables rose by 0.69 mW. With the 2x gate cell,
the tree builder added a buffer level below most gates and then deepened the
whole tree to balance them: the own clock report read 349.3 ps of insertion at
SS, 0.7 ps under the limit. The 4x gate drives its cluster with fewer buffers
and took insertion back by 7 ps for 0.04 mW. Larger clusters took it back
further but cost 0.28 mW and 23 ps of ``core_clk`` setup, so they were not
kept. The skid change saved 0.71 mW.

Spare cells then went in (commits 2037085 to 8549a6c). Clocking every spare
flip-flop from the nearest register leaf took stubs of up to 57 um and raised
the worst clock pin slew at SS from 37 to 54 ps, so flip-flops beyond 20 um of
a leaf stay tied (a617630). A review of the RTL change held every assignment of
each gated register against its gate's enable and found the reset fault of
design review P1, fixed in 8de0cd8 with the random-start bench runs that show
it.

A whole sign-off of the candidate layout (``make signoff FLOW_THREADS=8`` in
the working tree at a617630) gave SIGNOFF FAIL with 28 checks passed: the
``[frozen]`` check stopped on a start DEF with no cell in it, and the record
check compared the figures with those of release 1.0. The start DEF now holds
the 19 macros of 1.1 as well (e790698), and ``--only frozen`` then passed pins,
pin order and outline.

Run 19: release 1.2 sign-off
============================

Run 19 is ``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` in a clean
checkout of commit aa889ff. It gives the same layout as the candidate, byte for
byte (the DEF's sha256 is 78c54cfc...), and its sign-off and own checks give
the figures below. The excerpt is in ``reports/run19_signoff.txt``.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 137 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pianola_gse: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The lock check found the locked copy beside the checkout and passed. The
``[frozen]`` items ``pins``, ``pin_order`` and ``outline`` show no change
against the 1.1 start, with every cell but the 19 macros counted as added
(cells_added 82,004, cells_moved 0). Every own check passes: scan shift
through all 16 chains (1,057 or 1,058 flops), the four-state reset, macro
enables in scan mode, SLVT share 2.68%, gated share 79.0%, outline 1.399 and
utilization 52.74%, the clock and skew reports, the spare report and the 36
bench runs from random register values. Their summary lines are in
``reports/run19_own_checks.txt``.

Global route ended with 69 gcell edges over capacity by one or two tracks,
around x 102 to 111 um and y 66 to 106 um at the mouth of the middle macro
channel, where 1.1 ended with none. The detailed route cleared them with no
violation, and the sign-off's routing and DRC checks pass, but the margin
there is thinner than in 1.1.

The views' manifest names release 1.2 and commit aa889ff, and marks the tree
dirty because the route stage of that commit redrew ``doc/images/routed.png``
in the checkout. No source or script differed. The route stage now draws the
picture into the build folder.

Run 20: release bars
====================

Run 20 is ``signoff run signoff/pianola_gse.toml --release --out
build/signoff/release -j 8`` in the checkout of run 19, after it had taken
commit aa74cda, which adds run 19's record and documents only. The layout is
run 19's. The excerpt is in ``reports/run20_release.txt``.

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS pianola_gse: 30 passed; not applicable: antenna, rebuilt, levels, faults

Results
=======

.. list-table:: Worst slack per clock group, sign-off timing reports (ps)
   :header-rows: 1

   * - Group
     - 1.1 setup SS / FF
     - 1.2 setup SS / FF
     - 1.1 hold SS / FF
     - 1.2 hold SS / FF
   * - core_clk
     - 96.3 / 319.0
     - 95.1 / 332.1
     - 24.3 / 0.3
     - 22.3 / 4.0
   * - rx_fclk0 to 3, worst
     - 108.4 / 143.8
     - 101.4 / 141.4
     - 49.2 / 2.9
     - 51.8 / 2.6
   * - Transmit window
     - 9.1 / 23.1
     - 8.4 / 22.7
     - 7.5 / 14.9
     - 7.6 / 14.9
   * - Shift mode
     - 4256.1 / 4351.7
     - 4242.8 / 4344.7
     - 12.2 / 2.9
     - 16.6 / 2.6

The transmit window lost 0.7 ps at SS, because its launch registers hang on
the ``core_clk`` tree, whose mean insertion moved with the gates, while
``tx_fclk`` leaves beside the pin. The lanes' and the shift mode's hold at FF
lost 0.3 ps. All stay positive in the sign-off's extracted timing with 5% OCV
at every corner, and ``core_clk`` hold at FF rose from 0.3 to 4.0 ps.

.. list-table:: Power by kind (mW, TT, workload)
   :header-rows: 1

   * - Kind
     - 1.1 cells
     - 1.1 (run 17)
     - 1.2 cells
     - 1.2 (run 19)
   * - Registers
     - 17,277
     - 14.13
     - 17,277
     - 10.22
   * - Clock tree buffers
     - 1,658
     - 6.34
     - 1,710
     - 5.07
   * - Logic
     - 48,793
     - 5.87
     - 47,182
     - 6.04
   * - Repair buffers
     - 4,909
     - 4.87
     - 4,601
     - 4.94
   * - Port buffers
     - 1,696
     - 0.90
     - 1,684
     - 0.91
   * - Hold buffers
     - 4,811
     - 0.52
     - 4,432
     - 0.48
   * - Clock gates
     - 144
     - 0.10
     - 332
     - 0.19
   * - Scan
     - 3,958
     - 0.07
     - 4,111
     - 0.07
   * - Spare cells
     - -
     - -
     - 675
     - 0.06
   * - Standard cells
     -
     - 32.79
     -
     - 27.99
   * - Macros
     - 19
     - 106.49
     - 19
     - 106.45

.. list-table:: Layout and clocks
   :header-rows: 1

   * - Figure
     - 1.1 (run 14)
     - 1.2 (run 19)
   * - ``core_clk`` insertion and skew, SS
     - 334.1 ps, 68.8 ps
     - 337.4 ps, 53.3 ps
   * - ``core_clk`` insertion and skew, FF
     - 217.8 ps, 46.3 ps
     - 231.4 ps, 46.6 ps
   * - Receive skew, SS / FF
     - 28.2 / 8.7 ps
     - 27.9 / 9.0 ps
   * - Transmit pins, SS / FF
     - -4.4 to 11.0 / -4.5 to 4.8 ps
     - -3.9 to 11.8 / -4.4 to 5.2 ps
   * - Cells, area, utilization
     - 83,246, 13,009 um², 52.72%
     - 82,004, 13,017 um², 52.74%
   * - Spare cells
     - none
     - 45 clusters, 675 cells, 76.8 um² (0.59%), 24.1 um reach
   * - Registers behind gates
     - 60.8% (144 gates)
     - 79.0% (332 gates)
   * - SLVT share
     - 2.40%
     - 2.68%
   * - IR drop VDD / VSS
     - 1.58% / 1.66%
     - 1.58% / 1.66%

The layout picture is ``doc/images/routed.png`` and the spare clusters are in
``doc/images/spares.png``.

Not done and weak
=================

* Mutants 91 and 110 (one miss-status entry's fill decode stuck at 0) survive,
  because the bench fills those entries too seldom; the bench is locked in
  this release. Survivors 4 and 22 stay as in 1.1.
* 31 of the 90 spare flip-flops are tied, since no register leaf lies within
  20 um of them.
* The power saving of a macro clock gate was not tried, since the macro power
  is the model's.
