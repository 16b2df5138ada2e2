# Pianola-GSE

Pianola-GSE is the out-of-order feature gather engine beside one die-to-die port
of a graph neural network accelerator. It takes 32-bit line indices with a row
tag, returns each 64-byte line with its tag as a 512-bit tuple, and reads the
lines that miss its 512-line buffer from the feature-memory chiplet over a DDR
link: one transmit lane with a forwarded clock and four receive lanes on their
own clocks. Misses to one line are coalesced in 44 miss-status entries, and
tuples leave in any order. It is one flat block, `pianola_gse`, in ASAP7, with
19 macros and a scan shift mode. Release 2.0 is the 1.0 GHz speed grade of
the release 1.3 function, and release 1.3 remains the 800 MHz release.

<img src="doc/images/routed.png" width="280" alt="Routed layout of pianola_gse, release 2.0">

The picture is the routed layout of release 2.0 (run 30).

## Releases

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
  The locked testbench passes every run at 1.00 and 1.25 ns.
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
| 2.0 | 40f2b84 | the 2.0 layout from the sources, at 1.00 ns |
| 1.3 | 873816d | the 1.2 layout, checked against run 19's DEF, then the ECO on it (`make signoff-1.2` builds 1.2 alone) |
| 1.2 | aa889ff | the 1.2 layout |
| 1.1 | 671f2a9 | the 1.0 layout and the ECO of 1.1 on it (`make signoff-1.0` builds 1.0 alone) |
| 1.0 | 37959e7 | the 1.0 layout |

In this tree, `make signoff` builds release 2.0.

## Targets and results

The 2.0 figures come from run 30 (commit 40f2b84, `make signoff` in a clean
checkout) and its sign-off reports, own checks and views, except where a row
names another run. The 1.3 figures come from run 23 (commit 873816d,
800 MHz). Macro timing and power rest on typical-only macro views, so those
figures are estimates.

| Target | Limit at 1.0 GHz | 2.0 (run 30) | 1.3 at 800 MHz (run 23) | Source |
|---|---|---|---|---|
| `core_clk`, `tx_fclk` period | 1.00 ns (1.25 ns in 1.3) | 1.00 ns | 1.25 ns | constraints |
| Setup, both modes, SS to FF | slack >= 0 | 8.3 ps (transmit window), `core_clk` 18.8 ps | 8.4 ps | sign-off slack |
| Hold, both modes, SS to FF | slack >= 0 | 1.9 ps (receive lane 1 and shift at FF) | 2.6 ps | sign-off slack |
| Hit latency | 7 cycles | 5 | 5 | bench workload |
| Hit throughput | 1.0 cycle per tuple | 1.000 | 1.000 | bench workload |
| Miss throughput | 2.25 cycles per line (1.8 in 1.3) | 2.249 | 1.796 | bench workload |
| Miss throughput, TLAST on every index | 2.25 cycles per line (1.8 in 1.3) | 2.244 | 1.796 | bench workload |
| Every bench run at 1.00 and 1.25 ns | pass | pass on the RTL at both; synthesized and routed netlists at 1.00 ns | 1.25 ns only | `make bench` (run 29), sign-off bench and gatesim |
| Stale answer at the 300 ns bound after a core reset | not taken | dropped; the window of 1.3 takes it at 1.00 ns | - | `reset_core`, `make bench-stale-bad` |
| Coverage | 90% | 100% lines, 98.2% branches (427 of 435) | 100%, 99.2% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20; survivors 4 and 22, as in 1.3 | 28, 20 | sign-off mutants |
| Equivalence of the routed netlist | proved | proved | proved | own equivalence proof, sign-off equiv and rtl |
| Die area | 51,368 um² | 51,368 um² (the 1.2 floorplan) | 51,368 um² | floorplan |
| Utilization | 52% ± 1 | 52.66% | 52.74% | own floorplan figures |
| Standard cells | 100,000 ceiling | 62,575 synthesized, 81,849 routed, 12,977 um² | 63,954, 82,004, 13,017 um² | synthesis, sign-off placement |
| SLVT share | 25% | 4.35% of 81,830 routed cells | 2.68% | own SLVT check |
| `core_clk` insertion and skew, SS / FF | 350 ps, 80 ps | 345.2 / 54.6 ps, 236.4 / 42.7 ps | 337.4 / 53.3, 231.4 / 46.6 ps | own clock report |
| Receive skew per lane, SS / FF | 50 ps | 29.0 / 9.0 ps | 27.9 / 9.0 ps | own clock report |
| Transmit pins against `tx_fclk`, SS / FF | ±40 ps | 11.0 / 5.8 ps | 11.8 / 5.2 ps | own clock report |
| Static IR drop per rail | 2.5% | 1.78% VDD, 1.87% VSS | 1.58 / 1.66% | sign-off ir |
| Standard-cell power, TT, workload | none at 1.0 GHz | 32.61 mW (159.9 mW with the macros) | 27.98 mW (134.42 mW) | sign-off power, `make power-breakdown` |
| DRC, LVS | clean | clean | clean | sign-off drc, lvs |

## What is closed and what is open

Closed for 2.0: setup and hold at 1.00 ns in both modes at SS, TT and FF;
utilization in the band (52.66%); SLVT, insertion, skew, receive and
transmit skew, IR drop, slew, capacitance and fanout within their limits;
DRC and LVS; the hand-off views, whose manifest names release 2.0 and commit
40f2b84; the whole sign-off (run 30) and the release bars (run 31). Design
review G3 to G8 are closed with these runs.

Open or thin: the margins are small, as in 1.2. The transmit window has
8.3 ps, hold at FF 1.9 ps on receive lane 1 and in shift, and `core_clk`
insertion at SS 345.2 ps of 350. The insertion's cause is the clock gates with
large groups behind them, whose own subtree adds the gate and up to three
levels below the main tree. The router's own option to copy clock gates made
no copy when tried, and copying them by a script of the flow was not tried. The RTL changes for timing add and remove registers, so there is no
proof of the 2.0 RTL against the 1.3 RTL, and the locked testbench is the
evidence that the function is kept (design review G9). `signoff/pending` is
empty.

Known weaknesses: mutant survivors 4 (a frame unit's `complete` stuck at 1 on
lane 3) and 22 (the waiter's write enable without `scan_mode`, which `make
bench` and `make scan-macro-enables` catch); survivor 4 changes no port under
legal traffic by the cycle argument of run 21, which is not machine-checked.
The late-load logic of the frame units is exercised only in the 1.25 ns runs
of `make bench`, since the lanes cannot reach it at 1.00 ns in simulation.
`errors` runs about 52,000 cycles against the bench's watchdog of 60,000. The
sign-off and `make bench` run seed 1 only. The chiplet model answers in core
cycles (32) at either period. Macro views are typical only, and the
synchronizer naming list in the synthesis script is written for four lanes.

## Using the repository

You need the installed sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS counts), the team's synthesis, layout, simulation and equivalence
tools (see [tools/README.rst](tools/README.rst) for their versions and the steps
they run), OpenROAD, Verilator, KLayout, the ASAP7 kit under `$FLOW_HOME`,
and `rumur` for the model checks.

| Command | What it does |
|---|---|
| `make test` | The CI checks: reference model tests, sign-off of the lock and of the sources at 1.00 ns (design, bench, coverage and mutants), the flow through placement, equivalence of the placed netlist, the early sign-off and the floorplan check (with its bad-input twin) |
| `make signoff` | The layout from a clean build, equivalence and views, the whole sign-off (`signoff/pianola_gse_1g.toml`), the power breakdown, the own checks and the output constraint comparison |
| `make place`, `make global-route`, `make route` | Synthesis, floorplan, placement and spare cells; then clock trees, repair and global route; then routing, fill and GDS |
| `make path-classes`, `make path-classes-final` | The placed layout's setup misses grouped by start and end unit, in both modes; the routed layout's classes under 60 ps of slack with extracted wires |
| `make views` | Hand-off views: LEF, Liberty and SPEF at SS, TT and FF, netlists, DEF, GDS, SDC, skew reports, abstract check, manifest |
| `make bench`, `make bench-random` | The eleven testbench runs on the RTL at core_clk periods of 1.00 ns and 1.25 ns (`TB_PERIODS`), and the same runs from random register values on four seeds at 1.00 ns |
| `make own-checks`, `make own-checks-bad` | Scan shift simulation, four-state reset simulation, macro enables in scan mode, SLVT share, gated share, floorplan figures, clock and skew reports, spare report, bench from random values; and each of them, with the bench's `-bad` targets, seen failing on a bad input |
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
- [doc/release.rst](doc/release.rst): release notes of 2.0, 1.3, 1.2, 1.1 and 1.0
- [runs/](runs/index.rst): the table of runs and a record of each run that
  decided something
