===========================
Run 4: first whole sign-off
===========================

The whole sign-off ran once on the layout of run 3, at commit 2166212, in both
modes (``func``, ``shift``) at SS, TT and FF. It took 29 minutes with eight
jobs. The lock check was not applicable in that run, because it ran in a
separate checkout without the locked copy beside it; the lock check passes in
the working checkout. The verdict was SIGNOFF FAIL: 22 checks passed and five
failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and what followed
   * - slack
     - 36 of 42 items
     - Only the transmit window: output setup -84.3 ps and hold -40.4 ps at
       SS, -44.2 ps and -12.2 ps at FF. See below.
   * - ir
     - 0 of 2
     - 7.2% drop on VDD and 8.3% on VSS against 2.5%, at the receive
       elastic-buffer macros, which draw about 5 mW each by their Liberty.
       The M6 and M7 strap pitches were halved (run 5).
   * - structure
     - 5 of 6
     - 39 unread inputs: the reserved ``idx_tdata[63:48]`` and the register
       write bits that no field uses. Listed with their reason.
   * - rtl
     - 4 of 6
     - 1,289 registers without a partner. Synthesis names the bits of
       two-dimensional register arrays by both indices, where the RTL reading
       numbers them flat. The modules are listed with their reason, and the
       equivalence check proves the netlist equal to the RTL.
   * - mutants
     - 22 of 30 over all modules (26 needed), control draw passed
     - Eight survivors, each given to the testbench as a missing test.

Passed: size, placement, design, grid, equiv, crossings, lvs, bench,
parasitics, electrical (every port now buffered), corners, coverage, macros,
power (150.1 mW), gatesim, routing, drc, exceptions, constrained, clocks, sdc
and goals (hit latency 5 cycles, 1.000 cycles per hit tuple, 1.799 cycles per
miss line).

Transmit window
===============

The locked limits ask for each ``tx_data`` pin within 40 ps of ``tx_fclk``
and give the forwarded clock the core clock's 40 ps setup uncertainty. With
the data and the clock compared at the same edge, setup then requires the
data to arrive no later than the clock, and hold no earlier than 30 ps before
it. The sign-off also derates every cell and net by 5% early and late, and it
gives no common-path credit where a clock is the data, so the whole path of
about 400 ps from the core_clk pin to the pins at SS counts. That takes about
40 ps from each side of the window, which then closes: no placement of the
data against the clock can pass both checks. The measured offsets of the
pins from ``tx_fclk`` (23.0 ps at SS in the flow's report, and the project's
transmit skew report) meet the ±40 ps requirement, so the locked limit
misstates it. The item stays open.
