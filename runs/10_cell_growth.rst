===============================================
Run 10: cell growth from synthesis to route
===============================================

Synthesis gives 72,638 standard cells and 11,087 um², and run 6 routed
93,654 cells and 14,038 um², 27% more area. ``make cell-classes`` now sorts
every instance of each stage's DEF, from ``9_place`` to ``17_fill``, by the
names and cells that the stages give it, and compares the synthesis cells
with their synthesized cells. Taps, fill and decaps are counted apart. The
run-6 flow was first rebuilt at four threads as the reference, which gave
93,609 routed cells and 13,981 um². This run rebuilt the block from the same
netlist with the changes below, through ``16_eco`` and fill (``build/flow``,
four threads).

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
     - 72,508
     - 12,159.3
   * - Scan muxes and scan enable trees
     - scan swap, stitching, clock structure
     - 3,891
     - 491.3
     - 3,916
     - 496.2
   * - Port buffers
     - design repair, clock structure
     - 1,717
     - 129.5
     - 1,735
     - 128.6
   * - Tie cells
     - design repair
     - 1,020
     - 44.6
     - 1,051
     - 46.0
   * - Placement repair
     - timing-driven placement
     - 6,276
     - 420.4
     - 0
     - 0
   * - Slew and capacitance repair
     - design repair at each stage
     - 459
     - 44.3
     - 3,401
     - 353.9
   * - Timing repair
     - setup repair behind the tree and at global route
     - 1,162
     - 101.4
     - 3,837
     - 284.5
   * - Clock tree
     - clock structure, tree builder
     - 1,199
     - 145.1
     - 1,094
     - 134.9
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
     - 1,434
     - 122.1
   * - Routed cells
     -
     - 93,609
     - 13,980.9
     - 89,264
     - 13,748.5

The synthesis cells carry 1,014 um² of the growth, because the scan swap
replaces 13,887 plain flops by the larger scan flops. Repair sizes the other
synthesis cells up by 69 um² and removes 130 of them. The scan class holds the
2,970 AO22 muxes in front of the flops with asynchronous reset, which have no
scan twin in the kit, and the scan enable trees of the structure stage, of
which setup repair behind the tree removes about 330 buffers again. Every
switching port needs its own buffer for sign-off, and the structure stage
replaces those of the receive and transmit pins by its own cells. Design
repair gives each of the 3,483 constant loads its own tie cell, and the next
design repair puts about 2,400 of them back together. This repair undoes
itself, but costs nothing at the end.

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
  and no buffer can mend those. The 918 buffers and 1,202 resized cells left
  the worst hold slack (-48.2 ps, ``tx_data[16]``) and the total negative
  slack (-1,463.0 ps) where they were.

Hold repair now takes the delay cells (``HOLD_CELLS``) at a margin of 0,
and the router's hook keeps it to the ends that fail. Global route repairs
no hold of its own. The new stage ``16_eco`` repairs what the extracted
wires leave, one mode and corner in each session, SS first. In this run it
mended 23 functional ends (worst -12.0 ps at FF, on macro write data) and 30
shift ends (worst -5.5 ps at FF) with 59 cells, and the router found no
violation afterwards. The hold class fell from 5,856 cells (505 um²) to
1,434 (122 um²), of which 1,310 are delay cells.

.. list-table:: Hold cells by stage
   :header-rows: 1

   * - Stage
     - Before
     - After
   * - Repair behind the tree (func)
     - 3,599
     - 1,275
   * - Shift repair
     - 1,335
     - 69
   * - Global route (setup repair's own)
     - 922
     - 38
   * - Repair on the routed layout
     - (no stage)
     - 52

With the larger core of the new outline, the placer's own repair cells, which
placement keeps, broke the scan enable trees. Placement had put an inverter
pair on scan_en, with the scan enable inverter behind one of its inverters.
The structure stage sorts the enable loads by the inverters in front of them,
so it counted that inverter among the inverted loads and drove it from its
own output tree. The equivalence check rejected the routed netlist:

::

    Verdict: REJECTED (exit 3): combinational-loop the candidate alone has a
    loop of gates, through scan_en_n_tree_2_1

Placement now keeps none of its repair cells. Design repair behind it buffers
what they served, and both enable trees get exactly their 16,857 and 2,970
loads. On the outline of a growth of 1.23 that cost 220 um² (13,804
against 13,584 um² with the placer's cells), and a first try on the old
outline had cost 108 um². Keeping placement repair off the enable nets alone
(``set_dont_touch``) stretched the placed wire by a fifth and failed global
route with overflow.

The floorplan now sizes the core for the routed cells, at 1.24 times the
synthesized cell area plus the macros (``CELL_GROWTH``, measured 1.240 in
this run). The die is 195.53 x 273.78 um (53,532 um²) and the routed
utilization 51.98%, against 58.4% in run 6. ``make floorplan-figures``,
``make check-floorplan`` and ``make equiv`` pass on this layout. Functional
timing after fill fails only at the 32 transmit pins, as before (setup
-47.2 ps, hold -42.0 ps at SS), and shift timing is clean. Core clock
insertion at SS is 269.2 ps (272.8 before) and its skew 36.4 ps (25.7
before). The receive spread is 30.3 ps at most and the transmit offset
23.5 ps.

One slew miss is left: rebuffer1475/Y drives a macro write-data pin with
423 ps against the 320 ps limit in the fill stage's reports at both
corners. A fresh report after the functional repair at FF shows no miss, so
it comes from the shift repair at FF, which puts a hold cell on the same net
(its hold is also checked in shift, at macro write data) and does not count
the miss in that mode. Other orders of the sessions, and a second round, only
traded it against a hold miss of -12.5 ps at FF on the same pin, because hold
repair sizes the driver down where slew repair sizes it up. Sign-off, the own clock report and the
views were not run on this layout, and the clock and receive figures above
come from the flow's stage reports only.
