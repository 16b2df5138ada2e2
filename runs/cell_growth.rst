========================================
Run: cell growth from synthesis to route
========================================

Synthesis gives 72,638 standard cells and 11,087 um², and run 6 routed
93,654 cells and 14,038 um², 27% more area. ``make cell-classes`` now sorts
every instance of each stage's DEF, from ``9_place`` to ``17_fill``, by the
names and cells that the stages give it, and compares the synthesis cells
with their synthesized cells. Taps, fill and decaps are counted apart. The
run-6 flow was first rebuilt at four threads as the reference, which gave
93,609 routed cells and 13,981 um². This run rebuilt the block from the same
netlist with the changes below, through ``16_eco`` and fill.

.. list-table:: Routed cells by class, before (run-6 flow at 16_route) and after (16_eco)
   :header-rows: 1
   :widths: 22 30 12 12 12 12

   * - Class
     - Added by
     - Cells before
     - um² before
     - Cells after
     - um² after
   * - Synthesis cells
     - synthesis; scan swap and sizing change their cells
     - 71,741
     - 12,076.5
     - 71,717
     - 12,079.4
   * - Scan muxes and scan enable trees
     - scan swap, stitching, clock structure
     - 3,891
     - 491.3
     - 3,916
     - 489.3
   * - Port buffers
     - design repair, clock structure
     - 1,717
     - 129.5
     - 1,709
     - 126.0
   * - Tie cells
     - design repair
     - 1,020
     - 44.6
     - 1,034
     - 45.2
   * - Placement repair
     - timing-driven placement
     - 6,276
     - 420.4
     - 6,101
     - 405.4
   * - Slew and capacitance repair
     - design repair at each stage
     - 459
     - 44.3
     - 249
     - 24.1
   * - Timing repair
     - setup repair behind the tree and at global route
     - 1,162
     - 101.4
     - 1,230
     - 113.8
   * - Clock tree
     - clock structure, tree builder
     - 1,199
     - 145.1
     - 1,104
     - 138.6
   * - Delay cells
     - clock structure
     - 288
     - 23.0
     - 288
     - 23.0
   * - Hold repair
     - hold repair in each mode, repair on the routed layout
     - 5,856
     - 504.9
     - 1,667
     - 139.3
   * - Routed cells
     -
     - 93,609
     - 13,980.9
     - 89,015
     - 13,584.1

The synthesis cells carry 1,013 um² of the growth, because the scan swap
replaces 13,887 plain flops by the larger scan flops. Repair sizes the other
synthesis cells up by 70 um², and placement and setup repair remove 921 of
them (91 um²), 550 inverters and 173 buffers among them. The scan class holds
the 2,970 AO22 muxes in front of the flops with asynchronous reset, which
have no scan twin in the kit, and the scan enable trees of the structure
stage. Setup repair behind the tree removed 357 of those tree buffers in the
reference run and 44 in this one. Every switching port needs its own buffer
for sign-off, and the structure stage replaces those of the receive and
transmit pins by its own cells.

Placement keeps the buffers of its own timing repair (8,487 cells, 586 um²
at ``9_place``). The structure stage takes 884 of them off, 850 of them on
the scan enable nets that it rebuilds, and setup repair behind the tree
removes 1,327 more. A run that kept none of them
(``-keep_resize_below_overflow 0``) met timing as well, but design repair
then added 3,537 buffers and setup repair 4,187 cells, and it ended 108 um²
larger (14,089 um²). The placement's buffers therefore stay. Design repair
gives each of the 3,483 constant loads its own tie cell, and the next design
repair puts 2,441 of them back together. This repair undoes itself, but
costs nothing at the end. No slew repair lay on a clock net, since no stage
took one off.

Hold repair was the one large class that settings rather than the design
explain. In the reference run the repair behind the tree found 1,301 ends
short of the margin in the functional mode, among them the pass-through
inputs (held to 0 ps at the mean clock arrival) and the lane registers
behind the early capture clock, and inserted 3,591 buffers. Shift repair
found 1,316 and inserted 1,335. Three settings multiplied these counts:

* The bar on weak cells (``*xp*``) also barred the kit's delay cells, so
  every hold fix was a chain of BUFx2 cells.
* The hold margin of 10 ps lay on top of the constraints' own 10 ps.
* The router's hold repair also pads ends that meet narrowly. At global
  route 451 ends lay under the margin, but only the 32 transmit pins failed,
  and no buffer can mend those. The 918 buffers left the total negative slack
  where it was:

  ::

      [INFO RSZ-0046] Found 451 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -48.206 | -1463.024 | tx_data[16]
      final |    1202 |     918 |            0 |    +0.4% | -48.206 | -1463.024 | tx_data[16]

Hold repair now takes the delay cells (``HOLD_CELLS``) at a margin of 0,
and the router's hook keeps it to the ends that fail. Global route repairs
no hold. The new stage ``16_eco`` repairs what the extracted wires leave.
In this run it mended 16 ends in the functional mode (worst -5.6 ps at FF,
on macro write data) and 31 in shift (worst -16.1 ps at FF) with 47 cells,
and the router found no violation afterwards. The hold class fell from 5,856
cells (505 um²) to 1,667 (139 um²), of which 1,650 are delay cells.

.. list-table:: Hold cells by stage
   :header-rows: 1

   * - Stage
     - Before
     - After
   * - Repair behind the tree (func)
     - 3,599
     - 1,557
   * - Shift repair
     - 1,335
     - 63
   * - Global route
     - 922
     - none
   * - Repair on the routed layout
     - (no stage)
     - 47

The floorplan now sizes the core for the routed cells, at 1.23 times the
synthesized cell area plus the macros (``CELL_GROWTH``, from this run's
1.225). The die is 195.10 x 273.24 um (53,309 um²) and the routed
utilization 51.89%, against 58.4% in run 6 (``make floorplan-figures`` and
``make check-floorplan`` pass). Functional timing after fill fails only at
the 32 transmit pins, as before (setup -50.8 ps, hold -44.2 ps at SS), and
shift timing, slew, load and fanout are clean. The larger core lengthens the
core clock tree: insertion rose from 272.8 to 292.7 ps and skew from 25.7 to
41.3 ps at SS. The receive spread (24.5 ps at most) and the transmit offset
(23.7 ps) hardly moved.

Sign-off, the equivalence check of the routed netlist, the own clock report
and the views were not run on this layout. The receive and core clock skews
above come from the flow's stage reports only.
