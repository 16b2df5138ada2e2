====================
Pianola-GSE runs
====================

Each row is one run of the flow, or of the sign-off on a routed layout, that
decided something. Each clock group has its worst setup and hold slack, after
extraction where the run reached routing, as setup / hold in ps: ``core_clk``
and the four receive clocks over SS and FF in the functional mode, the
transmit window (``tx_data`` against ``tx_fclk``), and the shift mode. "met"
marks a group that passed with no figure recorded, and a dash a figure that
the run did not reach or that was not recorded. The area is the standard-cell
area without macros (13,036 um² of macros, 12,972 um² in the derivative of runs 34 to 37, 39, 40 and 42).

.. list-table::
   :header-rows: 1
   :widths: 5 9 14 11 10 11 10 7 6 8

   * - Run
     - Commit
     - Stage reached
     - core_clk
     - rx_fclk
     - Transmit
     - Shift
     - Overflow
     - DRC
     - Area (um²)
   * - 1
     - before 62f4335
     - placement
     - -243 / -
     - -
     - -
     - -
     - -
     - -
     - about 10,900 (synthesis)
   * - 2
     - before 62f4335
     - GDS
     - -
     - -
     - -78 / -41
     - -
     - 0
     - 263
     - -
   * - 3
     - 48761ae
     - GDS
     - met
     - met
     - -89.2 / -45.4
     - met
     - 0
     - 0
     - 13,984
   * - 4
     - 2166212
     - whole sign-off of run 3
     - met
     - met
     - -84.3 / -40.4
     - met
     - 0
     - 0
     - 13,984
   * - 5
     - 6766c99
     - whole sign-off
     - met
     - met
     - -83.3 / -38.7
     - met
     - 0
     - 0
     - 14,087
   * - 6
     - 7bd720b
     - whole sign-off
     - met
     - met
     - -83.0 / -38.4
     - met
     - 0
     - 0
     - 14,039
   * - 7
     - 738dd4f
     - sign-off of the sources and netlist simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 8
     - e2089a6
     - whole sign-off by make signoff, layout of run 6
     - met
     - met
     - -83.0 / -38.4
     - met
     - 0
     - 0
     - 14,039
   * - 9
     - cae42ea
     - GDS, flow reports at SS and FF
     - met / -2.7 (FF)
     - met
     - +2.3 / -0.3 (SS)
     - met / -3.7 (FF)
     - 0
     - 0
     - -
   * - 10
     - eb0b09f (branch work)
     - 16_eco and fill, run-6 netlist
     - met
     - met
     - -47.2 / -42.0
     - met
     - 0
     - 0
     - 13,748
   * - 11
     - 826ab48
     - GDS, whole sign-off from a clean checkout (flow reports after fill)
     - +102.5 (SS) / +6.4 (FF)
     - +53.4 (SS) / +5.5 (FF)
     - +10.1 (SS) / +3.8 (SS)
     - met / +5.1 (FF)
     - 0
     - 0
     - 13,011
   * - 12
     - 37959e7
     - GDS, whole sign-off from a clean checkout, SIGNOFF PASS (sign-off timing reports)
     - +96.3 (SS) / +5.0 (FF)
     - +108.4 (SS) / +2.9 (FF)
     - +9.1 (SS) / +7.5 (SS)
     - +4255.8 (SS) / +2.9 (FF)
     - 0
     - 0
     - 12,975
   * - 13
     - 37959e7
     - release sign-off (``--release``) on the layout of run 12, SIGNOFF PASS
     - as run 12
     - as run 12
     - as run 12
     - as run 12
     - 0
     - 0
     - 12,975
   * - 14
     - 671f2a9
     - release 1.1: the 1.0 flow to GDS, the ECO on it, whole sign-off from a clean checkout, SIGNOFF PASS (sign-off timing reports)
     - +96.3 (SS) / +0.3 (FF)
     - +108.4 (SS) / +2.9 (FF)
     - +9.1 (SS) / +7.5 (SS)
     - +4256.1 (SS) / +2.9 (FF)
     - 0
     - 0
     - 13,009
   * - 15
     - 671f2a9
     - release sign-off (``--release``) on the layout of run 14, SIGNOFF PASS
     - as run 14
     - as run 14
     - as run 14
     - as run 14
     - 0
     - 0
     - 13,009
   * - 16
     - 7017654
     - sign-off of the sources only (lock, design, bench, coverage, mutants)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 17
     - e0ae00d
     - power of the 1.1 layout of run 14 with the locked bench (``--only power``): 32.79 mW of standard cells
     - -
     - -
     - -
     - -
     - -
     - -
     - 13,009
   * - 18
     - da49866 to a617630
     - power measures on four routed layouts, and a whole sign-off of the candidate, SIGNOFF FAIL on ``[frozen]`` (start DEF without cells) and record
     - +95.1 (SS) / +4.0 (FF)
     - +101.4 (SS) / +2.6 (FF)
     - +8.4 (SS) / +7.6 (SS)
     - +4242.8 (SS) / +2.6 (FF)
     - 0
     - 0
     - 13,017
   * - 19
     - aa889ff
     - release 1.2: new layout from a clean checkout, whole sign-off and own checks, SIGNOFF PASS, 29 checks (sign-off timing reports)
     - +95.1 (SS) / +4.0 (FF)
     - +101.4 (SS) / +2.6 (FF)
     - +8.4 (SS) / +7.6 (SS)
     - +4242.8 (SS) / +2.6 (FF)
     - 0
     - 0
     - 13,017
   * - 20
     - aa74cda
     - release sign-off (``--release``) on the layout of run 19, SIGNOFF PASS, 30 checks
     - as run 19
     - as run 19
     - as run 19
     - as run 19
     - 0
     - 0
     - 13,017
   * - 21
     - 82ebefe
     - sign-off of the sources only (design, bench, mutants), entries run added
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 22
     - 2c0299b
     - own clock report of the 1.2 layout with each corner's own extraction, FF figures unchanged
     - -
     - -
     - -
     - -
     - -
     - -
     - 13,017
   * - 23
     - 873816d
     - release 1.3: 1.2 layout rebuilt from a clean checkout, metal-only ECO on 28 spares, whole sign-off and own checks, SIGNOFF PASS, 29 checks
     - +94.7 (SS) / +4.0 (FF)
     - +101.4 (SS) / +2.6 (FF)
     - +8.4 (SS) / +7.6 (SS)
     - +4243.8 (SS) / +2.6 (FF)
     - 0 (ECO route)
     - 0
     - 13,017
   * - 24
     - 965ef01
     - release sign-off (``--release``) on the layout of run 23
     - as run 23
     - as run 23
     - as run 23
     - as run 23
     - 0
     - 0
     - 13,017
   * - 25
     - 0ca5c23
     - 1.0 GHz trial: synthesis, placement and global route at 1.00 ns, without and with the mouth's density cap (``25_speed_grade_function.rst``)
     - -73.0 (SS) / -1.6 (FF), -377.3 at placement
     - +97.9 (SS) / -0.2 (FF)
     - -65.2 (SS) / +5.2 (SS)
     - +4377.8 (SS, placement) / -
     - 0
     - -
     - 13,153
   * - 26
     - b874111
     - 1.0 GHz sources: sign-off of lock, design, bench, coverage and mutants at 1.00 ns, flow through placement, equivalence, early sign-off (clean checkout); bench at 1.00 and 1.25 ns
     - -
     - -
     - -
     - -
     - -
     - -
     - 12,358
   * - 27
     - b8b587f
     - 1.0 GHz sources: bench at seeds 1 to 6 (``errors`` 1 to 14) at 1.00 and 1.25 ns after the release sweep by lane beat and the period check; make bench, bench-random, gatesim on the synthesized and placed netlists
     - -
     - -
     - -
     - -
     - -
     - -
     - 12,358
   * - 28
     - ae70971 to 1548d70
     - 1.0 GHz layout flow: six rounds to route in the working build on the 1.3 RTL, and a partial sign-off of round E (``28_release_2_0.rst``)
     - +3.4 (SS) / +5.2 (FF), round F, flow's extraction
     - +116.5 (SS) / +3.7 (FF), ``rx_fclk0`` only recorded
     - +8.8 (SS) / +5.3 (SS)
     - -
     - 0
     - -
     - about 13,000
   * - 29
     - eeb82f4 to 40f2b84
     - 1.0 GHz RTL changes: bench at both periods, model tests, equivalence, each alone and all together; design, bench, coverage and mutants of the sign-off; path classes placed and routed
     - as run 30
     - as run 30
     - as run 30
     - as run 30
     - 0
     - -
     - 12,977
   * - 30
     - 40f2b84
     - release 2.0: ``make signoff`` with ``--record`` in a clean checkout, SIGNOFF PASS, every own check passes
     - +18.8 (SS) / +3.0 (FF)
     - +95.1 (SS) / +1.9 (FF)
     - +8.3 (SS) / +7.8 (SS)
     - +4244.3 (SS) / +1.9 (FF)
     - 0
     - 0
     - 12,977
   * - 31
     - 40f2b84
     - release sign-off (``--release``) on the layout of run 30
     - as run 30
     - as run 30
     - as run 30
     - as run 30
     - 0
     - 0
     - 12,977
   * - 32
     - 4184515
     - RTL of 2.0 against 1.3 (6ffb781): egress witness replayed (an artefact of the check); 3 units proved by the equivalence checker, the other 5 with invariants (bc16942)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 33
     - 4184515
     - ``make lockstep`` on both builds: 22 runs each, 356,608 core cycles, no mismatch
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 34
     - 5bfb8c1
     - derivative to global route in three arrangements of the data row (back to back kept); 2.0 rebuilt byte-identical
     - +1.1 (SS, global route)
     - +106.8 (SS, global route)
     - +8.1 (SS, global route)
     - -
     - 8
     - -
     - -
   * - 35
     - 5bfb8c1
     - derivative: ``make signoff`` in the working build, 28 checks pass, ``frozen`` and ``record`` fail
     - +27.1 (SS) / +2.2 (FF)
     - +104.2 (SS) / +3.0 (FF)
     - +9.4 (SS) / +7.9 (SS)
     - +4257.7 (SS) / +2.2 (FF)
     - 0
     - 0
     - 13,193
   * - 36
     - 4184515
     - release 3.0: ``make signoff DATA_MACRO=fakeram7_256x256:2`` with ``--record`` in a clean checkout, SIGNOFF PASS (28 checks; lock not applicable there), every own check passes
     - as run 35
     - as run 35
     - as run 35
     - as run 35
     - 0
     - 0
     - 13,193
   * - 37
     - 4184515
     - release sign-off (``--release``) on the layout of run 36, SIGNOFF PASS, 30 checks, lock and record (23 of 23) among them
     - as run 35
     - as run 35
     - as run 35
     - as run 35
     - 0
     - 0
     - 13,193
   * - 38
     - fc0751c
     - release 2.0.1: ``make signoff`` with ``--record``, transmit reset gate and receive clocks at 938 ps, SIGNOFF PASS (29 checks, lock among them), every own check passes
     - +33.7 (SS) / +4.0 (FF)
     - +72.1 (SS) / +2.2 (FF)
     - +9.5 (SS) / +7.6 (SS)
     - +4253.7 (SS) / +2.1 (FF)
     - 38
     - 0
     - 12,962
   * - 39
     - d199b42
     - release 3.0.1: ``make signoff DATA_MACRO=fakeram7_256x256:2``, stopped after ``slack`` failed shift hold at FF by 0.3 ps on one scan path
     - +48.2 (SS) / +4.3 (FF)
     - +70.4 (SS) / +3.1 (FF)
     - +8.6 (SS) / +9.0 (SS)
     - +4252.9 (SS) / -0.3 (FF)
     - 72
     - 0
     - -
   * - 40
     - cbd3dfc
     - release 3.0.1: routed hold repair below 2 ps, ``make signoff DATA_MACRO=fakeram7_256x256:2`` with ``--record``, SIGNOFF PASS (29 checks, lock among them), every own check passes
     - +47.5 (SS) / +4.3 (FF)
     - +70.4 (SS) / +3.1 (FF)
     - +8.6 (SS) / +9.0 (SS)
     - +4252.9 (SS) / +2.5 (FF)
     - 72
     - 0
     - 13,005
   * - 41
     - dcea7c3
     - release sign-off (``--release``) of 2.0.1 on the layout of run 38, SIGNOFF PASS, 30 checks, lock and record (23 of 23) among them
     - as run 38
     - as run 38
     - as run 38
     - as run 38
     - 38
     - 0
     - 12,962
   * - 42
     - dcea7c3
     - release sign-off (``--release``) of 3.0.1 on the layout of run 40, SIGNOFF PASS, 30 checks, lock and record (23 of 23) among them
     - as run 40
     - as run 40
     - as run 40
     - as run 40
     - 72
     - 0
     - 13,005

Records
=======

* `Run 1: first synthesis and placement <01_first_placement.rst>`_
* `Run 2: first route to GDS <02_first_route.rst>`_
* `Run 3: port buffers, pin delay cells and shift repair <03_route_port_buffers.rst>`_
* `Run 4: first whole sign-off <04_first_signoff.rst>`_
* `Run 5: power grid and the second whole sign-off <05_power_grid_signoff.rst>`_
* `Run 6: final whole sign-off <06_final_signoff.rst>`_
* `Run 7: testbench for the last mutant survivors <07_testbench_signoff.rst>`_
* `Run 8: make signoff in the checkout <08_make_signoff.rst>`_
* `Run 9: the transmit window <09_transmit_window.rst>`_
* `Run 10: cell growth from synthesis to route <10_cell_growth.rst>`_
* `Run 11: closure and release sign-off <11_closure_signoff.rst>`_
* `Run 12: SIGNOFF PASS from a clean checkout <12_signoff_pass.rst>`_
* `Run 13: release sign-off <13_release.rst>`_
* `Runs 14 to 16: release 1.1, lane error counts as an ECO <14_release_1_1.rst>`_
* `Runs 17 to 20: release 1.2, a layout for power <17_release_1_2.rst>`_
* `Run 21: tests for the mutant survivors of release 1.2 <21_mutant_survivors.rst>`_
* `Runs 22 to 24: release 1.3, ERROR as a metal-only ECO <22_release_1_3.rst>`_
* `Runs 25 to 27: the 1.0 GHz grade, function and trial placement <25_speed_grade_function.rst>`_
* `Runs 28 to 31: release 2.0, timing closure and sign-off at 1.0 GHz <28_release_2_0.rst>`_
* `Runs 32 and 33: the function of release 2.0 against the 1.3 reference <32_function_2_0.rst>`_
* `Runs 34 to 37: release 3.0, the wide-macro derivative <34_release_3_0.rst>`_
* `Runs 38 to 42: releases 2.0.1 and 3.0.1, the transmit reset and the lane clocks <38_releases_2_0_1_3_0_1.rst>`_

``signoff.csv`` holds the main figures of the last whole sign-off runs:
``pianola_gse_w`` from run 40 (release 3.0.1), ``pianola_gse_1g`` from run 38 (release 2.0.1), ``pianola_gse`` from run 19
(release 1.2) and ``pianola_gse-eco`` from run 23 (release 1.3). Those of 1.0 (run 12) and 1.1 (run 14, also named
``pianola_gse-eco``) are in the file at commit 671f2a9, those of 2.0 (run 30) and 3.0 (run 36) at commit
6168687. The sign-off command writes it (``signoff run ... --record``), and its record check
compares later runs with it.

``reports/`` holds excerpts that the runs printed: the sign-off reports
of runs 5 to 8, 11 to 16, 19 to 21, 23, 24, 26 and 27, the clock report of run 22, the
ECO report and new path slack of run 23, the receive and transmit skew
reports of run 19, the path classes and global route reports of run 25, and
the sign-off, own checks, power breakdown, output constraint comparison and
path classes of run 30, the release sign-off of run 31, the unit proofs and
the egress witness of run 32, the lockstep runs of run 33, the sign-off, own
checks, power breakdown and macro path classes of run 36, the release
sign-off of run 37, the sign-off, own checks, power breakdown and output
constraint comparison of runs 38 and 40, and the release sign-offs of runs 41
and 42. The skew reports are generated by ``make clock-report``
(``scripts/clock_report.tcl``) and are also hand-off views.
