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

**The block is not signed off.** The last whole sign-off run (run 8, `make
signoff` at commit e2089a6 on the layout of run 6) gives SIGNOFF OPEN: 28
checks pass, and slack stays open on the transmit window, listed with the
other open items in `signoff/pending`.

## Targets and results

The figures come from the whole sign-off run of commit 7bd720b (run 6 in
[runs/](runs/index.rst)), from the project's own checks on that layout, from
the testbench's workload run, and, for the mutants, from run 7 (the sign-off's
source and netlist-simulation groups on the final testbench, commit 738dd4f). Timing is after extraction, with 5% OCV and the
locked uncertainties. Macro timing and power rest on typical-only macro views,
so those figures are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk period, both corners | 1.25 ns | met on every core_clk path | sign-off slack, run 6 |
| rx_fclk period, both corners | 1.00 ns | met | sign-off slack, run 6 |
| Transmit pins against `tx_fclk` | ±40 ps | 23.3 ps (SS), 8.3 ps (FF) | own transmit skew report, run 6 |
| Transmit window as locked (40 ps uncertainty, 5% derate) | slack ≥ 0 | setup -83.0 ps, hold -38.4 ps (SS) | sign-off slack, run 6 (open) |
| Receive skew per lane, pin to capture register | 50 ps | 37.5 ps (SS), 14.1 ps (FF) | own receive skew report, run 6 |
| core_clk insertion and skew at SS | 350 ps, 80 ps | 290.2 ps, 27.5 ps | own clock report, run 6 |
| Hit latency | 7 cycles | 5 cycles | bench workload run |
| Hit throughput | 1.0 cycle per tuple | 1.000 | bench workload run |
| Miss throughput | 1.8 cycles per line | 1.799 | bench workload run |
| Standard cells | about 50,000 planned, 100,000 ceiling | 72,638 synthesized, 93,654 routed | synthesis, own SLVT check, run 6 |
| Outline | 1.4:1, taller than wide | 185.76 x 260.01 um (1.400) | own floorplan check, run 6 |
| Utilization | 52% | 52.0% at the floorplan, 58.36% routed | own floorplan check, run 6 (open) |
| SLVT share | 25% | 0.02% | own SLVT check, run 6 |
| Static IR drop | 2.5% | within the limit | sign-off ir, run 6 |
| Power (TT, workload) | none | 150.6 mW | sign-off power, run 6 |
| Coverage (lines and branches) | 90% | passes | sign-off coverage, run 6 |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 in control logic | sign-off mutants, run 7 |
| DRC, LVS, antennas, routing | clean | clean (the kit has no antenna rules) | sign-off, run 6 |

## What is closed and what is open

Closed:

- Full-size RTL (`ENTRIES` = 44), the testbench (eight runs, all passing on the
  RTL and on the synthesized and routed netlists), coverage, and both Murphi
  models with every broken rule caught (`make model`).
- Layout to GDS on the designed floorplan, with 16 scan chains stitched by
  location, designed clock trees, matched receive and transmit pin paths, a
  power grid with M7 supply pins, and the hand-off views (`make views`).
- Equivalence of the routed netlist with the RTL, clock-domain crossings,
  setup and hold in both modes at SS and FF on every path but the transmit
  window, electrical checks, IR drop, DRC and LVS.
- The project's own checks: scan shift through every chain, four-state reset,
  SLVT share, outline, clock insertion and skew, receive and transmit skew.

Open (listed in `signoff/pending`):

- The transmit window: the locked limits give `tx_fclk` a 40 ps setup
  uncertainty inside a ±40 ps window and derate the whole shared clock path,
  which no layout can meet. The measured pin offsets meet the requirement.
  The locked limit misstates the requirement and is left as it is.
- Routed utilization is 58.36% against the floorplan's 52%.

RTL freeze: the RTL is frozen at commit 62f4335. The routed layouts, the whole
sign-off runs and the testbench since then have called for no RTL change, and
from here on an RTL change needs a reason from a report, a review or a failing
test. Coverage joined CI at the freeze.

Known weaknesses, listed rather than hidden:

- One mutant in the draw over all modules survives: the waiter macro's write
  left enabled in scan mode (`rtl/gse_rf_waiter.sv`), which shows only while
  `scan_mode` is 1, where the specification defines no function to test. In the control draw, `decide_first` without reset survives; it
  reloads at every edge and is 0 throughout any legal reset, so no port shows it.
- Two of the model counterexamples (a generation wrap within the answer
  bound, and an answer arriving after the tag sweep) cannot be driven on the
  RTL, because the chiplet's 240-cycle answer bound rules them out. Their tests
  only show that answers inside the bound are dropped.
- The first-cycle bypass alignments are hit once each per `hazards` run. The
  answers of that section are released at one phase of the receive clocks, so
  every round sees the same receive latency and the hit falls at offset 9 or
  10 of the swept 0 to 15 (seeds 1 to 8). `make bench` fails if a latency
  change of more than 5 cycles moves it out of the window.
- Macro timing and power come from typical-only views (estimates).

## Using the repository

You need the installed sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS counts), the team's synthesis, layout, simulation and equivalence
tools (see [tools/README.rst](tools/README.rst) for their versions and the steps
they run), OpenROAD, Verilator, KLayout, the ASAP7 kit under `$FLOW_HOME`, and
`rumur` for the model checks.

| Command | What it does |
|---|---|
| `make test` | The CI checks: reference model tests, sign-off of the lock, sources, bench and mutants, the flow through placement, equivalence of the placed netlist, the early sign-off and the floorplan check (with its bad-input twin) |
| `make bench` | The eight testbench runs on the RTL |
| `make model` | The Murphi models of the coalescer (outside CI) |
| `make route` | Synthesis, floorplan, placement, clock trees, routing, fill and GDS |
| `make views` | Hand-off views: LEF, Liberty and SPEF at SS and FF, netlist, DEF, GDS and SDC |
| `make signoff` | Everything from a clean build, the whole sign-off run and the project's own checks |
| `make own-checks` | Scan shift simulation, four-state reset simulation, SLVT share, floorplan figures, clock and skew reports |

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
