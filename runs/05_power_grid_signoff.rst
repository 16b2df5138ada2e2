====================================================
Run 5: power grid and the second whole sign-off
====================================================

Run 4 failed the static IR drop at 7.2% (VDD) and 8.3% (VSS) against 2.5%.
A map of the drop in 15 um bins showed 1 to 4 mV over the whole block and up
to 30 mV in the south strip, at the eight receive elastic-buffer macros. The
sign-off's power run gives each of them about 5 mW from its Liberty at the
workload's activity, and each was fed by one core M5 strap, with M6 straps
every 10.8 um and M7 straps every 21.6 um. ASAP7's M5 and M6 are resistive
(about 19 and 12 ohm/um at minimum width), so the lateral runs to the macros
dominated.

Two changes followed, each judged by ``signoff run --only power,ir`` on a
rebuilt layout:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
     - Worst place
   * - M6 every 10.8 um, M7 every 21.6 um (run 4)
     - 7.2%
     - 8.3%
     - ``u_rx_lane3.u_buffer_even``
   * - M6 every 5.4 um, M7 every 10.8 um (commit 58a70ae)
     - 3.2%
     - 3.2%
     - ``u_rx_lane2.u_buffer_even``, along the macro's M4 supply bars
   * - Fine M5 straps every 1.08 um over the elastic buffers (commit 6766c99)
     - within 2.5%
     - within 2.5%
     - passes

The whole sign-off then ran at commit 6766c99 (35 minutes with eight jobs,
partly beside other work). 24 checks passed, among them ir, rtl (now with the
two-dimensional register names listed), structure (with the unused inputs
listed), lvs, drc, gatesim and coverage. Three failed:

* slack: only the transmit window, setup -83.3 ps and hold -38.7 ps at SS
  (see run 4 for the cause),
* electrical: two hold buffers (BUFx2) on fill data nets to both banks'
  macros, with 380 ps and 332 ps of slew at SS against 320 ps. Hold repair
  had placed them after the last slew repair, so ``repair_design`` now runs
  again after each hold repair (commit ed6221b),
* mutants: 22 of 30 over all modules, with the testbench of run 4. The
  testbench then gained tests for the survivors (commit cb72c51), which catch
  27 of 30 (``--only design,bench,coverage,mutants`` on that commit).

``reports/run5_signoff.txt`` holds the printed report of the run.
