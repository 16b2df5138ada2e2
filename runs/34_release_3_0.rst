=======================================================
Runs 34 to 37: release 3.0, the wide-macro derivative
=======================================================

Release 3.0 is release 2.0 with the line buffer's data in four
``fakeram7_256x256``, two per bank, in place of eight ``fakeram_256x128``,
in the same slot, pins and function. The build setting ``DATA_MACRO``
selects it (``fakeram7_256x256:2``), and both releases build from one tree.
Run 34 tried three arrangements of the data row to global route and showed
that the 2.0 build is unchanged. Run 35 took the chosen arrangement through
the whole sign-off in the working build. Runs 36 and 37 sign the release off
from a clean checkout of commit 4184515.

Run 34: floorplans of the data row
==================================

Each arrangement ran ``make global-route DATA_MACRO=fakeram7_256x256:2`` on
the same synthesized netlist (63,184 cells), with ``DATA_ARRANGEMENT`` naming
it. Back to back ran with 8 threads in ``build/w/flow``, the two others with 4
in folders of their own. Placed timing is the flow's report on the legal
placement with ideal clocks, and the rest comes from the global route's stage
reports at SS and FF and its congestion map.

.. list-table:: Arrangements of the data row at global route (run 34, ps)
   :header-rows: 1
   :widths: 22 20 20 20 18

   * - Figure
     - Back to back
     - Face to face
     - One way
     - 2.0, back to back
   * - Channels (um, pin edges)
     - 13.6 (1), 27.0 (2), 13.1 (1)
     - 27.0 (2), 27.0 (2)
     - 13.6, 13.5, 13.7, 13.5 (1 each)
     - 8.9 (1), 11.9 (2) three times, 8.8 (1)
   * - Placed, ``core_clk`` worst and failing ends
     - -403.9, 1,196
     - -350.3, 825
     - -317.6, 1,133
     - -356.4, 1,068
   * - Global route overflow
     - 8 tracks on 8 edges
     - 4 tracks on 3 edges
     - 114 tracks on 113 edges
     - 4 tracks on 4 edges
   * - ``core_clk`` setup SS, hold FF
     - 1.1, -25.9 (913 ends)
     - -25.3 (3 ends), -19.0 (286 ends)
     - -10.5 (1 end), -12.6 (100 ends)
     - 12.6, -13.6 (45 ends)
   * - ``core_clk`` insertion and skew at SS (estimate)
     - 365.9, 74.5
     - 363.4, 62.1
     - 356.1, 57.6
     - -
   * - Largest use of the estimated tracks, gcells over 0.8
     - 1.68, 3.2%
     - 1.60, 3.1%
     - 2.27, 4.6%
     - 1.85, 3.1% (run 30)

Hold misses at FF after global route are mended by the repair rounds on the
extracted wires, as in 2.0. The pictures are
``doc/images/congestion_w_back_to_back.png``,
``doc/images/congestion_w_face_to_face.png`` and
``doc/images/congestion_w_one_way.png``.

Face to face leaves no room at the core's edges and between the banks, so all
of the north-south traffic and both pairs' 1,046 pins share two channels.
Both channels are red over their whole height on the map, and the loop to the
north band missed setup by 25.3 ps at SS. One way puts a single pin edge in
each channel, but the channel between the banks then carries the bank
crossings and the pins of bank 1's west macro in 13.7 um, and it overflowed on
113 edges. Back to back keeps the middle channel at 27 um for 1,046 pins, as
the plan expected (39 pins per um), and was the only arrangement with
positive setup at global route. Its 8 overflowed edges lie east of bank 1's
first macro, just below the data row (x 145 to 154 um, y 93 to 104 um), and
at the top of the row beside bank 1's tag. The detailed route cleared them
with no violation. Back to back was kept.

Macro placement moves each macro by whole sites until no M5 track lies over its
pins. With the wide macro's pins every third M4 track that moved bank 0's
east macro by 4 sites, so its pair stands 0.34 um apart in place of 0.07 um.

The 2.0 layout from this tree
-----------------------------

``make route FLOW_THREADS=8`` without the setting, in a clean checkout of
4184515 and in the working build with the changes of f0edfc7 to 5bfb8c1,
gives a routed DEF (sha256 c67237e2...) and netlist that are byte-identical to
those of a clean checkout of 40f2b84 with the same command. The layout holds
81,830 standard cells, as in run 30. The working build's GDS differs from
40f2b84's only in the dates of its library and structure records. The synthesized netlist of 2.0 is byte-identical too,
because the line buffer's slices keep the block name ``g_quarter`` and the
narrow wrapper elaborates as before.

Run 35: whole sign-off in the working build
===========================================

``make signoff DATA_MACRO=fakeram7_256x256:2 FLOW_THREADS=8`` in the working
build at 5bfb8c1 routed the back-to-back layout with no router violation and
ran the whole sign-off. 28 checks passed. Two failed:

* ``frozen`` read release 1.2's start DEF with the derivative's libraries and
  stopped at its eight 256x128 (design review W6). The Makefile now writes
  that start without them into the derivative's build, and ``--only frozen``
  passes 3 of 3 items.
* ``record`` had no row for ``pianola_gse_w`` yet, which run 36 writes.

Every own check passed on that layout (``make -k own-checks``), and every
``-bad`` twin failed as it must (``make -k own-checks-bad``), both with the
derivative's setting. ``make bench`` passed 22 of 22 runs on each build, and
``make bench-fourstate`` 11 of 11. The scan-mode run at first passed with the
data wrapper's scan blocking removed, because its scan-mode indices never hit
(design review W5). With its resident lines ``make bench-scan-blocking-bad``
fails on both builds:

.. code-block:: text

   FAIL scan_write 1.00 ns ... g_bank[0].g_quarter[0].u_data.u_macro.u_guard_enable:
        macro enable 1 at a clock edge while scan_mode is 1
   bench-scan-blocking-bad: the runs failed as they must

``make scan-macro-enables-data-bad`` fails with ``fakeram7_256x256 ce_in, 4 of
4 pins not proven 0`` on the derivative and ``fakeram_256x128 ce_in, 8 of 8``
on 2.0. ``make linebuf-proof`` proves the derivative's line buffer equal to
2.0's at all 75 outputs (2,323 bits, 40 of them data macro input pins), with
each wide macro read as two 256x128 black boxes, in 0.1 s. Its twin fails
with one address bit inverted and with the write data's halves swapped. The
mutant draw on the derivative catches 28 of 30 and 20 of 20, with survivors 4
and 22, as on 2.0.

Run 36: make signoff at 4184515
=================================

``make signoff FLOW_THREADS=8 DATA_MACRO=fakeram7_256x256:2
SIGNOFF_ARGS=--record`` in a clean checkout of 4184515 took 53 min. It built
the layout (its routed DEF byte-identical to run 35's), proved the routed
netlist equal to the RTL, built the views (manifest: release 3.0, commit
4184515, clean tree), ran the whole sign-off, the power breakdown, every own
check and the output constraint comparison. The sign-off gives SIGNOFF PASS
with 28 checks passed (``reports/run36_signoff.txt``). The checkout lay
outside the folder that holds the locked files, so its lock check was not
applicable; run 37 ran it. Every own check passes
(``reports/run36_own_checks.txt``).

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 105 s
   PASS  slack        42 of 42 items passed, 221 s
   PASS  ir           2 of 2 items passed, 1388 s
   PASS  gatesim      22 of 22 items passed, 1686 s
   PASS  mutants      2 of 2 items passed, 1879 s
   SIGNOFF PASS pianola_gse_w: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The output constraint comparison (``reports/run36_output_diff.txt``) gives
the top's copy 13.8 ps less slack than the block's own constraints on the
north outputs at SS and 25.7 to 43.6 ps on ``pt_out``, for setup and hold
alike, and the transmit pins agree exactly. As in 2.0 the copy is the
pessimistic side, and its worst output still has 19.3 ps of setup slack
(``tup_*``) and 59.5 ps of hold slack on ``pt_out``.

Run 37: the release bars
========================

``signoff run signoff/pianola_gse_w.toml --release --out
build/signoff/release_w -j 8`` on run 36's layout, in a clean checkout of
4184515 beside the folder of the locked files and with run 36's
``runs/signoff.csv``, gives SIGNOFF PASS with 30 checks passed in 31 min 47 s
(``reports/run37_release.txt``): the 28 of run 36, the lock check, and the
record check with 23 of 23 figures within 2% of the ones that run 36 wrote.
Nothing is pending.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 168 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pianola_gse_w: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make views-all`` in the same build at 4184515 wrote the views of 2.0
(manifest: release 2.0, commit 4184515, clean tree) and then ran the
derivative's floorplan stage with 2.0's netlist, which stopped at the 256x128
(design review W8). The views of 3.0 had come from run 36's ``make views``
(manifest: release 3.0, commit 4184515, clean tree). With the fix (55cf729), ``make views-all FLOW_THREADS=8`` in a clean checkout
on the same build wrote both sets in 6 min 51 s, their manifests naming
release 2.0 and release 3.0, commit 55cf729 and a clean tree. It reran only
the derivative's floorplan stage, whose input record the failed run had
changed, and the stage's output was the same, so nothing behind it ran.

Release 2.0 against release 3.0
================================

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

.. list-table:: Power at TT on the workload by kind (mW, ``make power-breakdown``)
   :header-rows: 1
   :widths: 40 30 30

   * - Kind
     - 2.0 (run 30)
     - 3.0 (run 36)
   * - Registers
     - 11.35
     - 11.35
   * - Clock gates
     - 0.26
     - 0.26
   * - Tree buffers
     - 6.07
     - 6.23
   * - Logic
     - 7.27
     - 6.84
   * - Repair buffers
     - 5.81
     - 6.90
   * - Port buffers
     - 1.18
     - 1.16
   * - Hold buffers
     - 0.52
     - 0.50
   * - Scan, spares
     - 0.08, 0.07
     - 0.08, 0.08
   * - Standard cells
     - 32.61
     - 33.40
   * - Macros before the sign-off's estimates, all with them
     - 79.42, 159.9 in all
     - 67.44, 148.7 in all

The setup margin of ``core_clk`` grows by 8.3 ps, since the read paths are
shorter, and the worst setup end is again the transmit window (9.4 ps). The
worst hold at FF is 2.2 ps, on ``core_clk`` and in shift. Recovery at SS falls
to 132.1 ps, still far from the limit. The derivative needs 216 um² more
standard cells: 25 um² in the synthesized cells as the layout sized them
(35 um² in synthesis itself), 73 um² of slew and capacitance repair,
43 um² of timing repair, 17 um² of clock tree and 72 um² of hold repair. The
wide macros' Liberty gives 12 mW less macro power on the workload, and the
standard cells take 0.8 mW more, mostly in repair buffers.


The macro paths
---------------

``make macro-path-classes`` gives each endpoint's worst path from a data
macro's output and to a data macro's input on the routed layout, with
extracted wires at SS. The same command ran on the 2.0 layout of this tree,
which is run 30's.

.. list-table:: Data macro path classes, worst slack (ps), logic levels and wire share
   :header-rows: 1
   :widths: 34 33 33

   * - Class (endpoints)
     - 2.0
     - 3.0
   * - Hit read to egress, ``rd_out`` to ``u_egress.tup_tdata`` (512)
     - 167.4, 2 levels, wires 28%
     - 297.9, 4 levels, wires 3%
   * - Hit read to the egress skid, ``rd_out`` to ``skid_tuple`` (1,536)
     - 256.0, 2, 21%
     - 507.6, 1, 3%
   * - Release read, ``rd_out`` to ``u_release.push_line`` (512)
     - 352.7, 1, 29%
     - 554.4, 1, 4%
   * - Fill to ``wd_in``, from ``u_fill.write_lane`` (1,024)
     - 54.6, 12, 6%
     - 63.0, 11, 7%
   * - Fill address, ``u_fill.write_select`` to ``addr_in``
     - 71.1, 10, 4% (64 ends)
     - 92.9, 10, 3% (26 ends)

The read paths gain the most: with two macros per bank in place of four, the
egress and release registers sit within a few microns of the read pins, and
the wire share of a hit read falls from 28% to 3%. The fill's write data is
still the tightest macro class, from the same lane select, and gains 8.4 ps.

What was not done
=================

* The face-to-face and one-way arrangements ran with 4 threads and back to
  back with 8, so their figures differ by the thread count too.
* Utilization is 52.97% of a band that ends at 53% (design review W7). The
  derivative's repair, clock tree and hold cells take 205 um² more than
  2.0's, and no step was taken to win that back.
* ``core_clk`` insertion at SS is 344.0 ps of 350, as thin as 2.0's, for the
  same cause (the large clock gates' own subtrees).
* The sign-off and ``make bench`` run seed 1 only, as for 2.0.
