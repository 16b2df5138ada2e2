# Pianola-GSE synthesis and equivalence

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := constraints/$(TOP)_func.sdc

# RTL in the order of the build's design file, else packages first
ifneq ($(wildcard $(DESIGN_FILE)),)
SYNTH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
else
SYNTH_FILES := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# The last netlist of the flow; the layout include sets it to the placed netlist
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR := $(BUILD)/equiv
EQUIV_ARGS ?=

.PHONY: synth equiv

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_FILES) $(SYNTH_SDC) tools/synth.tcl
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: $(words $(SYNTH_FILES)) RTL files, constraints $(SYNTH_SDC), log $(SYNTH_DIR)/synth.log"
	@rm -rf $(SYNTH_DIR)/stages
	@TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) SYNTH_FILES="$(SYNTH_FILES)" SYNTH_SDC=$(SYNTH_SDC) THREADS=$(THREADS) \
		$(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@cat $(SYNTH_DIR)/$(TOP).summary.txt

.SECONDEXPANSION:
equiv: $$(EQUIV_NETLIST)
	$(EQUIV) --top $(TOP) --netlist $(EQUIV_NETLIST) --stages $(SYNTH_DIR)/stages --work $(EQUIV_DIR) $(EQUIV_ARGS) $(SYNTH_FILES)
