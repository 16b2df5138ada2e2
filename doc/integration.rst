=============================
Pianola-GSE integration guide
=============================

``pianola_gse`` is a hard block of one flat level in ASAP7, 185.76 um wide and
260.01 um tall, with 19 macros inside. You place one beside each die-to-die port
of the accelerator. It runs on ``core_clk`` at 800 MHz, receives lines from the
feature-memory chiplet on four DDR lanes with their own clocks, sends requests
on one DDR lane with a forwarded clock, and carries the tensor tile's result bus
across from west to east.

The figures in this guide come from the views that ``make views`` built at
commit 9c13cec from a clean tree, on the routed layout then in the build
(database sha256 c6109880...0f1ae1). Its clock and skew figures equal those of
run 6 (commit 7bd720b) in the run records, whose layout it is taken to be. The
figures will be taken again from the views of the release layout.

Hand-off views
==============

``make views`` builds every view from the final layout of a clean checkout into
``build/views`` and ends with ``MANIFEST``, which gives the sha256 of each file,
the commit it was built at and whether the tree held uncommitted changes. It
also names the macros that the GDS leaves empty. Each timing view is written in
a session of its own with one corner loaded, because with several corners
loaded the fast model takes the slow clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - View
     - Files
     - Content
   * - Routed database and DEF
     - ``pianola_gse.odb``, ``pianola_gse.def``
     - The block after fill, copied from the final layout
   * - GDS
     - ``pianola_gse.gds``
     - Standard cells merged from the kit. The four macro masters are empty
       cells of their own names, for you to replace with the memories' layout.
   * - LEF abstract
     - ``pianola_gse.lef``
     - Outline, signal pins on their edges and layers, VDD and VSS pins on M7,
       and obstructions over the whole block on M1 to M7. M8 and M9 are free.
   * - Netlist for timing
     - ``pianola_gse.v``
     - Routed Verilog without taps and fill, with the scan chains stitched
   * - Netlist for LVS
     - ``pianola_gse_pg.v``
     - Routed Verilog with every cell, taps, decaps and fill included, and
       the VDD and VSS connections
   * - SPEF
     - ``pianola_gse_ss.spef``, ``_tt``, ``_ff``
     - Extracted wires. The kit has one set of RC rules, so the three files
       hold the same parasitics.
   * - Timing abstract
     - ``pianola_gse_ss.lib``, ``_tt``, ``_ff``
     - One Liberty cell per corner from the routed block with its extraction,
       written from the functional constraints without port drivers
   * - Constraints for the top
     - ``pianola_gse_func_ss.sdc`` to ``pianola_gse_shift_ff.sdc``
     - The block's functional and shift constraints for each corner, standing
       alone (see `Constraints at the top`_)
   * - Abstract check
     - ``abstract_check_ss.rpt``, ``_tt``, ``_ff``
     - The abstract against flat timing of the same layout at sampled pins
   * - Skew reports
     - ``receive_skew.rpt``, ``transmit_skew.rpt``
     - Receive skew per lane and transmit pin offset at SS and FF, each ending
       in a verdict line

The macro Liberty views are typical only. Timing derates them by 10% at every
corner, so every timing figure that passes through a macro is an estimate. You
must time the block again, and check its IR drop again, with the memories' real
views once you have them.

Outline and pins
================

The core sits 2.16 um inside the die on every side. Every signal pin is
0.24 um long. The north edge carries the core clock, the streams, the register
port and scan, the south edge the link, and the pass-through bus enters on the
west edge and leaves on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 10 12 42 36

   * - Edge
     - Layers
     - Ports, from west to east or from south to north
     - Span (um)
   * - North
     - M5 and M7
     - ``idx_*``, then ``reg_*``, then ``tup_tdata`` with ``core_clk`` on M5
       at x = 92.88, then the other tuple ports, ``core_rst_n``, ``scan_in``
       and ``scan_out``. Neighbouring bits alternate between the two layers.
     - ``idx_*`` 4.1 to 24.3, ``reg_*`` 27.4 to 47.0, ``tup_tdata`` 47.6 to
       138.1, ``scan_in`` 158.6 to 169.3, ``scan_out`` 170.7 to 181.4
   * - South
     - M5
     - Lane 0, lane 1, transmit, lane 2, lane 3. Each lane's 34 data pins,
       ``rx_fclkN`` and ``rx_rst_nN`` sit together, and ``tx_fclk`` sits in
       the middle of ``tx_data``.
     - Lane 0 9.3 to 35.2 (``rx_fclk0`` at 21.84), lane 1 49.5 to 75.8
       (62.30), ``tx_data`` 83.6 to 102.1 (``tx_fclk`` at 92.88), lane 2
       109.9 to 136.2 (122.69), lane 3 150.5 to 176.5 (163.10)
   * - West
     - M4 and M6
     - ``pt_in[511:0]`` in bit order, alternating layers
     - y = 43.7 to 103.6
   * - East
     - M4 and M6
     - ``pt_out[511:0]``, bit *i* level with ``pt_in`` bit *i*
     - y = 43.7 to 103.6

The block was timed with every input driven like a ``BUFx4_ASAP7_75t_R`` and
every output loaded with 5 fF.

Supplies and IR drop
====================

The block has one supply, VDD and VSS. Its supply pins are straps on M7,
0.544 um wide and one VDD and VSS pair every 10.8 um, running north to south
from y = 2.15 to 257.86 um. Below them the grid has straps on M6 every 5.4 um
and on M5 every 4.32 um, with M5 straps every 1.08 um over the eight
elastic-buffer macros. The block uses no metal above M7, so M8 and M9 are
yours.

The specification takes your M8 straps to cross the M7 pins every 20 um and to
feed the block at those crossings. Sign-off was given no feed points, so it fed
each net over its M7 pins along their whole length. Its result, a static drop
within the specification's 2.5% of the supply on each rail (run 6), is
therefore the block's share only and is optimistic for a grid fed at discrete
crossings. You must check the drop again with your M8 and M9 grid, your bump
plan and the memories' real views.

Sign-off adds the specification's estimates of macro power to what the macros'
Liberty gives at the workload's activity: 3.5 mW for each 256x128 data macro,
1.2 mW for each 256x32 tag macro, 0.8 mW for each 32x46 elastic buffer and
1.5 mW for the 128x64 waiter macro. The elastic buffers draw about 5 mW each by
their Liberty alone. The block draws about 150.6 mW at TT on the workload
(run 6).

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Clock
     - Period
     - Source and use
   * - ``core_clk``
     - 1.25 ns
     - From the chip PLL. Clocks the whole engine, the pass-through bus and
       the transmit lane.
   * - ``rx_fclk0`` to ``rx_fclk3``
     - 1.00 ns
     - Forwarded by the chiplet with each receive lane, asynchronous to
       ``core_clk`` and to each other. A receive clock may be at most 6.7%
       fast against ``core_clk``, and it must keep running while its lane
       carries frames and during every reset.
   * - ``tx_fclk``
     - 1.25 ns
     - ``core_clk`` through the transmit lane's DDR output cell, defined as a
       generated clock on the ``tx_fclk`` pin

Balance your ``core_clk`` tree to the block's pin with the insertion delays of
the timing abstract, which are its clock-tree arcs (``min_clock_tree_path`` and
``max_clock_tree_path``). The table gives them at a clock slew of 20 ps at the
pin, before your derates. The early figure is the earliest register of the
clock, the late figure the latest.

.. list-table:: Insertion delay behind each clock pin, early to late, ps
   :header-rows: 1
   :widths: 22 26 26 26

   * - Pin
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 233.4 to 270.6
     - 179.4 to 209.1
     - 148.0 to 174.0
   * - ``rx_fclk0``
     - 69.6 to 154.8
     - 51.3 to 115.8
     - 40.8 to 93.8
   * - ``rx_fclk1``
     - 68.8 to 153.3
     - 50.5 to 114.5
     - 40.0 to 92.5
   * - ``rx_fclk2``
     - 70.4 to 154.4
     - 51.6 to 115.0
     - 40.9 to 92.7
   * - ``rx_fclk3``
     - 69.8 to 142.8
     - 51.5 to 106.3
     - 41.1 to 85.6

The early figures of the receive clocks are the lanes' capture registers, which
hang on a short tree of their own next to the pins. With the block's 5% derates
and its port drivers, the project's clock report reads ``core_clk`` at 262.6 to
290.2 ps (27.5 ps of skew) at SS and 162.0 to 183.7 ps (21.7 ps) at FF, within
the specification's 350 ps of insertion and 80 ps of skew. ``tx_fclk`` leaves
its pin 398.4 ps after a rising and 418.5 ps after a falling edge of
``core_clk`` at SS, and 237.1 and 249.9 ps at FF.

The delay arcs of the abstract, its clock-tree arcs included, are the corner's
delays without derates, and your 5% derates apply to them as to any cell. Its
setup and hold arcs already hold the block's own derates, so give them no
derate of your own. Timed that way in a wrapper, the abstract agrees with flat
timing of the block within 1 ps (see `Constraints at the top`_).

Interface timing at the pins
============================

The budgets below are the specification's (section Timing budgets at the
ports). The north and pass-through budgets count from the arrival of
``core_clk`` at the block's registers, the receive and transmit budgets from
the clocks at the pins.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Ports
     - Budget
     - Worst slack at the sampled pins, SS
   * - North inputs
     - 500 ps input delay
     - setup 105.6 ps, hold 83.0 ps
   * - North outputs
     - 680 ps output delay
     - setup 151.2 ps, hold 83.2 ps
   * - ``pt_in``, ``pt_out``
     - 560 ps input and 560 ps output delay
     - setup 393.8 ps, hold 74.0 ps
   * - ``rx_data``, ``rx_frame``, ``rx_parity``
     - Valid from 180 ps before to 180 ps after each edge of their
       ``rx_fclkN`` at the pins, both edges
     - setup 48.7 ps, hold 155.2 ps
   * - ``tx_data``
     - Within ±40 ps of the ``tx_fclk`` edge that the same ``core_clk`` edge
       makes, both edges
     - setup -47.2 ps, hold -41.8 ps against the window as locked (open)

The slacks are flat timing of the routed block under the top's copy of the
constraints at SS, from the abstract check's sample.

The receive lanes are centre-aligned. The project's receive skew report gives
the spread of data-minus-clock delay from pin to capture register over each
lane's 34 pins: at most 37.5 ps at SS and 14.1 ps at FF, against a limit of
50 ps. The transmit lane is edge-aligned. The transmit skew report gives each
data pin's offset from ``tx_fclk``: at most 23.3 ps at SS and 8.3 ps at FF,
against a limit of ±40 ps. The negative slack in the table is the open item on
the transmit window, listed in the release notes. The sign-off constraints
derate the whole shared clock path by 5% where the clock is the data, which no
placement meets, while the measured offsets meet the requirement.

Constraints at the top
----------------------

The block's constraints source a helper of the sign-off command, which sets the
north and pass-through budgets from the register nearest the mean arrival of
``core_clk``. The copies in the views stand alone. Each one gives that
register's early and late ``core_clk`` arrival at its corner as numbers
(``core_clk_early`` and ``core_clk_late``, 232.7 and 271.5 ps at SS in
functional mode), adds them to the input delays and takes them off the output
delays. The clocks, ``tx_fclk``, the budgets, the case analysis and every
exception with its comment are kept. The transmit window's multicycle paths
name no inner pin in the copy, so that they also hold on the abstract.

The copies are written for the block's own ports and instance names. Read them
in the block's context, or map the port names to your instance's pins. The
exceptions on inner pins (lane clock muxes, scan inputs, synchronizers) match
only on the netlist and do nothing on the abstract, which already holds them.

The abstract check (``make abstract-check``, ``make abstract-check-bad``) times
the routed block with its extraction and the abstract in a wrapper, both under
the copy of that corner, and compares the worst setup and hold slack at 8 to 24
pins of each port group. It fails on a difference over 3 ps or on a check that
only flat timing has, and it was seen failing on a model whose ``tup_tdata[0]``
was 25 ps slower.

.. list-table:: Abstract check, largest difference from flat timing, ps
   :header-rows: 1
   :widths: 28 24 24 24

   * - Group
     - SS
     - TT
     - FF
   * - ``idx_*``
     - 0.4
     - 0.3
     - 0.2
   * - ``tup_*``
     - 0.7
     - 0.3
     - 0.4
   * - ``reg_*``
     - 0.4
     - 0.3
     - 0.2
   * - ``pt_*``
     - 0.6
     - 0.5
     - 0.4
   * - ``rx_data``, ``rx_frame``, ``rx_parity``
     - 0.1
     - 0.1
     - 0.1
   * - ``tx_data``
     - 0.4
     - 0.5
     - 0.2
   * - ``scan_*``
     - 0.8
     - 0.3
     - 0.3

Note these limits of the abstract:

* The reset pins (``core_rst_n``, ``rx_rst_nN``) are bound to 1 ns from the
  pin into their synchronizers without clock latency. A Liberty check arc
  cannot say that, so the abstract subtracts the synchronizers' clock latency
  and reads up to 186 ps too optimistic at SS. Check the reset pins on the
  netlist, where the block meets the bound with at least 374.2 ps to spare at
  SS (``core_rst_n``).
* The abstract has setup and hold arcs on ``scan_in`` in functional mode,
  where the block has none (its exception on the scan inputs ends at inner
  pins, which the model leaves out). They are pessimistic and pass.
* The block's own constraints give the reference register's common clock path
  with each launching register as credit, and the copies cannot. In a run of
  the check at SS with the flat side under the block's own constraints, the
  copies read 11.8 to 12.2 ps less slack at the north and pass-through outputs
  and up to 18.4 ps less at ``scan_out``, so they are pessimistic by that much.

Pass-through bus
================

The tensor tile's 512-bit result bus enters at ``pt_in`` on the west edge and
leaves at ``pt_out`` on the east edge exactly two ``core_clk`` cycles later.
The first register stage sits by the west edge and the second by the east
edge, and the bus runs across on M4 and M6, south of the line-buffer row. The
registers have no reset, so the bus keeps its latency through every reset of
the engine. They are on the scan chains and shift chain data while ``scan_en``
is 1.

Resets
======

Both kinds of reset pin are active low and asserted asynchronously. Every
reset pin must be held low for at least 8 ``core_clk`` cycles (10 ns) with
``core_clk`` and every ``rx_fclkN`` running.

1. Start ``core_clk`` and all four ``rx_fclkN``.
2. Assert ``core_rst_n`` and every ``rx_rst_nN``, at any time and without
   regard to the clocks.
3. Hold them low for at least 8 ``core_clk`` cycles.
4. Release ``core_rst_n``. The lane resets may be released with it or later,
   in any order.
5. Wait for ``idx_tready`` to rise, 258 to 260 cycles after the release, or
   poll ``STATUS.init_busy`` until it reads 0.

After the release the block sweeps the tag macros for 256 cycles and drops
every frame that reaches the fill in that time. A core reset discards every
index, waiter and tuple in the block and restarts batch numbering at 0. A core
reset resets the lanes too. A lane reset alone can be applied at any time with
the same minimum length and costs only that lane's frames in flight. The
pass-through bus is not disturbed by either.

Chiplet response time
=====================

The specification assumes that the chiplet answers a request in *R* = 32 core
cycles, from the edge that launches the last request beat to the first frame
beat at the pins. An entry of the 44 miss-status entries then lives about 61
cycles, and the link stays the limit up to *R* = 50 cycles, at one line every
1.8 cycles. The workload run measures 1.796 to 1.799 cycles per line on
random misses at *R* = 32 over seeds 1 to 5. Beyond *R* = 50 the entries are
the limit, at about (*R* + 29) / 44 cycles per line.

The chiplet must also deliver the last beat of every answer within 240 core
cycles (300 ns) of the last beat of its request, or not at all. The tag sweep
after a core reset relies on that bound, so that no answer from before the
reset reaches the fill after the sweep.

Scan
====

The block has 16 scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``,
stitched by location, with 16,857 flops in all and 1,053 or 1,054 in each.
Each chain starts with a rising-edge flop. Chains 6 and 7 hold the 32
falling-edge transmit launch registers straight after their first flop, so
they shift out one cycle earlier than their length. Shift at 100 MHz on
``core_clk`` with ``scan_mode`` and ``scan_en`` at 1. The shift constraints give
5 ns of input and output delay on the scan ports, and the chains load in about
10.5 us.

Keep ``scan_mode`` at 1 for the whole test. While it is 1:

* each lane runs on ``core_clk`` through its clock mux, so the receive clocks
  need not toggle,
* every macro has chip enable and write enable forced low, so the macros are
  neither read nor written,
* the reset synchronizers pass their pins straight through, so every reset pin
  must be held high during shift,
* ``tx_data`` and ``pt_out`` show chain data while ``scan_en`` is 1, and the
  chiplet must ignore the link.

The synchronizer flops and the lane capture registers are not on the chains. A
core reset must follow every scan test before functional use.

What sign-off did not judge
===========================

* The macros' timing and power, which rest on typical-only views with a 10%
  derate.
* The IR drop with your grid: sign-off fed the M7 pins along their whole
  length.
* Current density in the grid and the wires.
* Glitch power, which the power figure does not count.
* Antennas, since the kit has no antenna rules.
* The scan chains, which the project's own shift simulation flushes instead.
* Gray coding, pulse width, reset-domain crossings and the inside of the
  macros in the crossing check, which the testbench covers instead.
* The timing abstract against the layout, and the block timed flat inside your
  top. The project's abstract check covers the first at sampled pins.
* The transmit window as the sign-off constraints state it, which is open.
