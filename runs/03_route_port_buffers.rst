=====================================================
Run 3: port buffers, pin delay cells and shift repair
=====================================================

This run rebuilt the block from synthesis to GDS at commit 48761ae, with the
RTL of commit 62f4335 (``ENTRIES`` = 44, the pipelined fill, the bounded
hand-off wait). It carried the fixes for the misses of run 2.

Synthesis gave 72,638 standard cells (17,219 registers, 11,087 um²) and a
worst slack of -129 ps before placement. After repair the routed block has
93,536 standard cells and 58.2% utilization, and the router reported no
violation and no global-route overflow.

Shift hold
==========

The first try of the new shift-repair stage left 50 hold misses at FF after
extraction (worst -10.8 ps), at the first flop of five chains, where the
scan input pin drives the flop directly, and at the capture registers of lanes
2 and 3, which core_clk reaches late through their clock muxes. A second try
raised the shift repair margin to 40 ps. It inserted 19,802 hold buffers
(+6.5% area, 62% utilization), because every chain hop then wanted a buffer,
and was stopped before routing. The margin went back to 10 ps, and two
targeted cells replaced it: an HB2 delay cell behind each scan input, and an
HB3 in place of the second HB2 on each receive pin. Functional setup on the
receive pins had 82 ps to spare at SS, so the larger cell costs nothing there.

.. list-table:: Shift mode after extraction
   :header-rows: 1

   * - Figure
     - First try (margin 10 ps)
     - Run 3
   * - Hold WNS at FF
     - -10.8 ps, 50 endpoints
     - met
   * - Hold WNS at SS
     - met
     - met

Timing at the end of the flow
=============================

Every clock meets setup and hold at SS and FF in both modes, except the
transmit window (``tx_fclk``): setup -89.2 ps (TNS -2,800.7 ps) and hold
-45.4 ps at SS, setup -46.3 ps and hold -14.6 ps at FF, on all 32 data pins.
The receive capture spread is at most 18.3 ps at SS and 9.3 ps at FF (flow
estimate), and the transmit pins lie within 23.0 ps of ``tx_fclk`` at SS.
The project's clock report, which had no SPEF yet and estimated the wires
from placement, gave core_clk an insertion of 331.1 ps and a skew of 21.6 ps at
SS.
