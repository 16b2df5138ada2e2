==================================================
Run 14: release 1.1, lane error counts as an ECO
==================================================

Run 14 builds release 1.1 and signs it off. It is ``make signoff
FLOW_THREADS=8 SIGNOFF_ARGS=--record`` in a clean checkout of commit 671f2a9:
the 1.0 flow rebuilds the routed layout of run 12 from the unchanged sources,
the ECO stages add the lane error counts to it (``make eco-route``), and the
sign-off of ``signoff/pianola_gse_eco.toml`` and the own checks judge the
result. Run 15 applies the release bars to the same layout.

Change and ECO
==============

``LANE_ERRORS`` at 0x30 counts the bad frames of each receive lane in 8 bits
that stop at 255, and a write clears all four. The RTL change is 32 lines in
``gse_regs.sv`` and ``pianola_gse.sv``, carried with the testbench change in
``eco/lane_errors.patch``. The added logic, written against the 1.0 layout's
register outputs in ``eco/gse_lane_errors_delta.sv``, synthesizes to 203
cells with 36 registers. ``eco/insert.tcl`` puts them into the routed 1.0
database with a scan mux and a tie cell for each register, three clock leaf
buffers on the branch of the register port's own leaf, and the reset of the
nearest register-port flop that resets to 0. It places each cell at the mean
of its nets' other pins, legalizes the new cells with the start cells locked,
and routes the changed nets incrementally. The 1.0 flow's repair sessions then
added one buffer for slew at SS, and the fill and GDS stages ran again.

A first trial of the insertion took the reset of the nearest register-port
flop of any kind. For the four ``lane_error_step`` registers that was a flop
that resets to 1, whose reset pin is tied high, and the sign-off's ``equiv``
check failed on their resets and next states. The script now takes only flops
that reset to 0, and ``equiv`` and ``rtl`` pass. The first views of the ECO
layout were also written from the 1.0 layout, because the view stages read the
final layout of the flow folder. They now run in the ECO's folder.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
   figures: cells_added=278 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=393

Results
=======

.. list-table:: Worst slack per clock group, sign-off timing reports (ps)
   :header-rows: 1

   * - Group
     - 1.0 setup SS / FF
     - 1.1 setup SS / FF
     - 1.0 hold SS / FF
     - 1.1 hold SS / FF
   * - core_clk
     - 96.3 / 319.0
     - 96.3 / 319.0
     - 24.3 / 5.0
     - 24.3 / 0.3
   * - rx_fclk0 to 3
     - 108.4 / 143.8
     - 108.4 / 143.8
     - 49.2 / 2.9
     - 49.2 / 2.9
   * - Transmit window (tx_fclk)
     - 9.1 / 23.1
     - 9.1 / 23.1
     - 7.5 / 14.9
     - 7.5 / 14.9
   * - Asynchronous (recovery, removal)
     - 250.8 / 741.4
     - 250.8 / 741.4
     - 96.9 / 39.7
     - 96.9 / 39.7
   * - Shift
     - 4255.8 / 4352.5
     - 4256.1 / 4351.7
     - 12.2 / 2.9
     - 12.2 / 2.9

Only the ``core_clk`` hold at FF moved. Its worst path is now the register
port's input ``reg_wdata[5]`` into ``u_regs.request_timeout[5]``, with 0.3 ps
to spare. The three new leaf buffers load the branch net that also drives that
register's leaf, so its clock arrives a little later and the input path has
less hold margin. It passes, and the flow's repair, which mends only failing
ends, left it.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - 1.0 (run 12)
     - 1.1 (run 14)
   * - Synthesized cells
     - 65,138
     - 65,266
   * - Registers
     - 17,241
     - 17,277
   * - Placed standard cells
     - 82,968
     - 83,246
   * - Standard cell area (um²)
     - 12,975
     - 13,009
   * - Routed utilization (own check)
     - 52.65%
     - 52.72%
   * - Power at TT (mW)
     - 139.39
     - 139.31
   * - Static IR drop, VDD and VSS
     - 1.58%, 1.66%
     - 1.58%, 1.66%
   * - core_clk insertion and skew, SS (ps)
     - 334.1, 68.8
     - 334.1, 68.8
   * - core_clk insertion and skew, FF (ps)
     - 217.8, 46.3
     - 217.8, 46.3
   * - Widest receive skew, SS and FF (ps)
     - 28.2, 8.7
     - 28.2, 8.7
   * - Transmit pin offsets, SS and FF (ps)
     - -4.4 to 11.0, -4.5 to 4.8
     - -4.4 to 11.0, -4.5 to 4.8
   * - Scan flops, chain 1
     - 16,879, 1,055
     - 16,915, 1,091
   * - Coverage, lines and branches
     - 100%, 99.2%
     - 100%, 99.2%
   * - Mutants caught, whole and control draw
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

.. figure:: ../doc/images/eco_cells.png
   :width: 600

   The 278 cells that the ECO added (red) on the 1.0 layout of run 14, with
   the window on the right. Most sit by the register port in the north-west,
   and a few lie on the wires from the frame units.

Testbench and mutants
=====================

The testbench of the patch checks every rule of ``LANE_ERRORS`` in the
``errors`` run (each cause on each lane alone, stale frames beside them,
saturation at 255 and hold, clear with any data, a write in the counting cycle
of a bad frame) and compares the counts with the bad frames sent and with
``DROPS`` at the end of every run. The nine runs take 18 s in the sign-off's
build. The mutant draw of run 14 left survivors 4, 6, 22 and 109:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2234 s
           note: survivor 4 (all): .../gse_rx_frame.sv:383: g_frame[3].u_rx_frame.complete stuck at 1 in 'complete & hof_free'
           note: survivor 6 (all): .../gse_regs.sv:125: u_regs.counter[110] stuck at 0 (Yosys's $aldff, pin Q, bit 14 of 32)
           note: survivor 22 (all): .../gse_rf_waiter.sv:17: ...scan_mode stuck at 0 in '~scan_mode', in the logic of u_waiters.u_waiter.macro_write
           note: survivor 109 (control): .../gse_lookup.sv:151: u_lookup.decide_first is never reset

The test added for mutant 6 read ``REQUESTS`` past 16384, but the sign-off's
``counter[110]`` is bit 14 of ``REPLAYS`` (15,400 resends left that bit 0).
With 2,400 lost lines the ``errors`` run now sends 19,200 request words and
16,800 resends and checks both exactly. On the sign-off's own mutant build,
``+signoff_mutant=6`` then fails with "REQUESTS 19200 and REPLAYS 416,
expected 19200 and 16800", and the clean build passes. That testbench is
commit 7017654, and run 16 judges it.

Mutant 4 forces lane 3's hand-off register to load whenever it is free. That
differs only when the register is loaded one cycle late, and the test added
for it makes 34 such loads a run with the data checked. No run catches it: a
late load follows the previous frame's verdict by at most 5 cycles, and the
lane's beats arrive 2, 3 and 3 a cycle, so the next frame's first data beat
can never be in the assembly register by then. It stays listed as a survivor
that no port traffic exposes, an analysis that was not proved.

Run 15
======

Run 15 is ``signoff run signoff/pianola_gse_eco.toml --release`` on the
layout of run 14, in a checkout of the same commit with the locked limits
beside it and run 14's recorded figures. It gives SIGNOFF PASS with 30 checks
passed: the lock check passes there, and the record check finds all 23 figures
within their bounds. Its mutant draw and survivors are those of run 14. The
excerpt is ``reports/run15_release.txt``.

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pianola_gse-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Run 16
======

Run 16 judges the sources of commit 7017654 alone (``signoff run
signoff/pianola_gse_eco.toml --only lock,design,bench,coverage,mutants``).
Mutant 6 is now caught by the ``errors`` run, and the whole draw reaches 28 of
30 (93.3%), the control draw 19 of 20. Coverage stays at 100% of lines and
99.2% of branches, and the nine runs take 18.8 s. Survivors 4, 22 and 109
remain. The excerpt is ``reports/run16_sources.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14 (671f2a9)
     - Run 16 (7017654)
   * - Mutants caught, whole draw
     - 27 of 30 (90%)
     - 28 of 30 (93.3%)
   * - Mutants caught, control draw
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - Survivors
     - 4, 6, 22, 109
     - 4, 22, 109

What was not checked
====================

* The lock check had no locked copy to compare with in the checkout of run
  14 (N/A). Run 15 compared it and passed.
* The ``reg_wdata[5]`` hold end at FF keeps 0.3 ps. The flow's repair mends
  only failing ends, and no margin was added for it.
* No whole sign-off ran on the testbench of commit 7017654. Its change is to
  the testbench alone, which the layout does not depend on, but the power
  figure takes its activity from the workload run, and gatesim and the goals
  read the bench too.
* ``make bench`` was not part of this run. It builds for about 30 minutes
  since the testbench grew, against about a minute in the sign-off's build.
* Release 1.0 was not signed off again. Its layout was rebuilt by the same
  make call, and the ``[frozen]`` check compares with it.
