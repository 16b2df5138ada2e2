===============================
Pianola-GSE 1.0 release notes
===============================

Release 1.0 delivers ``pianola_gse``, the out-of-order feature gather engine,
as a routed ASAP7 block with the views that you need to place it in the
accelerator. It takes 32-bit line indices with a row tag, returns each 64-byte
line as a 512-bit tuple, coalesces misses in 44 entries and reads them from the
feature-memory chiplet over one transmit and four receive DDR lanes. The block
runs at 800 MHz and has 19 macros, 144 clock gates and 16 scan chains. How to
place and time it is in the Pianola-GSE integration guide.

Contents
========

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Part
     - Content
   * - RTL
     - The SystemVerilog of the block with ``ENTRIES`` = 44, last changed at
       commit 9dd4ce4
   * - Testbench and models
     - Eight testbench runs with a chiplet model, the reference model and its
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
  utilization 52.73%.
* The transmit window in the locked limits no longer applies the core clock's
  setup uncertainty, and keeps 10 ps of hold margin.

Sign-off
========

The release is signed off by one run, from a clean checkout of the release
commit:

.. code-block:: sh

   make signoff SIGNOFF_ARGS="--record --release"

It runs every stage of the flow from synthesis to GDS, proves the routed
netlist equal to the RTL and builds the views. It then runs the whole sign-off
once on the routed layout with the release bars, under which nothing may stay
open, and records its figures in ``runs/signoff.csv``. Last come the project's
own checks: scan shift through every chain, four-state reset, macro enables
held low in scan mode, SLVT share, clock-gate share, outline and utilization,
clock insertion and skew, and receive and transmit skew. Each own check has a
twin that is seen failing on a bad input (``make own-checks-bad``,
``make abstract-check-bad``). This run is run 11 in the run records.

.. list-table:: Release run
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Entry
   * - Sign-off verdict
     - [to be entered]
   * - Run in the run records, and its commit
     - Run 11, commit 826ab48
   * - Checks passed, and failed
     - [to be entered]
   * - Own checks
     - [to be entered]
   * - Worst setup and hold slack, functional mode, SS and FF
     - [to be entered]
   * - Worst setup and hold slack, shift mode, SS and FF
     - [to be entered]
   * - Transmit window slack, and pin offset against ``tx_fclk``, SS and FF
     - [to be entered]
   * - Widest receive skew per lane, SS and FF
     - [to be entered]
   * - ``core_clk`` insertion and skew, SS and FF
     - [to be entered]
   * - Static IR drop, VDD and VSS
     - [to be entered]
   * - Power at TT on the workload
     - [to be entered]
   * - Standard cells, routed utilization
     - [to be entered]
   * - Gated share of the registers
     - [to be entered]
   * - Coverage and mutants caught
     - [to be entered]
   * - Abstract check, largest difference per corner
     - [to be entered]
   * - Manifest commit and tree state
     - [to be entered]

Known weaknesses and open items
===============================

No item is listed as pending for sign-off. The figures below are from the
views of the closure layout (commit 826ab48, ``make views``) unless another
run is named, and the release run gives them again.

* The transmit window has a few picoseconds to spare at SS: setup 10.2 ps and
  hold 3.8 ps at the sampled pins (``abstract_check_ss.rpt``). Each DDR output
  cell selects its data with ``core_clk``, so the clock is the data of the pin
  and the timer derates the whole path both ways with no common-path credit.
  The cell's delay also depends on the input that does not switch, which the
  timer takes at its worst. The measured pin offsets are -3.8 to 11.3 ps at SS
  against the requirement's ±40 ps (``transmit_skew.rpt``).
* The receive skew leaves almost no room at SS. Lane 1 spreads over 49.8 ps
  against the limit of 50 ps, and every lane lies between 44.9 and 49.8 ps
  (``receive_skew.rpt``). At FF the widest spread is 19.5 ps.
* ``core_clk`` reaches its latest register 323.3 ps after the pin at SS, with
  42.6 ps of skew, against 350 ps and 80 ps (the views' clock report).
* Routed utilization is 52.73% against the target of 52% ± 1 point
  (``make floorplan-figures``), because the floorplan takes the cell growth of
  1.24 that run 10 measured. A change that grows the routed cells more than
  that moves the utilization out of the target.
* The macros have typical Liberty views only. Their timing is derated by 10%
  and their power is the specification's estimate, so every figure that rests
  on them is an estimate, and the top must time the block and check its IR
  drop again with the memories' real views.
* Sign-off feeds the supply pins along their whole length on M7. The drop with
  the top's M8 straps at discrete crossings has not been computed.
* In the timing abstract the reset pins read up to 222.8 ps too optimistic at
  SS (``rx_rst_n0``), because their bound ignores clock latency and Liberty
  cannot express that. The top checks them on the netlist, where
  ``core_rst_n`` meets the bound with 213.7 ps to spare at SS.
* The stand-alone constraints for the top read less slack than the block's own
  at the outputs, because they carry the reference register's arrival as a
  number without its common clock path. On the layout of run 6 the difference
  was about 12 ps at the north and pass-through outputs and up to 18 ps at
  ``scan_out``. It has not been measured on the closure layout.
* In shift mode only ``tx_data`` and ``tx_fclk`` are held. ``pt_out``, the
  tuple port, ``idx_tready`` and the register port's outputs follow chain
  data, and the top must ignore them during a scan test.
* In run 7, one mutant over all modules survived: the waiter macro's write
  left enabled in scan mode, which shows only while ``scan_mode`` is 1, where
  the specification defines no function to test. In the control draw,
  ``decide_first`` without reset survived, since it reloads at every edge and
  is 0 throughout any legal reset. The RTL has changed since, and the release
  run draws the mutants again. ``make bench`` now fails the first of these
  mutants in its ``scan_write`` run, where a guard bound into the macro models
  checks the macro enables. The sign-off's testbench keeps to the ports and has
  no guard, so its ``scan_write`` run checks the transmit pins and the traffic
  after the scan, but not the macro enables.
* Two model counterexamples (a generation wrap within the answer bound, and
  an answer after the tag sweep) cannot be driven on the RTL, because the
  chiplet's 240-cycle answer bound rules them out. Their tests only show that
  answers inside the bound are dropped.
* The first-cycle bypass alignments are hit once each per ``hazards`` run, at
  offset 9 or 10 of the swept 0 to 15, so their margin is thin. ``make bench``
  fails if a latency change moves them out of the swept window.

Rebuilding the views
====================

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

``make signoff`` does all of this and the sign-off run in one call.
