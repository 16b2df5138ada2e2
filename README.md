# Pianola-GSE

Pianola-GSE is the out-of-order feature gather engine beside one die-to-die port
of a graph neural network accelerator. It takes 32-bit line indices with a row
tag, returns each 64-byte line with its tag as a 512-bit tuple, and reads the
lines that miss its 512-line buffer from the feature-memory chiplet over a DDR
link: one transmit lane with a forwarded clock and four receive lanes on their
own clocks. Misses to one line are coalesced in 44 miss-status entries, and
tuples leave in any order. It is one flat block, `pianola_gse`, in ASAP7 at an
800 MHz core clock, with 19 macros and a scan shift mode.

<img src="doc/images/routed_1.1.png" width="280" alt="Routed layout of pianola_gse, release 1.1">

## Releases

**Release 1.1 is signed off.** It adds `LANE_ERRORS` (0x30), one 8-bit count
of bad frames per receive lane, as a functional ECO on the routed 1.0 layout:
278 cells added, none moved, resized or removed, 393 nets routed again, and
the pins, outline and placement of 1.0 kept. Run 14, `make signoff
FLOW_THREADS=8 SIGNOFF_ARGS=--record` in a clean checkout of commit 671f2a9,
gives SIGNOFF PASS with 28 checks passed, none failed (the lock check had no locked copy to compare with in that checkout), and every own check passes. Run 15 applies
the release bars (`--release`) to the same layout and gives SIGNOFF PASS with
30 checks passed, the lock check and the record check (23 of 23) among them. `signoff/pending` is empty. See
[runs/14_release_1_1.rst](runs/14_release_1_1.rst), the report excerpts in
[runs/reports/](runs/reports/) and the release notes in
[doc/release.rst](doc/release.rst). The picture above is the 1.1 layout, and
[doc/images/eco_cells.png](doc/images/eco_cells.png) shows the ECO cells on it.

Release 1.0 is the layout of commit 37959e7 (runs 12 and 13). Its sources and
flow are unchanged in this repository, and `make route` rebuilds its layout,
on which the ECO starts. To rebuild and sign off release 1.0 alone, check out
commit 37959e7 and run `make signoff FLOW_THREADS=8`, or run `make signoff-1.0
FLOW_THREADS=8` here.

## Targets and results

Release 1.1 figures come from run 14 (commit 671f2a9) and the project's own
checks and views on that layout, 1.0 figures from run 12 (commit 37959e7).
Macro timing and power rest on typical-only macro views, so those figures are
estimates.

| Target | Limit | 1.1 (run 14) | 1.0 (run 12) | Source |
|---|---|---|---|---|
| Setup and hold, both modes, SS, TT, FF | slack >= 0 | setup 9.1 ps (transmit window, SS), hold 0.3 ps (FF) | 9.1 ps, 2.9 ps | sign-off slack |
| core_clk setup at SS | slack >= 0 | 96.3 ps | 96.3 ps | sign-off timing report |
| Transmit pins against `tx_fclk` | ±40 ps | -4.4 to 11.0 ps (SS), -4.5 to 4.8 ps (FF) | same | own transmit skew report |
| Receive skew per lane | 50 ps | 28.2 ps (SS), 8.7 ps (FF) | same | own receive skew report |
| core_clk insertion and skew, SS | 350 ps, 80 ps | 334.1 ps, 68.8 ps | same | own clock report |
| core_clk insertion and skew, FF | 350 ps, 80 ps | 217.8 ps, 46.3 ps | same | own clock report |
| Hit latency | 7 cycles | 5 | 5 | bench workload |
| Hit throughput | 1.0 cycle per tuple | 1.000 | 1.000 | bench workload |
| Miss throughput | 1.8 cycles per line | 1.796 | 1.799 | bench workload |
| Miss throughput, TLAST on every index | 1.8 cycles per line | 1.796 | 1.798 | bench workload |
| Die area | 54,100 um² | 51,368 um² | 51,368 um² | sign-off goals |
| Utilization | 52% ± 1 | 52.72% routed | 52.65% | own floorplan figures |
| Standard cells | 100,000 ceiling | 65,266 synthesized, 83,246 routed | 65,138, 82,968 | synthesis, sign-off placement |
| Registers behind clock gates | none | 60.8% (144 gates) | 60.9% | `make gated-share` |
| SLVT share | 25% | 2.40% | 2.41% | own SLVT check |
| Power (TT, workload) | none | 139.31 mW | 139.39 mW | sign-off power |
| Static IR drop | 2.5% | 1.58% VDD, 1.66% VSS | same | sign-off ir |
| Coverage | 90% | 100% lines, 99.2% branches | 100% lines, 99.2% branches | sign-off coverage |
| Mutants caught | 85% / 70% | 90% (27 of 30), 95% (19 of 20) | 90% (27 of 30), 95% (19 of 20) | sign-off mutants |
| Macro enables in scan mode | 0 | 38 of 38 pins proved 0 (RTL, both netlists) | same | `make scan-macro-enables` |
| ECO against 1.0 (`[frozen]`) | pins, pin order, outline, placement kept | kept; 278 added, 0 moved, 0 resized, 0 removed, 393 nets rerouted | - | sign-off frozen |
| DRC, LVS | clean | pass | pass | sign-off |

## What is closed and what is open

Closed in 1.1: the lane error counts as an ECO (patch, added logic, insertion,
scan, clock, repair, fill, GDS, views), equivalence of the ECO netlist with the
patched RTL (sign-off `equiv` and `rtl`, and `make eco-equiv`), the test that
catches mutant 6 (bit 14 of REPLAYS, run 16), pictures of the layouts that
they describe, and the difference between the top's stand-alone constraints and the block's own at the outputs, now
measured on the 1.1 layout (`make output-constraints-diff`).

Open: mutant 4, for which no test was found (see below). No sign-off item is
open. The margins that stay thin are the transmit window
(9.1 ps of setup slack at SS), `core_clk` skew at SS (68.8 ps of 80 ps) and
the hold slack of `reg_wdata[5]` into `u_regs.request_timeout[5]` at FF
(0.3 ps, 5.0 ps in 1.0), which the new clock leaf buffers moved.

Known weaknesses: mutant survivors 4 (a frame unit's `complete` stuck at 1 on lane 3)
and 109 (`decide_first` without reset, 108 in the 1.0 draw), and survivor 22
(the waiter's write enable without `scan_mode`), which the sign-off bench
cannot see from the ports but `make bench` and `make scan-macro-enables`
catch. Survivor 4 changes only a hand-off load one cycle late, which by the
frame unit's beat pattern cannot carry the next frame's data, so no port
traffic was found that exposes it; it stays listed. Survivor 6 of run 14 (bit
14 of REPLAYS stuck at 0) is caught by the testbench of commit 7017654: run
16 (`--only lock,design,bench,coverage,mutants`) catches 28 of 30 mutants.
No whole sign-off has run on that testbench. `make bench` now takes about 30 minutes to build,
since the simulator compiles the bench's one large initial block (the
sign-off's own build takes about a minute). The frame unit reports at most 7
waiting drops (interface specification, Register port). Macro views are
typical only, and the synchronizer naming list in the synthesis script is
written for four lanes.

## Using the repository

You need the installed sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS counts), the team's synthesis, layout, simulation and equivalence
tools (see [tools/README.rst](tools/README.rst) for their versions and the steps
they run), OpenROAD, Verilator, KLayout, the ASAP7 kit under `$FLOW_HOME`,
`patch`, and `rumur` for the model checks.

| Command | What it does |
|---|---|
| `make test` | The CI checks: reference model tests, sign-off of the lock and of the 1.1 sources, bench, coverage and mutants, the flow through placement, equivalence of the placed netlist, the early sign-off and the floorplan check (with its bad-input twin) |
| `make signoff` | Release 1.1 from a clean build: the 1.0 layout and views, the ECO, its views, the whole sign-off (`signoff/pianola_gse_eco.toml`), the own checks and the output constraint comparison |
| `make signoff-1.0` | The same for the 1.0 layout alone (`signoff/pianola_gse.toml`) |
| `make route` | Synthesis, floorplan, placement, clock trees, routing, fill and GDS of 1.0 |
| `make eco-route` | The ECO on the routed 1.0 layout: patched sources, synthesis of the added logic, insertion, repair, fill, GDS, reports and pictures |
| `make eco-views`, `make views` | Hand-off views of 1.1 and 1.0: LEF, Liberty and SPEF at SS, TT and FF, netlists, DEF, GDS, SDC, skew reports, abstract check, manifest |
| `make eco-bench`, `make bench` | The nine testbench runs on the 1.1 and the 1.0 sources |
| `make eco-own-checks`, `make own-checks` | Scan shift simulation, four-state reset simulation, macro enables in scan mode, SLVT share, gated share, floorplan figures, clock and skew reports |
| `make model` | The Murphi models of the coalescer (outside CI) |

`make test` is the test command that CI runs (`.ci/run`).

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with the
  floorplan, clocking, the derivation of the main sizes and margins, and how
  release 1.1 goes in as an ECO
- [doc/interface.rst](doc/interface.rst): ports, registers, link formats and the
  outcome of every conflict
- [doc/design_review.rst](doc/design_review.rst): review findings, their fixes
  and the tests that cover them
- [doc/integration.rst](doc/integration.rst): hand-off views and integration notes
- [doc/release.rst](doc/release.rst): release notes of 1.1 and 1.0
- [runs/](runs/index.rst): the table of runs and a record of each run that
  decided something
