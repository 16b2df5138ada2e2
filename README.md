# Pianola-GSE

Pianola-GSE is the out-of-order feature gather engine beside one die-to-die port
of a graph neural network accelerator. It takes 32-bit line indices with a row
tag, returns each 64-byte line with its tag as a 512-bit tuple, and reads the
lines that miss its 512-line buffer from the feature-memory chiplet over a DDR
link: one transmit lane with a forwarded clock and four receive lanes on their
own clocks. Misses to one line are coalesced in 44 miss-status entries, and
tuples leave in any order. It is one flat block, `pianola_gse`, in ASAP7 at an
800 MHz core clock, with 19 macros and a scan shift mode.

<img src="doc/images/routed.png" width="280" alt="Routed layout of pianola_gse">

**The block is signed off.** Run 12, `make signoff FLOW_THREADS=8
SIGNOFF_ARGS=--record` in a clean checkout of commit 37959e7, gives SIGNOFF
PASS with 28 checks passed, and every own check passes. Run 13 applies the
release bars (`--release`) to the same layout and gives SIGNOFF PASS with 29
checks passed, the record check included. `signoff/pending` is empty. The
report excerpts are
[runs/reports/run12_signoff.txt](runs/reports/run12_signoff.txt) and
[runs/reports/run13_release.txt](runs/reports/run13_release.txt), and the
records [runs/12_signoff_pass.rst](runs/12_signoff_pass.rst) and
[runs/13_release.rst](runs/13_release.rst). The layout picture above is that
layout. Later commits change only documents, run records and the bench
harness, not the design, constraints or flow.

## Targets and results

Figures from run 12 (commit 37959e7) and the project's own checks and views
on that layout. Macro timing and power rest on typical-only macro views, so
those figures are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup and hold, both modes, SS, TT, FF | slack >= 0 | worst setup 9.1 ps (transmit window, SS), hold 2.9 ps (FF) | sign-off slack |
| core_clk setup at SS | slack >= 0 | 96.3 ps | sign-off timing report |
| Transmit pins against `tx_fclk` | ±40 ps | -4.4 to 11.0 ps (SS), -4.5 to 4.8 ps (FF) | own transmit skew report |
| Receive skew per lane | 50 ps | 28.2 ps (SS), 8.7 ps (FF) | own receive skew report |
| core_clk insertion and skew, SS | 350 ps, 80 ps | 334.1 ps, 68.8 ps | own clock report |
| core_clk insertion and skew, FF | 350 ps, 80 ps | 217.8 ps, 46.3 ps | own clock report |
| Hit latency | 7 cycles | 5 | bench workload |
| Hit throughput | 1.0 cycle per tuple | 1.000 | bench workload |
| Miss throughput | 1.8 cycles per line | 1.799 | bench workload |
| Miss throughput, TLAST on every index | 1.8 cycles per line | 1.798 | bench workload |
| Die area | 54,100 um² | 51,368 um² | sign-off goals |
| Utilization | 52% ± 1 | 52.65% routed | own floorplan figures |
| Standard cells | 100,000 ceiling | 65,138 synthesized, 82,968 routed | synthesis, own SLVT check |
| Registers behind clock gates | none | 60.9% (144 gates) | `make gated-share` |
| SLVT share | 25% | 2.41% | own SLVT check |
| Power (TT, workload) | none | 139.4 mW (150.6 mW before the gates, run 6) | sign-off power |
| Static IR drop | 2.5% | 1.58% VDD, 1.66% VSS | sign-off ir |
| Coverage | 90% | 100% lines, 99.2% branches | sign-off coverage |
| Mutants caught | 85% / 70% | 90% (27 of 30), 95% (19 of 20) | sign-off mutants |
| Macro enables in scan mode | 0 | 38 of 38 pins proved 0 (RTL, both netlists) | `make scan-macro-enables` |
| DRC, LVS | clean | pass | sign-off |

## What is closed and what is open

Closed: the transmit window (core_clk pin beside the transmit pins, see
[runs/09_transmit_window.rst](runs/09_transmit_window.rst)), the outline at
52% from the routed cells ([runs/10_cell_growth.rst](runs/10_cell_growth.rst)),
clock gating, the TLAST miss rate, equivalence naming without `[[retimed]]`
(the sign-off's rtl check now reads the sources and passes), the scan-mode
macro write (`make bench` and `make scan-macro-enables`), the scripted ECO
stage (`16_eco`), the receive skew margin (capture registers over their pins,
run 12), and SIGNOFF PASS from a clean checkout.

Open: no sign-off item. The margins that stay thin are the transmit window
(9.1 ps of setup slack at SS) and core_clk skew at SS (68.8 ps of its 80 ps).
The RTL changed after the freeze at 62f4335 for the clock gates, the batch
numbering, the transmit output and the egress queue entries, each with its
reason in the run records and the design review.

Known weaknesses: mutant survivors 4 and 6 (a frame unit's `complete`, a
counter bit) and 108 (`decide_first` without reset), and survivor 22 (the
waiter's write enable without `scan_mode`), which the sign-off bench cannot
see from the ports but `make bench` and `make scan-macro-enables` catch; two
model counterexamples that the RTL cannot be driven into; the first-cycle
bypass alignments hit once per `hazards` run; macro views typical only; the
synchronizer naming list in the synthesis script is written for four lanes.
`make bench-fourstate` passes its nine runs on the RTL of commit 37959e7,
after its harness learned to skip the simulator's closing warning summary.

## Using the repository

You need the installed sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS counts), the team's synthesis, layout, simulation and equivalence
tools (see [tools/README.rst](tools/README.rst) for their versions and the steps
they run), OpenROAD, Verilator, KLayout, the ASAP7 kit under `$FLOW_HOME`, and
`rumur` for the model checks.

| Command | What it does |
|---|---|
| `make test` | The CI checks: reference model tests, sign-off of the lock, sources, bench and mutants, the flow through placement, equivalence of the placed netlist, the early sign-off and the floorplan check (with its bad-input twin) |
| `make bench` | The nine testbench runs on the RTL |
| `make model` | The Murphi models of the coalescer (outside CI) |
| `make route` | Synthesis, floorplan, placement, clock trees, routing, fill and GDS |
| `make views` | Hand-off views: LEF, Liberty and SPEF at SS, TT and FF, netlists, DEF, GDS, SDC, skew reports, abstract check, manifest |
| `make signoff` | Everything from a clean build, the whole sign-off run and the project's own checks |
| `make own-checks` | Scan shift simulation, four-state reset simulation, macro enables in scan mode, SLVT share, floorplan figures, clock and skew reports |

`make test` is the test command that CI runs (`.ci/run`).

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with the
  floorplan, clocking and the derivation of the main sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, registers, link formats and the
  outcome of every conflict
- [doc/design_review.rst](doc/design_review.rst): review findings, their fixes
  and the tests that cover them
- [doc/integration.rst](doc/integration.rst): hand-off views and integration notes
- [runs/](runs/index.rst): the table of runs and a record of each run that
  decided something
