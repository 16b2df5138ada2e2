=================================
Pianola-GSE integration notes
=================================

``pianola_gse`` is a hard block of one flat level, placed once beside each
die-to-die port of the accelerator. These notes give you what the chip
integration needs: the views, the outline and pins, supplies, clocks, resets,
scan and the pass-through bus. Figures that have not been measured on the
routed block yet are targets and are marked so. The measured figures are in the
run records and the README.

Hand-off views
==============

The Makefile builds every view from a clean checkout. One set is delivered per
release of the block.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Content
   * - Routed database
     - The block after routing and ECOs, as DEF with the technology and cell
       LEFs it refers to
   * - GDS
     - Merged layout with the standard cells and the macros
   * - LEF
     - Abstract with the outline, pins, M7 supply straps and routing
       obstructions on M1 to M7
   * - Liberty
     - One timing model per corner, SS and FF, each written in a session
       with only that corner loaded and from the constraints without port
       drivers, so that no driving cell is counted into the arcs. A TT model
       is not built.
   * - Netlist
     - Verilog after routing, with the scan chains stitched
   * - SPEF
     - Extracted parasitics per corner
   * - SDC
     - ``constraints/pianola_gse_func.sdc`` and
       ``constraints/pianola_gse_shift.sdc``, the block's constraints by mode
   * - Receive skew report
     - Per lane, the spread of data-minus-clock delay from pin to capture
       register across the lane's 34 bits, at SS and FF
   * - Transmit skew report
     - For each ``tx_data`` pin, its offset from ``tx_fclk`` at SS and FF

The macro timing models are typical only and are derated by 10%, so every
timing figure of the block is an estimate to that extent.

Outline and pins
================

The die is 185.76 um wide and 260.01 um tall, and the core inside it 181.44 um
by 255.69 um. The block fits the tile column with its tall side north to
south.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Ports
     - Placement
   * - North
     - ``idx_*``, ``reg_*``, ``tup_*``, ``core_clk``, ``core_rst_n``,
       ``scan_*``
     - Index and register ports in the west quarter, ``tup_tdata`` over the
       middle half with ``core_clk`` in the centre, the other tuple ports,
       ``core_rst_n`` and the scan ports in the east quarter
   * - South
     - ``rx_*0`` to ``rx_*3``, ``tx_data``, ``tx_fclk``
     - From west to east: lane 0, lane 1, transmit, lane 2, lane 3. Each
       group sits between its own macros, with its clock in the middle of the
       group.
   * - West
     - ``pt_in[511:0]``
     - Just south of the line-buffer row, in bit order
   * - East
     - ``pt_out[511:0]``
     - Level with ``pt_in``, bit *i* opposite bit *i*

Every input is expected to be driven like a ``BUFx4_ASAP7_75t_R`` and every output
to see 5 fF.

Supplies and IR drop
====================

The block has one supply, VDD and VSS. Its supply pins are the VDD and VSS
straps on M7, 0.544 um wide, one pair every 10.8 um, which run north to south
over the whole height. The top's M8
straps are taken to cross them every 20 um, and the vias at those crossings are
where the block is fed. The block uses no metal above M7, so M8 and M9 are free
for the top's grid and routing.

The static IR drop limit of the requirements, 2.5% of the supply on each rail, is
the block's share. It is measured from the M7 pins at the 20 um crossings to the
cell rails. The drop in the top's grid down to those crossings adds to it, so
the chip budget must hold that part separately. The sign-off adds 3.5 mW for each 256x128, 1.2 mW for each 256x32, 0.8 mW
for each 32x46 and 1.5 mW for the 128x64 to what their Liberty gives at the
workload's activity, and the 32x46 elastic buffers draw about 5 mW each by
their Liberty alone. The cell power comes from the workload run's activity at
TT. The total is about 150.6 mW, and the static drop with the straps fed over
their whole length stays within 2.5% (run 6 of the run records). All macro
figures are estimates, since the macros have typical views only.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Clock
     - Period
     - Notes
   * - ``core_clk``
     - 1.25 ns
     - From the chip PLL. Insertion delay at most 350 ps and skew at most
       80 ps at SS. Measured: 290.2 ps and 27.5 ps at SS, 183.7 ps and
       21.7 ps at FF (run 6).
   * - ``rx_fclk0`` to ``rx_fclk3``
     - 1.00 ns
     - Forwarded by the chiplet, asynchronous to ``core_clk`` and to each
       other. At most 350 ps of insertion to the lane logic (165.4 ps
       measured at SS). The capture registers have their own short trees, so
       that the receive skew stays within 50 ps (at most 37.5 ps at SS and
       14.1 ps at FF).
   * - ``tx_fclk``
     - 1.25 ns
     - ``core_clk`` through the DDR output cell, generated at the
       ``tx_fclk`` pin. Its delay from ``core_clk`` is that of the tree to
       the transmit cells plus one cell and a port buffer, taken from the
       Liberty model.

A receive clock may be at most 6.7% fast relative to ``core_clk``. Each receive
clock must keep running while its lane carries frames and during every reset.
The boundary budgets (500 ps input and 680 ps output delay on the north ports,
560 ps on the pass-through, the centre-aligned receive window and the ±40 ps
transmit window) are set in the SDC and derived in the specification, section
Timing budgets at the ports. The north output registers sit at their pins and
leave about 180 ps after the clock insertion, so a later cut in the top's
output budget must be agreed first.

Reset sequencing
================

1. Start ``core_clk`` and all four ``rx_fclkN``.
2. Assert ``core_rst_n`` and every ``rx_rst_nN``. They may be asserted at any
   time, without regard to the clocks.
3. Hold them low for at least 8 ``core_clk`` cycles (10 ns).
4. Release ``core_rst_n``. The lane resets may be released with it or later,
   in any order.
5. Wait for ``idx_tready`` to rise, 258 to 260 cycles after the release, or
   poll ``STATUS.init_busy`` until it reads 0.

During the 256-cycle tag sweep every received frame is dropped. The chiplet must
deliver every answer within 240 core cycles of its request or not at all, so
that no answer from before the reset survives the sweep. A lane reset alone
can be applied at any time with the same minimum length and costs only the
frames of that lane that are in flight. A core reset always resets the lanes
too. The pass-through bus has no reset and is not disturbed by either.

Scan
====

The block has 16 scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``,
stitched by location, 1,053 or 1,054 flops each. Each chain starts with a
rising-edge flop, and chains 6 and 7 hold the falling-edge flops of the
transmitter right after their first flop, so they shift out one cycle
earlier than their length. Set
``scan_mode`` to 1 for the whole test and ``scan_en`` to 1 to shift, at 100 MHz
on ``core_clk`` with 5 ns of input and output delay on the scan ports. While
``scan_mode`` is 1:

* each lane runs on ``core_clk`` through its clock mux, so the receive clocks
  need not toggle,
* the reset synchronizers pass their pins through, and every reset pin must be
  held high during shift,
* the macros are neither read nor written,
* ``tx_data`` and ``pt_out`` show chain data while ``scan_en`` is 1.

Synchronizer flops are not on the chains. A core reset must follow every scan
test before functional use. The chain order is the scan connection order of
the routed netlist.

Pass-through bus
================

The tensor tile's 512-bit result bus enters at ``pt_in`` on the west edge and
leaves at ``pt_out`` on the east edge exactly two ``core_clk`` cycles later. The
first register stage sits by the west edge and the second by the east edge, and
the bus runs across the block on M4 and M6, south of the line-buffer row. The
budget is 560 ps of input delay and 560 ps of output delay. The registers have
no reset and the bus keeps its latency through every reset of the engine, but
it shifts chain data while ``scan_en`` is 1.
