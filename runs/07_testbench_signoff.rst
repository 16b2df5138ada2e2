=====================================================
Run 7: testbench for the last mutant survivors
=====================================================

Run 6 left three survivors in the mutant draw over all modules. Two of them
got directed tests at commit 738dd4f, with no change to the RTL or the layout:

* A hit hold on the wrong bank (``rtl/gse_fill.sv``, entry 21) delays hits by a
  cycle while a stale frame waits. ``hazards`` now runs 800 hits on each bank
  with stale answers for all 44 entries on every lane, and requires every
  tuple exactly 5 cycles after its index with no gap. Against the mutant, 592
  of 800 tuples of bank 1 left at 6 cycles.
* One stage fewer in lane 0's core-side reset synchronizer
  (``rtl/gse_sync.sv``). ``reset_lane`` now sweeps a lane reset cycle by cycle
  past a frame's hand-off on every lane, and requires the same gap from the
  first kept frame to its tuple on all four lanes. Against the mutant, lane 0
  gave 7 cycles and the others 8.

The sign-off's groups that depend on the testbench then ran on the committed
sources and on the run-6 netlists in the working checkout
(``--only lock,design,bench,coverage,mutants,gatesim,goals``, 10 minutes with
six jobs). All seven passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 7
   * - Mutants caught, all modules
     - 27 of 30
     - 29 of 30
   * - Mutants caught, control logic
     - 19 of 20
     - 19 of 20
   * - Bench runs on RTL, synthesized and routed netlists
     - pass
     - pass

The remaining survivors are the waiter macro's write left enabled while
``scan_mode`` is 1, where the specification defines no function to test, and,
in the control draw, ``decide_first`` without reset, which reloads at every
edge and is 0 throughout any legal reset. ``reports/run7_signoff.txt`` holds
the printed report.
