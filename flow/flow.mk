# Layout flow

FLOW_DIR ?= build/flow
DESIGN ?= pianola_gse
NETLIST ?= build/synth/$(DESIGN).v
SDC_FILE ?= constraints/$(DESIGN)_func.sdc
SHIFT_SDC_FILE ?= constraints/$(DESIGN)_shift.sdc
OPENROAD ?= openroad
PNR ?= $(OPENROAD)
FLOW_THREADS ?= 6

# Libraries
# Every threshold is read, since synthesis chooses the mix. The macros have typical views only.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
MACROS = fakeram_256x128 fakeram7_256x32 fakeregfile_32x46 fakeregfile_128x64
LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
LIB_FILES = $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib, \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Floorplan
PLACE_SITE = asap7sc7p5t
CORE_UTILIZATION = 52
CORE_ASPECT_RATIO = 1.4
CORE_MARGIN = 2.16

# Macros
# Bottoms of 2.16 um steps keep the macros on the rows and their M4 pins on the tracks.
MACRO_HALO = 1.08
MACRO_CHANNEL_HALO = 0.54
MACRO_PIN_PITCH = 0.048
DATA_ROW_Y = 0.40
OUTER_CHANNEL_WEIGHT = 0.75
TX_SLOT_WIDTH = 20
ROW_MIN_SITES = 10

# Pins
# The tuple bits lie about 0.17 um apart and the pass-through bits 0.12 um, so both alternate over two layers.
PIN_LENGTH = 0.24
PIN_LAYERS_NORTH = M5 M7
PIN_LAYERS_SOUTH = M5
PIN_LAYERS_SIDES = M4 M6
PT_PIN_SPAN = 60
PT_REGION_WIDTH = 8
PT_STAGE_ONE = u_passthrough.stage_one*
PT_STAGE_TWO = u_passthrough.stage_two*

# Taps
# The rule is 30 um from a tap along both wells.
TAP_CELL = TAPCELL_ASAP7_75t_R
TAP_DISTANCE = 25

# Power grid
GRID_M5_PITCH = 4.32
GRID_M6_PITCH = 10.8
GRID_M7_PITCH = 21.6

# Scan
SCAN_CHAINS = 16
SCAN_IN = scan_in
SCAN_OUT = scan_out
SCAN_CLOCK = core_clk
SCAN_SKIP = *_sync.*
SCAN_CAPTURE_PORTS = rx_data* rx_frame* rx_parity*
SCAN_MUX = AO22x1_ASAP7_75t
SCAN_INVERTER = INVx2_ASAP7_75t_R
SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R

# Placement
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
MIN_CLK_ROUTING_LAYER = M4
PLACE_DENSITY = 0.80
CELL_PAD = 1
OCV_DERATE = 0.05
MACRO_LIB_CELLS = fakeram* fakeregfile*
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* DFFHQx4* DFFLQx4* *_SL
TIE_SEPARATION = 0.5

# Checks
# The placed ceiling leaves about ten points for the clock tree and hold buffers before routing gets hard.
UTILIZATION_TOLERANCE = 1.0
PLACED_UTILIZATION_MAX = 62
ASPECT_TOLERANCE = 0.01

export DESIGN NETLIST SDC_FILE SHIFT_SDC_FILE FLOW_THREADS PLATFORM_DIR LEF_FILES LIB_FILES
export PLACE_SITE CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN
export MACRO_HALO MACRO_CHANNEL_HALO MACRO_PIN_PITCH DATA_ROW_Y OUTER_CHANNEL_WEIGHT TX_SLOT_WIDTH ROW_MIN_SITES
export PIN_LENGTH PIN_LAYERS_NORTH PIN_LAYERS_SOUTH PIN_LAYERS_SIDES PT_PIN_SPAN PT_REGION_WIDTH PT_STAGE_ONE PT_STAGE_TWO
export TAP_CELL TAP_DISTANCE GRID_M5_PITCH GRID_M6_PITCH GRID_M7_PITCH
export SCAN_CHAINS SCAN_IN SCAN_OUT SCAN_CLOCK SCAN_SKIP SCAN_CAPTURE_PORTS SCAN_MUX SCAN_INVERTER SCAN_OUT_BUFFER
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER PLACE_DENSITY CELL_PAD OCV_DERATE
export MACRO_LIB_CELLS DONT_USE_CELLS TIE_SEPARATION UTILIZATION_TOLERANCE PLACED_UTILIZATION_MAX ASPECT_TOLERANCE

# Stage settings
# A stage runs again when one of these or the sum of an input file changes, never for a date alone.
COMMON_SETTINGS = LEF_FILES LIB_FILES FLOW_THREADS PNR OPENROAD
1_floorplan_SETTINGS = DESIGN PLACE_SITE CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN
2_macros_SETTINGS = MACRO_HALO MACRO_CHANNEL_HALO MACRO_PIN_PITCH DATA_ROW_Y OUTER_CHANNEL_WEIGHT TX_SLOT_WIDTH ROW_MIN_SITES
3_pins_SETTINGS = PIN_LENGTH PIN_LAYERS_NORTH PIN_LAYERS_SOUTH PIN_LAYERS_SIDES PT_PIN_SPAN PT_REGION_WIDTH PT_STAGE_ONE PT_STAGE_TWO MACRO_CHANNEL_HALO
4_taps_SETTINGS = TAP_CELL TAP_DISTANCE
5_grid_SETTINGS = GRID_M5_PITCH GRID_M6_PITCH GRID_M7_PITCH
6_scan_SETTINGS = SCAN_SKIP SCAN_CAPTURE_PORTS SCAN_MUX SCAN_INVERTER
7_global_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER PLACE_DENSITY CELL_PAD
8_stitch_SETTINGS = SCAN_CHAINS SCAN_IN SCAN_OUT SCAN_CLOCK SCAN_OUT_BUFFER
TIMING_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER OCV_DERATE MACRO_LIB_CELLS DONT_USE_CELLS
9_place_SETTINGS = $(TIMING_SETTINGS) PLACE_DENSITY CELL_PAD
10_repair_SETTINGS = $(TIMING_SETTINGS) TIE_SEPARATION
11_detail_SETTINGS = TAP_CELL
timing_func_SETTINGS = $(TIMING_SETTINGS)
timing_shift_SETTINGS = $(TIMING_SETTINGS)
ci_check_SETTINGS = $(TIMING_SETTINGS)

define content_sum
	@mkdir -p $(@D) $(FLOW_DIR)/logs
	@{ sha256sum $(filter-out FORCE,$^); $(foreach name,$(COMMON_SETTINGS) $($(1)_SETTINGS),echo '$(name)=$($(name))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(1) changed"; fi
endef

# Run one stage, in the router's Tcl or in OpenROAD's Python
define run_stage
	@echo "flow: $(1) from $(if $(2),$(2),the netlist)"
	@start=$$(date +%s); \
	FLOW_IN=$(FLOW_DIR)/$(2) FLOW_OUT=$(FLOW_DIR)/$(1) FLOW_REPORT=$(FLOW_DIR)/$(1).rpt $(3) > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(FLOW_DIR)/logs/$(1).log; echo "flow: $(1) failed, see $(FLOW_DIR)/logs/$(1).log"; exit 1; }; \
	echo "flow: $(1) done in $$(( $$(date +%s) - start )) s"
endef
PNR_RUN = $(PNR) -no_init -exit -threads $(FLOW_THREADS)
PYTHON_RUN = $(OPENROAD) -no_init -python -exit

$(FLOW_DIR)/%.sum: FORCE
	$(call content_sum,$*)

$(FLOW_DIR)/1_floorplan.sum: $(NETLIST) flow/floorplan.tcl flow/libraries.tcl
$(FLOW_DIR)/1_floorplan.def: $(FLOW_DIR)/1_floorplan.sum
	$(call run_stage,1_floorplan,,$(PNR_RUN) flow/floorplan.tcl)

$(FLOW_DIR)/2_macros.sum: $(FLOW_DIR)/1_floorplan.def flow/macros.py flow/layout.py
$(FLOW_DIR)/2_macros.def: $(FLOW_DIR)/2_macros.sum
	$(call run_stage,2_macros,1_floorplan,$(PYTHON_RUN) flow/macros.py)

$(FLOW_DIR)/3_pins.sum: $(FLOW_DIR)/2_macros.def flow/pins.py flow/layout.py
$(FLOW_DIR)/3_pins.def: $(FLOW_DIR)/3_pins.sum
	$(call run_stage,3_pins,2_macros,$(PYTHON_RUN) flow/pins.py)

$(FLOW_DIR)/4_taps.sum: $(FLOW_DIR)/3_pins.def flow/taps.tcl flow/libraries.tcl
$(FLOW_DIR)/4_taps.def: $(FLOW_DIR)/4_taps.sum
	$(call run_stage,4_taps,3_pins,$(PNR_RUN) flow/taps.tcl)

$(FLOW_DIR)/5_grid.sum: $(FLOW_DIR)/4_taps.def flow/grid.tcl flow/supplies.tcl flow/libraries.tcl
$(FLOW_DIR)/5_grid.def: $(FLOW_DIR)/5_grid.sum
	$(call run_stage,5_grid,4_taps,$(PNR_RUN) flow/grid.tcl)

$(FLOW_DIR)/6_scan.sum: $(FLOW_DIR)/5_grid.def flow/scan_swap.py flow/layout.py
$(FLOW_DIR)/6_scan.def: $(FLOW_DIR)/6_scan.sum
	$(call run_stage,6_scan,5_grid,$(PYTHON_RUN) flow/scan_swap.py)

$(FLOW_DIR)/7_global.sum: $(FLOW_DIR)/6_scan.def flow/global_place.tcl flow/supplies.tcl flow/libraries.tcl
$(FLOW_DIR)/7_global.def: $(FLOW_DIR)/7_global.sum
	$(call run_stage,7_global,6_scan,$(PNR_RUN) flow/global_place.tcl)

$(FLOW_DIR)/8_stitch.sum: $(FLOW_DIR)/7_global.def flow/scan_stitch.py flow/layout.py
$(FLOW_DIR)/8_stitch.def: $(FLOW_DIR)/8_stitch.sum
	$(call run_stage,8_stitch,7_global,$(PYTHON_RUN) flow/scan_stitch.py)

$(FLOW_DIR)/9_place.sum: $(FLOW_DIR)/8_stitch.def flow/place.tcl flow/timing.tcl flow/supplies.tcl flow/libraries.tcl $(SDC_FILE)
$(FLOW_DIR)/9_place.def: $(FLOW_DIR)/9_place.sum
	$(call run_stage,9_place,8_stitch,$(PNR_RUN) flow/place.tcl)

$(FLOW_DIR)/10_repair.sum: $(FLOW_DIR)/9_place.def flow/repair.tcl flow/timing.tcl flow/supplies.tcl flow/libraries.tcl $(SDC_FILE)
$(FLOW_DIR)/10_repair.def: $(FLOW_DIR)/10_repair.sum
	$(call run_stage,10_repair,9_place,$(PNR_RUN) flow/repair.tcl)

$(FLOW_DIR)/11_detail.sum: $(FLOW_DIR)/10_repair.def flow/detail.tcl flow/supplies.tcl flow/libraries.tcl
$(FLOW_DIR)/11_detail.def: $(FLOW_DIR)/11_detail.sum
	$(call run_stage,11_detail,10_repair,$(PNR_RUN) flow/detail.tcl)

# Placed netlist for the equivalence check
EQUIV_NETLIST = $(FLOW_DIR)/11_detail.v
$(FLOW_DIR)/11_detail.v: $(FLOW_DIR)/11_detail.def
	@test -f $@ || { echo "flow: 11_detail wrote no netlist"; exit 1; }

# Placed timing in each mode
$(FLOW_DIR)/timing_func.sum: $(FLOW_DIR)/11_detail.def flow/report.tcl flow/timing.tcl flow/libraries.tcl $(SDC_FILE)
$(FLOW_DIR)/timing_func.rpt: $(FLOW_DIR)/timing_func.sum
	$(call run_stage,timing_func,11_detail,$(PNR_RUN) flow/report.tcl)
	@sed -n '1,/^Startpoint/p' $@ | grep -v Startpoint

$(FLOW_DIR)/timing_shift.sum: $(FLOW_DIR)/11_detail.def flow/report.tcl flow/timing.tcl flow/libraries.tcl $(SHIFT_SDC_FILE)
$(FLOW_DIR)/timing_shift.rpt: $(FLOW_DIR)/timing_shift.sum
	$(call run_stage,timing_shift,11_detail,SDC_FILE=$(SHIFT_SDC_FILE) $(PNR_RUN) flow/report.tcl)
	@sed -n '1,/^Startpoint/p' $@ | grep -v Startpoint

# CI checks on the legal placement
$(FLOW_DIR)/ci_check.sum: $(FLOW_DIR)/11_detail.def flow/ci_check.tcl flow/timing.tcl flow/libraries.tcl $(SDC_FILE)
$(FLOW_DIR)/ci_check.rpt: $(FLOW_DIR)/ci_check.sum
	$(call run_stage,ci_check,11_detail,$(PNR_RUN) flow/ci_check.tcl)
	@cat $@

# Floorplan and scan check of the placed design
CHECK_FLOORPLAN = FLOORPLAN_DEF=$(FLOW_DIR)/1_floorplan.def $(PYTHON_RUN) scripts/check_floorplan.py

check-floorplan: $(FLOW_DIR)/11_detail.def $(FLOW_DIR)/1_floorplan.def
	PLACED_DEF=$< $(CHECK_FLOORPLAN)

# Show the check failing on a pin moved to the wrong edge
check-floorplan-bad: $(FLOW_DIR)/11_detail.def $(FLOW_DIR)/1_floorplan.def
	@awk '/^    - tup_tvalid /{pin = 1} pin && /\+ (FIXED|PLACED|FIRM) \(/ {sub(/\( [-0-9]+ [-0-9]+ \) [A-Z]+/, "( 20000 120 ) N"); pin = 0} {print}' \
	  $< > $(FLOW_DIR)/bad_pin_side.def
	@if PLACED_DEF=$(FLOW_DIR)/bad_pin_side.def $(CHECK_FLOORPLAN); then \
	  echo "check-floorplan-bad: the check passed a pin on the wrong edge"; exit 1; \
	else echo "check-floorplan-bad: the check failed as it must"; fi

# Picture of the placed layout
PICTURE = doc/images/placed.png
# Cells show only at about 1,400 pixels, so the picture is drawn there and halved.
picture: $(FLOW_DIR)/11_detail.def
	FLOW_IN=$(FLOW_DIR)/11_detail PICTURE=$(FLOW_DIR)/placed_full.png PICTURE_WIDTH=1400 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1
	python3 flow/shrink_picture.py $(FLOW_DIR)/placed_full.png $(PICTURE) 2

# Early sign-off on the placed DEF
early: $(FLOW_DIR)/11_detail.def
	signoff run signoff/$(DESIGN).toml --early $< --out $(FLOW_DIR)/early -j $(FLOW_THREADS)

floorplan: $(FLOW_DIR)/6_scan.def
place: $(FLOW_DIR)/11_detail.def $(FLOW_DIR)/timing_func.rpt $(if $(wildcard $(SHIFT_SDC_FILE)),$(FLOW_DIR)/timing_shift.rpt)
flow-ci: synth $(FLOW_DIR)/ci_check.rpt

FORCE:
.PHONY: floorplan place flow-ci early check-floorplan check-floorplan-bad picture FORCE
.DELETE_ON_ERROR:
