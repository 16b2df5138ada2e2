# Pianola-GSE

Pianola-GSE is the out-of-order feature gather engine beside one die-to-die port
of a graph neural network accelerator. It takes 32-bit line indices with a row
tag, returns each 64-byte line with its tag as a 512-bit tuple, and reads the
lines that miss its 512-line buffer from the feature-memory chiplet over a DDR
link: one transmit lane with a forwarded clock and four receive lanes on their
own clocks. Misses to one line are coalesced in 44 miss-status entries, and
tuples leave in any order. It is one flat block, `pianola_gse`, in ASAP7, with
19 macros and a scan shift mode. Releases 1.0 to 1.3 run at an 800 MHz core
clock. This tree holds release 2.0 in work, the 1.0 GHz speed grade of the same
function.

<img src="doc/images/routed.png" width="280" alt="Routed layout of pianola_gse, release 1.2">

The picture is the routed layout of release 1.2, which release 1.3 changes only in
metal. Release 2.0 is not laid out yet.

## Releases

**Release 2.0, the 1.0 GHz speed grade, is in work and not signed off.** It is
the release 1.3 function at a 1.00 ns `core_clk`, in the pins, pin order and
outline of release 1.2, with every other target of the block held
(`signoff/pianola_gse_1g.toml`, which includes the locked
`signoff/pianola_gse_1g.limits.toml`). This tree holds its first step:

- The 1.3 change is folded into the sources, with ERROR (`STATUS[24]`) as an
  ordinary register with a reset, on a scan chain.
- After a core reset the block drops answers and holds `idx_tready` low for a
  start-up window of 384 cycles, so that an answer at the chiplet's 300 ns
  bound from before the reset fills no new entry at 1.00 ns. `idx_tready` now
  rises 387 cycles after the reset, where 1.3 took 258 to 260.
- The testbench derives its timing from the period. Every run passes at
  1.00 ns and 1.25 ns (runs 26 and 27), and a run fails at once at a period that its
  grids of 16 cycles or its fastest receive clock cannot take
  (`make bench-period-bad`).
- A trial synthesis, placement and global route at 1.00 ns lists the paths to
  fix (run 25). The placed layout misses setup by up to 377 ps, and the flow's
  repairs take the cells past the utilization band. The timing work, and the
  layout and sign-off of 2.0, are still to come.

See [runs/25_speed_grade_function.rst](runs/25_speed_grade_function.rst) (runs 25 to 27) and
the specification's section "The 1.0 GHz speed grade".

**Release 1.3 is the last signed-off release**, at 800 MHz. It adds ERROR as a
metal-only ECO on the routed 1.2 layout. Run 23 gave SIGNOFF PASS for its
configuration, and run 24 passed the release bars with 30 checks (record 24
of 24); see [runs/22_release_1_3.rst](runs/22_release_1_3.rst) and the release
notes in [doc/release.rst](doc/release.rst).

Each release rebuilds from its own commit with `make signoff FLOW_THREADS=8`
in a clean checkout:

| Release | Commit | What `make signoff` builds there |
|---|---|---|
| 1.3 | 873816d | the 1.2 layout, checked against run 19's DEF, then the ECO on it (`make signoff-1.2` builds 1.2 alone) |
| 1.2 | aa889ff | the 1.2 layout |
| 1.1 | 671f2a9 | the 1.0 layout and the ECO of 1.1 on it (`make signoff-1.0` builds 1.0 alone) |
| 1.0 | 37959e7 | the 1.0 layout |

In this tree, `make signoff` builds the 2.0 layout from the sources and runs
the sign-off of `signoff/pianola_gse_1g.toml`. It has not been run, and it
cannot pass before the timing work.

## Targets and results

The 2.0 figures come from the trial of run 25 (commit 0ca5c23, placement and
global route, router estimates, ideal clocks at placement) and from run 26
(commit b874111 and the working build at 28307ad: testbench, coverage, mutants
and equivalence at 1.00 ns) and run 27 (commit b8b587f, the bench at other
seeds and both periods). The 1.3 figures come from run 23 (commit 873816d,
800 MHz). Macro timing and power rest on typical-only macro views, so those
figures are estimates.

| Target | Limit at 1.0 GHz | 2.0 in work | 1.3 at 800 MHz (run 23) | Source |
|---|---|---|---|---|
| `core_clk`, `tx_fclk` period | 1.00 ns (1.25 ns in 1.3) | 1.00 ns | 1.25 ns | constraints |
| Setup and hold, both modes, SS and FF | slack >= 0 | not met: -377.3 ps at placement (1,488 ends); -73.0 ps, transmit -65.2 ps and FF hold -1.6 ps at global route | setup 8.4 ps, hold 2.6 ps | run 25 stage reports; sign-off slack for 1.3 |
| Hit latency | 7 cycles | 5 | 5 | bench workload |
| Hit throughput | 1.0 cycle per tuple | 1.000 | 1.000 | bench workload |
| Miss throughput | 2.25 cycles per line (1.8 in 1.3) | 2.249 | 1.796 | bench workload |
| Miss throughput, TLAST on every index | 2.25 cycles per line (1.8 in 1.3) | 2.244 | 1.796 | bench workload |
| Every bench run at 1.00 and 1.25 ns | pass | pass, RTL at both, synthesized and placed netlists at 1.00 ns | 1.25 ns only | `make bench`, sign-off bench and gatesim |
| Stale answer at the 300 ns bound after a core reset | not taken | dropped; the window of 1.3 takes it at 1.00 ns | - | `reset_core`, `make bench-stale-bad` |
| Coverage | 90% | 100% lines, 99.2% branches | 100%, 99.2% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | 28, 20 | sign-off mutants |
| Equivalence of the placed netlist | proved | proved | proved | own equivalence proof |
| Die area | 51,368 um² | 51,368 um² (the 1.2 floorplan) | 51,368 um² | floorplan |
| Utilization | 52% ± 1 | 52.40% placed, 53.01% at global route (cells and macros over the core, run 25) | 52.74% routed | run 25 count; own floorplan figures for 1.3 |
| Standard cells | 100,000 ceiling | 65,107 synthesized, 77,568 placed, 83,480 at global route | 63,954, 82,004 | synthesis, flow |
| SLVT share | 25% | 3.0% at global route | 2.68% | own SLVT check |
| `core_clk` insertion, SS | 350 ps | 371.0 ps at global route (estimate) | 337.4 ps | flow report; own clock report for 1.3 |
| Transmit pins, receive skew, IR drop, DRC, LVS, power | as in 1.3 | not measured | met | sign-off, own reports |

## What is closed and what is open

Closed in this step of 2.0: the 1.3 function folded into the sources with
ERROR on a scan chain; the start-up window after a core reset for the
chiplet's 300 ns bound at 1.00 ns, with its test seen failing on the window of
1.3; a testbench whose timing follows the period, passing every run at
1.00 ns and 1.25 ns, with the alignment monitor's late-load targets demanded
at 1.25 ns only; the sign-off's bench, coverage and mutant bars at 1.00 ns;
the path classes of the trial placement with a planned fix for each; and the
global route at the middle channel's mouth with and without the density cap
(no overflow either way, so the cap is off).

Open for 2.0: setup at 1.00 ns (the match and allocate loop, the fill
hand-off, the retire step, the waiter macro read, the candidate check and the
north ports, specification section "Timing plan"); the area, since the flow's
repairs reach 53.01% at global route against the band's 53%; `core_clk`
insertion (371 ps at global route); hold at FF; the layout, the whole
sign-off and the hand-off views. `signoff/pending` is empty because no whole
sign-off of 2.0 has run.

Known weaknesses: mutant survivors 4 (a frame unit's `complete` stuck at 1 on
lane 3) and 22 (the waiter's write enable without `scan_mode`, which `make
bench` and `make scan-macro-enables` catch); survivor 4 changes no port under
legal traffic by the cycle argument of run 21, which is not machine-checked.
The late-load logic of the frame units is exercised only in the 1.25 ns runs
of `make bench`, since the lanes cannot reach it at 1.00 ns in simulation. The
sign-off and `make bench` run seed 1 only. Every run has passed with seeds 1 to
6 at both periods, and `errors`, whose failure-check sections release answers
at every lane beat near their target, with seeds 1 to 14. The chiplet model
answers in core cycles (32) at either period. Macro views are typical only,
and the synchronizer naming list in the synthesis script is written for four
lanes.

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
| `make path-classes` | The placed layout's setup misses grouped by start and end unit, in both modes |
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
- [doc/release.rst](doc/release.rst): release notes of 1.3, 1.2, 1.1 and 1.0
- [runs/](runs/index.rst): the table of runs and a record of each run that
  decided something
