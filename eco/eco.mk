# Release 1.1: lane error counts as an ECO on the routed 1.0 layout
# The 1.0 sources and flow stay as they are and rebuild the start layout. The RTL and bench change is a patch
# that is applied to a copy, and the ECO stages work on the 1.0 database.

RELEASE = 1.1
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCH = eco/lane_errors.patch
ECO_FLOW = $(ECO_DIR)/flow
ECO_OUT = $(ECO_FLOW)/$(DESIGN)
ECO_VIEWS = $(ECO_DIR)/views
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH = $(ECO_SYNTH_DIR)/$(TOP).v
ECO_CONFIG = signoff/$(TOP)_eco.toml
ECO_PREFIX = eco_lane_errors
# The sibling leaves of the register port carry about 14 registers each.
ECO_LEAF_SIZE = 12
ECO_PICTURE = doc/images/eco_cells.png
ECO_ROUTED_PICTURE = doc/images/routed_1.1.png

# Patched copy of the sources
# design.json in the copy names the patched files, so that the sign-off reads them from the project's root.
ECO_SOURCES = design.json $(sort $(wildcard rtl/*.sv tb/*.sv)) tb/tb.mk
$(ECO_SRC)/design.json: $(ECO_SOURCES) $(ECO_PATCH) eco/source_paths.py
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp --parents $(ECO_SOURCES) $(ECO_SRC)/
	@patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	@python3 eco/source_paths.py $(ECO_SRC)

eco-src: $(ECO_SRC)/design.json

ECO_FILES = $(shell test -f $(ECO_SRC)/design.json && python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')

# Synthesis of the patched RTL, the reference for equivalence
$(ECO_SYNTH): $(ECO_SRC)/design.json $(SYNTH_SDC) tools/synth.tcl
	@mkdir -p $(ECO_SYNTH_DIR)
	@rm -rf $(ECO_SYNTH_DIR)/stages
	@echo "eco: synthesis of the patched RTL, log $(ECO_SYNTH_DIR)/synth.log"
	@TOP=$(TOP) SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_FILES="$(ECO_FILES)" SYNTH_SDC=$(SYNTH_SDC) THREADS=$(THREADS) \
		$(SYNTH) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@cat $(ECO_SYNTH_DIR)/$(TOP).summary.txt

# Synthesis of the added logic alone
ECO_DELTA = gse_lane_errors_delta
ECO_DELTA_DIR = $(ECO_DIR)/delta
$(ECO_DELTA_DIR)/$(ECO_DELTA).v: eco/$(ECO_DELTA).sv eco/$(ECO_DELTA).sdc tools/synth.tcl
	@mkdir -p $(ECO_DELTA_DIR)
	@echo "eco: synthesis of the added logic, log $(ECO_DELTA_DIR)/synth.log"
	@TOP=$(ECO_DELTA) SYNTH_DIR=$(ECO_DELTA_DIR) SYNTH_FILES=eco/$(ECO_DELTA).sv SYNTH_SDC=eco/$(ECO_DELTA).sdc \
		THREADS=$(THREADS) $(SYNTH) > $(ECO_DELTA_DIR)/synth.log 2>&1 || { tail -20 $(ECO_DELTA_DIR)/synth.log; rm -f $@; exit 1; }
	@cat $(ECO_DELTA_DIR)/$(ECO_DELTA).summary.txt

$(ECO_FLOW)/delta_cells.tcl: $(ECO_DELTA_DIR)/$(ECO_DELTA).v eco/delta_cells.py
	@mkdir -p $(@D)
	python3 eco/delta_cells.py $< $@

# Run one ECO stage from a layout given by its path without suffix
define eco_stage
	@mkdir -p $(ECO_FLOW)/logs
	@echo "eco: $(1) from $(2)"
	@start=$$(date +%s); \
	FLOW_IN=$(2) FLOW_OUT=$(ECO_FLOW)/$(1) FLOW_REPORT=$(ECO_FLOW)/$(1).rpt $(3) > $(ECO_FLOW)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(ECO_FLOW)/logs/$(1).log; echo "eco: $(1) failed, see $(ECO_FLOW)/logs/$(1).log"; exit 1; }; \
	echo "eco: $(1) done in $$(( $$(date +%s) - start )) s"
endef

$(ECO_FLOW)/%.sum: FORCE
	$(call content_sum,eco_$*)

# Insert, place and route the added logic in the 1.0 layout
eco_1_insert_SETTINGS = $(TIMING_SETTINGS) FAST_LIB_FILES FILL_CELLS ROUTE_LAYER_ADJUSTMENTS ROUTE_TIME_LIMIT SCAN_MUX \
  DDR_LEAF_BUFFER_NAME DDR_OUTPUT_CELLS ECO_PREFIX ECO_LEAF_SIZE
$(ECO_FLOW)/1_insert.sum: $(FINAL_OUT).odb $(ECO_FLOW)/delta_cells.tcl eco/insert.tcl flow/corners.tcl flow/timing.tcl \
  flow/keep.tcl flow/supplies.tcl $(DETAIL_ROUTE_HOOK) $(SDC_FILE)
$(ECO_FLOW)/1_insert.def: $(ECO_FLOW)/1_insert.sum
	$(call eco_stage,1_insert,$(FINAL_OUT),ECO_CELLS=$(ECO_FLOW)/delta_cells.tcl ECO_PREFIX=$(ECO_PREFIX) \
	  ECO_LEAF_SIZE=$(ECO_LEAF_SIZE) $(PNR_RUN) eco/insert.tcl)
	@cat $(ECO_FLOW)/1_insert.rpt

# Repair what the extracted wires show, one mode and corner at a time, as the 1.0 flow does
ECO_REPAIR = FLOW_REPORT=$(ECO_FLOW)/2_repair.rpt $(PNR_RUN) flow/eco.tcl
eco_2_repair_SETTINGS = $(16_eco_SETTINGS)
$(ECO_FLOW)/2_repair.sum: $(ECO_FLOW)/1_insert.def flow/eco.tcl flow/keep.tcl flow/timing.tcl \
  flow/supplies.tcl $(DETAIL_ROUTE_HOOK) $(HOLD_REPAIR_HOOK) $(SDC_FILE) $(SHIFT_SDC_FILE)
$(ECO_FLOW)/2_repair.def: $(ECO_FLOW)/2_repair.sum
	@rm -f $(ECO_FLOW)/2_repair.rpt
	$(call eco_stage,2_repair_func_ss,$(ECO_FLOW)/1_insert,ECO_CORNER=ss $(ECO_REPAIR))
	$(call eco_stage,2_repair_shift_ss,$(ECO_FLOW)/2_repair_func_ss,ECO_CORNER=ss $(ECO_SHIFT) $(ECO_REPAIR))
	$(call eco_stage,2_repair_modes_ss,$(ECO_FLOW)/2_repair_shift_ss,ECO_CORNER=ss ECO_MODE_NETS=1 $(ECO_REPAIR))
	$(call eco_stage,2_repair_func_ff,$(ECO_FLOW)/2_repair_modes_ss,ECO_CORNER=ff $(ECO_REPAIR))
	$(call eco_stage,2_repair,$(ECO_FLOW)/2_repair_func_ff,ECO_CORNER=ff $(ECO_SHIFT) $(ECO_REPAIR))
	@cat $(ECO_FLOW)/2_repair.rpt

# Fill, final database and netlist
eco_3_fill_SETTINGS = $(17_fill_SETTINGS)
$(ECO_FLOW)/3_fill.sum: $(ECO_FLOW)/2_repair.def flow/fill.tcl flow/corners.tcl flow/supplies.tcl
$(ECO_FLOW)/3_fill.def: $(ECO_FLOW)/3_fill.sum
	$(call eco_stage,3_fill,$(ECO_FLOW)/2_repair,FINAL_OUT=$(ECO_OUT) $(PNR_RUN) flow/fill.tcl)
$(ECO_OUT).odb $(ECO_OUT).def $(ECO_OUT).v: $(ECO_FLOW)/3_fill.def
	@test -f $@ || { echo "eco: 3_fill wrote no $@"; exit 1; }

# GDS of the final layout
eco_gds_SETTINGS = $(gds_SETTINGS)
$(ECO_FLOW)/gds.sum: $(ECO_OUT).def flow/gds.py
$(ECO_OUT).gds: $(ECO_FLOW)/gds.sum
	$(call eco_stage,gds,$(ECO_OUT),GDS_OUT=$@ $(KLAYOUT_PYTHON) flow/gds.py)

eco-route: $(ECO_OUT).def $(ECO_OUT).v $(ECO_OUT).gds $(ECO_PICTURE) $(ECO_ROUTED_PICTURE) eco-reports

.PHONY: eco-src eco-route

# Hand-off views of the ECO layout
# The flow's view rules run in the ECO's folder, whose final layout they read. The -o options keep make
# from rebuilding the layout files through the 1.0 flow's rules, so the views are removed first whenever
# the layout changes.
ECO_LAYOUT = $(ECO_OUT).odb $(ECO_OUT).def $(ECO_OUT).v $(ECO_OUT).gds
ECO_VIEW_ARGS = FLOW_DIR=$(ECO_FLOW) FINAL_OUT=$(ECO_OUT) VIEW_DIR=$(ECO_VIEWS) $(addprefix -o ,$(ECO_LAYOUT))
$(ECO_VIEWS)/MANIFEST: $(ECO_LAYOUT) flow/views.mk flow/views.tcl scripts/views_manifest.py scripts/abstract_check.tcl
	rm -rf $(ECO_VIEWS)
	$(MAKE) --no-print-directory views $(ECO_VIEW_ARGS) VIEW_RELEASE=$(RELEASE)

eco-views: $(ECO_VIEWS)/MANIFEST

# Equivalence of the ECO netlist with the patched RTL
eco-equiv: $(ECO_OUT).v $(ECO_SYNTH)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_OUT).v SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_FILES="$(ECO_FILES)" \
	  EQUIV_DIR=$(ECO_DIR)/equiv -o $(ECO_OUT).v

# The project's own checks on the ECO layout, its netlists and views
ECO_CHECK_ARGS = FINAL_DEF=$(ECO_OUT).def FINAL_NETLIST=$(ECO_OUT).v SYNTH_NETLIST=$(ECO_SYNTH) GATED_NETLIST=$(ECO_SYNTH) \
  SYNTH_FILES="$(ECO_FILES)" RESET_DESIGN=$(ECO_SRC)/design.json VIEW_DIR=$(ECO_VIEWS) \
  CHECKS_DIR=$(ECO_DIR)/checks REPORTS_DIR=$(ECO_DIR)/reports
eco-own-checks: $(ECO_VIEWS)/MANIFEST
	$(MAKE) --no-print-directory -k own-checks $(ECO_CHECK_ARGS)

# Sign-off of release 1.1
eco-signoff-run: eco-src
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

.PHONY: eco-views eco-equiv eco-own-checks eco-signoff-run

# Picture of the added cells on the layout, beside a view of their area
$(ECO_PICTURE): $(FINAL_OUT).def $(ECO_OUT).def eco/picture.py flow/layout.py
	$(PYTHON_RUN) eco/picture.py $(FINAL_OUT).def $(ECO_OUT).def $@

eco-picture: $(ECO_PICTURE)

.PHONY: eco-picture

# Testbench runs and four-state runs on the patched sources
ECO_BENCH = $(shell test -f $(ECO_SRC)/design.json && python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["bench"]["files"]))')
ECO_RUNS = $(shell test -f $(ECO_SRC)/design.json && python3 -c 'import json; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open("$(ECO_SRC)/design.json"))["bench"]["plusargs"]))')
ECO_TB_ARGS = TB_BUILD=$(ECO_DIR)/tb TB_RTL="$(ECO_FILES) $(sort $(wildcard models/*.sv))" TB_FILES="$(ECO_BENCH)" \
  TB_MONITOR=$(ECO_SRC)/tb/gse_alignment_monitor.sv TB_GUARD=$(ECO_SRC)/tb/gse_macro_guard.sv TB_RUNS="$(ECO_RUNS)"

eco-bench: eco-src
	@$(MAKE) --no-print-directory bench $(ECO_TB_ARGS)

eco-bench-fourstate: eco-src
	@$(MAKE) --no-print-directory bench-fourstate $(ECO_TB_ARGS)

.PHONY: eco-bench eco-bench-fourstate

# Routed picture of release 1.1, drawn as the 1.0 one is
$(ECO_ROUTED_PICTURE): $(ECO_OUT).def flow/picture.tcl flow/shrink_picture.py
	FLOW_IN=$(ECO_OUT) PICTURE=$(ECO_FLOW)/routed_full.png PICTURE_WIDTH=1400 PICTURE_LAYERS_OFF="V1 V2 V3 V4 V5 V6" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > $(ECO_FLOW)/logs/routed_picture.log 2>&1
	python3 flow/shrink_picture.py $(ECO_FLOW)/routed_full.png $@ 2

eco-pictures: $(ECO_PICTURE) $(ECO_ROUTED_PICTURE)

.PHONY: eco-pictures

# Timing by clock group, clock latency, receive capture and transmit pins of the final layout, as the 1.0 flow
# reports its stages
define eco_report
eco_3_fill_$(1)_SETTINGS = $$(17_fill_$(2)_SETTINGS)
$$(ECO_FLOW)/3_fill_$(1).sum: $$(ECO_FLOW)/3_fill.def flow/stage_report.tcl flow/timing.tcl $(3)
$$(ECO_FLOW)/3_fill_$(1).rpt: $$(ECO_FLOW)/3_fill_$(1).sum
	$$(call eco_stage,3_fill_$(1),$$(ECO_FLOW)/3_fill,SDC_FILE=$(3) REPORT_CORNER=$(2) PARASITICS=extracted $$(PNR_RUN) flow/stage_report.tcl)
endef
$(foreach corner,ss ff,$(eval $(call eco_report,$(corner),$(corner),$(SDC_FILE))))
$(foreach corner,ss ff,$(eval $(call eco_report,shift_$(corner),$(corner),$(SHIFT_SDC_FILE))))
ECO_REPORTS = $(foreach name,ss ff shift_ss shift_ff,$(ECO_FLOW)/3_fill_$(name).rpt)

eco-reports: $(ECO_REPORTS)

.PHONY: eco-reports
