==================================
Run 9: the transmit window
==================================

The transmit pins failed the window in every run up to run 8 (setup -83.0 ps
and hold -38.4 ps at SS in run 6). Two causes added up. The limits gave
``tx_fclk`` the core clock's 40 ps of setup uncertainty inside the ±40 ps
window, which the locked limits now correct (10 ps of hold margin, no setup
uncertainty). The rest is the path itself. Each DDR output cell selects its
data with ``core_clk``, so the clock is the data of the pin, and the timer
derates the whole path from the ``core_clk`` pin both ways, with no
common-path credit. The sum of setup and hold slack is then 70 ps less a tenth
of the data and clock paths together. In run 6 the DDR leaf hung deep in the
register tree, about 350 ps from the pin on the north edge.

.. code-block:: text

   run 6, SS, hold on tx_data[17] (sign-off report)
   clkbuf_0_core_clk ... clkbuf_leaf_138_core_clk   0.8654
   u_link_tx.ddr_clock_buffer/Y (BUFx16f)           0.9012
   ...output_cell/Y (AO22x2_ASAP7_75t_R)            0.9430
   tx_data[17] (out)                                0.9821   arrival
   tx_fclk (out), clock late                        1.0504
   slack                                           -0.0384

Output registers in place of the clock
=======================================

The first candidate replaced each output cell by a pair of registers, one on
each edge of ``core_clk``, with an XOR of their outputs at the pin, so that the
pins switch from a register's clock-to-output and the common tree earns
credit. Timed on a small netlist of one data pin and the clock pin with ideal
wires (OpenSTA, SS, the project's derates), it did not fit:

* With ``-divide_by 1`` the timer took the latency of a rising ``tx_fclk``
  edge through the falling-edge register, and the reverse, so a data edge was
  compared with the other edge's path.
* With ``-edges {1 2 3}`` the edges matched and the tree earned credit, but an
  XOR switches through either input in either sense, and which one changes from
  cycle to cycle. A rising pin came 84 ps or 118 ps after the register's clock.
  The sum of setup and hold slack was -1.2 ps with RVT cells and at best
  8.4 ps with SLVT cells, before any wire.

That spread is real, so the pair would leave a few picoseconds on an ideal
netlist and less after layout. The candidate was dropped and the RTL is
unchanged.

A short path from the pin
=========================

The second fix keeps the cells and shortens their clock. The ``core_clk`` pin
moves from the middle of the north edge to the south edge, beside ``tx_fclk``.
The clock tree stage takes the DDR leaf buffer off ``core_clk`` before the tree
is built and joins it to the pin's net afterwards, so it shares none of the
tree. The DDR cells, their inverters, their leaf (a BUFx24) and their port
buffers are SLVT, which shortens the path again and brings the rising and
falling outputs closer together.

Placed timing after the tree and repair (stage reports 14_repair, placement
parasitics):

.. list-table::
   :header-rows: 1

   * - Transmit window
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - tx_fclk latency SS
   * - Run 6 layout, new limits
     - -43.0 ps
     - -38.4 ps
     - -2.6 ps
     - -10.2 ps
     - 425.4 ps (fall, late)
   * - Pin on the south edge, RVT cells
     - -16.1 ps
     - -7.1 ps
     - 0 failing
     - 0 failing
     - 114.7 ps (rise)
   * - Same, SLVT cells and leaf
     - +1.9 ps
     - +3.9 ps
     - +17.3 ps
     - +15.2 ps
     - 105.0 ps (rise)

The run-6 setup figures with the new limits are the sign-off's (-83.0 ps and
-42.6 ps) less the 40 ps of uncertainty that the limits no longer apply.

What remains is the spread of the AO22 itself. A data pin that falls at a
rising edge switches through the cell's inverted clock input, while
``tx_fclk`` rises through the true one, and the cell's delay depends on the
state of the input that does not switch, which the timer cannot know and takes
at its worst. The margin is therefore a few picoseconds at SS. The routed
figures are in the closure run.
