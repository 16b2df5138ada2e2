# Pianola-GSE

Pianola-GSE is the out-of-order feature gather engine beside one die-to-die port
of a graph neural network accelerator. It takes 32-bit line indices with a row
tag, returns each 64-byte line with its tag as a 512-bit tuple, and reads the
lines that miss its 512-line buffer from the feature-memory chiplet over a DDR
link: one transmit lane with a forwarded clock and four receive lanes on their
own clocks. Misses to one line are coalesced in 44 miss-status entries, and
tuples leave in any order. It is one flat block, `pianola_gse`, in ASAP7, with
19 macros and a scan shift mode. Release 2.0.1 is the 1.0 GHz speed grade of
the release 1.3 function. Release 3.0.1 is its wide-macro derivative, with the
line data in four `fakeram7_256x256` (15 macros), while 2.0.1 remains the
256x128 release and 1.3 the 800 MHz release.

<img src="doc/images/routed.png" width="280" alt="Routed layout of pianola_gse, release 2.0.1"> <img src="doc/images/routed_w.png" width="280" alt="Routed layout of pianola_gse, release 3.0.1">

The pictures are the routed layouts of release 2.0.1 (run 38, left) and
release 3.0.1 (run 40, right).

## Releases

**Releases 2.0.1 and 3.0.1 are signed off.** They are releases 2.0 and 3.0
with two mends, each in a new layout from the sources, with the same pins,
pin order, outline and targets (`signoff/pianola_gse_1g.toml` and
`signoff/pianola_gse_w.toml`, which include the locked limits). Their release
commit is cbd3dfc.

- `tx_data` is idle in both phases from the second cycle of a core reset:
  a register cleared by the core reset gates the high-phase data of link
  transmit, whose DDR launch registers have no reset. The bench's run
  `reset_tx` moves the reset's fall in quarter periods around a request's
  launch edge, and `make bench-reset-tx-bad` shows it failing with the gate
  left open.
- The constraints time the four receive clocks at 0.938 ns, the shortest
  period that the interface allows (6.6% fast), and bound each Gray pointer
  to its first synchronizer stage by 938 ps. Every lane path meets it at SS
  and FF.
- The routed repair mends hold ends below 2 ps in the derivative and below
  0 ps in 2.0.1.
- Run 38, `make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record` at fc0751c,
  gave SIGNOFF PASS for 2.0.1 with 29 checks passed, the lock check among
  them, and every own check passed. At cbd3dfc the 2.0.1 routed DEF is
  byte-identical to run 38's.
- Run 40, `make signoff FLOW_THREADS=8 DATA_MACRO=fakeram7_256x256:2
  SIGNOFF_ARGS=--record` at cbd3dfc, gave SIGNOFF PASS for 3.0.1 with 29
  checks passed, the lock check among them, and every own check passed.
- Runs 41 and 42, `signoff run ... --release` on both layouts in a clean
  checkout of dcea7c3 beside the locked files, gave SIGNOFF PASS with 30
  checks passed each, the lock check and the record check (23 of 23 figures)
  among them.
- The lockstep runs at fc0751c compare every port of both builds with the
  1.3 reference RTL in all 24 runs without a mismatch.

See [runs/38_releases_2_0_1_3_0_1.rst](runs/38_releases_2_0_1_3_0_1.rst)
(runs 38 to 42) and the release notes in [doc/release.rst](doc/release.rst).

**Releases 3.0 and 2.0 are superseded** by 3.0.1 and 2.0.1. Release 3.0
(4184515) was signed off by runs 36 and 37, release 2.0 (40f2b84) by runs 30
and 31; see [runs/34_release_3_0.rst](runs/34_release_3_0.rst) and
[runs/28_release_2_0.rst](runs/28_release_2_0.rst). The proofs of the 2.0
units against their 1.3 forms (run 32) and the line buffer proof of the
derivative hold for 2.0.1 and 3.0.1, which change none of those units.

**Release 1.3 remains the 800 MHz release.** It adds ERROR as a metal-only ECO
on the routed 1.2 layout. Run 23 gave SIGNOFF PASS for its configuration, and
run 24 passed the release bars with 30 checks; see
[runs/22_release_1_3.rst](runs/22_release_1_3.rst).

Each release rebuilds from its own commit with `make signoff FLOW_THREADS=8`
in a clean checkout:

| Release | Commit | What `make signoff` builds there |
|---|---|---|
| 3.0.1 | cbd3dfc | with `DATA_MACRO=fakeram7_256x256:2`, the derivative's layout |
| 2.0.1 | cbd3dfc | the 2.0.1 layout, at 1.00 ns with the receive clocks at 0.938 ns |
| 3.0 | 4184515 | with `DATA_MACRO=fakeram7_256x256:2`, the derivative's layout; without it, the 2.0 layout |
| 2.0 | 40f2b84 | the 2.0 layout from the sources, at 1.00 ns |
| 1.3 | 873816d | the 1.2 layout, checked against run 19's DEF, then the ECO on it (`make signoff-1.2` builds 1.2 alone) |
| 1.2 | aa889ff | the 1.2 layout |
| 1.1 | 671f2a9 | the 1.0 layout and the ECO of 1.1 on it (`make signoff-1.0` builds 1.0 alone) |
| 1.0 | 37959e7 | the 1.0 layout |

No release after 1.3 is an ECO, so this tree holds no ECO script or patch.
In this tree, `make signoff` builds release 2.0.1 and `make signoff
DATA_MACRO=fakeram7_256x256:2` release 3.0.1, under `build/w`. `make
views-all` writes the hand-off views of both, each with a manifest that names
its release and commit.

## Targets and results

The 3.0.1 figures come from run 40 (commit cbd3dfc, `make signoff
DATA_MACRO=fakeram7_256x256:2`) and its sign-off reports, own checks and
views, and the 2.0.1 figures from run 38 (commit fc0751c, the same layout as
at cbd3dfc), except where a row names another run. The figures of 3.0 and
2.0 are in their run records, and the 1.3 figures at 800 MHz in the release
notes. Macro timing and power rest on typical-only macro views, so those
figures are estimates.

| Target | Limit at 1.0 GHz | 3.0.1 (run 40) | 2.0.1 (run 38) | Source |
|---|---|---|---|---|
| `core_clk`, `tx_fclk` period | 1.00 ns | 1.00 ns | 1.00 ns | constraints |
| Receive clock period | 1.00 ns at most | 0.938 ns | 0.938 ns | constraints |
| Setup, both modes, SS to FF | slack >= 0 | 8.6 ps (transmit window), `core_clk` 47.5 ps, receive 70.4 ps | 9.5 ps (transmit window), `core_clk` 33.7 ps, receive 72.1 ps | sign-off slack |
| Hold, both modes, SS to FF | slack >= 0 | 2.5 ps (shift at FF) | 2.1 ps (shift at FF) | sign-off slack |
| `tx_data` idle from a core reset's second cycle | both phases | pass | pass | `reset_tx` at 1.00 and 1.25 ns |
| Hit latency | 7 cycles | 5 | 5 | bench workload |
| Hit throughput | 1.0 cycle per tuple | 1.000 | 1.000 | bench workload |
| Miss throughput | 2.25 cycles per line | 2.249 | 2.249 | bench workload |
| Miss throughput, TLAST on every index | 2.25 cycles per line | 2.244 | 2.244 | bench workload |
| Every bench run at 1.00 and 1.25 ns | pass | pass on the RTL; synthesized and routed netlists at 1.00 ns | pass | `make bench`, sign-off bench and gatesim |
| Every port cycle of the 1.3 reference | no mismatch | 373,185 cycles in 24 runs, none | 373,185 cycles in 24 runs, none | `make lockstep` at fc0751c |
| Stale answer at the 300 ns bound after a core reset | not taken | dropped | dropped | `reset_core`, `make bench-stale-bad` |
| Coverage | 90% | 99.78% lines, 97.94% branches | 99.78% lines, 97.94% branches | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20; survivors 4 and 22 | 28 of 30, 20 of 20; survivors 4 and 22 | sign-off mutants |
| Equivalence of the routed netlist | proved | proved | proved | own equivalence proof, sign-off equiv and rtl |
| Line buffer against 2.0's | proved | proved, each wide macro as its two halves | - | `make linebuf-proof` |
| Die area | 51,368 um² | 51,368 um² (the 1.2 floorplan) | 51,368 um² | floorplan |
| Utilization | 52% ± 1 | 52.59% | 52.63% | own floorplan figures |
| Standard cells | 100,000 ceiling | 63,011 synthesized, 82,051 routed, 13,005 um² | 62,840, 79,998, 12,962 um² | synthesis, `make cell-classes` |
| SLVT share | 25% | 5.35% | 5.54% | own SLVT check |
| `core_clk` insertion and skew, SS / FF | 350 ps, 80 ps | 333.3 / 59.2 ps, 216.6 / 28.2 ps | 344.8 / 48.9 ps, 223.9 / 30.6 ps | own clock report |
| Receive skew per lane, SS / FF | 50 ps | 30.2 / 9.5 ps | 28.2 / 9.0 ps | own clock report |
| Transmit pins against `tx_fclk`, SS / FF | ±40 ps | 12.1 / 6.1 ps | 10.6 / 5.0 ps | own clock report |
| Static IR drop per rail | 2.5% | 1.78% VDD, 1.87% VSS | 1.78% VDD, 1.87% VSS | sign-off ir |
| Standard-cell power, TT, workload | none at 1.0 GHz | 31.35 mW (146.7 mW with the macros) | 32.89 mW (160.2 mW) | sign-off power, `make power-breakdown` |
| DRC, LVS | clean | clean | clean | sign-off drc, lvs |

## What is closed and what is open

Closed for 2.0.1 and 3.0.1: setup and hold in both modes at SS, TT and FF,
with `core_clk` and `tx_fclk` at 1.00 ns and the receive clocks at 0.938 ns;
`tx_data` idle in both phases from a core reset's second cycle (design review
G11, closed); the receive clocks timed at their shortest period (G12, closed);
utilization in the band; SLVT, insertion, skew, receive and transmit skew, IR
drop, slew, capacitance and fanout within their limits; DRC and LVS; the
bench, gate-level simulation, coverage and the mutant bars; utilization 0.41
points inside the band in 3.0.1 (design review W7, closed); the hand-off
views, whose manifests name releases 2.0.1 and 3.0.1 and their commits; the
whole sign-off of each layout (runs 38 and 40) and the release bars (runs 41
and 42). `make -k own-checks-bad` sees all 20 of its checks and bench runs
fail on their bad inputs (2.0.1 build).

Open or thin: the proof of 2.0 against 1.3 joins the frame and fill parts by
an argument, takes the receive lane's `beat_valid` encoding as given, and has
no proof of the top as a whole; `make rtl-proofs`, the equivalence checker's
pass, still ends with five units undecided and fails. The margins are small
in both releases: the transmit window has 8.6 ps in 3.0.1 and 9.5 ps in
2.0.1, hold at FF 2.5 and 2.1 ps, and `core_clk` insertion at SS 344.8 ps of
350 in 2.0.1. The insertion's cause is the clock gates with large groups
behind them, whose own subtree adds the gate and up to three levels below the
main tree; copying them toward the leaves was not tried by a script. The
timer finds no common period between a receive clock at 938 ps and
`core_clk`, and times the paths between them against the tightest alignment
it finds in 100 cycles; every such path is bounded by an exception or a
listed synchronizer. The output constraint comparison, which times the views
in the router's timer, reads the worst north output of 2.0.1
(`tup_tdata[47]`) at 1.0 ps of setup at SS under the block's own constraints
and at -13.3 ps under the top's copy, where the sign-off reads 33.7 ps. The
cause, the clock arrival from which each timer counts the port budget, was
not resolved, so a top that closes against the copy may see that output miss
by up to 13 ps (3.0.1: 32.1 ps under the copy). `signoff/pending` is empty.

Known weaknesses: mutant survivors 4 (a frame unit's `complete` stuck at 1 on
lane 3) and 22 (the waiter's write enable without `scan_mode`, which `make
bench` and `make scan-macro-enables` catch) on both builds; survivor 4
changes no port under legal traffic by the cycle argument of run 21, which is
not machine-checked. The late-load logic of the frame units is exercised only
in the 1.25 ns runs of `make bench`. `errors` runs about 52,000 cycles
against the bench's watchdog of 60,000, and the bench's runs take 40 s in the
sign-off's simulator, at its bound. The sign-off and `make bench` run seed 1
only, and the lockstep runs start from zero. `reset_tx` checks `tx_data`
alone, not `tx_fclk`, and in simulation without delays. The locked
testbench's register driver would pass `reg_ack` one cycle late (design
review G10), which only the lockstep catches. The chiplet model answers in
core cycles (32) at either period. Macro views are typical only, and the
synchronizer naming list in the synthesis script is written for four lanes.

## Using the repository

You need the installed sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS counts), the team's synthesis, layout, simulation and equivalence
tools (see [tools/README.rst](tools/README.rst) for their versions and the steps
they run), OpenROAD, Verilator, KLayout, the ASAP7 kit under `$FLOW_HOME`,
and `rumur` for the model checks.

| Command | What it does |
|---|---|
| `make test` | The CI checks: reference model tests, sign-off of the lock and of the sources at 1.00 ns (design, bench, coverage and mutants), the derivative's lock, design and bench, the flow through placement, equivalence of the placed netlist, the early sign-off and the floorplan check (with its bad-input twins: a pin on the wrong edge, a data macro turned against its neighbour) |
| `DATA_MACRO=fakeram7_256x256:2` | Given to any target, builds and checks the wide-macro derivative (release 3.0.1) under `build/w` in place of release 2.0.1 |
| `make signoff` | The layout from a clean build, equivalence and views, the whole sign-off (`signoff/pianola_gse_1g.toml`, or `signoff/pianola_gse_w.toml` for the derivative), the power breakdown, the own checks and the output constraint comparison |
| `make place`, `make global-route`, `make route` | Synthesis, floorplan, placement and spare cells; then clock trees, repair and global route; then routing, fill and GDS |
| `make path-classes`, `make path-classes-final` | The placed layout's setup misses grouped by start and end unit, in both modes; the routed layout's classes under 60 ps of slack with extracted wires |
| `make views` | Hand-off views: LEF, Liberty and SPEF at SS, TT and FF, netlists, DEF, GDS, SDC, skew reports, abstract check, manifest |
| `make lockstep`, `make lockstep-bad` | Every bench run at both periods with the 1.3 reference RTL (6ffb781) beside the design, each output port compared in every cycle that the interface gives it a value; the twin must fail with `reg_ack` one cycle late |
| `make rtl-proofs`, `make rtl-proofs-open`, `make rtl-proofs-invariants`, `make egress-witness` | Proofs of each changed unit of 2.0 against its 1.3 form from reset with the equivalence checker (fails while a unit is undecided), with the open tools, and with the open tools and invariants that relate the two forms' registers; the replay of the egress witness; `-bad` twins must fail |
| `make linebuf-proof`, `make linebuf-proof-bad` | The derivative's line buffer against 2.0's, each wide macro read as its two narrow halves |
| `make macro-path-classes` | The data macros' read and write path classes of the routed layout, with extracted wires |
| `make views-all` | The hand-off views of release 2.0.1 and of release 3.0.1 |
| `make bench`, `make bench-random` | The twelve testbench runs on the RTL at core_clk periods of 1.00 ns and 1.25 ns (`TB_PERIODS`), and the same runs from random register values on four seeds at 1.00 ns |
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
- [doc/release.rst](doc/release.rst): release notes of 2.0.1 and 3.0.1, 3.0, 2.0, 1.3, 1.2, 1.1 and 1.0
- [runs/](runs/index.rst): the table of runs and a record of each run that
  decided something
