# Pianola-GSE

Pianola-GSE is the out-of-order feature gather engine beside one die-to-die port
of a graph neural network accelerator. It takes 32-bit line indices with a row
tag, returns each 64-byte line with its tag as a 512-bit tuple, and reads the
lines that miss its 512-line buffer from the feature-memory chiplet over a DDR
link: one transmit lane with a forwarded clock and four receive lanes on their
own clocks. Misses to one line are coalesced in 44 miss-status entries, and
tuples leave in any order. It is one flat block, `pianola_gse`, in ASAP7 at an
800 MHz core clock, with 19 macros and a scan shift mode.

<img src="doc/images/routed.png" width="280" alt="Routed layout of pianola_gse, release 1.2">

## Releases

**Release 1.3 is signed off.** It adds ERROR, `STATUS[24]`, which tells
firmware that a lane dropped a bad frame or an entry failed since `STATUS` was
last written, as a metal-only ECO on the routed 1.2 layout. The 1.2 sources and
flow stay in `rtl/`, `tb/` and `flow/` and rebuild the 1.2 layout, which `make`
checks against run 19's DEF. The RTL, model and testbench change is the patch
`eco/error_bit.patch`, and the ECO (`eco/eco.mk`) maps the new logic onto 28
spare cells and routes only the 53 nets that it touches, on M2 to M6. No cell
is added, removed, resized or moved, and the masks from V6 up, the pins, the
outline and the clock tree are those of 1.2, which the sign-off's `[frozen]`
check confirms. Run 23, `make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record` in
a clean checkout of commit 873816d, gives SIGNOFF PASS for
`signoff/pianola_gse_eco.toml` and every own check passes. Run 24 applies the
release bars (`--release`) to the same layout and gives SIGNOFF PASS with 30
checks passed, the lock check and the record check (24 of 24 figures) among
them. `signoff/pending` is empty. See
[runs/22_release_1_3.rst](runs/22_release_1_3.rst) and the release notes in
[doc/release.rst](doc/release.rst).
[doc/images/eco_spares.png](doc/images/eco_spares.png) shows the used spares
(red) and the new wires (yellow) on the layout. The picture above is the 1.2
layout, which 1.3 changes only in these wires.

Release 1.2 (commit aa889ff, runs 19 and 20) lays out the 1.1 design afresh
for lower power: 332 clock gates put 79.0% of the registers behind a gate, and
standard-cell power on the workload fell from 32.79 mW to 27.99 mW. Its pins,
pin order and outline are those of 1.1, and 45 clusters of spare cells stand in
its base. `make signoff-1.2 FLOW_THREADS=8` builds and signs it off from this
tree.

Release 1.1 (commit 671f2a9, runs 14 and 15) added `LANE_ERRORS` as an ECO on
the 1.0 layout; its sources are folded into `rtl/` and `tb/` here. To rebuild
and sign off 1.1, check out commit 671f2a9 and run `make signoff
FLOW_THREADS=8`, which builds the 1.0 layout and the ECO on it. Release 1.0 is
the layout of commit 37959e7 (runs 12 and 13): check it out and run `make
signoff FLOW_THREADS=8`, or run `make signoff-1.0 FLOW_THREADS=8` at commit
671f2a9.

## Targets and results

Release 1.3 figures come from run 23 (commit 873816d) and the project's own
checks and views on its layout, release 1.2 figures from run 19 (commit
aa889ff). Macro timing and power rest on typical-only macro views, so those
figures are estimates.

| Target | Limit | 1.3 (run 23) | 1.2 (run 19) | Source |
|---|---|---|---|---|
| Setup and hold, both modes, SS, TT, FF | slack >= 0 | setup 8.4 ps (transmit window, SS), hold 2.6 ps (FF) | 8.4 ps, 2.6 ps | sign-off slack |
| core_clk setup at SS | slack >= 0 | 94.7 ps | 95.1 ps | sign-off timing report |
| Paths through the new logic, setup SS / hold FF | slack >= 0 | 184.7 ps / 161.8 ps | - | ECO path report (`eco/paths.tcl`) |
| Cells added, removed, resized, moved against 1.2 | 0 (metal only) | 0, 0, 0, 0 | - | sign-off frozen |
| Nets routed again | the touched nets | 53, all touched by the ECO | - | sign-off frozen, ECO report |
| Masks V6 to M9, pins, pin order, outline, clock tree | kept | kept | pins, order, outline kept against 1.1 | sign-off frozen |
| Standard-cell power (TT, workload) | 29.50 mW | 27.98 mW | 27.99 mW | sign-off goal |
| Power (TT, workload) | none | 134.42 mW | 134.43 mW | sign-off power |
| Transmit pins against `tx_fclk` | ±40 ps | -3.9 to 11.8 ps (SS), -4.4 to 5.2 ps (FF) | the same | own transmit skew report |
| Receive skew per lane | 50 ps | 27.9 ps (SS), 9.0 ps (FF) | the same | own receive skew report |
| core_clk insertion and skew, SS | 350 ps, 80 ps | 337.4 ps, 53.3 ps | the same | own clock report |
| core_clk insertion and skew, FF (own extraction) | 350 ps, 80 ps | 231.4 ps, 46.6 ps | the same (run 22) | own clock report |
| Hit latency | 7 cycles | 5 | 5 | bench workload |
| Hit throughput | 1.0 cycle per tuple | 1.000 | 1.000 | bench workload |
| Miss throughput | 1.8 cycles per line | 1.796 | 1.796 | bench workload |
| Miss throughput, TLAST on every index | 1.8 cycles per line | 1.796 | 1.796 | bench workload |
| Die area | 54,100 um² | 51,368 um² | 51,368 um² | sign-off goals |
| Utilization | 52% ± 1 | 52.74% routed, spares included | 52.74% | own floorplan figures |
| Spare cells | 0.5% to 1%, within 25 um | 675 in 45 clusters, 0.59%, 24.1 um; 28 in use | 675, none in use | own spare report |
| Standard cells | 100,000 ceiling | 63,954 synthesized (1.3 RTL), 82,004 placed | 63,800, 82,004 | synthesis, sign-off placement |
| SLVT share | 25% | 2.68% | 2.68% | own SLVT check |
| Static IR drop | 2.5% | 1.58% VDD, 1.66% VSS | the same | sign-off ir |
| Coverage | 90% | 100% lines, 99.2% branches | 100%, 99.2% | sign-off coverage |
| Mutants caught | 85% / 70% | 93.3% (28 of 30), 100% (20 of 20) | 93.3%, 90% | sign-off mutants |
| Macro enables in scan mode | 0 | 38 of 38 pins proved 0 | same | `make scan-macro-enables` |
| DRC, LVS | clean | pass | pass | sign-off |

## What is closed and what is open

Closed in 1.3: ERROR in `STATUS` with its testbench run, model and interface
text, built from spares with metal and vias alone; both equivalence checks of
the sign-off and the project's own proof of the ECO netlist; the scan shift
simulation on the ECO netlist; the four-state check with `reg_rdata` sampled;
the FF clock figures of 1.2 measured again with their own extraction (run 22,
unchanged); tests that catch mutant survivors 91 and 110 (run 21); and the
cause of run 19's global route overflow, with the change for the next layout
(run record of 1.3).

Open: no sign-off item is open. The margins that stay thin are those of 1.2:
the transmit window (8.4 ps of setup slack at SS), the hold slack at FF of the
receive lanes and of shift mode (2.6 ps), and `core_clk` insertion at SS
(337.4 ps of 350 ps).

Known weaknesses: mutant survivors 4 (a frame unit's `complete` stuck at 1 on
lane 3) and 22 (the waiter's write enable without `scan_mode`, which `make
bench` and `make scan-macro-enables` catch). Survivor 4 changes no port under
legal traffic by the cycle argument of run 21, which is not machine-checked.
The project's equivalence proof of the ECO netlist names the spare flop as the
RTL register in the proved copy, without which the prover ran out of budget.
The global route overflow at the middle channel (design review F2) stays in
the 1.2 base until the next new layout. 31 of the 90 spare flops are tied,
since no register leaf lies within 20 um of them (specification, Spare cells).
The frame unit reports at most 7 waiting drops (interface specification,
Register port). Macro views are typical only, and the synchronizer naming list
in the synthesis script is written for four lanes.

## Using the repository

You need the installed sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS counts), the team's synthesis, layout, simulation and equivalence
tools (see [tools/README.rst](tools/README.rst) for their versions and the steps
they run), OpenROAD, Verilator, KLayout, the ASAP7 kit under `$FLOW_HOME`,
and `rumur` for the model checks.

| Command | What it does |
|---|---|
| `make test` | The CI checks: reference model tests, sign-off of the lock and of the sources, bench, coverage and mutants, the patched 1.3 sources' model tests, design and bench, the flow through placement, equivalence of the placed netlist, the early sign-off and the floorplan check (with its bad-input twin) |
| `make signoff` | Release 1.3 from a clean build: the 1.2 layout checked against its DEF of record, equivalence and views, the ECO (`make eco-route`), its equivalence and views, the whole sign-off (`signoff/pianola_gse_eco.toml`), the power breakdown, the own checks and the output constraint comparison of the ECO layout |
| `make signoff-1.2` | Release 1.2 alone from the same tree, with `signoff/pianola_gse.toml` |
| `make eco-route`, `make eco-views`, `make eco-own-checks` | The ECO stages, reports and pictures; the 1.3 views in `build/eco/views`; the own checks on the ECO layout |
| `make route` | Synthesis, floorplan, placement, spare cells, clock trees, routing, fill and GDS |
| `make views` | Hand-off views: LEF, Liberty and SPEF at SS, TT and FF, netlists, DEF, GDS, SDC, skew reports, abstract check, manifest |
| `make bench`, `make bench-random` | The eleven testbench runs on the RTL at core_clk periods of 1.00 ns and 1.25 ns (`TB_PERIODS`), and the same runs from random register values on four seeds at 1.00 ns |
| `make own-checks` | Scan shift simulation, four-state reset simulation, macro enables in scan mode, SLVT share, gated share, floorplan figures, clock and skew reports, spare report, bench from random values |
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
