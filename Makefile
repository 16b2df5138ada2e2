# Pianola-GSE build

SHELL := /bin/bash
.DEFAULT_GOAL := help
TOP := pianola_gse

# Line buffer data macros: kind and count per bank
# fakeram_256x128:4 builds release 2.0.1, and fakeram7_256x256:2 the wide-macro derivative, release 3.0.1, in a
# build folder of its own. Synthesis, equivalence, the layout, the checks and the bench read the setting.
DATA_MACRO ?= fakeram_256x128:4
DATA_KIND := $(word 1,$(subst :, ,$(DATA_MACRO)))
DATA_PER_BANK := $(word 2,$(subst :, ,$(DATA_MACRO)))
ifeq ($(DATA_MACRO),fakeram_256x128:4)
BUILD := build
DESIGN_FILE := design.json
SIGNOFF_NAME := $(TOP)_1g
DEFAULT_RELEASE := 2.0.1
else ifeq ($(DATA_MACRO),fakeram7_256x256:2)
BUILD := build/w
DESIGN_FILE := designs/$(TOP)_w.json
SIGNOFF_NAME := $(TOP)_w
DEFAULT_RELEASE := 3.0.1
else
$(error DATA_MACRO is fakeram_256x128:4 or fakeram7_256x256:2, not $(DATA_MACRO))
endif
export DATA_KIND DATA_PER_BANK
CONFIG := signoff/$(SIGNOFF_NAME).toml
THREADS ?= 8
SIGNOFF_CORES ?= 8
# More options of the sign-off run, such as --record after a change that moves its figures
SIGNOFF_ARGS ?=

# Release that the views name
VIEW_RELEASE ?= $(DEFAULT_RELEASE)
export VIEW_RELEASE

# Flow and kit locations, unless the environment gives them
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

include tools/tools.mk
include flow/synth.mk
include flow/flow.mk
include scripts/checks.mk
include tb/tb.mk
include tb/lockstep.mk
include murphi/model.mk
include scripts/output_diff.mk
include scripts/power.mk
include scripts/rtl_proofs.mk

.PHONY: help test model-test ci-signoff ci-signoff-w ci-equiv signoff signoff-run views-all

help:
	@echo "make test       checks of every landing: model tests, sign-off of the sources, bench, coverage and mutants,"
	@echo "                the flow through placement, equivalence, early sign-off, floorplan check"
	@echo "make bench      testbench runs on the RTL"
	@echo "make lockstep   every bench run with the 1.3 reference RTL beside the design, each output port compared"
	@echo "make model      Murphi models of the coalescer (outside CI)"
	@echo "make rtl-proofs sequential equivalence of every unit that release 2.0 changed with its 1.3 form"
	@echo "                (make rtl-proofs-open: the undecided units with open tools, PDR or a bound,"
	@echo "                make rtl-proofs-invariants: the same units with invariants, by induction)"
	@echo "make synth      synthesis at the slow corner"
	@echo "make place      layout through detailed placement"
	@echo "make route      clock trees, routing, fill, final database and GDS"
	@echo "make views      hand-off views: LEF, Liberty and SPEF at SS, TT and FF, netlists, DEF, GDS, SDC, skew reports"
	@echo "make signoff    the layout from a clean build, equivalence, views, the sign-off command, the own checks"
	@echo "                and the output constraint comparison"
	@echo "make views-all  the hand-off views of release 2.0.1 and of the wide-macro derivative, release 3.0.1"
	@echo "Give DATA_MACRO=fakeram7_256x256:2 to any target for the wide-macro derivative, built under build/w."

# Reference model tests
model-test:
	@echo "model-test: reference model against its vectors"
	python3 -m pytest -q tests

# Sign-off groups that need only the sources (coverage from RTL freeze on)
ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci -j $(SIGNOFF_CORES)

# The derivative's lock, design and bench, whatever the build's setting
ci-signoff-w:
	signoff run signoff/$(TOP)_w.toml --only lock,design,bench --out build/w/signoff/ci -j $(SIGNOFF_CORES)

# Equivalence of the placed netlist, the last that the CI flow builds
ci-equiv: flow-ci
	$(MAKE) equiv EQUIV_NETLIST=$(FLOW_DIR)/11_detail.v

test: model-test ci-signoff ci-signoff-w flow-ci ci-equiv early check-floorplan check-floorplan-bad check-floorplan-turned-bad

# Start of the frozen pins and outline for the derivative's sign-off
# The die, rows, pins and the eleven other macros are those of the release 1.2 start, without its eight 256x128,
# because the sign-off reads the start with the build's libraries, which have no 256x128 in the derivative.
# [frozen] keeps no macro.
FROZEN_START_W := build/w/layout/$(notdir $(FLOORPLAN_START))
$(FROZEN_START_W): $(FLOORPLAN_START)
	@mkdir -p $(@D)
	awk '/^COMPONENTS / {print "COMPONENTS 11 ;"; next} $$3 == "fakeram_256x128" {dropped++; next} {print} \
	  END {exit dropped == 8 ? 0 : 1}' $< > $@ || { echo "frozen start: $< does not hold eight 256x128"; rm -f $@; exit 1; }
	@test "$$(awk '/^COMPONENTS /,/^END COMPONENTS/' $@ | grep -c '^    - ')" = 11 || { echo "frozen start: not 11 macros left"; rm -f $@; exit 1; }

# Whole sign-off of the layout, then the project's own checks
signoff-run: $(FROZEN_START_W)
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

# Hand-off views of both releases: 2.0.1 in build/views and the derivative in build/w/views
# Each build runs without the exported settings that take their value from the build, because a default
# (?=) keeps a value from the environment: the derivative's floorplan once read 2.0's netlist so.
BUILD_SETTINGS := NETLIST VIEW_RELEASE DATA_ARRANGEMENT OUTER_CHANNEL_WEIGHT
views-all:
	env $(addprefix -u ,$(BUILD_SETTINGS)) $(MAKE) views DATA_MACRO=fakeram_256x128:4
	env $(addprefix -u ,$(BUILD_SETTINGS)) $(MAKE) views DATA_MACRO=fakeram7_256x256:2

# Layout, equivalence, views, sign-off and the own checks
signoff: route
	$(MAKE) equiv
	$(MAKE) views
	$(MAKE) signoff-run
	$(MAKE) power-breakdown
	$(MAKE) -k own-checks
	$(MAKE) output-constraints-diff
