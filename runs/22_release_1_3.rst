=====================================================
Runs 22 to 24: release 1.3, ERROR as a metal-only ECO
=====================================================

Release 1.3 adds the ERROR bit of ``STATUS`` as a metal-only ECO on the spare
cells of the routed 1.2 layout. Run 22 measures the FF clock figures of 1.2
again with each corner's own extraction, run 23 builds and signs off the
release from a clean checkout, and run 24 applies the release bars. The trials
that shaped the ECO script ran in the working build before run 23 and are
described first.

The ECO
=======

``make`` rebuilds the 1.2 layout from the unchanged sources and flow, and
``make check-start-layout`` compares its DEF with run 19's (sha256
78c54cfc...). The added logic is written against nets of that layout in
``eco/gse_error_delta.sv`` and synthesized onto the spare kinds alone (26
gates and one flip-flop). ``eco/spare_map.py`` places each gate on a free
spare, ``eco/prepare.py`` joins the spares, takes the old wires off the nets
whose pins changed, and turns every other routed net into fixed special
wiring in a scratch copy. The router routes the touched nets there on M2 to
M6, and ``eco/splice.py`` puts their wires into the patched layout. No fill
is removed and no repair runs.

Trials
======

Each trial ran the ECO stages on the working build (the router with 4 or 8 threads).

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 30

   * - Mapping
     - Clusters
     - Route violations
     - New paths, setup SS / hold FF (ps)
   * - Nearest spare, no limit per cluster
     - 5
     - 29, and 23 after a second call, in ``spare_c2_r7``
     - not timed
   * - At most 5 cells a cluster
     - 9
     - 2, in ``spare_c2_r7``
     - not timed
   * - At most 3 a cluster
     - 11
     - 0
     - -202.8 / 186.0
   * - At most 3 or 4, wire-length moves
     - 9 to 11
     - 9 to 11, in ``spare_c2_r7``
     - not timed
   * - At most 5, wire-length moves, ``spare_c2_r7`` left out
     - 7
     - 0
     - 177.8 / 86.0
   * - The same, with a spare buffer for ``ev_fail`` (kept)
     - 8
     - 0
     - 184.7 / 161.8

The first complete route missed setup at SS by 202.8 ps: with three cells a
cluster, the gates of one chain sat in eight clusters, and each hop of an x1
gate over 30 um cost 60 to 230 ps. Moving gates between free spares while
the wires shorten took the chain into fewer clusters and gave 177.8 ps. The
violations were always among the pins of ``spare_c2_r7``, whose pins lie
among held wires, so that cluster is left out. The flow's own timing report
of that layout then showed ``core_clk`` setup at SS down from 74.4 to 33.6
ps, on the path from ``ev_fail`` through the FAILS count: ``ev_fail`` drove
15.1 fF with the new wire, and its ``QN`` took 151 ps. A spare buffer beside
``ev_fail`` now drives the new wire, and the path is back at 74.0 ps.

The project's equivalence check of the ECO netlist first ended INCONCLUSIVE
(exit 2) after 1,655 s of its 2,400 s budget, with one compare point left
open, bit 24 of the read data, because the prover found no relation between
the spare flop and the RTL register. Both sign-off checks had passed (equiv
against the resynthesized 1.3 RTL in 91 s, rtl against the patched RTL in
373 s). With the spare flop named as the RTL register in the copy that is
proved (``equiv.py --rename``), the proof took about a minute.

Run 22: FF clock figures of 1.2 with their own extraction
=========================================================

The own clock report of run 19 read the SS extraction at both corners. The
report now reads each corner's own extraction and refuses one of another
corner (``make clock-report-spef-bad``). Run 22 ran it on the 1.2 layout and
views at commit 2c0299b. The FF figures are unchanged to 0.1 ps, because the
kit has one set of RC rules: the SS and FF extractions differ only in the
fourth digit on 11 nets, none of them a clock net. The excerpt is
``reports/run22_clock_ff.txt``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure at FF
     - Run 19 (SS extraction)
     - Run 22 (FF extraction)
     - Limit
   * - ``core_clk`` insertion, skew (ps)
     - 231.4, 46.6
     - 231.4, 46.6
     - 350, 80
   * - Widest receive skew (ps)
     - 9.0
     - 9.0
     - 50
   * - Transmit pin offsets (ps)
     - -4.4 to 5.2
     - -4.4 to 5.2
     - ±40

The overflow of run 19 at the middle channel
============================================

Run 19's global route ended with 69 gcell edges over capacity by one or two
tracks, at x 102 to 111 um and y 66 to 106 um, where the 1.0 layout under
1.1's ECO ended with none. The overflow is on M2 (32 edges) and M4 (36), one
on M3, and 53 of its 65 gcells lie in three columns, at x 102.0, 106.0 to
107.2 and 110.6 um, which hold the core's M5 strap pairs and their via stacks.
955 nets cross those gcells 1,180 times, 96% of them signals: the pass-through
(257), the frame units of lanes 0 and 1 (254 each), the line buffer's data
outputs (134) and lanes 0 and 1 (115). Clock nets cross 29 times and the scan
enable tree 15 times. On the same edges the demand rose from 1,125 tracks in
1.0 to 1,180 in 1.2, while the cells in the window grew from 46.2% to 52.6% of
its rows at global route (40.3% to 47.5% at placement), with 671 logic cells
against 374. The spare cluster there adds only 0.8 um².

The change is already there at timing-driven placement, before spares and the
clock tree. In 1.0 the frame unit of lane 0 sat above that of lane 1, centred
at (93.8, 93.9) and (106.1, 66.6) um. In 1.2 both sit at the mouth, at (97.3,
82.3) and (104.3, 89.5) um, and lanes 0 and 1 moved north with them. The
likely cause is the word gates of the frame units' line, which pack each
word's 32 registers within 3.2 um of their centre, against 8.7 um in 1.0.

The next new layout should cap the placement density over x 100 to 113 um and
y 64 to 107 um at 70% for the timing-driven global placement alone, and lift
the cap before legalization, since a blockage left over the fixed taps fails
the placement check. A trial of that from run 19's netlist, taken to global
route only, cleared the overflow (69 edges to 0) and gave +2.0 ps of setup
after the stage's repair, against -100.6 ps for the same stage of run 19. A
cap of 62% overflowed 10 edges elsewhere and missed setup by 132.7 ps. The
trials were not routed in detail or signed off. Release 1.3 keeps the 1.2
layout, so its new wires keep out of the mouth instead (global routing has no
capacity there, ``ECO_KEEP_OUT``).

Run 23: release 1.3 from a clean checkout
=========================================

Run 23 is ``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` in a clean
checkout of commit 873816d with an empty build folder. The 1.2 flow rebuilt
the layout of run 19 (``check-start-layout``: sha256 78c54cfc..., equal), and
the project's equivalence check of the 1.2 netlist passed. The ECO stages then
mapped the 27 cells of the added logic and the buffer for ``ev_fail`` onto 28
spares in 8 clusters and routed the 53 touched nets with no violation left.
The ECO layout's DEF is byte-identical to the one of the working build
(sha256 2e797b04...). Its equivalence proof passed, the views of 1.3 were
written (``build/eco/views``, whose manifest names release 1.3 and commit
873816d), and the sign-off of ``signoff/pianola_gse_eco.toml`` gave SIGNOFF
PASS with 29 checks passed. The excerpt is ``reports/run23_signoff.txt``.

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 173 s
   PASS  equiv        6 of 6 items passed, 223 s
   PASS  rtl          7 of 7 items passed, 706 s
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed, 2014 s
   SIGNOFF PASS pianola_gse-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=53

The sign-off ran ``error_bit`` on both netlists from three random starts and
from all ones, and it passed, so the ERROR register reads 0 after the reset on
the ECO netlist whatever it held before. The mutant draw of the patched RTL
left survivors 4 and 22 only: 28 of 30 (93.3%) of the whole draw and 20 of 20
of the control draw were caught.

.. list-table:: Worst slack per clock group, sign-off timing reports (ps)
   :header-rows: 1

   * - Group
     - 1.2 setup SS / FF
     - 1.3 setup SS / FF
     - 1.2 hold SS / FF
     - 1.3 hold SS / FF
   * - core_clk
     - 95.1 / 332.1
     - 94.7 / 331.8
     - 22.3 / 4.0
     - 22.3 / 4.0
   * - rx_fclk0 to 3, worst
     - 101.4 / 141.4
     - 101.4 / 141.4
     - 51.8 / 2.6
     - 51.8 / 2.6
   * - Transmit window
     - 8.4 / 22.7
     - 8.4 / 22.7
     - 7.6 / 14.9
     - 7.6 / 14.9
   * - Shift mode
     - 4242.8 / 4344.7
     - 4243.8 / 4345.4
     - 16.6 / 2.6
     - 16.6 / 2.6

Only ``core_clk`` setup moved, by 0.4 ps at SS, on paths that now drive the
new wires. The new paths themselves, timed alone after extraction
(``eco/paths.tcl``), have 184.7 ps of setup slack at SS and 161.8 ps of hold
slack at FF at worst, so no spare buffer was needed as delay.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - 1.2 (run 19)
     - 1.3 (run 23)
   * - Cells added, removed, resized, moved
     - -
     - 0, 0, 0, 0
   * - Nets routed again, new wire
     - -
     - 53, 1,256 um on M2 to M6
   * - Spares in use
     - 0 of 675
     - 28 of 675 (15 NAND2, 5 NOR2, 5 INV, 1 OAI22, 1 BUF, 1 DFF)
   * - Standard-cell power, total (mW, TT, workload)
     - 27.99, 134.43
     - 27.98, 134.42
   * - core_clk insertion and skew, SS / FF (ps, own extraction)
     - 337.4, 53.3 / 231.4, 46.6
     - 337.4, 53.3 / 231.4, 46.6
   * - Receive skew SS / FF, transmit pins SS / FF (ps)
     - 27.9 / 9.0, -3.9 to 11.8 / -4.4 to 5.2
     - 27.9 / 9.0, -3.9 to 11.8 / -4.4 to 5.2
   * - Static IR drop VDD / VSS
     - 1.58% / 1.66%
     - 1.58% / 1.66%
   * - Mutants caught, whole and control draw
     - 28 of 30, 18 of 20
     - 28 of 30, 20 of 20

.. figure:: ../doc/images/eco_spares.png
   :width: 600

   The 28 spares in use (red) and the wires of the 53 touched nets (yellow)
   on the layout of run 23, with the window on the right. The other spare
   clusters are blue.

After the sign-off, ``make signoff`` ran the power breakdown, the own checks
on the ECO layout, its netlists and views, and the output constraint
comparison. Every own check passes, and each bad-input twin fails as it must.
The summary lines are in ``reports/run23_own_checks.txt``.

* The scan shift simulation of the ECO netlist flushes all 16 chains, 16,915
  flops with none off them, so joining ``reg_rdata[24]`` at its scan
  multiplexer left chain 1 whole.
* The four-state reset check reads ``STATUS`` first and samples ``reg_rdata``:
  0 of 810 samples unknown or not 0 outside the ack cycle.
  ``make eco-fourstate-read-bad`` fails on 2 samples when the register's data
  input loses ``core_reset_n``.
* ``make bench-random`` passed the eleven runs of the patched bench on four
  seeds each (44 runs), and ``make eco-bench-error-bad`` fails ``error_bit``
  when a ``STATUS`` write wins over an error at its edge.
* The spare report counts the 28 used spares apart and finds them driving
  their nets, and the other 647 tied with their outputs open.
  ``make spare-report-used-bad`` fails on the 1.2 layout, whose spares are
  still tied.
* The clock report reads each corner's own extraction (``pianola_gse_ss.spef``
  and ``pianola_gse_ff.spef``) and gives the figures of the table above.
* Gated share 79.0% (13,645 of 17,278 flops), SLVT share 2.68%, outline
  1.399, utilization 52.74%, and 38 macro enable pins held at 0 in scan mode.
* Standard cells take 27.976 mW in the power breakdown. The output comparison
  times every output under the block's own constraints and under the copies
  in the 1.3 views: the copies give 0 to 22.9 ps less slack per group (0 to
  33.5 ps in run 19), so a top that uses them errs on the safe side. The
  pass-through outputs differ most at SS (22.4 ps, 13.8 ps in run 19), which
  was not looked into further.

Run 24: release bars
====================

Run 24 is ``signoff run signoff/pianola_gse_eco.toml --release --out
build/signoff/release -j 8`` in the checkout of run 23, after it had taken
commit 965ef01, which adds run 23's recorded figures and its report excerpt.
The layout is run 23's. Under ``--release`` an open item fails, and the record
check compares every recorded figure with run 23. The excerpt is
``reports/run24_release.txt``.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1866 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS pianola_gse-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

What was not checked
====================

* Release 1.2 was not signed off again in this tree (``make signoff-1.2``).
  Run 23 rebuilt its layout, checked it against run 19's DEF and proved its
  netlist equal to the RTL, and the sources of 1.2 are unchanged but for the
  ``entries`` run of the bench, which run 21 judged with the design, bench
  and mutant checks.
* The placement cap over the channel mouth was tried to global route only.
* The survivor 4 argument is a hand argument.
* The own equivalence proof of the ECO netlist rests on naming the spare flop
  as the RTL register in the proved copy. The sign-off's equiv and rtl checks
  need no such name and pass.
