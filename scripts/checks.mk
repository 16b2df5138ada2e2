# Own checks

CHECKS_DIR ?= $(BUILD)/checks
REPORTS_DIR ?= $(BUILD)/reports
CHECK_THREADS ?= 3
KIT_MODELS = $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS = $(sort $(wildcard models/*.sv))
CHECK_PYTHON = $(OPENROAD) -no_init -python -exit

# Run a check on a bad input and pass only if it fails for the expected reason
# Arguments: target, command, log, line that the failure prints, what the bad input holds.
define expect_failure
	@if $(2) > $(3) 2>&1; then \
	  cat $(3); echo "$(1): the check passed $(5)"; exit 1; \
	elif ! grep -q '$(4)' $(3); then \
	  cat $(3); echo "$(1): the check failed, but not on $(5)"; exit 1; \
	else grep -E '^(pass|FAIL)' $(3); echo "$(1): the check failed as it must"; fi
endef

# Layout, netlist and parasitics under check
# The routed views are used once they exist. Until then the placed stage stands in, and the clock report
# needs CLOCK_DEF set to a stage with clock trees. The checks build nothing, so run them after the flow.
FINAL_DEF ?= $(firstword $(wildcard $(FLOW_DIR)/$(DESIGN).def) $(FLOW_DIR)/11_detail.def)
FINAL_NETLIST ?= $(firstword $(wildcard $(FLOW_DIR)/$(DESIGN).v) $(FLOW_DIR)/11_detail.v)
SCAN_NETLIST ?= $(FINAL_NETLIST)
SLVT_INPUT ?= $(FINAL_DEF)
CLOCK_DEF ?= $(FINAL_DEF)
CLOCK_SPEF_SS ?= $(wildcard $(VIEW_DIR)/$(DESIGN)_ss.spef)
CLOCK_SPEF_FF ?= $(wildcard $(VIEW_DIR)/$(DESIGN)_ff.spef)
CLOCK_SDC ?= $(SDC_FILE)

# Targets of the layout
OUTLINE_RATIO = 1.4
OUTLINE_TOLERANCE = 0.01
UTILIZATION_PCT = 52
UTILIZATION_POINTS = 1

# Scan shift simulation
SCAN_ENV = SCAN_CHAINS=$(SCAN_CHAINS) KIT_MODELS=$(KIT_MODELS) MACRO_MODELS="$(MACRO_MODELS)" \
  SCAN_TESTBENCH=scripts/scan_shift_tb.sv SIM_GATES="$(SIM_GATES)"

scan-shift-sim:
	$(SCAN_ENV) SCAN_NETLIST=$(SCAN_NETLIST) SCAN_WORK=$(CHECKS_DIR)/scan_shift python3 scripts/scan_shift_sim.py

# Show the check failing when one scan flop has its scan enable tied low
scan-shift-sim-bad:
	@mkdir -p $(CHECKS_DIR)/scan_shift_bad
	@sed '0,/\.SE([^)]*)/s//.SE(1'"'"'b0)/' $(SCAN_NETLIST) > $(CHECKS_DIR)/scan_shift_bad/netlist.v
	$(call expect_failure,scan-shift-sim-bad,$(SCAN_ENV) SCAN_NETLIST=$(CHECKS_DIR)/scan_shift_bad/netlist.v \
	  SCAN_WORK=$(CHECKS_DIR)/scan_shift_bad python3 scripts/scan_shift_sim.py,$(CHECKS_DIR)/scan_shift_bad/check.log,^FAIL  chain,a flop with scan enable tied low)

# Four-state reset simulation
RESET_ENV = RESET_DESIGN=$(DESIGN_FILE) RESET_TESTBENCH=scripts/fourstate_reset_tb.sv \
  SIM_FOURSTATE="$(SIM_FOURSTATE)" MACRO_MODELS="$(MACRO_MODELS)" \
  KIT_CELLS="$(KIT_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v $(KIT_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v"

fourstate-reset:
	$(RESET_ENV) RESET_WORK=$(CHECKS_DIR)/fourstate python3 scripts/fourstate_reset.py

# Show the check failing when the register port's busy and acknowledge flops lose their reset
fourstate-reset-bad:
	@mkdir -p $(CHECKS_DIR)/fourstate_bad
	@sed -e 's/reg_ack <= 1'"'"'b0;/reg_ack <= reg_ack;/' -e 's/busy <= 1'"'"'b0;/busy <= busy;/' \
	  rtl/gse_regs.sv > $(CHECKS_DIR)/fourstate_bad/gse_regs.sv
	$(call expect_failure,fourstate-reset-bad,$(RESET_ENV) RESET_WORK=$(CHECKS_DIR)/fourstate_bad \
	  RESET_SWAP=rtl/gse_regs.sv=$(CHECKS_DIR)/fourstate_bad/gse_regs.sv python3 scripts/fourstate_reset.py,$(CHECKS_DIR)/fourstate_bad/check.log,^FAIL  reg_ack,flops without reset)

# SLVT share
slvt-share:
	python3 scripts/slvt_share.py $(SLVT_INPUT)

# Show the check failing when every cell is SLVT
slvt-share-bad:
	@mkdir -p $(CHECKS_DIR)
	@sed 's/_ASAP7_75t_[RL] /_ASAP7_75t_SL /' $(SLVT_INPUT) > $(CHECKS_DIR)/slvt_share_bad$(suffix $(SLVT_INPUT))
	$(call expect_failure,slvt-share-bad,python3 scripts/slvt_share.py $(CHECKS_DIR)/slvt_share_bad$(suffix $(SLVT_INPUT)),$(CHECKS_DIR)/slvt_share_bad.log,^FAIL  slvt share,an all-SLVT layout)

# Share of flip-flops behind a clock gate
GATED_NETLIST ?= $(SYNTH_NETLIST)

gated-share:
	python3 scripts/gated_share.py $(GATED_NETLIST)

# Show the check failing on a netlist cut off halfway
gated-share-bad:
	@mkdir -p $(CHECKS_DIR)
	@head -c $$(( $$(stat -c %s $(GATED_NETLIST)) / 2 )) $(GATED_NETLIST) > $(CHECKS_DIR)/gated_share_bad.v
	$(call expect_failure,gated-share-bad,python3 scripts/gated_share.py $(CHECKS_DIR)/gated_share_bad.v,$(CHECKS_DIR)/gated_share_bad.log,^FAIL  gated share,a netlist cut off halfway)

# Macro enables held low in scan mode
YOSYS ?= yosys
ENABLES_ENV = YOSYS="$(YOSYS)" TOP=$(TOP) MACRO_MODELS="$(MACRO_MODELS)" \
  KIT_LIBERTY="$(filter $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_%,$(LIB_FILES))"
ENABLES_BAD_DIR = $(CHECKS_DIR)/scan_macro_enables_bad
ENABLES_DATA_BAD_DIR = $(CHECKS_DIR)/scan_macro_enables_data_bad
ENABLES_NETLISTS ?= synthesized=$(SYNTH_NETLIST) routed=$(FINAL_NETLIST)

scan-macro-enables:
	$(ENABLES_ENV) ENABLES_WORK=$(CHECKS_DIR)/scan_macro_enables ENABLES_RTL="$(SYNTH_FILES)" \
	  ENABLES_NETLISTS="$(ENABLES_NETLISTS)" python3 scripts/scan_macro_enables.py

# Show the check failing when the waiter register file's write enable loses its scan_mode term
# The copies keep their folders, since both data wrappers are named gse_sram_data.sv.
scan-macro-enables-bad:
	@rm -rf $(ENABLES_BAD_DIR) && mkdir -p $(ENABLES_BAD_DIR)/sources
	@cp --parents $(SYNTH_FILES) $(ENABLES_BAD_DIR)/sources/
	@sed -i 's/macro_write = write & ~scan_mode;/macro_write = write;/' $(ENABLES_BAD_DIR)/sources/rtl/gse_rf_waiter.sv
	@grep -q 'macro_write = write;' $(ENABLES_BAD_DIR)/sources/rtl/gse_rf_waiter.sv || \
	  { echo "scan-macro-enables-bad: the waiter wrapper no longer matches the mutation"; exit 1; }
	$(call expect_failure,scan-macro-enables-bad,$(ENABLES_ENV) ENABLES_WORK=$(ENABLES_BAD_DIR) \
	  ENABLES_RTL="$(addprefix $(ENABLES_BAD_DIR)/sources/,$(SYNTH_FILES))" python3 scripts/scan_macro_enables.py,$(ENABLES_BAD_DIR)/check.log,^FAIL  scan macro enables  rtl: fakeregfile_128x64 wen_in,a register file written in scan mode)

# Data wrapper of the build and its data macro count
DATA_WRAPPER := $(filter %/gse_sram_data.sv,$(SYNTH_FILES))
DATA_COUNT := $(shell expr 2 \* $(DATA_PER_BANK))
comma := ,

# Copy the build's data wrapper without its scan_mode blocking
# Arguments: target, copy.
define unblocked_data_wrapper
	@test $(words $(DATA_WRAPPER)) -eq 1 || { echo "$(1): the build has no single data wrapper ($(DATA_WRAPPER))"; exit 1; }
	@mkdir -p $(dir $(2))
	@sed -e 's/macro_enable = enable & ~scan_mode;/macro_enable = enable;/' \
	  -e 's/macro_write = write & ~scan_mode;/macro_write = write;/' $(DATA_WRAPPER) > $(2)
	@grep -q 'macro_enable = enable;' $(2) && grep -q 'macro_write = write;' $(2) && ! grep -q 'scan_mode;' $(2) || \
	  { echo "$(1): the data wrapper $(DATA_WRAPPER) no longer matches the mutation"; exit 1; }
endef

# Show the check failing when the build's data wrapper no longer blocks its macros in scan mode
scan-macro-enables-data-bad:
	@rm -rf $(ENABLES_DATA_BAD_DIR)
	$(call unblocked_data_wrapper,scan-macro-enables-data-bad,$(ENABLES_DATA_BAD_DIR)/sources/$(DATA_WRAPPER))
	$(call expect_failure,scan-macro-enables-data-bad,$(ENABLES_ENV) ENABLES_WORK=$(ENABLES_DATA_BAD_DIR) \
	  ENABLES_RTL="$(patsubst $(DATA_WRAPPER),$(ENABLES_DATA_BAD_DIR)/sources/$(DATA_WRAPPER),$(SYNTH_FILES))" python3 scripts/scan_macro_enables.py,$(ENABLES_DATA_BAD_DIR)/check.log,^FAIL  scan macro enables  rtl: $(DATA_KIND) ce_in$(comma) $(DATA_COUNT) of $(DATA_COUNT) pins,data macros enabled in scan mode)
	@grep -q '^FAIL  scan macro enables  rtl: $(DATA_KIND) we_in, $(DATA_COUNT) of $(DATA_COUNT) pins' $(ENABLES_DATA_BAD_DIR)/check.log || \
	  { echo "scan-macro-enables-data-bad: the write enables of the $(DATA_KIND) macros were not found failing"; exit 1; }

# Line buffer with the wide data macros, each read as two narrow halves, against the narrow line buffer
PROOF_DIR = $(CHECKS_DIR)/linebuf_proof
PROOF_BAD_DIR = $(CHECKS_DIR)/linebuf_proof_bad
WIDE_WRAPPER = rtl/wide/gse_sram_data.sv

linebuf-proof:
	YOSYS="$(YOSYS)" PROOF_WORK=$(PROOF_DIR) PROOF_WIDE=$(WIDE_WRAPPER) python3 scripts/linebuf_proof.py

# Show the proof failing when the wide wrapper inverts an address bit, and when it swaps the write data halves
linebuf-proof-bad:
	@rm -rf $(PROOF_BAD_DIR) && mkdir -p $(PROOF_BAD_DIR)
	@sed "s/\.addr_in (address),/.addr_in (address ^ 8'h01),/" $(WIDE_WRAPPER) > $(PROOF_BAD_DIR)/address.sv
	@sed 's/\.wd_in   (write_data),/.wd_in   ({write_data[127:0], write_data[255:128]}),/' $(WIDE_WRAPPER) \
	  > $(PROOF_BAD_DIR)/halves.sv
	@! cmp -s $(WIDE_WRAPPER) $(PROOF_BAD_DIR)/address.sv && ! cmp -s $(WIDE_WRAPPER) $(PROOF_BAD_DIR)/halves.sv || \
	  { echo "linebuf-proof-bad: the wide wrapper no longer matches the mutations"; exit 1; }
	$(call expect_failure,linebuf-proof-bad,YOSYS="$(YOSYS)" PROOF_WORK=$(PROOF_BAD_DIR)/address PROOF_WIDE=$(PROOF_BAD_DIR)/address.sv \
	  python3 scripts/linebuf_proof.py,$(PROOF_BAD_DIR)/address.log,^FAIL  linebuf proof: the line buffers differ .*addr_in,an inverted address bit)
	$(call expect_failure,linebuf-proof-bad,YOSYS="$(YOSYS)" PROOF_WORK=$(PROOF_BAD_DIR)/halves PROOF_WIDE=$(PROOF_BAD_DIR)/halves.sv \
	  python3 scripts/linebuf_proof.py,$(PROOF_BAD_DIR)/halves.log,^FAIL  linebuf proof: the line buffers differ .*wd_in,swapped write data halves)

# Outline and utilization
FLOORPLAN_ENV = OUTLINE_RATIO=$(OUTLINE_RATIO) OUTLINE_TOLERANCE=$(OUTLINE_TOLERANCE) \
  UTILIZATION_PCT=$(UTILIZATION_PCT) UTILIZATION_POINTS=$(UTILIZATION_POINTS)

floorplan-figures:
	$(FLOORPLAN_ENV) LAYOUT_DEF=$(FINAL_DEF) $(CHECK_PYTHON) scripts/floorplan_figures.py

# Show the check failing on a square die
floorplan-figures-bad:
	@mkdir -p $(CHECKS_DIR)
	@awk '/^DIEAREA/ && !done {$$8 = $$7; done = 1} {print}' $(FINAL_DEF) > $(CHECKS_DIR)/square_die.def
	$(call expect_failure,floorplan-figures-bad,$(FLOORPLAN_ENV) LAYOUT_DEF=$(CHECKS_DIR)/square_die.def \
	  $(CHECK_PYTHON) scripts/floorplan_figures.py,$(CHECKS_DIR)/square_die.log,^FAIL  outline,a square die)

# Clock insertion and skew, receive and transmit skew at both corners
# Each corner runs in a session of its own with that corner's libraries. The receive and transmit
# tables of both corners make the two skew reports.
CLOCK_CORNERS = SS FF
clock_libraries = $(if $(filter FF,$(1)),$(subst _SS_,_FF_,$(LIB_FILES)),$(LIB_FILES))

define clock_corner
	@rm -f $(2)/receive_skew.$(1) $(2)/transmit_skew.$(1)
	@echo "clock report: corner $(1), log $(2)/$(1).log"
	@CLOCK_DEF=$(4) CLOCK_SDC=$(3) CLOCK_SPEF=$(5) CLOCK_WIRE_LAYER=$(CLOCK_WIRE_LAYER) CLOCK_CORNER=$(1) \
	  CLOCK_REPORT_DIR=$(2) CLOCK_LIB_FILES="$(call clock_libraries,$(1))" \
	  timeout 1800 $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit scripts/clock_report.tcl > $(2)/$(1).log 2>&1; \
	  echo $$? > $(2)/$(1).status; \
	  grep -E '^(pass|FAIL|  |clock report|Error)' $(2)/$(1).log || true
endef

# Stop when only one corner has an extraction, since the other would fall back to estimated wires.
clock-report:
	@test -z "$(CLOCK_SPEF)" || { echo "clock report: CLOCK_SPEF is not read, set CLOCK_SPEF_SS and CLOCK_SPEF_FF"; exit 1; }
	@test "$(if $(CLOCK_SPEF_SS),1)" = "$(if $(CLOCK_SPEF_FF),1)" || \
	  { echo "clock report: extraction at one corner only (SS '$(CLOCK_SPEF_SS)', FF '$(CLOCK_SPEF_FF)')"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/clock $(REPORTS_DIR)
	$(call clock_corner,SS,$(CHECKS_DIR)/clock,$(CLOCK_SDC),$(CLOCK_DEF),$(CLOCK_SPEF_SS))
	$(call clock_corner,FF,$(CHECKS_DIR)/clock,$(CLOCK_SDC),$(CLOCK_DEF),$(CLOCK_SPEF_FF))
	@cat $(foreach corner,$(CLOCK_CORNERS),$(CHECKS_DIR)/clock/receive_skew.$(corner)) > $(REPORTS_DIR)/receive_skew.rpt
	@cat $(foreach corner,$(CLOCK_CORNERS),$(CHECKS_DIR)/clock/transmit_skew.$(corner)) > $(REPORTS_DIR)/transmit_skew.rpt
	@echo "clock report: wrote $(REPORTS_DIR)/receive_skew.rpt and $(REPORTS_DIR)/transmit_skew.rpt"
	@! grep -qv '^0$$' $(foreach corner,$(CLOCK_CORNERS),$(CHECKS_DIR)/clock/$(corner).status)

# Show the check failing with one receive pin moved to the north edge and one transmit output cell three
# times slower
# The moved pin lengthens one data wire of lane 0, and the estimate from placement sees it.
clock-report-bad:
	@mkdir -p $(CHECKS_DIR)/clock_bad
	@awk '/^DIEAREA/ {top = $$8 - 120} /^    - rx_data0\[3\] / {pin = 1} \
	  pin && /\+ (FIXED|PLACED) \(/ {sub(/[-0-9]+ \) /, top " ) "); pin = 0} {print}' \
	  $(CLOCK_DEF) > $(CHECKS_DIR)/clock_bad/moved_pin.def
	@cp $(CLOCK_SDC) $(CHECKS_DIR)/clock_bad/slow_output_cell.sdc
	@echo 'set_timing_derate -late -cell_delay 3.0 [get_cells {u_link_tx.g_data[5].u_ddr_out.output_cell}]' \
	  >> $(CHECKS_DIR)/clock_bad/slow_output_cell.sdc
	$(call clock_corner,SS,$(CHECKS_DIR)/clock_bad,$(CHECKS_DIR)/clock_bad/slow_output_cell.sdc,$(CHECKS_DIR)/clock_bad/moved_pin.def,)
	@if grep -q '^0$$' $(CHECKS_DIR)/clock_bad/SS.status; then \
	  echo "clock-report-bad: the check passed a moved pin and a slow output cell"; exit 1; \
	elif ! grep -q '^FAIL  receive skew lane 0' $(CHECKS_DIR)/clock_bad/SS.log || \
	  ! grep -q '^FAIL  transmit skew' $(CHECKS_DIR)/clock_bad/SS.log; then \
	  echo "clock-report-bad: the check failed, but not on both skews"; exit 1; \
	else echo "clock-report-bad: the check failed as it must"; fi

# Show the check refusing the slow corner's extraction at FF, and an extraction whose name gives no corner
clock-report-spef-bad:
	@test -f "$(CLOCK_SPEF_SS)" || { echo "clock-report-spef-bad: no extraction at SS in $(VIEW_DIR)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/clock_spef_bad
	@ln -sf $(abspath $(CLOCK_SPEF_SS)) $(CHECKS_DIR)/clock_spef_bad/extraction.spef
	$(call clock_corner,FF,$(CHECKS_DIR)/clock_spef_bad,$(CLOCK_SDC),$(CLOCK_DEF),$(CLOCK_SPEF_SS))
	$(call clock_corner,SS,$(CHECKS_DIR)/clock_spef_bad,$(CLOCK_SDC),$(CLOCK_DEF),$(CHECKS_DIR)/clock_spef_bad/extraction.spef)
	@if grep -q '^0$$' $(CHECKS_DIR)/clock_spef_bad/FF.status $(CHECKS_DIR)/clock_spef_bad/SS.status; then \
	  echo "clock-report-spef-bad: the check read an extraction of another or of no known corner"; exit 1; \
	elif ! grep -q '^FAIL  parasitics: .* holds the SS extraction, not the FF one' $(CHECKS_DIR)/clock_spef_bad/FF.log || \
	  ! grep -q '^FAIL  parasitics: .* so its corner cannot be told' $(CHECKS_DIR)/clock_spef_bad/SS.log; then \
	  echo "clock-report-spef-bad: the check failed, but not on the extractions' corners"; exit 1; \
	else echo "clock-report-spef-bad: the check failed as it must"; fi

# Spare cells
# The report reads the routed layout once it exists. Before the clock tree (SPARE_CLOCKS=tie) the flops'
# clock pins must be on the tie net instead.
SPARE_DEF ?= $(FINAL_DEF)
SPARE_CLOCKS ?= tree
SPARE_REACH = 25
SPARE_SHARE_MIN = 0.5
SPARE_SHARE_MAX = 1.0
SPARE_BAD_CLUSTER = spare_c2_r3
# An ECO names the spares that it uses (SPARE_USED, its map), which are then counted apart.
SPARE_USED ?=
SPARE_ENV = SPARE_USED=$(SPARE_USED) SPARE_CLOCKS=$(SPARE_CLOCKS) SPARE_REACH=$(SPARE_REACH) SPARE_CLOCK_REACH=$(SPARE_CLOCK_REACH) \
  SPARE_SHARE_MIN=$(SPARE_SHARE_MIN) \
  SPARE_SHARE_MAX=$(SPARE_SHARE_MAX)

spare-report:
	@mkdir -p $(REPORTS_DIR)
	$(SPARE_ENV) SPARE_DEF=$(SPARE_DEF) SPARE_REPORT=$(REPORTS_DIR)/spare_cells.rpt $(CHECK_PYTHON) scripts/spare_report.py

# Show the check failing on a layout whose one cluster lost its NOR gates
spare-report-bad:
	@mkdir -p $(CHECKS_DIR)
	@grep -q ' $(SPARE_BAD_CLUSTER)_nor2_0 ' $(SPARE_DEF) || { echo "spare-report-bad: $(SPARE_DEF) has no $(SPARE_BAD_CLUSTER)"; exit 1; }
	@awk '/^COMPONENTS / {section = 1} /^END COMPONENTS/ {section = 0} \
	  section && $$1 == "-" && $$2 ~ /^$(SPARE_BAD_CLUSTER)_nor2_/ {skip = 1} \
	  !skip {print} skip && /;[[:space:]]*$$/ {skip = 0}' $(SPARE_DEF) | \
	  sed 's/ ( $(SPARE_BAD_CLUSTER)_nor2_[0-9]* [A-Z0-9]* )//g' > $(CHECKS_DIR)/spare_no_nor.def
	$(call expect_failure,spare-report-bad,$(SPARE_ENV) SPARE_DEF=$(CHECKS_DIR)/spare_no_nor.def \
	  SPARE_REPORT=$(CHECKS_DIR)/spare_no_nor.rpt $(CHECK_PYTHON) scripts/spare_report.py,$(CHECKS_DIR)/spare_no_nor.log,^FAIL  cells,a cluster without NOR gates)

# Show the used-spare check failing on the start layout, whose spares are still tied
SPARE_USED_BAD_DEF ?= $(FLOW_DIR)/$(DESIGN).def
spare-report-used-bad:
	@test -n "$(SPARE_USED)" || { echo "spare-report-used-bad: no SPARE_USED map given"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,spare-report-used-bad,$(SPARE_ENV) SPARE_DEF=$(SPARE_USED_BAD_DEF) \
	  SPARE_REPORT=$(CHECKS_DIR)/spare_used_start.rpt $(CHECK_PYTHON) scripts/spare_report.py,$(CHECKS_DIR)/spare_used_start.log,^FAIL  used,the used spares still tied in the start layout)

# Show the check failing on read data when ERROR loses its reset
fourstate-read-bad:
	@mkdir -p $(CHECKS_DIR)/fourstate_read_bad
	@sed 's/error_seen <= 1'"'"'b0;/error_seen <= error_next;/' rtl/gse_regs.sv > $(CHECKS_DIR)/fourstate_read_bad/gse_regs.sv
	@! cmp -s rtl/gse_regs.sv $(CHECKS_DIR)/fourstate_read_bad/gse_regs.sv || \
	  { echo "fourstate-read-bad: the ERROR reset no longer matches the mutation"; exit 1; }
	$(call expect_failure,fourstate-read-bad,$(RESET_ENV) RESET_WORK=$(CHECKS_DIR)/fourstate_read_bad \
	  RESET_SWAP=rtl/gse_regs.sv=$(CHECKS_DIR)/fourstate_read_bad/gse_regs.sv python3 scripts/fourstate_reset.py,$(CHECKS_DIR)/fourstate_read_bad/check.log,^FAIL  reg_rdata,ERROR without its reset)

# All own checks, and each seen failing
own-checks: scan-shift-sim fourstate-reset scan-macro-enables slvt-share gated-share floorplan-figures clock-report \
  spare-report bench-random linebuf-proof
own-checks-bad: scan-shift-sim-bad fourstate-reset-bad scan-macro-enables-bad scan-macro-enables-data-bad slvt-share-bad \
  gated-share-bad floorplan-figures-bad clock-report-bad clock-report-spef-bad spare-report-bad bench-random-bad \
  bench-entries-bad bench-error-bad bench-stale-bad bench-reset-tx-bad bench-period-bad bench-scan-blocking-bad \
  fourstate-read-bad linebuf-proof-bad

.PHONY: scan-shift-sim scan-shift-sim-bad fourstate-reset fourstate-reset-bad slvt-share slvt-share-bad
.PHONY: gated-share gated-share-bad scan-macro-enables scan-macro-enables-bad scan-macro-enables-data-bad
.PHONY: linebuf-proof linebuf-proof-bad
.PHONY: floorplan-figures floorplan-figures-bad clock-report clock-report-bad clock-report-spef-bad
.PHONY: spare-report spare-report-bad fourstate-read-bad
.PHONY: own-checks own-checks-bad

# Setup path classes of the placed layout
PATH_CLASSES_DB ?= $(FLOW_DIR)/11_detail.odb
PATH_CLASSES = $(PNR_RUN) scripts/path_classes.tcl

path-classes:
	@mkdir -p $(REPORTS_DIR)
	PATH_CLASSES_DB=$(PATH_CLASSES_DB) PATH_CLASSES_REPORT=$(REPORTS_DIR)/path_classes_func.rpt $(PATH_CLASSES)
	SDC_FILE=$(SHIFT_SDC_FILE) PATH_CLASSES_DB=$(PATH_CLASSES_DB) PATH_CLASSES_REPORT=$(REPORTS_DIR)/path_classes_shift.rpt \
	  $(PATH_CLASSES)

# Classes of the routed layout with extracted wires, down to a margin above zero
PATH_CLASSES_FINAL_BELOW ?= 60

path-classes-final:
	@mkdir -p $(REPORTS_DIR)
	PATH_CLASSES_DB=$(FINAL_OUT).odb PATH_CLASSES_WIRES=extracted PATH_CLASSES_BELOW=$(PATH_CLASSES_FINAL_BELOW) \
	  PATH_CLASSES_REPORT=$(REPORTS_DIR)/path_classes_final.rpt $(PATH_CLASSES)

# Classes of the data macros' read and write paths on the routed layout, each endpoint's worst path from a
# macro output and to a macro input
MACRO_PATH_BELOW ?= 1000
macro-path-classes:
	@mkdir -p $(REPORTS_DIR)
	PATH_CLASSES_DB=$(FINAL_OUT).odb PATH_CLASSES_WIRES=extracted PATH_CLASSES_BELOW=$(MACRO_PATH_BELOW) \
	  PATH_CLASSES_FROM='*u_data.u_macro/rd_out*' PATH_CLASSES_REPORT=$(REPORTS_DIR)/macro_read_classes.rpt $(PATH_CLASSES)
	PATH_CLASSES_DB=$(FINAL_OUT).odb PATH_CLASSES_WIRES=extracted PATH_CLASSES_BELOW=$(MACRO_PATH_BELOW) \
	  PATH_CLASSES_TO='*u_data.u_macro/*_in*' PATH_CLASSES_REPORT=$(REPORTS_DIR)/macro_write_classes.rpt $(PATH_CLASSES)

# Show the report failing on a database that does not exist, and on an unknown kind of wires
path-classes-bad:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,path-classes-bad,PATH_CLASSES_DB=$(CHECKS_DIR)/missing.odb \
	  PATH_CLASSES_REPORT=$(CHECKS_DIR)/path_classes_bad.rpt $(PATH_CLASSES),$(CHECKS_DIR)/path_classes_bad.log,^FAIL  inputs,a missing database)
	$(call expect_failure,path-classes-bad,PATH_CLASSES_DB=$(PATH_CLASSES_DB) PATH_CLASSES_FROM='*no_such_macro/rd_out*' \
	  PATH_CLASSES_REPORT=$(CHECKS_DIR)/path_classes_bad.rpt $(PATH_CLASSES),$(CHECKS_DIR)/path_classes_from_bad.log,^FAIL  inputs: PATH_CLASSES_FROM,pins that do not exist)
	$(call expect_failure,path-classes-bad,PATH_CLASSES_DB=$(PATH_CLASSES_DB) PATH_CLASSES_WIRES=routed \
	  PATH_CLASSES_REPORT=$(CHECKS_DIR)/path_classes_bad.rpt $(PATH_CLASSES),$(CHECKS_DIR)/path_classes_wires_bad.log,^FAIL  inputs: wires,an unknown kind of wires)

.PHONY: path-classes path-classes-final macro-path-classes path-classes-bad
