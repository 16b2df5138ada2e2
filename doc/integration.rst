=============================
Pianola-GSE integration guide
=============================

``pianola_gse`` is a hard block of one flat level in ASAP7, 191.592 um wide and
268.110 um tall, with 19 macros inside (15 in releases 3.0 and 3.0.1). You
place one beside each die-to-die port of the accelerator. It runs on
``core_clk`` at 1.0 GHz in releases 2.0, 2.0.1, 3.0 and 3.0.1 and at 800 MHz
in releases 1.0 to 1.3, receives lines from the feature-memory
chiplet on four DDR lanes with their own clocks, sends requests on one DDR
lane with a forwarded clock, and carries the tensor tile's result bus across
from west to east.

Releases 2.0.1 and 3.0.1 replace 2.0 and 3.0 (see `Releases 2.0.1 and
3.0.1`_). Release 3.0 is the wide-macro derivative of release 2.0, for a memory list
that offers the 256x256 single-port macro in place of the 256x128. It takes
the same slot with the same pins and function, and only its macros and layout
differ (see `Release 3.0`_). This guide then describes release 2.0, the
1.0 GHz speed grade (see `Release 2.0`_). Its pins, pin order and outline are those of releases 1.1
to 1.3, so it takes the same slot in the tile column and your floorplan and
pin routing still fit, but every cell is placed and routed anew, so you must
take every view of 2.0 and time the block again. Release 1.3 remains the
800 MHz release. From `Release 1.3`_ on, the sections describe the 800 MHz
layout of releases 1.2 and 1.3, with the figures of run 19 in the run
records, the sign-off of release 1.2 at commit aa889ff. Its views' ``MANIFEST``
names release 1.2 and marks the tree as dirty, because the route stage of that
commit redrew ``doc/images/routed.png`` in the checkout. No source or script
differed. Where release 2.0 differs from those sections, `Release 2.0`_ gives
its figure.

Releases 2.0.1 and 3.0.1
========================

Releases 2.0.1 and 3.0.1 are releases 2.0 and 3.0 with two mends, each in
a new layout. The pins, pin order, outline, macros, function at the ports and
port budgets are unchanged, but every cell is placed and routed anew, so you
must take every view again and time the block again.

* ``tx_data`` is idle in both phases from the second cycle of a core reset,
  counting the cycle in which ``core_rst_n`` falls as the first. In 2.0 and
  3.0 a reset that fell in the low phase after a request's launch left that
  request's low half, with its valid bit, on the pins in the reset's second
  cycle.
* The views' SDC files create ``rx_fclk0`` to ``rx_fclk3`` at 0.938 ns, the
  shortest period that a receive clock may have, so the Liberty and the
  block's own timing hold for any receive clock within the bound. The
  receive pins' input delays are those of 2.0.

The views come from ``make views`` (release 2.0.1, ``build/views``) and
``make views DATA_MACRO=fakeram7_256x256:2`` (release 3.0.1,
``build/w/views``) at commit cbd3dfc, and their ``MANIFEST`` names the
release, the commit and a clean tree. The figures of both layouts are in the
release notes. They come from run 38 (2.0.1) and run 40 (3.0.1) in the run
records. The sections below give the figures of 2.0 and 3.0 where they name
them.

The project's output constraint comparison, which times the routed block with
the views' parasitics in the router's timer, reads the worst north output of
2.0.1 (``tup_tdata[47]``) at 1.0 ps of setup slack at SS under the block's
own constraints and at -13.3 ps under the top's copy. The sign-off reads the
same output at 33.7 ps under the block's own constraints, with parasitics
within 1 ps of the views'. The two timers place the clock arrival that the
port budget counts from differently, and that was not resolved, so a top
that closes against the copy may see ``tup_tdata[47]`` miss by up to 13 ps
at SS.
In 3.0.1 the worst north output has 32.1 ps under the copy and 51.4 ps under
the block's own constraints.

Release 3.0
===========

Release 3.0 is release 2.0 with the line buffer's data in four
``fakeram7_256x256`` macros, two per bank, in place of eight
``fakeram_256x128``. It has 15 macros in all. The pins, the pin order, the
outline, the function, the clocks and every timing budget at the ports are
those of 2.0, so nothing changes for your top at the pins. The layout is new,
so you must take every view of 3.0 and time the block again. Release 2.0
remains the 256x128 release and release 1.3 the 800 MHz one.

The figures below come from run 36 in the run records, ``make signoff
FLOW_THREADS=8 DATA_MACRO=fakeram7_256x256:2 SIGNOFF_ARGS=--record`` in a
clean checkout of commit 4184515. ``make views DATA_MACRO=fakeram7_256x256:2``
writes the views to ``build/w/views``, and their ``MANIFEST`` names release
3.0, the commit and a clean tree. ``make views-all`` writes the views of both
releases. The views are the same set as for 2.0 (see `Hand-off views`_).

.. list-table:: Macros of release 3.0
   :header-rows: 1
   :widths: 22 8 14 32 24

   * - Macro
     - Count
     - Size (um)
     - Use
     - Instances
   * - ``fakeram7_256x256``
     - 4
     - 33.25 x 84.00
     - Line data, two per bank, line bits 255:0 and 511:256
     - ``u_linebuf.g_bank[B].g_quarter[S].u_data.u_macro``, S = 0, 1
   * - ``fakeram7_256x32``
     - 2
     - 8.36 x 42.00
     - Tags, one per bank
     - ``u_linebuf.g_bank[B].u_tag.u_macro``
   * - ``fakeregfile_32x46``
     - 8
     - 6.08 x 16.80
     - Elastic buffers, two per lane
     - ``u_rx_laneN.u_buffer_even.u_macro``, ``u_buffer_odd``
   * - ``fakeregfile_128x64``
     - 1
     - 8.36 x 33.60
     - Waiter chains
     - ``u_waiters.u_waiter.u_macro``

The GDS leaves the 15 macros as empty cells for your top to replace with
their own layout. The data macros' static power for IR is taken at 8.75 mW
each, twice the 256x128's estimate, since a line access enables two macros
in place of four.

.. list-table:: Release 2.0 (run 30) against release 3.0 (run 36), layout figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 2.0
     - 3.0
   * - Macros, macro area
     - 19, 13,036.1 um²
     - 15, 12,972.3 um²
   * - Cells synthesized, routed standard cells
     - 62,575, 81,830
     - 63,184, 84,469
   * - Standard-cell area routed (um²)
     - 12,977.2
     - 13,193.3
   * - Repair for slew and capacitance, for timing, clock tree, hold (um²)
     - 257.9, 252.3, 282.4, 264.4
     - 331.2, 295.7, 298.9, 336.0
   * - Spare cells
     - 675 (76.8 um²)
     - 690 (78.5 um²)
   * - Utilization, cells and macros over the core
     - 52.66%
     - 52.97%
   * - Threshold shares, routed (RVT / LVT / SLVT)
     - 72.09% / 23.55% / 4.35%
     - 71.70% / 23.98% / 4.32%
   * - ``core_clk`` insertion and skew, SS / FF (own clock report, ps)
     - 345.2, 54.6 / 236.4, 42.7
     - 344.0, 66.6 / 231.6, 45.5
   * - Receive clocks' insertion, SS / FF (ps)
     - 136.5 to 158.2 / 82.0 to 97.4
     - 137.2 to 157.7 / 83.3 to 96.8
   * - Receive skew, widest lane, SS / FF (ps)
     - 29.0 / 9.0
     - 30.6 / 9.8
   * - Transmit pins against ``tx_fclk``, worst, SS / FF (ps)
     - 11.0 / 5.8
     - 11.1 / 5.2
   * - Static IR drop, VDD / VSS
     - 1.78 / 1.87%
     - 1.79 / 1.88%
   * - Wire length (sign-off)
     - 1.178e6 um
     - 1.213e6 um
   * - Power at TT on the workload, standard cells and total (mW)
     - 32.61, 159.9
     - 33.40, 148.7

.. list-table:: Worst sign-off slack per clock group, 2.0 (run 30) and 3.0 (run 36), ps
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group, 2.0 -> 3.0
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - ``core_clk``
     - 18.8 -> 27.1
     - 155.9 -> 161.5
     - 25.7 -> 26.5
     - 3.0 -> 2.2
   * - ``rx_fclk0`` to ``rx_fclk3``
     - 95.1 -> 104.2
     - 138.4 -> 142.4
     - 40.9 -> 30.5
     - 1.9 -> 3.0
   * - Transmit window (``tx_fclk``)
     - 8.3 -> 9.4
     - 21.9 -> 23.1
     - 7.8 -> 7.9
     - 15.9 -> 15.1
   * - Recovery and removal
     - 334.7 -> 132.1
     - 630.0 -> 525.7
     - 82.5 -> 85.1
     - 35.5 -> 35.7
   * - Shift
     - 4,244.3 -> 4,257.7
     - 4,347.5 -> 4,354.1
     - 18.4 -> 18.8
     - 1.9 -> 2.2

The worst hold at FF, 2.2 ps, is on ``core_clk`` in both modes. Under the
top's copy of the constraints the worst north output has 19.3 ps of setup
slack at SS (``tup_*``), 13.8 ps less than under the block's own, for the
reason given for 2.0 below.

Release 2.0
===========

Release 2.0 is the function of release 1.3 at a 1.0 ns ``core_clk`` and
``tx_fclk``. The figures below come from run 30 in the run records, which ran
``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` in a clean checkout of
commit 40f2b84. ``make views`` in that run wrote the views to ``build/views``,
and their ``MANIFEST`` names release 2.0, the commit and a clean tree. Take the
same views as for 1.3 (see `Hand-off views`_), at the 1.0 GHz constraints.

What you plan for:

* ``core_clk`` and ``tx_fclk`` at 1.0 ns, with the same uncertainties as
  before (40 ps setup and 10 ps hold on ``core_clk``), and the receive lanes
  unchanged at 1.0 GHz DDR. The transmit lane runs at 2.0 Gbit/s per pin.
* The same delays outside the block as absolute figures: 500 ps in and
  680 ps out at the north edge, 560 ps each way on the pass-through bus. The
  block keeps 460, 280 and 400 ps of the cycle there. The views' SDC gives
  these budgets from ``core_clk`` at the block's register nearest the mean
  arrival, which it reaches 269.0 ps (early) to 312.8 ps (late) after the
  ``core_clk`` pin at SS.
* The chiplet's answer bound stays 300 ns, which is now 300 cycles.
* After a core reset the block holds ``idx_tready`` low and drops every
  answer for a start-up window of 384 cycles, so that an answer at the
  chiplet's 300 ns bound from before the reset fills no new entry.
  ``idx_tready`` rises 386 to 388 cycles after ``core_rst_n`` rises (1.3: 258
  to 260). See `Resets`_ for the rest of the sequence.
* Firmware writes ``REPLAY`` = 0x00000314 after each core reset at 1.0 GHz, a
  timeout of 20 ticks of 16 cycles (305 to 320 ns), which keeps the replay
  timing that the reset value of 16 ticks gives at 800 MHz. At 800 MHz the
  reset value stays right.
* ERROR (``STATUS[24]``) is an ordinary register with the core reset and on a
  scan chain, where 1.3 built it from a spare flip-flop. Its behaviour at the
  register port is that of 1.3.

.. list-table:: Release 2.0 against 1.3
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.3 at 800 MHz
     - 2.0 at 1.0 GHz
   * - Standard cells and area, routed
     - 82,004, 13,017 um²
     - 81,830, 12,977.2 um², 675 spare cells included
   * - Utilization, cells and macros over the core
     - 52.74%
     - 52.66%
   * - ``core_clk`` insertion and skew, SS / FF (ps)
     - 337.4, 53.3 / 231.4, 46.6
     - 345.2, 54.6 / 236.4, 42.7
   * - Receive clocks' insertion, SS / FF (ps)
     - -
     - 136.5 to 158.2 / 82.0 to 97.4
   * - Receive skew, widest lane, SS / FF (ps)
     - 27.9 / 9.0
     - 29.0 / 9.0
   * - Transmit pins against ``tx_fclk``, SS / FF (ps)
     - 11.8 / 5.2
     - 11.0 / 5.8
   * - Static IR drop, VDD / VSS
     - 1.58 / 1.66%
     - 1.78 / 1.87%
   * - Power at TT on the workload, standard cells and total
     - 27.98 mW, 134.42 mW
     - 32.61 mW, 159.9 mW

.. list-table:: Worst sign-off slack per clock group of release 2.0, ps
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - ``core_clk``
     - 18.8
     - 155.9
     - 25.7
     - 3.0
   * - ``rx_fclk0`` to ``rx_fclk3``
     - 95.1
     - 138.4
     - 40.9
     - 1.9
   * - Transmit window (``tx_fclk``)
     - 8.3
     - 21.9
     - 7.8
     - 15.9
   * - Recovery and removal
     - 334.7
     - 630.0
     - 82.5
     - 35.5
   * - Shift
     - 4,244.3
     - 4,347.5
     - 18.4
     - 1.9

The worst hold at FF, 1.9 ps, is the write data of lane 1's elastic buffer
macro, a path whose macro end rests on the typical-only view. Under the top's
copy of the constraints at SS (``abstract_check_ss.rpt``) the worst sampled
north output has 37.4 ps of setup slack (``tup_tvalid``), the worst north input
53.5 ps (``tup_tready``), and the timing model agrees with flat timing within
0.7 ps on every sampled port.

The output constraint comparison of run 30 gives the top's copy 19.8 to
24.6 ps less slack than the block's own constraints on the north outputs at SS,
and 14.9 to 28.3 ps on ``pt_out``, for setup and hold alike. That is a
difference of constraints, not of layout: the block's own SDC counts the
budgets from a register's clock pin, so the timer credits the clock path that
an output's register shares with it, and the copy, which gives that
register's arrival as numbers, shares no path. The copy is the pessimistic
side, so a top that closes against it is safe.

The interface leaves ``tup_tdata``, ``tup_tuser`` and ``tup_tlast`` undefined
while ``tup_tvalid`` is 0 (interface specification, Tuple stream). Release
1.2 made ``tup_tdata`` hold the last tuple then, where 1.1 showed other
values, and the side fields of 2.0 load behind a clock gate of their own, so
a top must not read any of them while ``tup_tvalid`` is low.

Release 1.3
===========

Release 1.3 adds ERROR as ``STATUS[24]``: it is set by each bad frame that
``LANE_ERRORS`` counts and each failed release that ``FAILS`` counts, and a
write to ``STATUS`` clears it (interface specification, Register port). Your
firmware can poll this one bit and read the counters only when it is set,
writing ``STATUS`` before it reads them.

The change is made on 28 spare cells of the 1.2 layout with metal and vias
alone. No cell was added, removed, resized or moved, the masks from V6 up are
those of 1.2, and the block's M7 supply pins, its signal pins and its clock
tree are unchanged, which the sign-off's ``[frozen]`` check confirms against
the 1.2 layout. At chip level only the masks of M1 to M6 and V1 to V5 change.
53 nets were routed again: the 28 new nets of the spares, the 16 register
outputs and the reset net that feed them, the read data net that they now
join, and the tie nets of the 8 clusters whose cells were used. No other net
of the block has a wire that differs from 1.2, the transmit and receive pin
nets included. The new wires add 1,256 um on M2 to M6 and keep out of the
mouth of the middle macro channel.

The ERROR register is one of the spare flip-flops. It has no reset pin and is
cleared through its data input while the core reset is low, so it needs the
reset of at least 8 ``core_clk`` cycles with ``core_clk`` running that the
interface already asks for (specification, Clocks, modes and resets). It is
on no scan chain, like the other spare flip-flops, and a core reset after the
scan test clears it.

Take the views of 1.3 (``make eco-views`` at commit 873816d, in ``build/eco/views``, whose
``MANIFEST`` names release 1.3) and time the block again. The timing of 1.3 is
that of 1.2 within a few tenths of a picosecond, except on the paths into
the new logic. Those have at least 184.7 ps of setup slack at SS and 161.8 ps
of hold slack at FF in the flow's extracted timing. The clock and skew
figures of this guide hold for both releases.

Hand-off views
==============

``make views``, which ``make signoff`` runs, builds every view of the release that the tree holds (2.0 here, or 3.0 with
``DATA_MACRO=fakeram7_256x256:2`` into ``build/w/views``, and 1.2 at commit aa889ff)
from the final layout into ``build/views`` and ends with ``MANIFEST``, which
gives the sha256 of each file, the release, the commit it was built at and
whether the tree held uncommitted changes. It also names the macros that the
GDS leaves empty. Each timing view is written in a session of its own with one
corner loaded, because with several corners loaded the fast model takes the
slow clock-to-output.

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

The core sits 2.16 um inside the die on every side, 187.272 x 263.790 um. Every
signal pin is 0.24 um long. The north edge carries the streams, the register
port, the core reset and scan. The south edge carries the link and
``core_clk``, which sits between ``tx_fclk`` and ``tx_data[16]``. The
pass-through bus enters on the west edge and leaves on the east edge. The
positions below are pin centres from ``pianola_gse.lef``.

.. list-table::
   :header-rows: 1
   :widths: 10 12 42 36

   * - Edge
     - Layers
     - Ports, from west to east or from south to north
     - Span (um)
   * - North
     - M5 and M7
     - ``idx_*``, then ``reg_*``, then ``tup_tdata``, then the other tuple
       ports, ``core_rst_n``, ``scan_en``, ``scan_in``, ``scan_mode`` and
       ``scan_out``. Neighbouring pins alternate between the two layers.
     - ``idx_*`` 4.2 to 25.1, ``reg_*`` 25.4 to 48.9, ``tup_tdata`` 49.1 to
       142.5, other tuple ports 143.0 to 161.4, ``scan_in`` 163.6 to 174.7,
       ``scan_out`` 176.1 to 187.2
   * - South
     - M5
     - Lane 0, lane 1, transmit, lane 2, lane 3. Each lane's 34 data pins,
       ``rx_fclkN`` and ``rx_rst_nN`` sit together. ``tx_fclk`` and
       ``core_clk`` sit in the middle of ``tx_data``, between bits 15 and 16.
     - Lane 0 9.3 to 36.9 (``rx_fclk0`` at 22.716), lane 1 51.1 to 78.8
       (64.572), ``tx_data`` 86.6 to 105.1 (``tx_fclk`` at 95.580,
       ``core_clk`` at 96.108), lane 2 112.9 to 140.6 (126.348), lane 3
       154.8 to 182.4 (168.204)
   * - West
     - M4 and M6
     - ``pt_in[511:0]`` in bit order, alternating layers
     - y = 48.1 to 107.9
   * - East
     - M4 and M6
     - ``pt_out[511:0]``, bit *i* level with ``pt_in`` bit *i*
     - y = 48.1 to 107.9

Route ``core_clk`` to the south edge, beside the link. Its pin feeds two
SLVT buffers: the root buffer of the register tree and the leaf buffer of the
transmit lane's 33 DDR output cells. The pin presents 5.1 fF at SS.

The block was timed with every input driven like a ``BUFx4_ASAP7_75t_R`` and
every output loaded with 5 fF.

Supplies and IR drop
====================

The block has one supply, VDD and VSS. Its supply pins are 18 VDD and 18 VSS
straps on M7, 0.544 um wide and one VDD and VSS pair every 10.8 um, running
north to south from y = 2.151 to 265.959 um. Below them the grid has straps on
M6 every 5.4 um and on M5 every 4.32 um, with M5 straps every 1.08 um over the
eight elastic-buffer macros. The block uses no metal above M7, so M8 and M9 are
yours.

The specification takes your M8 straps to cross the M7 pins every 20 um and to
feed the block at those crossings. Sign-off is given no feed points, so it
feeds each net over its M7 pins along their whole length. Its static drop is
therefore the block's share only and is optimistic for a grid fed at discrete
crossings. You must check the drop again with your M8 and M9 grid, your bump
plan and the memories' real views. In run 19 the static drop is 1.58% on VDD
and 1.66% on VSS, as in 1.1.

The power at TT on the workload is 134.43 mW, of which 27.99 mW are standard
cells and 106.45 mW macros. Release 1.1, measured again with the same
testbench, draws 139.28 mW, of which 32.79 mW are standard cells.

Sign-off adds the specification's estimates of macro power to what the macros'
Liberty gives at the workload's activity: 3.5 mW for each 256x128 data macro,
1.2 mW for each 256x32 tag macro, 0.8 mW for each 32x46 elastic buffer and
1.5 mW for the 128x64 waiter macro.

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
       ``core_clk`` and to each other. A receive clock may be at most 6.6%
       fast against ``core_clk`` (a shortest period of 0.938 ns), and it
       must keep running while its lane carries frames and during every
       reset.
   * - ``tx_fclk``
     - 1.25 ns
     - ``core_clk`` through the transmit lane's DDR output cell, defined as a
       generated clock on the ``tx_fclk`` pin

The block's constraints time each receive clock at its shortest period,
0.938 ns, so its views hold for any receive clock within the bound.

The ``core_clk`` tree is built from SLVT buffers. The pin drives a buffer
beside it, which drives the root of the tree. The DDR output cells of
``tx_data`` and ``tx_fclk`` do not hang on the tree. They take ``core_clk``
through one leaf buffer that the pin's net drives directly (see `Transmit
lane`_).

Balance your ``core_clk`` tree to the block's pin with the insertion delays of
the timing abstract, which are its clock-tree arcs (``min_clock_tree_path`` and
``max_clock_tree_path``). The table gives them for a rising edge at a clock
slew of 20 ps at the pin, before your derates. The early figure is the earliest
register of the clock, the late figure the latest. The falling-edge arcs of
``core_clk`` are 14 to 21 ps longer at SS (13 to 18 ps in 1.1).

.. list-table:: Insertion delay behind each clock pin, early to late, ps
   :header-rows: 1
   :widths: 22 26 26 26

   * - Pin
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 248.4 to 309.1
     - 194.7 to 248.3
     - 166.1 to 216.1
   * - ``rx_fclk0``
     - 118.2 to 150.7
     - 91.2 to 114.2
     - 76.1 to 93.4
   * - ``rx_fclk1``
     - 112.7 to 137.0
     - 84.5 to 102.5
     - 68.9 to 82.9
   * - ``rx_fclk2``
     - 110.2 to 130.5
     - 82.9 to 97.6
     - 67.9 to 78.9
   * - ``rx_fclk3``
     - 110.6 to 135.2
     - 82.9 to 101.0
     - 67.6 to 81.3

Every arc has moved from 1.1, so balance to these figures and not to those of
1.1. The early ``core_clk`` arcs are 13 to 18 ps longer and the late ones 3 to
13 ps longer. The receive clocks' arcs are up to 16 ps shorter (``rx_fclk0``
at SS).

With the block's 5% derates and its port drivers, the project's clock report
(``make clock-report``, run by ``make views``) reads ``core_clk`` at 284.1 to
337.4 ps (53.3 ps of skew) over 16,195 sinks at SS and 184.8 to 231.4 ps
(46.6 ps) at FF, within the specification's 350 ps of insertion and 80 ps of
skew. Release 1.1 read 265.3 to 334.1 ps (68.8 ps) over 16,136 sinks at SS and
171.5 to 217.8 ps (46.3 ps) at FF. The 59 added sinks are spare flip-flops.
The receive clocks reach their latest register by 164.5 ps at SS (177.9 ps in
1.1).

The delay arcs of the abstract, its clock-tree arcs included, are the corner's
delays without derates, and your 5% derates apply to them as to any cell. Its
setup and hold arcs already hold the block's own derates, so give them no
derate of your own. Timed that way in a wrapper, the abstract agrees with flat
timing of the block within 1 ps (see `Constraints at the top`_).

Clock gates
-----------

Registers that load under an enable take ``core_clk`` through one of 332
integrated clock gates (``ICGx4_ASAP7_75t_L``), where 1.1 has 144. ``make
gated-share`` counts 13,645 of the 17,277 registers (79.0%) behind a gate in
the synthesized netlist, against 10,508 (60.8%) in 1.1. The test enable of
every gate is ``scan_en``, so every chain shifts through open gates. The tuple
data register is the one output register behind a gate. The other port
registers, the transmit launch registers, the synchronizers and the lane
capture registers are never gated. The gates sit inside the block's tree, so
the insertion delays above include them, and their clock-gating checks are
part of the block's own timing.

Transmit lane
=============

The transmit lane is edge-aligned. Each of the 32 ``tx_data`` pins and
``tx_fclk`` is driven by a DDR output cell that selects its data with
``core_clk`` itself, so a pin moves a fixed delay after the ``core_clk`` edge
at the block's pin, not after the register tree. All 33 cells hang on one
SLVT leaf buffer that the ``core_clk`` pin's net drives ahead of the tree.

.. list-table:: ``tx_fclk`` delay after the ``core_clk`` edge at the pins, ps
   :header-rows: 1
   :widths: 28 24 24 24

   * - Corner
     - Rising edge
     - Falling edge
     - Data pin offset from ``tx_fclk``
   * - SS
     - 109.0
     - 114.2
     - -3.9 to 11.8
   * - FF
     - 68.8
     - 70.3
     - -4.4 to 5.2

The figures are from ``transmit_skew.rpt``, taken from late arrivals on the
extracted layout. The offset limit is ±40 ps. In 1.1 the delays were 0.1 ps
shorter and the offsets -4.4 to 11.0 ps at SS and -4.5 to 4.8 ps at FF.

``tx_data`` and ``tx_fclk`` are held low while ``scan_mode`` is 1, and the
chiplet must ignore the link then. ``scan_mode`` gates ``tx_fclk``, so you must
change ``scan_mode`` only while ``core_clk`` is low or stopped. Changed in a
high phase, it gives the chiplet a short pulse on ``tx_fclk``.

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
     - setup 134.1 ps (``idx_tdata[0]``, 87.7 ps at ``tup_tready`` in 1.1),
       hold 66.0 ps (``reg_addr[0]``, 49.4 ps in 1.1)
   * - North outputs
     - 680 ps output delay
     - setup 176.0 ps (``idx_tready``, 180.4 ps in 1.1), hold 103.1 ps
       (``tup_tdata[511]``, 133.5 ps in 1.1)
   * - ``pt_in``, ``pt_out``
     - 560 ps input and 560 ps output delay
     - setup 412.6 ps (448.3 ps in 1.1), hold 57.3 ps (50.3 ps in 1.1)
   * - ``rx_data``, ``rx_frame``, ``rx_parity``
     - Valid from 180 ps before to 180 ps after each edge of their
       ``rx_fclkN`` at the pins, both edges
     - setup 102.2 ps (109.4 ps in 1.1), hold 102.3 ps (85.1 ps in 1.1)
   * - ``tx_data``
     - Within ±40 ps of the ``tx_fclk`` edge that the same ``core_clk`` edge
       makes, both edges, with 10 ps of hold margin
     - setup 8.9 ps (9.4 ps in 1.1), hold 3.8 ps (3.7 ps in 1.1)

The slacks are flat timing of the routed block under the top's copy of the
constraints at SS, from the sample of ``abstract_check_ss.rpt``. The
transmit figures are thin because the timer derates the whole path from the
``core_clk`` pin both ways where the clock is the data, and it cannot know
which input of the output cell switches. The measured offsets in
`Transmit lane`_ are well inside the window.

Sign-off times the block flat under its own constraints. In run 19 its worst
setup slack is 8.4 ps (transmit window, ``tx_data[3]`` at SS) and its worst
hold slack 2.6 ps at FF, from ``u_rx_lane2.write_even_data[42]`` into the
write data of lane 2's elastic buffer macro, a path whose macro end rests on
the typical-only view. The worst ``core_clk`` hold at FF is 4.0 ps on an inner
path of a frame unit, where 1.1 had 0.3 ps at the register port's input
``reg_wdata[5]``.

.. list-table:: Worst sign-off slack per clock group, ps (1.1 in parentheses)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - ``core_clk``
     - 95.1 (96.3)
     - 332.1 (319.0)
     - 22.3 (24.3)
     - 4.0 (0.3)
   * - ``rx_fclk0`` to ``rx_fclk3``
     - 101.4 (108.4)
     - 141.4 (143.8)
     - 51.8 (49.2)
     - 2.6 (2.9)
   * - Transmit window (``tx_fclk``)
     - 8.4 (9.1)
     - 22.7 (23.1)
     - 7.6 (7.5)
     - 14.9
   * - Recovery and removal
     - 275.3 (250.8)
     - 740.5 (741.4)
     - 93.3 (96.9)
     - 35.3 (39.7)
   * - Shift
     - 4,242.8 (4,256.1)
     - 4,344.7 (4,351.7)
     - 16.6 (12.2)
     - 2.6 (2.9)

The receive lanes are centre-aligned. Every receive pin drives the same chain
of delay cells, which gives its capture registers hold margin in shift mode.
The pin's two capture registers (rising and falling edge) are stacked directly
over those cells, and the lane's capture clock buffer sits at the centre of
its registers, so every bit has the same short data wire. The project's
receive skew report gives the spread of data-minus-clock delay from pin to
capture register over each lane's 34 pins. Every lane spreads 26.4 to 27.9 ps
at SS (widest on lane 1, rising capture) and 8.0 to 9.0 ps at FF, against a
limit of 50 ps. In 1.1 the lanes spread 26.7 to 28.2 ps and 8.0 to 8.7 ps.

The last delay cell of each pin is weak, so the spread follows the wire from
that cell to the registers. Before the registers were stacked, placement left
them up to 25 um from their pins, which added up to 45 ps of spread, and the
lanes of run 11 spread 44.9 to 49.8 ps at SS.

Constraints at the top
----------------------

The block's constraints source a helper of the sign-off command, which sets the
north and pass-through budgets from the register nearest the mean arrival of
``core_clk``. The copies in the views stand alone. Each one gives that
register's early and late ``core_clk`` arrival at its corner as numbers
(``core_clk_early`` and ``core_clk_late``), adds them to the input delays and
takes them off the output delays. The clocks, ``tx_fclk``, the budgets, the
case analysis and every exception with its comment are kept. The transmit
window's multicycle paths name no inner pin in the copy, so that they also hold
on the abstract.

.. list-table:: Reference register arrival in the copies, early / late, ps
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mode
     - SS
     - TT
     - FF
   * - Functional
     - 261.4 / 302.5
     - 203.6 / 234.5
     - 172.3 / 200.1
   * - Shift
     - 261.1 / 302.2
     - 202.9 / 234.2
     - 172.6 / 198.5

These arrivals are 7.5 to 13.5 ps later than in the copies of 1.1, so you must
take the copies from the same views as the netlist or abstract that you time.

The copies are written for the block's own ports and instance names. Read them
in the block's context, or map the port names to your instance's pins. The
exceptions on inner pins (lane clock muxes, scan inputs, synchronizers) match
only on the netlist and do nothing on the abstract, which already holds them.

The abstract check (``make abstract-check``, ``make abstract-check-bad``) times
the routed block with its extraction and the abstract in a wrapper, both under
the copy of that corner, and compares the worst setup and hold slack at 8 to 24
pins of each port group. It fails on a difference over 3 ps or on a check that
only flat timing has, and it was seen failing on a model whose ``tup_tdata[0]``
was 25 ps slower. On the 1.2 layout it passes at every corner.

.. list-table:: Abstract check, largest difference from flat timing, ps
   :header-rows: 1
   :widths: 28 24 24 24

   * - Group
     - SS
     - TT
     - FF
   * - ``idx_*``
     - 0.4
     - 0.4
     - 0.4 (0.3 in 1.1)
   * - ``tup_*``
     - 0.8 (0.7 in 1.1)
     - 0.7 (0.6 in 1.1)
     - 0.6
   * - ``reg_*``
     - 0.7
     - 0.6
     - 0.5
   * - ``pt_*``
     - 0.6
     - 0.6
     - 0.4
   * - ``rx_data``, ``rx_frame``, ``rx_parity``
     - 0.2
     - 0.2
     - 0.2
   * - ``tx_data``
     - 0.1
     - 0.2
     - 0.2
   * - ``scan_*``
     - 0.8 (0.4 in 1.1)
     - 0.6 (0.7 in 1.1)
     - 0.6 (0.5 in 1.1)

Note these limits of the abstract:

* The reset pins (``core_rst_n``, ``rx_rst_nN``) are bound to 1 ns from the
  pin into their synchronizers without clock latency. A Liberty check arc
  cannot say that, so the abstract subtracts the synchronizers' clock latency
  and reads up to 180.3 ps too optimistic at SS (``rx_rst_n1``, 249.2 ps at
  ``rx_rst_n0`` in 1.1). Check the reset pins on the netlist, where the block
  meets the bound with at least 406.4 ps to spare at SS (``core_rst_n``,
  206.0 ps in 1.1).
* The abstract has setup and hold arcs on ``scan_in`` in functional mode,
  where the block has none (its exception on the scan inputs ends at inner
  pins, which the model leaves out). They are pessimistic and pass.
* The block's own constraints give the reference register's common clock path
  with each launching register as credit, and the copies cannot, so the copies
  are pessimistic at the outputs. ``make output-constraints-diff`` times every
  output under both and reports the copy's slack less the block's own in
  ``build/output_diff/output_diff.rpt``. The table gives the range of the
  difference over setup and hold on the 1.2 layout (run 19), with 1.1's in
  parentheses. At SS in functional mode the reference register of 1.2 is
  ``g_frame[1].u_rx_frame.hof_data[437]``, and the copies lose the same
  13.8 ps at every functional output there. ``tx_data`` reads the same slack
  under both, because its budget counts from ``tx_fclk``.

  .. list-table:: Output slack, copy less own, ps (run 19, 1.1 in parentheses)
     :header-rows: 1
     :widths: 40 30 30

     * - Outputs
       - SS
       - FF
     * - ``reg_*``, ``idx_tready``
       - -13.8 (-13.6 to -13.7)
       - -11.4 to -14.6 (-8.0 to -8.1)
     * - ``tup_*``
       - -13.8 (-13.6 to -13.7)
       - -11.4 to -14.6 (-8.0 to -10.0)
     * - ``pt_out``
       - -13.8 (-13.6 to -42.0)
       - -8.3 to -8.4 (-8.0 to -10.0)
     * - ``scan_out`` (shift mode)
       - -13.8 to -33.5 (-13.6 to -23.9)
       - -8.3 to -17.0 (-8.0 to -13.2)
     * - ``tx_data``
       - 0
       - 0

Pass-through bus
================

The tensor tile's 512-bit result bus enters at ``pt_in`` on the west edge and
leaves at ``pt_out`` on the east edge exactly two ``core_clk`` cycles later.
The first register stage sits by the west edge and the second by the east
edge, and the bus runs across on M4 and M6, south of the line-buffer row. The
registers have no reset, so the bus keeps its latency through every reset of
the engine. ``pt_out`` is driven straight from the second stage. Both stages
are on the scan chains and shift chain data while ``scan_en`` is 1.

Resets
======

Both kinds of reset pin are active low and asserted asynchronously. Every
reset pin must be held low for at least 8 ``core_clk`` cycles (10 ns at 800 MHz, 8 ns at 1.0 GHz) with
``core_clk`` and every ``rx_fclkN`` running.

1. Start ``core_clk`` and all four ``rx_fclkN``.
2. Assert ``core_rst_n`` and every ``rx_rst_nN``, at any time and without
   regard to the clocks.
3. Hold them low for at least 8 ``core_clk`` cycles.
4. Release ``core_rst_n``. The lane resets may be released with it or later,
   in any order.
5. Wait for ``idx_tready`` to rise, or poll ``STATUS.init_busy`` until it
   reads 0. Releases up to 1.3 take 258 to 260 cycles after the release, and
   later ones 386 to 388.

After the release the block sweeps the tag macros for 256 cycles and drops
every frame that reaches the fill in that time. From release 2.0 on it waits
128 cycles more before it takes indices and frames again, so that the window
covers the chiplet's 300 ns answer bound at 1.0 GHz too. A core reset discards every
index, waiter and tuple in the block, and the first batch after it takes
number 0. Later batches take the first free number, as the interface describes
(section Index stream). A core reset resets the lanes too. A lane reset alone
can be applied at any time with the same minimum length and costs only that
lane's frames in flight. The pass-through bus is not disturbed by either.

Chiplet response time
=====================

The specification assumes that the chiplet answers a request in *R* = 32 core
cycles, from the edge that launches the last request beat to the first frame
beat at the pins. An entry of the 44 miss-status entries then lives about 61
cycles, and the link stays the limit up to *R* = 50 cycles, at one line every
1.8 cycles. The testbench's workload run measures 1.796 to 1.799 cycles per
line on random misses at *R* = 32 over seeds 1 to 5 (specification, Entry
count). Beyond *R* = 50 the entries are the limit, at about (*R* + 29) / 44
cycles per line.

The chiplet must also deliver the last beat of every answer within 300 ns of
the last beat of its request, or not at all: 240 cycles at 800 MHz and 300 at
1.0 GHz. The start-up window after a core reset relies on that bound, so that
no answer from before the reset reaches the fill after it. Up to release 1.3
the window covers 250 cycles, which is enough only at 800 MHz.

Scan
====

The block has 16 scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``,
stitched by location. Of its 17,277 registers, 16,915 are on the chains, 1,057
or 1,058 in each. The 90 synchronizer flops, the 272 lane capture registers and
the 90 spare flip-flops are left off. In release 1.3 one of the spare
flip-flops holds ERROR, so 1.3 has 17,278 registers, of which 363 are off the
chains besides the 89 unused spares. Each chain starts with a rising-edge
flop. The 32 falling-edge transmit launch registers follow straight after the
first flop of chains 7, 8 and 9, so those chains shift out one cycle earlier
than their length. Shift at 100 MHz on ``core_clk`` with ``scan_mode`` and
``scan_en`` at 1. The shift constraints give 5 ns of input and output delay on
the scan ports, and the chains load in 1,058 cycles, about 10.6 us (1,091
cycles, about 10.9 us, in 1.1).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Flops each
     - Falling-edge flops
   * - 0 to 4, 6, 11 to 14
     - 1,057
     - none
   * - 5, 10, 15
     - 1,058
     - none
   * - 7, 8, 9
     - 1,057
     - 4, 12, 16

The chains were stitched again, so no pattern of 1.1 applies to 1.2. In 1.1
chain 1 held 1,091 flops and the others 1,054 or 1,055, and the falling-edge
flops sat in chains 4, 5, 8, 9 and 10.

Keep ``scan_mode`` at 1 for the whole test, and change it only while
``core_clk`` is low or stopped. While it is 1:

* each lane runs on ``core_clk`` through its clock mux, so the receive clocks
  need not toggle,
* every macro has chip enable and write enable forced low, so the macros are
  neither read nor written,
* the reset synchronizers pass their pins straight through, so every reset pin
  must be held high during shift,
* ``tx_data`` and ``tx_fclk`` are held low, and the chiplet must ignore the
  link.

The macro item is proven formally by ``make scan-macro-enables`` on the RTL,
the synthesized netlist and the routed netlist. With ``scan_mode`` at 1 and
every register, latch, macro output and other input taken as free, each of the
38 enable pins must be 0: chip enable and write enable of the 10 data and tag
macros, write enable and read enable of the 9 register files. The register
files have no chip enable, so their read enable stands in for it. The check
fails if it finds fewer macros of a kind than the build holds or cannot decide
a pin. In release 3.0 it takes the data macro kind and count from the build
setting and checks 30 pins of 15 macros. Its twins drop the ``scan_mode`` term
from the waiter register file's write enable (``make scan-macro-enables-bad``)
or from the data wrapper (``make scan-macro-enables-data-bad``) in a copy of
the RTL, and must see those pins fail.

The other outputs are not held. ``pt_out``, ``tup_tdata``, ``tup_tuser``,
``tup_tvalid``, ``tup_tlast``, ``idx_tready``, ``reg_ack`` and ``reg_rdata``
are driven by chain flops and follow chain data while ``scan_en`` is 1, so
your top must ignore them during the test. A core reset must follow every scan
test before functional use.

Spare cells
===========

The base layout holds 45 clusters of spare cells, so that a later logic fix can
be made in the metal and via layers alone. The clusters stand on a grid of 6
columns by 8 rows over the core, about 31 um apart across and 33 um up. A point
that fell on a macro moved into the nearest channel or edge strip, and three
points of the line-buffer row were left out because they landed within half a
pitch of clusters already there. No standard cell is farther than 24.1 um from
a cluster. The positions of the clusters are in
``build/reports/spare_cells.rpt`` (``make spare-report``).

.. list-table:: One cluster
   :header-rows: 1
   :widths: 50 15 35

   * - Cell
     - Count
     - Inputs
   * - ``NAND2x1_ASAP7_75t_R``
     - 3
     - tie net
   * - ``NOR2x1_ASAP7_75t_R``
     - 3
     - tie net
   * - ``INVx2_ASAP7_75t_R``
     - 2
     - tie net
   * - ``BUFx2_ASAP7_75t_R``
     - 2
     - tie net
   * - ``AOI22x1_ASAP7_75t_R``
     - 1
     - tie net
   * - ``OAI22x1_ASAP7_75t_R``
     - 1
     - tie net
   * - ``DFFHQNx1_ASAP7_75t_R``
     - 2
     - D on the tie net, CLK on a ``core_clk`` leaf or the tie net
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - drives the tie net

The 45 clusters hold 675 cells and 76.8 um², 0.59% of the standard-cell area. A
cell is named after its cluster's column and row, its kind and a number
(``spare_c3_r2_nand2_0``), and the cluster's tie-low cell drives the net
``spare_cC_rR_tie_low`` (``spare_c3_r2_tie_low``), which holds every gate input
and flip-flop data input of the cluster. Every other output is open. The spare
cells are fixed in the DEF and dont_touch in the flow, and both netlists
contain them, so your own netlist checks will find 630 cells with open outputs
and tied inputs, which you can waive by the prefix ``spare_``.

Of the 90 spare flip-flops, 59 have their clock pin on the nearest leaf net of
the free-running ``core_clk`` register tree, within 20 um of its pins, and they
count among the clock sinks of the clock report. The other 31 lie farther from
every leaf and have their clock pin on the tie net, because longer clock stubs
raised the worst clock pin slew at SS. The spare flip-flops have no reset and
are on no scan chain.

A fix takes the cells it needs from the clusters nearest its nets, lifts their
inputs off the tie net, and connects their inputs and outputs to the nets of
the fix in metal and vias, with no change below the metal. A fix that needs one
of the tied flip-flops routes its clock from the nearest leaf in metal. Unused
cells stay tied. A fix made so keeps the pins, their order and the outline, so
you take its new views and time the block again, and at chip level only the
metal and via masks change.

What sign-off does not judge
============================

* The macros' timing and power, which rest on typical-only views with a 10%
  derate.
* The IR drop with your grid: sign-off feeds the M7 pins along their whole
  length.
* Current density in the grid and the wires.
* Glitch power, which the power figure does not count.
* Antennas, since the kit has no antenna rules.
* The scan chains, which the project's own shift simulation flushes instead.
* Gray coding, pulse width, reset-domain crossings and the inside of the
  macros in the crossing check, which the testbench covers instead.
* The timing abstract against the layout, and the block timed flat inside your
  top. The project's abstract check covers the first at sampled pins.
