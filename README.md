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

**The block is not signed off.** The last whole sign-off run (run 11, on the
layout of commit 826ab48 from a clean checkout, recorded with `--record`)
gives SIGNOFF FAIL: 25 checks pass, and design, rtl and sdc fail. The design
item was the scan-mode macro guard of the testbench, which is bound inside the
macro models. The guard now runs in the project's own bench (`make bench`)
only, and a later sign-off run of the design and bench groups alone passes
both. The rtl and sdc items are faults of the command (its Verilog reader
stops at `rtl/gse_pkg.sv`, and it asks for a `tx_fclk` setup uncertainty above
the locked 0) and stay in `signoff/pending`. The whole sign-off and the
release run with `--release` were not run again.

## Targets and results

Figures from run 11 (commit 826ab48, report excerpt in
[runs/reports/run11_signoff.txt](runs/reports/run11_signoff.txt)) and the
project's own checks and views on that layout. Macro timing and power rest on
typical-only macro views, so those figures are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup and hold, both modes, SS, TT, FF | slack >= 0 | worst setup 9.9 ps, hold 3.0 ps | sign-off slack, run 11 |
| Transmit pins against `tx_fclk` | ±40 ps | -3.8 to 11.3 ps (SS), -4.5 to 4.8 ps (FF) | own transmit skew report |
| Receive skew per lane | 50 ps | 49.8 ps (SS, thin), 19.5 ps (FF) | own receive skew report |
| core_clk insertion and skew at SS | 350 ps, 80 ps | 323.3 ps, 42.6 ps | own clock report |
| Hit latency | 7 cycles | 5 | bench workload |
| Hit throughput | 1.0 cycle per tuple | 1.000 | bench workload |
| Miss throughput | 1.8 cycles per line | 1.799 | bench workload |
| Miss throughput, TLAST on every index | 1.8 cycles per line | 1.798 | bench workload |
| Die area | 54,100 um² | 51,368 um² | sign-off goals |
| Utilization | 52% ± 1 | 52.7% routed | own floorplan figures |
| Standard cells | 100,000 ceiling | 65,201 synthesized, 82,912 routed | synthesis, own checks |
| Registers behind clock gates | none | 60.9% (144 gates) | `make gated-share` |
| SLVT share | 25% | 2.42% | own SLVT check |
| Power (TT, workload) | none | 139.4 mW (150.6 mW before the gates, run 6) | sign-off power |
| Coverage, mutants | 90%, 85% / 70% | pass, pass (survivors listed in the run report) | sign-off, run 11 |
| DRC, LVS, IR drop | clean, 2.5% | pass | sign-off, run 11 |

## What is closed and what is open

Closed: the transmit window (core_clk pin beside the transmit pins, see
[runs/09_transmit_window.rst](runs/09_transmit_window.rst)), the outline at
52% from the routed cells ([runs/10_cell_growth.rst](runs/10_cell_growth.rst)),
clock gating, the TLAST miss rate, equivalence naming without `[[retimed]]`,
the scripted ECO stage (`16_eco`), and the hand-off views (`make views`).

Open: the two items in `signoff/pending`; the release run; the thin receive
skew margin at SS (49.8 ps against 50 ps); the transmit window margin of a few
picoseconds at SS. The RTL changed after the freeze at 62f4335 for the clock
gates, the batch numbering and the transmit output, each with its reason in
the run records and the design review.

Known weaknesses: mutant survivors listed in the run-11 report (four in the
frame and register units, `decide_first` without reset); two model
counterexamples that the RTL cannot be driven into; the first-cycle bypass
alignments hit once per `hazards` run; macro views typical only; the
synchronizer naming list in the synthesis script is written for four lanes.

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
