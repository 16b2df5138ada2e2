# Pianola-GSE build

SHELL := /bin/bash
.DEFAULT_GOAL := help
TOP := pianola_gse
SIGNOFF_NAME := $(TOP)_1g
CONFIG := signoff/$(SIGNOFF_NAME).toml
THREADS ?= 8
SIGNOFF_CORES ?= 8
# More options of the sign-off run, such as --record after a change that moves its figures
SIGNOFF_ARGS ?=

# Release that the views name
VIEW_RELEASE ?= 2.0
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
include murphi/model.mk
include scripts/output_diff.mk
include scripts/power.mk
include scripts/rtl_proofs.mk

.PHONY: help test model-test ci-signoff ci-equiv signoff signoff-run

help:
	@echo "make test       checks of every landing: model tests, sign-off of the sources, bench, coverage and mutants,"
	@echo "                the flow through placement, equivalence, early sign-off, floorplan check"
	@echo "make bench      testbench runs on the RTL"
	@echo "make model      Murphi models of the coalescer (outside CI)"
	@echo "make rtl-proofs sequential equivalence of every unit that release 2.0 changed with its 1.3 form"
	@echo "                (make rtl-proofs-open: the undecided units with open tools, PDR or a bound)"
	@echo "make synth      synthesis at the slow corner"
	@echo "make place      layout through detailed placement"
	@echo "make route      clock trees, routing, fill, final database and GDS"
	@echo "make views      hand-off views: LEF, Liberty and SPEF at SS, TT and FF, netlists, DEF, GDS, SDC, skew reports"
	@echo "make signoff    the layout from a clean build, equivalence, views, the sign-off command, the own checks"
	@echo "                and the output constraint comparison"

# Reference model tests
model-test:
	@echo "model-test: reference model against its vectors"
	python3 -m pytest -q tests

# Sign-off groups that need only the sources (coverage from RTL freeze on)
ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci -j $(SIGNOFF_CORES)

# Equivalence of the placed netlist, the last that the CI flow builds
ci-equiv: flow-ci
	$(MAKE) equiv EQUIV_NETLIST=$(FLOW_DIR)/11_detail.v

test: model-test ci-signoff flow-ci ci-equiv early check-floorplan check-floorplan-bad

# Whole sign-off of the layout, then the project's own checks
signoff-run:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

# Layout, equivalence, views, sign-off and the own checks
signoff: route
	$(MAKE) equiv
	$(MAKE) views
	$(MAKE) signoff-run
	$(MAKE) power-breakdown
	$(MAKE) -k own-checks
	$(MAKE) output-constraints-diff
