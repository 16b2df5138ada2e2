=====================================================================
Runs 32 and 33: the function of release 2.0 against the 1.3 reference
=====================================================================

Release 2.0 changed ten RTL files for timing and adds and removes
registers, so the sign-off's proofs, which compare each netlist with its own
RTL, say nothing about whether 2.0 keeps the 1.3 function. The reference
here is the RTL of commit 6ffb781: the 1.3 function with the 384-cycle
start-up window, before any change for timing. The specification says that no
port cycle moves, so every output of 2.0 must carry the same value as
6ffb781's in every cycle in which the interface specification gives it one.
Run 32 follows the one NOT-EQUIVALENT verdict of the earlier proofs and
proves the changed units one by one, in two passes. Run 33 runs the whole design in
lockstep with the reference over every testbench run.

Run 32: the egress witness and the unit proofs
==============================================

The egress of 40f2b84 alone, against its 6ffb781 form with the settings of
the earlier check (clock gates compared as cells, a reset that ends on a
clock edge counted as ended before it), again ends NOT-EQUIVALENT at
``tup_tuser[0]`` within 12 s, with an incomplete witness that names the new
side-field gate ``u_side_gate`` as a register without a partner. ``make
egress-witness`` replays the witness's inputs from reset on both RTL forms in
Icarus Verilog (``reports/run32_egress_witness.txt``):

.. code-block:: text

   frame 16 clk=0 rst_n=0 tready=1   same tup_tvalid=0/0 tup_tuser=000000/000000 tup_tlast=0/0
   frame 17 clk=1 rst_n=1 tready=1 DIFFER tup_tvalid=0/0 tup_tuser=000000/4ff5df tup_tlast=0/0
   replay: 14 frames with a difference at the ports
   (reset released 0.1 ns after the rising edge)
   replay: 0 frames with a difference at the ports

The cause is the checker's reading of the reset. In 2.0 the side fields load
behind ``u_side_gate``, whose enable is ``~core_reset_n | output_take``, so the
gate is open through the low phase before the edge at which the reset ends,
and a release at that same edge loads ``next_side`` (0x4ff5df from the walk
inputs). In 1.3 the register loads only with ``output_free & output_load``,
which is low there. The value differs only while ``tup_tvalid`` is low, and
only until the next tuple loads both forms alike. No input of the chip can
release the reset on the edge, because ``core_reset_n`` comes from the stage
register of the reset synchronizer, which changes after a ``core_clk`` edge.
With the release counted after the edge the same check is EQUIVALENT. The
witness is therefore case (a), an artefact of the check. It is not an unreset
register's power-up value, since ``tup_tuser`` is reset in both forms, and not
a real change of the port.

``make rtl-proofs`` proves each changed unit against its 6ffb781 form from
reset with the equivalence checker, the 2.0 unit synthesized, its registers
free and the clock gates read as enables of their registers. The frame unit
and the fill are proved together, since only their hand-off ports changed.
Where the checker stayed undecided, ``make rtl-proofs-open`` tried the open
tools (Yosys, SymbiYosys with PDR and then bounded model checking).

.. list-table:: Unit proofs of 2.0 against 6ffb781 (run 32)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Unit
     - Equivalence checker (s)
     - Open tools (s)
     - Verdict
   * - egress
     - PROVED from reset (174)
     - not run
     - PROVED
   * - waiters
     - PROVED from reset (1)
     - not run
     - PROVED
   * - regs
     - PROVED from reset (6)
     - not run
     - PROVED
   * - coalescer
     - UNDECIDED (851)
     - BOUNDED to 13 cycles after reset (906)
     - UNDECIDED
   * - lookup
     - UNDECIDED (419)
     - BOUNDED to 20 cycles (904)
     - UNDECIDED
   * - ingress
     - UNDECIDED (737)
     - BOUNDED to 22 cycles (903)
     - UNDECIDED
   * - release
     - UNDECIDED (684)
     - BOUNDED to 17 cycles (903)
     - UNDECIDED
   * - frame units and fill
     - UNDECIDED (1,143)
     - BOUNDED to 8 cycles (910)
     - UNDECIDED

What every pass lets off: the reset is held for 8 ``core_clk`` edges at the
start and the inputs are free after it, ``scan_en`` is 0, a reset that ends on
a clock edge counts as ended after it, clock gates stand for enables on the
ungated clock, and an unknown value of the 1.3 form may take any value. The
fill's write fields are compared only under ``fill_request`` and
``fill_entry`` only under ``fill_done``, as every reader takes them. The open
tools compare data outputs only under their valid flags and constrain the
coalescer's and the release's inputs to legal traffic (listed in
``reports/run32_rtl_proofs.txt``). A bounded result is not a proof.

The five undecided units each removed registers that the new form
recomputes from others: the bank bit of the 15 ingress places, the 24-bit tag
hold of the lookup, the release's binary read pointer (49 registers against a
one-hot one), the coalescer's 45 new spare and generation gates, and the
fill's 176-bit lane-select copy. Neither prover finds a partner for them.
``make rtl-proofs-bad`` (``tup_tuser[0]`` inverted in a copy of the egress,
NOT-EQUIVALENT in 13 s) and ``make rtl-proofs-open-bad`` (one
``retire_index`` bit inverted in a copy of the release, NOT-EQUIVALENT at a
bounded depth in 3 s) fail as they must.

A second pass, ``make rtl-proofs-invariants`` at bc16942
(``reports/run32_rtl_invariants.txt``, and again on main at 7b5c2a2 with the
same verdicts in 488 s), gives the open tools those relations
as invariants (``scripts/proof_invariants``): the one-hot read pointer equals
the binary one decoded, the 1.3 bank bit of a written place equals the parity
of its line bits 8:0, the kept compare result equals the compare of the 1.3
tag hold, the candidate's one-hot form equals the decoded index, and the
1.3 lane-select copy equals the decode of the new hand-off row and column.
Every invariant is asserted, never assumed, and proved in one unbounded proof
with the output equalities, by k-induction or PDR. The frame units and the
fill are proved in three parts: each 1.3 frame unit against its 2.0 form
(PDR, 457 s), the 2.0 hand-off's own properties (1 s), and the fill against
its 1.3 form given those properties (76 s).

.. list-table:: Second pass (run 32, ``make rtl-proofs-invariants``, 2 jobs, 8 min)
   :header-rows: 1
   :widths: 22 30 18 30

   * - Unit
     - Method
     - Time (s)
     - Verdict
   * - release
     - k-induction, depth 12
     - 28
     - PROVED from reset
   * - ingress
     - k-induction, depth 12
     - 26
     - PROVED from reset
   * - lookup
     - k-induction, depth 12
     - 4
     - PROVED from reset
   * - coalescer
     - k-induction, depth 10
     - 359
     - PROVED from reset
   * - frame units and fill
     - three parts, by PDR and k-induction
     - 534
     - the parts PROVED; their join argued

The second pass keeps every assumption of the first and adds one: the frame
unit's ``beat_valid`` is 000, 011 or 111, which the receive lane guarantees,
since its register loads only 000 or ``unpack_valid`` and every branch sets
that to 011 or 111. The step that joins the three frame and fill parts is an
argument in the report, not a tool run. Its twin (``make
rtl-proofs-invariants-bad``) ends NOT-EQUIVALENT with a trace on a release
copy with a ``retire_index`` bit inverted and on a frame copy whose hand-off
row and column come from ``frame_entry`` alone. Two frame copies that differ
only after a whole frame were neither proved nor refuted within 900 s. The
equivalence checker was given no invariants, so ``make rtl-proofs`` still
ends with five UNDECIDED lines and fails.

Run 33: lockstep with the reference
===================================

``make lockstep`` builds the locked testbench with the 6ffb781 RTL beside the
design. ``scripts/lockstep_rename.py`` writes the reference with every module
and package renamed (suffix ``_ref``), and the macro models, which are equal
in both commits, are shared. The checker
(``tb/lockstep/pianola_gse_lockstep.sv``) is bound into ``pianola_gse``, so
that the bench, its alignment monitor and its macro guards see the design as
before, drives the reference from the same input nets and compares every
output in every core cycle, 10 ps after the rising edge, and the transmit
lane's low phase 10 ps after the falling edge. A mismatch fails the run as
the bench's own faults do.

.. list-table:: Fields compared and masked
   :header-rows: 1
   :widths: 26 34 40

   * - Port
     - Compared
     - Reason for the mask
   * - ``idx_tready``, ``tup_tvalid``, ``reg_ack``, ``reg_rdata``
     - every cycle outside the scan window
     - in scan shift the chain flops show chain data, and a core reset must
       follow every scan test
   * - ``tup_tdata``
     - while the reference's ``tup_tvalid`` is high, outside the scan window
     - undefined while ``tup_tvalid`` is low
   * - ``tup_tuser``, ``tup_tlast``
     - as ``tup_tdata``, and in reset up to the first tuple after it, where
       the interface gives 0
     - undefined otherwise while ``tup_tvalid`` is low
   * - ``pt_out``
     - from the second edge with ``scan_en`` low
     - the stages shift chain data while ``scan_en`` is 1
   * - ``tx_data``
     - both phases, except from a core reset's fall to the next high phase
     - a half word launched before the reset can still be on the pins
   * - ``scan_out``, ``tx_fclk``
     - always
     - none

The scan window runs from the first cycle with ``scan_mode`` high to the next
cycle in reset with ``scan_mode`` low. ``make lockstep-bad`` delays
``reg_ack`` and ``reg_rdata`` by one register in a copy of the register unit
and must fail, and it fails at the first request:

.. code-block:: text

   FAIL  basic  1.00 ns  6.9 s  5817 core cycles compared, 600 mismatches, 0 masked differences
     BENCH FAIL at 16.510 ns: lockstep mismatch in cycle 17 at 16.510 ns: reg_ack current 0, reference 1
   lockstep-bad: the run failed as it must

All 22 runs (11 runs at 1.00 and 1.25 ns) pass with no mismatch, first at the
release 2.0 bench and again after the scan-mode run gained its resident lines
(design review, W5). The second time, at commit 4184515, on the 2.0 build and
on the wide-macro derivative (``DATA_MACRO=fakeram7_256x256:2``) alike:

.. list-table:: Core cycles compared per run, ``make lockstep`` at 4184515 (both builds)
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - 1.00 ns
     - 1.25 ns
   * - ``workload``
     - 16,278
     - 14,666
   * - ``basic``
     - 5,406
     - 5,258
   * - ``errors``
     - 51,009
     - 51,348
   * - ``hazards``
     - 28,893
     - 27,404
   * - ``batches``
     - 6,103
     - 5,684
   * - ``reset_core``
     - 16,795
     - 16,399
   * - ``reset_lane``
     - 25,855
     - 23,572
   * - ``clock_offset``
     - 7,687
     - 6,937
   * - ``scan_write``
     - 6,531
     - 6,269
   * - ``entries``
     - 1,881
     - 1,828
   * - ``error_bit``
     - 15,781
     - 15,024

That is 356,608 core cycles on each build, and the 22 runs took about 9
minutes one at a time. Differences in masked cycles are counted but
not failed. They occur only in the scan window: 1 or 2 on ``tup_tdata`` in
``reset_core``, and 1,389 and 1,701 in ``scan_write``, on the tuple fields,
``idx_tready`` and ``reg_rdata``. They fit the clock gates that 2.0 added with
``scan_en`` as their test enable, which load in every shift cycle where 1.3
held its registers. That was not traced further.

Findings and limits
===================

* The lockstep is as good as the testbench's traffic. It is a simulation, not
  a proof, in two-state values from a zero start, and no lockstep run started
  from random register values.
* The register driver of the locked testbench accepts ``reg_ack`` in the third
  cycle after a request, where the interface allows the first or the second,
  so the bench alone would pass a register port one cycle late. The lockstep
  catches it (``make lockstep-bad``). The driver is locked and was not
  changed.
* A probe that was not committed saw ``tx_data`` carry the old request's
  ``R[31:0]`` with its valid bit in the next high phase when a core reset
  falls in the low phase (7 times in ``reset_core`` at each period), where the
  interface's reset table gives the idle word from the second cycle of the
  reset. Whether that meets the table depends on whether the cycle in which
  the reset falls counts as its first. The transmit unit is the same in 1.3
  and 2.0, so the lockstep masks that window, and the case was not followed
  further (design review, G11).
* Every changed unit is proved equal to its 1.3 form from reset, three by the
  equivalence checker and five by the open tools with invariants, but the
  join of the frame and fill parts is argued, not run, the frame proof takes
  the receive lane's ``beat_valid`` encoding as given, and the equivalence
  checker itself still leaves five units undecided. No proof covers the top
  as a whole, whose change is the hand-off wiring.
