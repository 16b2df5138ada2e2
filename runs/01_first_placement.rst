=====================================
Run 1: first synthesis and placement
=====================================

This run took the full-size RTL at ``ENTRIES`` = 40 through synthesis at the
slow corner and through detailed placement on the designed floorplan, with scan
flops, clock gates, 5% OCV and the locked uncertainty in. It ran in an earlier
session, whose logs were not kept, so only the figures below remain.

Synthesis gave about 71,600 standard cells, of which 16,675 are registers and
about 15,870 are inverters (most of them on the QN outputs of the kit's flops).
The standard-cell area was about 10,900 um2 against the 7,500 um2 of the plan,
and the macros take 12,630 um2. The SLVT share was 0.6%. The floorplan was
sized at 52.0% utilization and 1.400 height over width (183.7 x 257.0 um).

Placed timing at SS missed by 243 ps on core_clk. Every failing path ran
through the fill: the lane choice, the entry decode, the PEND and generation
check and the line-buffer write request were evaluated in one cycle.

Fix
===

The fill was split in the RTL. Each lane's entry is decoded and checked one
cycle ahead of the choice, the choice only selects the registered result, and
the write follows in the next cycle. Because the write no longer waits for the
data port, stage 2 now holds hits of a bank while a frame for that bank waits
(specification, Line-buffer ports).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - After the fix (run 3)
   * - core_clk setup WNS at SS, placed
     - -243 ps
     - met after repair (17_fill report at SS, extracted)
   * - Standard cells after synthesis
     - about 71,600
     - 72,638 (``ENTRIES`` = 44)

Not checked in this run: routing, hold, the shift mode and any sign-off group
beyond the sources.
