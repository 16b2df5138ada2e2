===============================
Run 6: final whole sign-off
===============================

The whole sign-off ran at commit 7bd720b, on a layout rebuilt from synthesis
with the slew repair behind the hold buffers, and with the testbench that
covers every model counterexample and most mutant survivors. It ran in a
separate checkout, so the lock check was not applicable there; it passes in the
working checkout. The run took 37 minutes with eight jobs, partly beside other
work.

The verdict was SIGNOFF OPEN. The only failing items are the transmit window's
output setup and hold, listed in ``signoff/pending`` with their cause (see run
4): setup -83.0 ps and hold -38.4 ps at SS, -42.6 ps and -10.2 ps at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5
     - Run 6
   * - Slew misses (electrical)
     - 2 (380 ps and 332 ps at SS)
     - 0
   * - Mutants caught, draw over all modules
     - 22 of 30
     - 27 of 30 (19 of 20 in control logic)
   * - Static IR drop
     - within 2.5%
     - within 2.5%
   * - Power at TT on the workload
     - 150.6 mW
     - 150.6 mW
   * - Standard-cell area
     - 14,087 um²
     - 14,039 um²

The project's own checks ran on the same layout (``make own-checks``, with the
extracted SPEF of ``make views``). All pass except the routed utilization of
58.36% against the planned 52%, which is listed in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - FF
   * - core_clk insertion, skew
     - 290.2 ps, 27.5 ps
     - 183.7 ps, 21.7 ps
   * - rx_fclk insertion (worst lane)
     - 165.4 ps
     - 98.8 ps
   * - Receive skew, worst lane (limit 50 ps)
     - 37.5 ps
     - 14.1 ps
   * - Transmit pins against tx_fclk (limit ±40 ps)
     - 23.3 ps
     - 8.3 ps
   * - Scan shift, 16 chains of 1,053 or 1,054 flops
     - 512 of 512 bits right in each chain
     -
   * - Four-state reset, control outputs
     - none unknown after reset
     -
   * - SLVT share (limit 25%)
     - 0.02% of 93,654 cells
     -

The receive skew reads wider at SS than the flow's own estimate (15 to 18 ps)
because the report takes rising and falling data apart, and falling data reach
the capture registers about 24 ps later than rising data at SS (146.0 against
121.7 ps on ``rx_data0[31]``). The spread over both still stays within the
50 ps.

Each of these checks was seen to fail on a bad input in the same run (a scan
enable tied low, flops without reset, an all-SLVT netlist, a square die, a
receive pin moved away from its lane). ``reports/`` holds the printed report of
the sign-off run and the two skew reports, which are also hand-off views.

Two checks that changed in this session were also shown failing on a bad
input, by hand. The floorplan check's chain-head rule failed on a copy of the
placed DEF in which the head of chain 3 was made a falling-edge flop ("falling-edge
u_lookup.decide_line[3] at the head of chain 3"). The chiplet model's assertion
that ``tx_data`` moves only at ``tx_fclk`` edges failed every testbench run on a
copy of the RTL whose data pins move 10 ps after the clock ("tx_data moved at
348135, away from the tx_fclk edge at 348125").

RTL freeze
==========

No report, review or test of runs 3 to 6 called for an RTL change, so the RTL
is frozen at commit 62f4335, where it last changed. Coverage joined the CI
sign-off at that point.
