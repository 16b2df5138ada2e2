===========================
Pianola-GSE release notes
===========================

Each release is built from its own commit, and the files, targets and
configurations that its notes name are those of that commit: 2.0.1 and
3.0.1 are cbd3dfc, 3.0 is 4184515, 2.0 is 40f2b84, 1.3 873816d, 1.2 aa889ff,
1.1 671f2a9 and 1.0 37959e7.

Releases 2.0.1 and 3.0.1
========================

Releases 2.0.1 and 3.0.1 mend releases 2.0 and 3.0 in the same two points,
each in a new layout of its data macro setting. The pins, pin order,
outline, macros and port budgets are unchanged, but every cell is placed and
routed anew, so you must take every view again and time the block again.

What changed
------------

* ``tx_data`` is idle in both phases from the second cycle of a core reset,
  the cycle after the one in which ``core_rst_n`` falls. In 2.0 and 3.0 a
  reset that fell in the low phase after a request's launch left the
  request's ``R[31:0]``, with its valid bit, on the pins in the next high
  phase. A register cleared by the core reset now gates the high-phase data
  of link transmit. The interface specification's reset table says which
  cycle is the reset's first.
* The constraints time ``rx_fclk0`` to ``rx_fclk3`` at 0.938 ns, the
  shortest period that a receive clock may have (6.6% fast), and bound each
  lane's Gray pointer to its first synchronizer stage by 938 ps. The views'
  SDC files carry the same figures. The receive pins' input delays are
  unchanged.
* The testbench has the run ``reset_tx``, which drops ``core_rst_n`` at each
  quarter period around a request's launch edge and checks both phases of
  ``tx_data`` through the reset.
* In the derivative the routed repair mends hold ends below 2 ps.

Sign-off
--------

Run 38 is ``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` at fc0751c,
and run 40 the same with ``DATA_MACRO=fakeram7_256x256:2`` at cbd3dfc, both
in a checkout beside the locked files. Each builds the layout, proves the
routed netlist equal to the RTL, builds the views (manifest: release 2.0.1 or
3.0.1, a clean tree), runs the whole sign-off, the power breakdown, the own
checks and the output constraint comparison. Each gives SIGNOFF PASS with 29
checks passed, the lock check among them, and every own check passes. At
cbd3dfc the 2.0.1 layout is byte-identical to run 38's. Runs 41 and 42 apply
the release bars:

.. code-block:: sh

   signoff run signoff/pianola_gse_1g.toml --release --out build/signoff/release -j 8
   signoff run signoff/pianola_gse_w.toml --release --out build/signoff/release_w -j 8

Runs 41 and 42 give SIGNOFF PASS with 30 checks passed each, the lock check
and the record check (23 of 23 figures) among them. The ``[frozen]`` check
finds no change in the pins, pin order and outline against the die and pins
that 1.2 was built from.

.. list-table:: Worst sign-off slack per clock group, ps, 2.0 -> 2.0.1 and 3.0 -> 3.0.1, the receive clocks at 1.000 ns before and 0.938 ns after
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Group
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - ``core_clk``, 2.0 -> 2.0.1
     - 18.8 -> 33.7
     - 155.9 -> 151.2
     - 25.7 -> 23.4
     - 3.0 -> 4.0
   * - ``core_clk``, 3.0 -> 3.0.1
     - 27.1 -> 47.5
     - 161.5 -> 172.5
     - 26.5 -> 25.9
     - 2.2 -> 4.3
   * - ``rx_fclk0`` to ``rx_fclk3``, 2.0 -> 2.0.1
     - 95.1 -> 72.1
     - 138.4 -> 110.7
     - 40.9 -> 37.9
     - 1.9 -> 2.2
   * - ``rx_fclk0`` to ``rx_fclk3``, 3.0 -> 3.0.1
     - 104.2 -> 70.4
     - 142.4 -> 110.3
     - 30.5 -> 34.6
     - 3.0 -> 3.1
   * - Transmit window (``tx_fclk``), 2.0 -> 2.0.1
     - 8.3 -> 9.5
     - 21.9 -> 23.0
     - 7.8 -> 7.6
     - 15.9 -> 14.9
   * - Transmit window (``tx_fclk``), 3.0 -> 3.0.1
     - 9.4 -> 8.6
     - 23.1 -> 22.1
     - 7.9 -> 9.0
     - 15.1 -> 16.3
   * - Recovery and removal, 2.0 -> 2.0.1
     - 334.7 -> 433.0
     - 630.0 -> 673.6
     - 82.5 -> 99.4
     - 35.5 -> 38.4
   * - Recovery and removal, 3.0 -> 3.0.1
     - 132.1 -> 219.1
     - 525.7 -> 590.0
     - 85.1 -> 89.1
     - 35.7 -> 38.3
   * - Shift, 2.0 -> 2.0.1
     - 4,244.3 -> 4,253.7
     - 4,347.5 -> 4,354.4
     - 18.4 -> 16.6
     - 1.9 -> 2.1
   * - Shift, 3.0 -> 3.0.1
     - 4,257.7 -> 4,252.9
     - 4,354.1 -> 4,355.7
     - 18.8 -> 17.2
     - 2.2 -> 2.5
   * - Gray pointer bound (938 ps), 2.0.1 and 3.0.1
     - 730.6, 750.7
     - 848.3, 856.1
     - -
     - -

.. list-table:: Layout figures, 2.0.1 (run 38) and 3.0.1 (run 40)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 2.0.1
     - 3.0.1
   * - Macros, macro area
     - 19, 13,036.1 um²
     - 15, 12,972.3 um²
   * - Cells synthesized, routed standard cells
     - 62,840, 79,998
     - 63,011, 82,051
   * - Standard-cell area routed (um²)
     - 12,961.6
     - 13,005.1
   * - Spare cells
     - 675 (76.8 um²)
     - 690 (78.5 um²)
   * - Utilization, cells and macros over the core
     - 52.63%
     - 52.59%
   * - Threshold shares, routed (RVT / LVT / SLVT)
     - 68.63% / 25.83% / 5.54%
     - 71.49% / 23.16% / 5.35%
   * - ``core_clk`` insertion and skew, SS / FF (own clock report, ps)
     - 344.8, 48.9 / 223.9, 30.6
     - 333.3, 59.2 / 216.6, 28.2
   * - Receive clocks' insertion, SS / FF (ps)
     - 140.6 to 147.5 / 84.5 to 90.9
     - 134.6 to 155.6 / 81.6 to 96.1
   * - Receive skew, widest lane, SS / FF (ps)
     - 28.2 / 9.0
     - 30.2 / 9.5
   * - Transmit pins against ``tx_fclk``, worst, SS / FF (ps)
     - 10.6 / 5.0
     - 12.1 / 6.1
   * - Static IR drop, VDD / VSS
     - 1.78 / 1.87%
     - 1.78 / 1.87%
   * - Global route overflow, detailed route violations
     - 38 tracks on 33 edges, 0
     - 72 tracks on 58 edges, 0
   * - Wire length (sign-off)
     - 1.201e6 um
     - 1.069e6 um
   * - Power at TT on the workload, standard cells and total (mW)
     - 32.89, 160.2
     - 31.35, 146.7
   * - Coverage, lines and branches
     - 99.78%, 97.94%
     - 99.78%, 97.94%
   * - Mutants caught, whole and control draw
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

Under the top's copy of the constraints, the project's output constraint
comparison reads ``tup_tdata[47]`` of 2.0.1 at -13.3 ps of setup slack at SS,
where the sign-off reads 33.7 ps under the block's own. The integration
guide's section on these releases gives the details.

Rebuilding
----------

``make signoff FLOW_THREADS=8`` in a clean checkout of cbd3dfc rebuilds and
signs off release 2.0.1, and ``make signoff FLOW_THREADS=8
DATA_MACRO=fakeram7_256x256:2`` release 3.0.1.

Release 3.0
===========

Release 3.0 is the wide-macro derivative of release 2.0. The line buffer
holds its data in four ``fakeram7_256x256`` macros, two per bank, in place of
eight ``fakeram_256x128``, so the block has 15 macros. The function, the
1.0 GHz clocks, the ports, the pins, the pin order and the outline are those
of 2.0, and nothing differs for your top at the pins. The layout is new, so
you must take every view of 3.0 and time the block again. Release 2.0 remains
the 256x128 release, and 1.3 the 800 MHz release.

What changed
------------

* The data macros: ``u_linebuf.g_bank[B].g_quarter[S].u_data.u_macro`` is a
  ``fakeram7_256x256`` for S = 0 (line bits 255:0) and S = 1 (bits 511:256).
  The other eleven macros and their instance names are those of 2.0.
* The data row stands in two back-to-back pairs, bank 0 west and bank 1 east,
  with channels of 13.6, 27.0 and 13.1 um. Each tag sits on its bank's back,
  and the waiter beside bank 0's tag.
* The views come from ``make views DATA_MACRO=fakeram7_256x256:2`` into
  ``build/w/views``, whose manifest names release 3.0 and its commit. ``make
  views-all`` writes both releases' views.
* The layout holds 84,469 standard cells in 13,193 um², 690 of them spare
  cells, at 52.97% utilization with the macros.
* The testbench's ``scan_write`` run makes lines resident at the tags of its
  scan-mode indices, so that its macro guards see the data macros held off
  in scan mode, on both releases.

Sign-off
--------

Run 36 is ``make signoff FLOW_THREADS=8 DATA_MACRO=fakeram7_256x256:2
SIGNOFF_ARGS=--record`` in a clean checkout of commit 4184515. It builds the
layout, proves the routed netlist equal to the RTL, builds the views, runs the
whole sign-off of ``signoff/pianola_gse_w.toml``, the power breakdown, the own
checks and the output constraint comparison. Run 37 applies the release bars
to the same layout:

.. code-block:: sh

   signoff run signoff/pianola_gse_w.toml --release --out build/signoff/release_w -j 8

Run 36 gives SIGNOFF PASS with 28 checks passed, and every own check
passes. Its checkout lay outside the folder of the locked files, so its lock
check was not applicable, and run 37 ran it. Run 37 gives SIGNOFF PASS with 30 checks passed, the lock check and the record check (23 of 23 figures) among them. The ``[frozen]`` check finds no change in
the pins, pin order and outline against the die and pins that 1.2 was built
from.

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


Rebuilding
----------

``make signoff FLOW_THREADS=8 DATA_MACRO=fakeram7_256x256:2`` in a clean
checkout of 4184515 rebuilds and signs off release 3.0. Without the setting
the same checkout builds release 2.0, whose routed DEF and netlist there are
byte-identical to those of 40f2b84.

Release 2.0
===========

Release 2.0 is the 1.0 GHz speed grade: the function of release 1.3 at a
1.00 ns ``core_clk`` and ``tx_fclk``, in the pins, pin order and outline of
release 1.2, so that it takes the same slot in the tile column. Release 1.3
remains the 800 MHz release. The layout is new, so you must take every view of
2.0 and time the block again.

What changed
------------

* ``core_clk`` and ``tx_fclk`` run at 1.0 ns, and the transmit lane at
  2.0 Gbit/s per pin. The receive lanes are unchanged. Misses run at 2.25
  cycles per line, the link's rate at 1.0 ns.
* The outside delays of the north and pass-through ports stay at 500, 680 and
  560 ps, so the block keeps 460, 280 and 400 ps of the cycle there.
* After a core reset the block drops answers and holds ``idx_tready`` low for
  a start-up window of 384 cycles, so that an answer at the chiplet's 300 ns
  bound from before the reset fills no new entry. ``idx_tready`` rises 386 to
  388 cycles after ``core_rst_n`` rises, where 1.3 took 258 to 260.
* ERROR (``STATUS[24]``) is an ordinary register with the core reset, on a
  scan chain, where 1.3 built it from a spare flip-flop.
* Write ``REPLAY`` = 0x00000314 after each core reset at 1.0 GHz, a timeout of
  20 ticks (305 to 320 ns). The reset value stays right at 800 MHz.
* The RTL has four changes for timing that keep every port cycle of the
  interface specification (specification, Timing closure), and the layout
  flow repairs with SLVT cells in place of larger ones. After the release,
  runs 32 and 33 proved every changed unit equal to its 1.3 form from reset
  and compared every port with the 1.3 RTL over the testbench's runs without
  a mismatch.
* The layout holds 81,849 standard cells in 12,977 um², 675 of them spare
  cells, at 52.66% utilization with the macros.

Sign-off
--------

Run 30 is ``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` in a clean
checkout of commit 40f2b84. It builds the layout from the sources, proves the
routed netlist equal to the RTL, builds the views (``build/views``, whose
manifest names release 2.0 and the commit), runs the whole sign-off of
``signoff/pianola_gse_1g.toml``, the power breakdown, the own checks and the
output constraint comparison. Run 31 applies the release bars to the same
layout:

.. code-block:: sh

   signoff run signoff/pianola_gse_1g.toml --release --out build/signoff/release -j 8

Run 30 gives SIGNOFF PASS with 29 checks passed, and every own check passes.
Run 31 gives SIGNOFF PASS with 30 checks passed, the lock check and the record check (23 of 23 figures) among them. The ``[frozen]`` check finds no change in the pins,
pin order and outline against the die and pins that 1.2 was built from.

.. list-table:: 1.3 (run 23) against 2.0 (run 30), sign-off timing reports, worst of each group
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.3 at 1.25 ns
     - 2.0 at 1.00 ns
   * - ``core_clk`` setup SS / FF, hold SS / FF (ps)
     - 94.7 / 331.8, 22.3 / 4.0
     - 18.8 / 155.9, 25.7 / 3.0
   * - Receive clocks, worst setup SS / FF, hold SS / FF (ps)
     - 101.4 / 141.4, 51.8 / 2.6
     - 95.1 / 138.4, 40.9 / 1.9
   * - Transmit window setup SS / FF, hold SS / FF (ps)
     - 8.4 / 22.7, 7.6 / 14.9
     - 8.3 / 21.9, 7.8 / 15.9
   * - Shift mode setup SS / FF, hold SS / FF (ps)
     - 4243.8 / 4345.4, 16.6 / 2.6
     - 4244.3 / 4347.5, 18.4 / 1.9
   * - ``core_clk`` insertion and skew SS / FF (ps, own clock report)
     - 337.4, 53.3 / 231.4, 46.6
     - 345.2, 54.6 / 236.4, 42.7
   * - Standard-cell power and total (mW, TT, workload)
     - 27.98, 134.42
     - 32.61, 159.9
   * - Utilization, SLVT share
     - 52.74%, 2.68%
     - 52.66%, 4.35%
   * - Mutants caught, whole and control draw
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

Rebuilding
----------

``make signoff FLOW_THREADS=8`` in a clean checkout of 40f2b84 rebuilds and
signs off release 2.0. Release 1.3 rebuilds from commit 873816d, 1.2 from
aa889ff, 1.1 from 671f2a9 and 1.0 from 37959e7, each with the same command.

Release 1.3
===========

Release 1.3 adds ERROR, ``STATUS[24]``, which is set by each bad frame that
``LANE_ERRORS`` counts and each failed release that ``FAILS`` counts, and
cleared by a write to ``STATUS``, so that firmware can poll one bit and read
the counters only when it is set. It is a metal-only ECO on the routed 1.2
layout: the cells, pins, outline, clock tree and the masks from V6 up are
those of 1.2, and the new logic is built from 28 of its spare cells.

What changed
------------

* ``STATUS`` is "read, write clears [24]". Its other fields and every other
  register are as in 1.2. Write ``STATUS`` before you read the counters, and
  no error is lost (interface specification, Register port).
* 28 spare cells in 8 clusters are in use: 15 ``NAND2x1`` (one as an
  inverter), 5 ``NOR2x1``, 5 ``INVx2``, one ``OAI22x1`` as a NAND2, one
  ``BUFx2`` beside ``ev_fail`` and one ``DFFHQNx1``, which holds ERROR. 647
  spares stay tied with their outputs open.
* 53 nets are routed again on M2 to M6 (the 28 new nets, the 16 register
  outputs and the reset net that feed them, the read data net that they join,
  and the 8 tie nets of the clusters used), with 1,256 um of new wire. No
  other wire differs from 1.2.
* The ERROR register has no reset pin and clears through its data input
  while the core reset is low, within the 8-cycle minimum reset. It is on no
  scan chain.

Sign-off
--------

Run 23 is ``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` in a clean
checkout of commit 873816d. It rebuilds the 1.2 layout, checks it against
run 19's DEF, builds the ECO and its views (``build/eco/views``, whose
manifest names release 1.3 and the commit), runs the whole sign-off of
``signoff/pianola_gse_eco.toml`` and the own checks on the ECO layout. Run 24
applies the release bars to the same layout:

.. code-block:: sh

   signoff run signoff/pianola_gse_eco.toml --release --out build/signoff/release -j 8

Run 23 gives SIGNOFF PASS with 29 checks passed, and every own check passes.
Run 24 gives SIGNOFF PASS with 30 checks passed, the lock check and the
record check (24 of 24 figures) among them. The ``[frozen]`` check compares the layout with
the 1.2 layout that make rebuilt (run 19's DEF) and finds no change in the
base layers, pins, pin order, outline, clock tree or the layers V6 to M9, with
0 cells added, removed, resized or moved and 53 nets routed again. The goal of
1.2 bounds standard-cell power at 29.50 mW.

.. list-table:: 1.2 (run 19) against 1.3 (run 23), sign-off timing reports
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.2
     - 1.3
   * - ``core_clk`` setup SS / FF, hold SS / FF (ps)
     - 95.1 / 332.1, 22.3 / 4.0
     - 94.7 / 331.8, 22.3 / 4.0
   * - Receive clocks, worst setup SS / FF, hold SS / FF (ps)
     - 101.4 / 141.4, 51.8 / 2.6
     - 101.4 / 141.4, 51.8 / 2.6
   * - Transmit window setup SS / FF, hold SS / FF (ps)
     - 8.4 / 22.7, 7.6 / 14.9
     - 8.4 / 22.7, 7.6 / 14.9
   * - Shift mode setup SS / FF, hold SS / FF (ps)
     - 4242.8 / 4344.7, 16.6 / 2.6
     - 4243.8 / 4345.4, 16.6 / 2.6
   * - Paths through the new logic, setup SS / hold FF (ps)
     - -
     - 184.7 / 161.8
   * - ``core_clk`` insertion and skew SS / FF (ps, own extraction)
     - 337.4, 53.3 / 231.4, 46.6
     - 337.4, 53.3 / 231.4, 46.6
   * - Standard-cell power, total (mW, TT, workload)
     - 27.99, 134.43
     - 27.98, 134.42
   * - Mutants caught, whole and control draw
     - 28 of 30, 18 of 20
     - 28 of 30, 20 of 20

Rebuilding
----------

``make signoff-1.2 FLOW_THREADS=8`` builds and signs off release 1.2 from the
same tree. Release 1.1 rebuilds from commit 671f2a9 and release 1.0 from
commit 37959e7, each with ``make signoff FLOW_THREADS=8``.

Release 1.2
===========

Release 1.2 is a new layout of the 1.1 design for lower power. Its function,
ports and registers are those of 1.1, and the pins, pin order and outline
that your top has closed against are kept. Standard-cell power on the
workload falls from 32.79 mW to 27.99 mW (-14.6%), and the block's total from
139.28 mW to 134.43 mW at TT. The base layout now carries spare cells for
fixes in metal.

What changed
------------

* 332 clock gates (144 in 1.1) put 79.0% of the registers behind a gate: each
  place of the index FIFO, each miss-status entry's state fields, each batch
  count, each word of a frame unit's line, the frame units' saved fields and
  the tuple data. The gate cell is ``ICGx4_ASAP7_75t_L``, and every gate's
  test enable is ``scan_en``.
* ``tup_tdata`` loads only with a tuple and keeps the last one while
  ``tup_tvalid`` is low, where 1.1 loaded it in every free cycle. The
  interface leaves the data undefined while ``tup_tvalid`` is low.
* The egress skid places load only with a tuple that waits behind the output
  register.
* 45 spare clusters (675 cells, 0.59% of the standard-cell area) on a 6 x 8
  grid, each with 3 NAND2, 3 NOR2, 2 inverters, 2 buffers, an AOI22, an
  OAI22, 2 flip-flops and a tie-low cell, named ``spare_cC_rR_*``, inputs
  tied, outputs open, fixed and dont_touch. 59 of the 90 spare flip-flops are
  clocked from a ``core_clk`` register leaf, and the rest are tied.
* The scan chains are stitched afresh: 1,057 or 1,058 flops each (1,091 in
  chain 1 of 1.1).

The specification gives the power breakdown and each measure (Power) and the
spare plan (Floorplan, Spare cells), and the design review its release 1.2
table.

.. list-table:: Standard-cell power by kind, TT, workload (mW)
   :header-rows: 1
   :widths: 40 30 30

   * - Kind
     - 1.1 (run 17)
     - 1.2 (run 19)
   * - Registers
     - 14.13
     - 10.22
   * - Clock tree buffers
     - 6.34
     - 5.07
   * - Logic
     - 5.87
     - 6.04
   * - Repair buffers
     - 4.87
     - 4.94
   * - Port buffers
     - 0.90
     - 0.91
   * - Hold buffers
     - 0.52
     - 0.48
   * - Clock gates
     - 0.10
     - 0.19
   * - Scan multiplexers and scan enable tree
     - 0.07
     - 0.07
   * - Spare cells
     - -
     - 0.06
   * - Standard cells
     - 32.79
     - 27.99
   * - Macros (estimates)
     - 106.49
     - 106.45

Sign-off
--------

Run 19 is ``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` in a clean
checkout of commit aa889ff. It builds the layout, the views (``build/views``,
whose manifest names release 1.2 and the commit), runs the whole sign-off of
``signoff/pianola_gse.toml`` and the own checks, and gives SIGNOFF PASS. Run
20 applies the release bars to the same layout:

.. code-block:: sh

   signoff run signoff/pianola_gse.toml --release --out build/signoff/release -j 8

It gives SIGNOFF PASS, the lock and record checks among the passed ones. The
``[frozen]`` check compares the layout with the die, core, pins and macros of
1.1 (``layout/pianola_gse_1.1_die_pins.def``) and keeps pins, pin order and
outline with no change. A goal bounds standard-cell power at 29.50 mW.

.. list-table:: 1.1 (run 14) against 1.2 (run 19), sign-off timing reports
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.1
     - 1.2
   * - ``core_clk`` setup SS / FF, hold SS / FF (ps)
     - 96.3 / 319.0, 24.3 / 0.3
     - 95.1 / 332.1, 22.3 / 4.0
   * - Receive clocks, worst setup SS / FF, hold SS / FF (ps)
     - 108.4 / 143.8, 49.2 / 2.9
     - 101.4 / 141.4, 51.8 / 2.6
   * - Transmit window setup SS / FF, hold SS / FF (ps)
     - 9.1 / 23.1, 7.5 / 14.9
     - 8.4 / 22.7, 7.6 / 14.9
   * - Shift mode setup SS / FF, hold SS / FF (ps)
     - 4256.1 / 4351.7, 12.2 / 2.9
     - 4242.8 / 4344.7, 16.6 / 2.6
   * - ``core_clk`` insertion and skew SS / FF (ps)
     - 334.1, 68.8 / 217.8, 46.3
     - 337.4, 53.3 / 231.4, 46.6
   * - Receive skew SS / FF, transmit pins SS / FF (ps)
     - 28.2 / 8.7, -4.4 to 11.0 / -4.5 to 4.8
     - 27.9 / 9.0, -3.9 to 11.8 / -4.4 to 5.2
   * - Cells, area, utilization
     - 83,246, 13,009 um², 52.72%
     - 82,004, 13,017 um², 52.74% (spares included)
   * - Static IR drop VDD / VSS
     - 1.58% / 1.66%
     - 1.58% / 1.66%

The own clock report of run 19 read the SS extraction at FF too. Run 22
measured the FF figures of the 1.2 layout again with each corner's own
extraction, and they are unchanged to 0.1 ps, because the kit has one set of
RC rules and the two extractions differ only in the fourth digit on 11 nets.
No figure misses a limit.

The margin of 1.2 went where the deeper clock tree of the gated registers put
it. The transmit window lost 0.7 ps at SS, because its launch registers sit
on the ``core_clk`` tree, whose mean insertion moved, while ``tx_fclk`` leaves
beside the pin. The hold slack at FF of the lanes and of shift mode lost
0.3 ps. Both stay positive in the sign-off's timing, which reads extracted
wires at every corner with 5% OCV.

Rebuilding
----------

Release 1.1 rebuilds from commit 671f2a9 (``make signoff FLOW_THREADS=8``)
and release 1.0 from commit 37959e7 (the same command).

Release 1.1
===========

Release 1.1 adds ``LANE_ERRORS`` at 0x30, one 8-bit count per receive lane of
the frames that the lane drops as bad (parity, CRC or truncated). The counts
stop at 255 and a write clears all four. The interface specification (Register
port) gives the rules, the relation with ``DROPS`` and the conflicts. Bring-up
of the link needs it to tell a weak lane from a noisy chiplet, since ``DROPS``
lumps the lanes and causes together. Every other register and port is as in
1.0.

How it went in
--------------

The change is a functional ECO on the routed 1.0 layout, so that the pins,
the outline, the clock insertion figures and the timing that your top has
closed against stay as delivered. The 1.0 sources and flow are unchanged and
rebuild the 1.0 layout. The RTL and testbench change is the patch
``eco/lane_errors.patch``. The added logic (36 registers and their decode,
written against the 1.0 layout's register outputs) is synthesized alone and
put into the 1.0 database by ``eco/insert.tcl``: each new cell is placed in
free sites beside its logic with every start cell locked, each register gets
a scan mux on chain 1 and a reset from its neighbours, three clock leaf
buffers hang on the branch of the register port's own leaf, and only the
changed nets are routed. The 1.0 flow's repair, fill and GDS stages follow. The
specification (Release 1.1 as an ECO) gives the steps.

.. list-table:: ``[frozen]`` against the 1.0 routed layout (run 14)
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Result
   * - Kept
     - pins, pin order, outline and placement: 0 changes each
   * - Cells added, moved, resized, removed
     - 278, 0, 0, 0
   * - Nets routed again
     - 393

Sign-off
--------

Run 14 is ``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` in a clean
checkout of commit 671f2a9. It builds the 1.0 layout, the ECO and the 1.1
views (``build/eco/views``, whose manifest names release 1.1 and the commit),
runs the whole sign-off of ``signoff/pianola_gse_eco.toml`` and the own checks
on the 1.1 layout, and gives SIGNOFF PASS with 28 checks passed. Run 15 applies
the release bars to the same layout:

.. code-block:: sh

   signoff run signoff/pianola_gse_eco.toml --release --out build/signoff/release -j 8

This is run 15. It gives SIGNOFF PASS with 30 checks passed, the lock check
and the record check (23 of 23 figures within their bounds of run 14's)
among them, and antenna, rebuilt, levels and faults not applicable.

Sign-off judged both modes at SS, TT and FF: setup, hold, slew, load, port
budgets, the ``[frozen]`` comparison, equivalence of the ECO netlist with the
resynthesized patched RTL (``equiv``) and with the patched RTL (``rtl``), DRC,
LVS, power, IR drop, the bench on RTL and netlists, coverage and mutants.

.. list-table:: 1.0 (run 12) against 1.1 (run 14)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0
     - 1.1
   * - Worst setup, functional, SS / FF (ps)
     - 9.1 / 23.1 (transmit window)
     - 9.1 / 23.1
   * - ``core_clk`` setup SS / FF, hold SS / FF (ps)
     - 96.3 / 319.0, 24.3 / 5.0
     - 96.3 / 319.0, 24.3 / 0.3
   * - Receive clocks setup SS / FF, hold SS / FF (ps)
     - 108.4 / 143.8, 49.2 / 2.9
     - unchanged
   * - Transmit window setup SS / FF, hold SS / FF (ps)
     - 9.1 / 23.1, 7.5 / 14.9
     - unchanged
   * - Shift setup SS / FF, hold SS / FF (ps)
     - 4255.8 / 4352.5, 12.2 / 2.9
     - 4256.1 / 4351.7, 12.2 / 2.9
   * - Widest receive skew, SS / FF (ps)
     - 28.2 / 8.7
     - 28.2 / 8.7
   * - Transmit pin offsets, SS / FF (ps)
     - -4.4 to 11.0 / -4.5 to 4.8
     - unchanged
   * - ``core_clk`` insertion and skew, SS / FF (ps)
     - 334.1, 68.8 / 217.8, 46.3
     - unchanged
   * - Power at TT on the workload (mW)
     - 139.39
     - 139.31
   * - Standard cells, area, routed utilization
     - 82,968, 12,975 um², 52.65%
     - 83,246, 13,009 um², 52.72%
   * - Coverage, mutants
     - 100% / 99.2%, 27 of 30 and 19 of 20
     - 100% / 99.2%, 27 of 30 and 19 of 20

The ``core_clk`` hold at FF fell to 0.3 ps on ``reg_wdata[5]`` into
``u_regs.request_timeout[5]``, because the new leaf buffers load the branch
that clocks that register. The stand-alone constraints for the top read less
slack than the block's own at the outputs. On the 1.1 layout
(``make output-constraints-diff``) the copies read 13.6 to 13.7 ps less at SS
and 8.0 to 10.0 ps less at FF at the north outputs, up to 42.0 ps less at
``pt_out`` and 23.9 ps at ``scan_out`` at SS, and the same at ``tx_data``.

What stays open
---------------

* Mutant 4 of the draw (lane 3's ``complete`` stuck at 1 in the hand-off load)
  survives. The analysis in run 14's record finds no port traffic that shows
  it, and that analysis was not proved.
* Mutant 6 (bit 14 of ``REPLAYS``) survived run 14. The testbench of commit
  7017654 catches it, as run 16 shows on the sources alone. No whole sign-off
  has run on that testbench.
* Chain 1 holds 1,091 flops, 36 more than the others, so a scan load takes
  1,091 cycles.
* The frame unit counts at most 7 waiting drops, and a lane reset discards
  waiting drops, in ``DROPS`` and ``LANE_ERRORS`` alike.
* The thin margins of 1.0 remain, and the ``core_clk`` hold at FF is 0.3 ps.

Release 1.0
===========
Release 1.0 delivers ``pianola_gse``, the out-of-order feature gather engine,
as a routed ASAP7 block with the views that you need to place it in the
accelerator. It takes 32-bit line indices with a row tag, returns each 64-byte
line as a 512-bit tuple, coalesces misses in 44 entries and reads them from the
feature-memory chiplet over one transmit and four receive DDR lanes. The block
runs at 800 MHz and has 19 macros, 144 clock gates and 16 scan chains. How to
place and time it is in the Pianola-GSE integration guide.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Part
     - Content
   * - RTL
     - The SystemVerilog of the block with ``ENTRIES`` = 44, last changed at
       commit 2abcabc
   * - Testbench and models
     - Nine testbench runs with a chiplet model, the reference model and its
       tests, and two Murphi models of the coalescer
   * - Constraints
     - The functional and scan shift constraints that the block was timed and
       signed off with
   * - Layout flow
     - Synthesis, floorplan, placement, scan stitching, clock trees, routing,
       repair on the routed layout, fill and GDS, from one make target
   * - Hand-off views
     - Routed database and DEF, GDS with the macros as empty named cells, LEF
       abstract, netlists for timing and for LVS, SPEF and Liberty at SS, TT
       and FF, stand-alone constraints for the top in both modes at each
       corner, the abstract check, the receive and transmit skew reports and a
       manifest with checksums
   * - Documents
     - Specification, interface, design review, integration guide, these
       notes and the run records

The block changed in these ways since the sign-off of run 6:

* ``core_clk`` enters on the south edge, between ``tx_fclk`` and
  ``tx_data[16]``. The 33 DDR output cells of the transmit lane hang on one
  SLVT leaf buffer that the pin's net drives ahead of the tree, and a buffer
  beside the pin drives the root of the SLVT register tree. ``tx_fclk`` now
  leaves about 109 ps after ``core_clk`` at SS, where it left about 400 ps
  before.
* ``tx_data`` and ``tx_fclk`` are held low while ``scan_mode`` is 1, and
  ``scan_mode`` must change only while ``core_clk`` is low or stopped.
* 144 integrated clock gates on ``core_clk``, with ``scan_en`` as their test
  enable, clock 10,508 of the 17,241 registers (60.9%).
* A new batch takes the first free batch number.
* The chains hold 16,879 flops, 1,054 or 1,055 in each.
* The floorplan is sized for the routed cells (a growth of 1.24 over the
  synthesized cell area), so the die is 191.592 x 268.110 um and the routed
  utilization 52.65%.
* Each receive pin's two capture registers sit over its delay cells, so the
  widest receive skew at SS is 28.2 ps, where it was 49.8 ps.
* The four egress queue entries are registers of their own. No behaviour
  changed.
* The transmit window in the locked limits no longer applies the core clock's
  setup uncertainty, and keeps 10 ps of hold margin. The functional
  constraints give ``tx_fclk`` 1 ps of setup uncertainty, because sign-off
  wants every clock's setup uncertainty above zero.

Sign-off
--------

The release is signed off in two runs on one layout. The first, from a clean
checkout of the release commit, builds and records:

.. code-block:: sh

   make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record

It runs every stage of the flow from synthesis to GDS, proves the routed
netlist equal to the RTL and builds the views. It then runs the whole sign-off
on the routed layout and records its figures in ``runs/signoff.csv``. Last come
the project's own checks: scan shift through every chain, four-state reset,
macro enables held low in scan mode, SLVT share, clock-gate share, outline and
utilization, clock insertion and skew, and receive and transmit skew. Each own
check has a twin that is seen failing on a bad input (``make own-checks-bad``,
``make abstract-check-bad``). This is run 12 in the run records.

The sign-off command does not take ``--record`` and ``--release`` together, so
the second run applies the release bars, under which nothing may stay open,
to the same layout and compares it with the record:

.. code-block:: sh

   signoff run signoff/pianola_gse.toml --release --out build/signoff/release -j 8

This is run 13.

.. list-table:: Release run
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Entry
   * - Sign-off verdict
     - Run 12: SIGNOFF PASS. Run 13 (``--release``): SIGNOFF PASS
   * - Runs in the run records, and the layout's commit
     - Runs 12 and 13, commit 37959e7
   * - Checks passed, and failed
     - Run 12: 28 passed, none failed, frozen, antenna, rebuilt, levels,
       faults and record not applicable. Run 13: 29 passed, the record check with all 23 figures equal to run 12's, none failed
   * - Own checks
     - All pass: scan shift through 16 chains of 16,879 flops, four-state
       reset, 38 macro enables proved 0 in scan mode, SLVT share, gated
       share, outline and utilization, clock and skew reports at SS and FF
   * - Worst setup and hold slack, functional mode, SS and FF
     - SS: setup 9.1 ps (transmit window), 96.3 ps on ``core_clk``, hold
       7.5 ps. FF: setup 23.1 ps, hold 2.9 ps (``rx_fclk0``)
   * - Worst setup and hold slack, shift mode, SS and FF
     - SS: setup 4,255.8 ps, hold 12.2 ps. FF: setup 4,352.5 ps, hold 2.9 ps
   * - Transmit window slack, and pin offset against ``tx_fclk``, SS and FF
     - SS: setup 9.1 ps, hold 7.5 ps, offsets -4.4 to 11.0 ps. FF: setup
       23.1 ps, hold 14.9 ps, offsets -4.5 to 4.8 ps
   * - Widest receive skew per lane, SS and FF
     - 28.2 ps and 8.7 ps, limit 50 ps
   * - ``core_clk`` insertion and skew, SS and FF
     - 334.1 ps and 68.8 ps at SS, 217.8 ps and 46.3 ps at FF, limits 350 ps
       and 80 ps
   * - Static IR drop, VDD and VSS
     - 1.58% (11.0 mV) and 1.66% (11.6 mV), limit 2.5%
   * - Power at TT on the workload
     - 139.39 mW
   * - Standard cells, routed utilization
     - 82,968 and 52.65%
   * - Gated share of the registers
     - 60.9%, 10,508 of 17,241 behind 144 clock gates
   * - Coverage and mutants caught
     - 100% of lines and 99.2% of branches. 90% of mutants (27 of 30) and
       95% of the control draw (19 of 20)
   * - Abstract check, largest difference per corner
     - 0.7 ps at SS, 0.7 ps at TT, 0.5 ps at FF, limit 3 ps
   * - Manifest commit and tree state
     - Commit 37959e7. The tree was dirty only by ``doc/images/routed.png``,
       which the run draws again, and which was committed unchanged after it

Known weaknesses and open items
-------------------------------

No item is listed as pending for sign-off. The figures below are from the
views of run 12 (commit 37959e7, ``make views`` inside ``make signoff``)
unless another run is named.

* The transmit window has a few picoseconds to spare at SS: setup 9.4 ps and
  hold 3.7 ps at the sampled pins (``abstract_check_ss.rpt``). Each DDR output
  cell selects its data with ``core_clk``, so the clock is the data of the pin
  and the timer derates the whole path both ways with no common-path credit.
  The cell's delay also depends on the input that does not switch, which the
  timer takes at its worst. The measured pin offsets are -4.4 to 11.0 ps at SS
  against the requirement's ±40 ps (``transmit_skew.rpt``).
* ``core_clk`` reaches its latest register 334.1 ps after the pin at SS, with
  68.8 ps of skew, against 350 ps and 80 ps (the views' clock report). Moving
  the receive capture registers to their pins in run 12 took the skew there
  from 42.6 ps, and the tree builder gives no control of it beyond that.
* Routed utilization is 52.65% against the target of 52% ± 1 point
  (``make floorplan-figures``), because the floorplan takes the cell growth of
  1.24 that run 10 measured. A change that grows the routed cells more than
  that moves the utilization out of the target.
* The macros have typical Liberty views only. Their timing is derated by 10%
  and their power is the specification's estimate, so every figure that rests
  on them is an estimate, and the top must time the block and check its IR
  drop again with the memories' real views.
* Sign-off feeds the supply pins along their whole length on M7. The drop with
  the top's M8 straps at discrete crossings has not been computed.
* In the timing abstract the reset pins read up to 249.2 ps too optimistic at
  SS (``rx_rst_n0``), because their bound ignores clock latency and Liberty
  cannot express that. The top checks them on the netlist, where
  ``core_rst_n`` meets the bound with 206.0 ps to spare at SS.
* The stand-alone constraints for the top read less slack than the block's own
  at the outputs, because they carry the reference register's arrival as a
  number without its common clock path. On the layout of run 6 the difference
  was about 12 ps at the north and pass-through outputs and up to 18 ps at
  ``scan_out``. Release 1.1 gives the figures on its layout.
* In shift mode only ``tx_data`` and ``tx_fclk`` are held. ``pt_out``, the
  tuple port, ``idx_tready`` and the register port's outputs follow chain
  data, and the top must ignore them during a scan test.
* In run 12, three mutants of the whole draw survived and one of the control
  draw. A frame unit's ``complete`` stuck at 1 and a counter bit of the
  register port stuck at 0 are not seen by the bench. The waiter macro's
  write enable without its ``scan_mode`` term shows only while ``scan_mode``
  is 1, and the sign-off's testbench, which keeps to the ports, cannot see it.
  ``make bench`` fails it in its ``scan_write`` run, where a guard bound into
  the macro models checks the enables, and ``make scan-macro-enables`` fails
  it by proof. In the control draw, ``decide_first`` without reset survived,
  since it reloads at every edge and is 0 throughout any legal reset.
* Two model counterexamples (a generation wrap within the answer bound, and
  an answer after the tag sweep) cannot be driven on the RTL, because the
  chiplet's 240-cycle answer bound rules them out. Their tests only show that
  answers inside the bound are dropped.
* The first-cycle bypass alignments are hit once each per ``hazards`` run, at
  offset 9 or 10 of the swept 0 to 15, so their margin is thin. ``make bench``
  fails if a latency change moves them out of the swept window.

Rebuilding the views
--------------------

You need the sign-off command, the synthesis, layout, simulation and
equivalence tools named in the tools README, OpenROAD, Verilator, KLayout and
the ASAP7 kit under ``$FLOW_HOME``. From a clean checkout:

.. code-block:: sh

   make route FLOW_THREADS=8
   make views FLOW_THREADS=8
   make abstract-check-bad FLOW_THREADS=8

``make route`` builds the layout from the RTL, and ``make views`` writes every
view into ``build/views`` with ``MANIFEST`` last. The views are:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Files in ``build/views``
     - Made by
   * - ``pianola_gse.odb``, ``.def``, ``.gds``
     - Copies of the final layout
   * - ``pianola_gse.lef``, ``pianola_gse.v``, ``pianola_gse_pg.v``
     - The functional session at SS
   * - ``pianola_gse_ss.lib``, ``_tt``, ``_ff``, with the matching ``.spef``
       and ``pianola_gse_func_*.sdc``
     - The functional session of each corner
   * - ``pianola_gse_shift_*.sdc``
     - The shift session of each corner
   * - ``receive_skew.rpt``, ``transmit_skew.rpt``
     - The project's clock report at SS and FF
   * - ``abstract_check_*.rpt``
     - The abstract check of each corner
   * - ``MANIFEST``
     - Written afresh on every call, since it names the commit

Keep the thread count the same for every call, since a stage runs again when
its settings change. Where the routed layout already exists and must not be
rebuilt, name its final files with ``-o``:

.. code-block:: sh

   F=build/flow/pianola_gse
   make views FLOW_THREADS=8 -o $F.odb -o $F.def -o $F.v -o $F.gds

In this repository ``make signoff-1.0`` does all of this and the 1.0
sign-off run in one call, and ``make signoff`` goes on to release 1.1. To
rebuild release 1.0 exactly as it was signed off, check out commit 37959e7
and run ``make signoff FLOW_THREADS=8``. The 1.1 views are made the same way
by ``make eco-route`` and ``make eco-views`` into ``build/eco/views``.
