# Pianola-GSE

Pianola-GSE is the out-of-order feature gather engine beside one die-to-die port
of a graph neural network accelerator. It takes 32-bit line indices with a row
tag, returns each 64-byte line with its tag as a 512-bit tuple, and reads the
lines that miss its 512-line buffer from the feature-memory chiplet over a DDR
link: one transmit lane with a forwarded clock and four receive lanes on their
own clocks. Misses to one line are coalesced in 44 miss-status entries, and
tuples leave in any order. It is one flat block, `pianola_gse`, in ASAP7, with
19 macros and a scan shift mode. Release 2.0 is the 1.0 GHz speed grade of
the release 1.3 function. Release 3.0 is its wide-macro derivative, with the
line data in four `fakeram7_256x256` (15 macros), while 2.0 remains the
256x128 release and 1.3 the 800 MHz release.

<img src="doc/images/routed.png" width="280" alt="Routed layout of pianola_gse, release 2.0"> <img src="doc/images/routed_w.png" width="280" alt="Routed layout of pianola_gse, release 3.0">

The pictures are the routed layouts of release 2.0 (run 30, left) and
release 3.0 (run 36, right).

## Releases

**Release 3.0, the wide-macro derivative, is signed off.** It is release 2.0
with the line buffer's data in four `fakeram7_256x256`, two per bank, in
place of eight `fakeram_256x128`, with the same function, clocks, pins, pin
order and outline and every other target of 2.0 held
(`signoff/pianola_gse_w.toml`, which includes the locked
`signoff/pianola_gse_w.limits.toml`). Its release commit is 4184515.

- Run 36, `make signoff FLOW_THREADS=8 DATA_MACRO=fakeram7_256x256:2
  SIGNOFF_ARGS=--record` in a clean checkout of 4184515, gave SIGNOFF PASS
  with 28 checks passed (the lock check was not applicable in that checkout,
  which lay outside the folder of the locked files), and every own check
  passed. Run 37,
  `signoff run signoff/pianola_gse_w.toml --release` on that layout, gave
  SIGNOFF PASS with 30 checks passed, the lock check and the record check (23 of 23 figures) among them.
- One build setting, `DATA_MACRO` (kind and count per bank), selects the
  derivative for synthesis, equivalence, placement, pins, the floorplan and
  enable checks, the bench and the configuration. Each bank's pair of wide
  macros stands back to back, with channels of 13.6, 27.0 and 13.1 um; the
  face-to-face and one-way arrangements were worse at global route (run 34).
- The wide line buffer is proved equal to 2.0's with each wide macro read as
  its two narrow halves (`make linebuf-proof`), and the lockstep runs show no
  port of either build moving a cycle against the 1.3 reference (run 33).
- `make signoff` still builds release 2.0: in this tree its routed DEF and
  netlist are byte-identical to those of a clean build of 40f2b84, with
  run 30's 81,830 standard cells.

See [runs/34_release_3_0.rst](runs/34_release_3_0.rst) (runs 34 to 37), the
specification's section "The wide-macro derivative", the integration guide's
section "Release 3.0" and the release notes.

**Release 2.0, the 1.0 GHz speed grade, is signed off.** It is the release
1.3 function at a 1.00 ns `core_clk` and `tx_fclk`, in the pins, pin order
and outline of release 1.2, with every other target of the block held
(`signoff/pianola_gse_1g.toml`, which includes the locked
`signoff/pianola_gse_1g.limits.toml`). Its release commit is 40f2b84.

- Run 30, `make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record` in a clean
  checkout of 40f2b84, gave SIGNOFF PASS with 29 checks passed, and every own
  check passed. Run 31, `signoff run signoff/pianola_gse_1g.toml --release`
  on that layout, gave SIGNOFF PASS with 30 checks passed, the lock and the record check (23 of 23 figures) among them.
- Four RTL changes move the late signals of the long cones to their last gate
  and take 51 um² out of synthesis (specification, section "Timing closure").
  The locked testbench passes every run at 1.00 and 1.25 ns, and the lockstep
  runs of run 33 compare every port with the 1.3 reference RTL in 356,608
  core cycles without a mismatch. Every changed unit is proved equal to its
  1.3 form from reset, three by the equivalence checker and five by the open
  tools with invariants, the frame and fill group in three parts joined by an
  argument (run 32).
- The layout flow repairs with SLVT cells in place of larger ones, stacks the
  transmit launch registers over their DDR cells, ends each scan chain at its
  `scan_out` pin and ends its repair on the extracted wires with a round at
  SS and one at FF.
- After a core reset the block drops answers and holds `idx_tready` low for
  384 cycles, so that an answer at the chiplet's 300 ns bound from before the
  reset fills no new entry. `idx_tready` rises 387 cycles after the reset,
  where 1.3 took 258 to 260.

See [runs/28_release_2_0.rst](runs/28_release_2_0.rst) (runs 28 to 31),
[runs/25_speed_grade_function.rst](runs/25_speed_grade_function.rst) (runs 25
to 27), the specification's section "The 1.0 GHz speed grade" and the release
notes in [doc/release.rst](doc/release.rst).

**Release 1.3 remains the 800 MHz release.** It adds ERROR as a metal-only ECO
on the routed 1.2 layout. Run 23 gave SIGNOFF PASS for its configuration, and
run 24 passed the release bars with 30 checks; see
[runs/22_release_1_3.rst](runs/22_release_1_3.rst).

Each release rebuilds from its own commit with `make signoff FLOW_THREADS=8`
in a clean checkout:

| Release | Commit | What `make signoff` builds there |
|---|---|---|
| 3.0 | 4184515 | with `DATA_MACRO=fakeram7_256x256:2`, the derivative's layout; without it, the 2.0 layout |
| 2.0 | 40f2b84 | the 2.0 layout from the sources, at 1.00 ns |
| 1.3 | 873816d | the 1.2 layout, checked against run 19's DEF, then the ECO on it (`make signoff-1.2` builds 1.2 alone) |
| 1.2 | aa889ff | the 1.2 layout |
| 1.1 | 671f2a9 | the 1.0 layout and the ECO of 1.1 on it (`make signoff-1.0` builds 1.0 alone) |
| 1.0 | 37959e7 | the 1.0 layout |

In this tree, `make signoff` builds release 2.0 and `make signoff
DATA_MACRO=fakeram7_256x256:2` release 3.0, under `build/w`. `make views-all`
writes the hand-off views of both, each with a manifest that names its
release and commit.

## Targets and results

The 3.0 figures come from run 36 (commit 4184515, `make signoff
DATA_MACRO=fakeram7_256x256:2` in a clean checkout) and its sign-off reports,
own checks and views, except where a row names another run. The 2.0 figures
come from run 30 (commit 40f2b84). The 1.3 figures at 800 MHz are in the
release notes. Macro timing and power rest on typical-only macro views, so
those figures are estimates.

| Target | Limit at 1.0 GHz | 3.0 (run 36) | 2.0 (run 30) | Source |
|---|---|---|---|---|
| `core_clk`, `tx_fclk` period | 1.00 ns | 1.00 ns | 1.00 ns | constraints |
| Setup, both modes, SS to FF | slack >= 0 | 9.4 ps (transmit window), `core_clk` 27.1 ps | 8.3 ps (transmit window), `core_clk` 18.8 ps | sign-off slack |
| Hold, both modes, SS to FF | slack >= 0 | 2.2 ps (`core_clk` and shift at FF) | 1.9 ps (receive lane 1 and shift at FF) | sign-off slack |
| Hit latency | 7 cycles | 5 | 5 | bench workload |
| Hit throughput | 1.0 cycle per tuple | 1.000 | 1.000 | bench workload |
| Miss throughput | 2.25 cycles per line | 2.249 | 2.249 | bench workload |
| Miss throughput, TLAST on every index | 2.25 cycles per line | 2.244 | 2.244 | bench workload |
| Every bench run at 1.00 and 1.25 ns | pass | pass on the RTL of both builds; synthesized and routed netlists at 1.00 ns | pass | `make bench` (run 35), sign-off bench and gatesim |
| Every port cycle of the 1.3 reference | no mismatch | 356,608 cycles, none | 356,608 cycles, none | `make lockstep` (run 33) |
| Stale answer at the 300 ns bound after a core reset | not taken | dropped | dropped | `reset_core`, `make bench-stale-bad` |
| Coverage | 90% | 100% lines, 98.2% branches | 100% lines, 98.2% branches | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20; survivors 4 and 22 | 28 of 30, 20 of 20; survivors 4 and 22 | sign-off mutants |
| Equivalence of the routed netlist | proved | proved | proved | own equivalence proof, sign-off equiv and rtl |
| Line buffer against 2.0's | proved | proved, each wide macro as its two halves | - | `make linebuf-proof` |
| Die area | 51,368 um² | 51,368 um² (the 1.2 floorplan) | 51,368 um² | floorplan |
| Utilization | 52% ± 1 | 52.97% | 52.66% | own floorplan figures |
| Standard cells | 100,000 ceiling | 63,184 synthesized, 84,469 routed, 13,193 um² | 62,575, 81,830, 12,977 um² | synthesis, `make cell-classes` |
| SLVT share | 25% | 4.32% | 4.35% | own SLVT check |
| `core_clk` insertion and skew, SS / FF | 350 ps, 80 ps | 344.0 / 66.6 ps, 231.6 / 45.5 ps | 345.2 / 54.6 ps, 236.4 / 42.7 ps | own clock report |
| Receive skew per lane, SS / FF | 50 ps | 30.6 / 9.8 ps | 29.0 / 9.0 ps | own clock report |
| Transmit pins against `tx_fclk`, SS / FF | ±40 ps | 11.1 / 5.2 ps | 11.0 / 5.8 ps | own clock report |
| Static IR drop per rail | 2.5% | 1.79% VDD, 1.88% VSS | 1.78% VDD, 1.87% VSS | sign-off ir |
| Standard-cell power, TT, workload | none at 1.0 GHz | 33.40 mW (148.7 mW with the macros) | 32.61 mW (159.9 mW) | sign-off power, `make power-breakdown` |
| DRC, LVS | clean | clean | clean | sign-off drc, lvs |

## What is closed and what is open

Closed for 3.0: setup and hold at 1.00 ns in both modes at SS, TT and FF;
utilization in the band (52.97%); SLVT, insertion, skew, receive and
transmit skew, IR drop, slew, capacitance and fanout within their limits;
DRC and LVS; the line buffer proved equal to 2.0's; the bench, gate-level
simulation and the mutant bars on the derivative; the hand-off views, whose
manifest names release 3.0 and its commit; the whole sign-off (run 36) and the
release bars (run 37). Design review W1 to W6 and W8 are closed with these runs, and W7 stays open as a thin margin.

Closed for 2.0: as listed in its record (runs 30 and 31). The 2.0 layout that
this tree builds is byte-identical to run 30's. The one NOT-EQUIVALENT verdict
of the earlier proofs of 2.0 against 1.3 is the checker's reading of a reset
released on a clock edge, not a change of the port (run 32). Every unit
that 2.0 changed is proved equal to its 1.3 form from reset (run 32), and the
lockstep runs compare every port of both builds with the 1.3 RTL without a
mismatch (run 33). Design review G9 is closed with these runs.

Open or thin: the proof of 2.0 against 1.3 joins the frame and fill parts by
an argument, takes the receive lane's `beat_valid` encoding as given, and has
no proof of the top as a whole; `make rtl-proofs`, the equivalence checker's
pass, still ends with five units undecided and fails. Utilization of 3.0 is 52.97% of a band that ends at
53% (design review W7). The margins are small in both releases: the transmit
window has 9.4 ps in 3.0 and 8.3 ps in 2.0, hold at FF 2.2 and 1.9 ps, and
`core_clk` insertion at SS 344.0 and 345.2 ps of 350. The insertion's cause
is the clock gates with large groups behind them, whose own subtree adds the
gate and up to three levels below the main tree; copying them toward the
leaves was not tried by a script. Whether ``tx_data`` may carry the old
request in the high phase after a core reset falls is not decided (design
review G11). `signoff/pending` is empty.

Known weaknesses: mutant survivors 4 (a frame unit's `complete` stuck at 1 on
lane 3) and 22 (the waiter's write enable without `scan_mode`, which `make
bench` and `make scan-macro-enables` catch) on both builds; survivor 4
changes no port under legal traffic by the cycle argument of run 21, which is
not machine-checked. The late-load logic of the frame units is exercised only
in the 1.25 ns runs of `make bench`. `errors` runs about 52,000 cycles
against the bench's watchdog of 60,000. The sign-off and `make bench` run
seed 1 only, and the lockstep runs start from zero. The locked testbench's
register driver would pass `reg_ack` one cycle late (design review G10),
which only the lockstep catches. The chiplet model answers in core cycles
(32) at either period. Macro views are typical only, and the synchronizer
naming list in the synthesis script is written for four lanes.

## Using the repository

You need the installed sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS counts), the team's synthesis, layout, simulation and equivalence
tools (see [tools/README.rst](tools/README.rst) for their versions and the steps
they run), OpenROAD, Verilator, KLayout, the ASAP7 kit under `$FLOW_HOME`,
and `rumur` for the model checks.

| Command | What it does |
|---|---|
| `make test` | The CI checks: reference model tests, sign-off of the lock and of the sources at 1.00 ns (design, bench, coverage and mutants), the derivative's lock, design and bench, the flow through placement, equivalence of the placed netlist, the early sign-off and the floorplan check (with its bad-input twins: a pin on the wrong edge, a data macro turned against its neighbour) |
| `DATA_MACRO=fakeram7_256x256:2` | Given to any target, builds and checks the wide-macro derivative (release 3.0) under `build/w` in place of release 2.0 |
| `make signoff` | The layout from a clean build, equivalence and views, the whole sign-off (`signoff/pianola_gse_1g.toml`, or `signoff/pianola_gse_w.toml` for the derivative), the power breakdown, the own checks and the output constraint comparison |
| `make place`, `make global-route`, `make route` | Synthesis, floorplan, placement and spare cells; then clock trees, repair and global route; then routing, fill and GDS |
| `make path-classes`, `make path-classes-final` | The placed layout's setup misses grouped by start and end unit, in both modes; the routed layout's classes under 60 ps of slack with extracted wires |
| `make views` | Hand-off views: LEF, Liberty and SPEF at SS, TT and FF, netlists, DEF, GDS, SDC, skew reports, abstract check, manifest |
| `make lockstep`, `make lockstep-bad` | Every bench run at both periods with the 1.3 reference RTL (6ffb781) beside the design, each output port compared in every cycle that the interface gives it a value; the twin must fail with `reg_ack` one cycle late |
| `make rtl-proofs`, `make rtl-proofs-open`, `make rtl-proofs-invariants`, `make egress-witness` | Proofs of each changed unit of 2.0 against its 1.3 form from reset with the equivalence checker (fails while a unit is undecided), with the open tools, and with the open tools and invariants that relate the two forms' registers; the replay of the egress witness; `-bad` twins must fail |
| `make linebuf-proof`, `make linebuf-proof-bad` | The derivative's line buffer against 2.0's, each wide macro read as its two narrow halves |
| `make macro-path-classes` | The data macros' read and write path classes of the routed layout, with extracted wires |
| `make views-all` | The hand-off views of release 2.0 and of release 3.0 |
| `make bench`, `make bench-random` | The eleven testbench runs on the RTL at core_clk periods of 1.00 ns and 1.25 ns (`TB_PERIODS`), and the same runs from random register values on four seeds at 1.00 ns |
| `make own-checks`, `make own-checks-bad` | Scan shift simulation, four-state reset simulation, macro enables in scan mode, SLVT share, gated share, floorplan figures, clock and skew reports, spare report, bench from random values, the line buffer proof; and each of them, with the bench's `-bad` targets (among them the data wrapper without its scan blocking), seen failing on a bad input |
| `make power-breakdown` | Power by unit and kind from the sign-off's instance file |
| `make die-pins-def` | Writes the die, core, pins and macros of a routed layout (`START_LAYOUT`) as the floorplan's start |
| `make model` | The Murphi models of the coalescer (outside CI) |

`make test` is the test command that CI runs (`.ci/run`).

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with the
  floorplan, spare cells, clocking, power, and the derivation of the main
  sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, registers, link formats and the
  outcome of every conflict
- [doc/design_review.rst](doc/design_review.rst): review findings, their fixes
  and the tests that cover them
- [doc/integration.rst](doc/integration.rst): hand-off views and integration notes
- [doc/release.rst](doc/release.rst): release notes of 3.0, 2.0, 1.3, 1.2, 1.1 and 1.0
- [runs/](runs/index.rst): the table of runs and a record of each run that
  decided something
