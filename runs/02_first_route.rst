==============================
Run 2: first route to GDS
==============================

This run took the placed design of run 1, with the fill fix, through the clock
trees, timing repair at SS and FF, global and detailed routing, fill and the GDS
merge. It ran in an earlier session, whose logs were not kept.

Two faults stopped routing on the way and were fixed in the flow:

* 3,004 shorts at the macro edges, where rows ran under the macros' pin
  columns. The rows around each macro and its halo are now cut.
* 373 global-route overflows in the logic between the data macros. The
  placement density was lowered to 0.65.

After those fixes the router reported no DRC violation and no overflow.
core_clk met setup and hold at SS and FF after repair, with an insertion of
268 ps (SS) and 169 ps (FF) and a skew of 27 ps and 22 ps. The receive capture
spread was at most 9.7 ps at SS and the transmit pins lay within 14.4 ps of
``tx_fclk``.

Misses found
============

.. list-table::
   :header-rows: 1

   * - Miss
     - Figure at SS
     - Cause and fix (run 3)
   * - Shift setup at the chain heads
     - -349 ps
     - Falling-edge launch registers of the transmitter stood at the head of
       their chains, which left ``scan_in`` half a cycle. Chains now start with
       a rising-edge flop.
   * - Shift hold at the receive capture registers
     - -71 ps (136 registers)
     - In shift, core_clk reaches the capture registers late through the lane
       clock muxes. Each receive pin now has two delay cells.
   * - Port buffers
     - 205 ports
     - The receive and transmit pins had no buffer. Every port now has one,
       with matched cells on the transmit pins.
   * - Transmit window
     - setup -74 to -78 ps, hold -37 to -41 ps
     - Not fixable as constrained (see run 4).
   * - M4 spacing at the waiter macro's read-data pins
     - 263 violations
     - Vias on M5 tracks over the pins reached into the macro. Macros are now
       moved off the M5 tracks that cross their pins.
