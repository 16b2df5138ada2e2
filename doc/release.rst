===============================
Pianola-GSE 1.0 release notes
===============================

Release 1.0 delivers ``pianola_gse``, the out-of-order feature gather engine,
as a routed ASAP7 block with the views that you need to place it in the
accelerator. It takes 32-bit line indices with a row tag, returns each 64-byte
line as a 512-bit tuple, coalesces misses in 44 entries and reads them from the
feature-memory chiplet over one transmit and four receive DDR lanes. The block
runs at 800 MHz and has 19 macros and 16 scan chains. How to place and time it
is in the Pianola-GSE integration guide.

Contents
========

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Part
     - Content
   * - RTL
     - The SystemVerilog of the block, frozen at commit 62f4335, with
       ``ENTRIES`` = 44
   * - Testbench and models
     - Eight testbench runs with a chiplet model, the reference model and its
       tests, and two Murphi models of the coalescer
   * - Constraints
     - The functional and scan shift constraints that the block was timed and
       signed off with
   * - Layout flow
     - Synthesis, floorplan, placement, scan stitching, clock trees, routing,
       fill and GDS, from one make target
   * - Hand-off views
     - Routed database and DEF, GDS with the macros as empty named cells, LEF
       abstract, netlists for timing and for LVS, SPEF and Liberty at SS, TT
       and FF, stand-alone constraints for the top in both modes at each
       corner, the abstract check, the receive and transmit skew reports and a
       manifest with checksums
   * - Documents
     - Specification, interface, design review, integration guide, these
       notes and the run records

Sign-off
========

The block is signed off by ``make signoff`` from a clean checkout. It runs every
stage of the flow from synthesis to GDS, proves the routed netlist equal to the
RTL, builds the views, runs the sign-off command on the routed layout and then
the project's own checks: scan shift through every chain, four-state reset,
SLVT share, outline and utilization, clock insertion and skew, and receive and
transmit skew. Each own check has a twin that is seen failing on a bad input
(``make own-checks-bad``, ``make abstract-check-bad``).

.. list-table:: Release run
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Entry
   * - Sign-off verdict
     - [to be entered]
   * - Run in the run records, and its commit
     - [to be entered]
   * - Checks passed, and open items
     - [to be entered]
   * - Worst setup and hold slack, functional mode, SS and FF
     - [to be entered]
   * - Worst setup and hold slack, shift mode, SS and FF
     - [to be entered]
   * - Transmit pin offset against ``tx_fclk``, SS and FF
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
   * - Abstract check, largest difference per corner
     - [to be entered]
   * - Manifest commit and tree state
     - [to be entered]

Known weaknesses and open items
===============================

* The transmit window as locked is open. The locked limits derate the whole
  clock path that ``tx_fclk`` and ``tx_data`` share by 5% where the clock is the
  data, which no placement meets, while the project's transmit skew report
  measures the pin offsets within the requirement's ±40 ps. The locked limit
  misstates the requirement and is left as it is.
* Routed utilization is above the floorplan's 52%, because repair, clock
  trees, hold, port and delay buffers add to the synthesized cells. The
  floorplan is sized from the synthesized cells alone.
* The macros have typical Liberty views only. Their timing is derated by 10%
  and their power is the specification's estimate, so every figure that rests
  on them is an estimate, and the top must time the block and check its IR
  drop again with the memories' real views.
* Sign-off fed the supply pins along their whole length on M7. The drop with
  the top's M8 straps at discrete crossings has not been computed.
* In the timing abstract the reset pins read up to 186 ps too optimistic at SS,
  because their bound ignores clock latency and Liberty cannot express that.
  The top checks them on the netlist.
* The stand-alone constraints for the top read about 12 ps less slack at the
  north and pass-through outputs, and up to 18 ps less at ``scan_out``, than
  the block's own, because they carry the reference register's arrival as a
  number without its common clock path.
* One mutant over all modules survives: the waiter macro's write left enabled
  in scan mode, which shows only while ``scan_mode`` is 1, where the
  specification defines no function to test. In the control draw,
  ``decide_first`` without reset survives, since it reloads at every edge and
  is 0 throughout any legal reset.
* Two model counterexamples (a generation wrap within the answer bound, and
  an answer after the tag sweep) cannot be driven on the RTL, because the
  chiplet's 240-cycle answer bound rules them out. Their tests only show that
  answers inside the bound are dropped.
* The first-cycle bypass alignments are hit once each per ``hazards`` run, so
  their margin is thin. ``make bench`` fails if a latency change moves them out
  of the swept window.

Rebuilding the views
====================

You need the sign-off command, the synthesis, layout, simulation and
equivalence tools named in the tools README, OpenROAD, Verilator, KLayout and
the ASAP7 kit under ``$FLOW_HOME``. From a clean checkout:

.. code-block:: sh

   make route FLOW_THREADS=4
   make views FLOW_THREADS=4
   make abstract-check-bad FLOW_THREADS=4

``make route`` builds the layout from the RTL, and ``make views`` writes every
view into ``build/views`` with ``MANIFEST`` last. Keep the thread count the same
for every call, since a stage runs again when its settings change. Where the
routed layout already exists and must not be rebuilt, name its final files
with ``-o``:

.. code-block:: sh

   F=build/flow/pianola_gse
   make views FLOW_THREADS=4 -o $F.odb -o $F.def -o $F.v -o $F.gds

``make signoff`` does all of this and the sign-off run in one call.
