# Pianola-GSE tool commands

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Synthesis, run as a script that reads TOP, SYNTH_DIR, SYNTH_FILES, SYNTH_SDC and THREADS
SYNTH = $(GATESYN) tools/synth.tcl

# The router, which takes OpenROAD's command line (OPENROAD_EXE for the layout flow)
PNR = $(LAYPNR)
PNR_EXE = $(shell command -v $(LAYPNR))

# The simulator: a four-state run, and a two-state build from Verilator's options
SIM = $(POPPY) sim
SIM_VERILATE = $(POPPY) verilate
SIM_FOURSTATE = $(POPPY) sim --timescale 1ns/1ps --threads 2 --build-threads 2 -f

# Equivalence of a netlist with the RTL: --top, --netlist, --stages, --work, then the sources
EQUIV = python3 tools/equiv.py

# Options of the router's own for the clock tree, hold repair and detailed route stages
CLOCK_TREE_HOOK = tools/clock_tree_hook.tcl
HOLD_REPAIR_HOOK = tools/hold_repair_hook.tcl
DETAIL_ROUTE_HOOK = tools/detail_route_hook.tcl
export CLOCK_TREE_HOOK HOLD_REPAIR_HOOK DETAIL_ROUTE_HOOK

# Own checks
# A netlist runs in the simulator from its cells' functions alone, without their timing. The file list
# follows the last option, as for SIM_FOURSTATE.
SIM_GATES = $(POPPY) sim --timescale 1ns/1ps --threads 2 --build-threads 2 -nospecify -f

# Equivalence of one unit's new RTL with an older form of it: both start from reset, clock gates stand for
# enables, and a reset that ends at a clock edge counts as ended after it
UNIT_EQUIV = python3 tools/unit_equiv.py
# The settings of the first release 2.0 unit check, which count that edge and compare gates as cells
UNIT_EQUIV_FIRST = $(UNIT_EQUIV) --mode replace --race free --clock-gates as_cells
