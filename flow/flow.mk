# Layout flow

FLOW_DIR ?= $(BUILD)/flow
DESIGN ?= pianola_gse
NETLIST ?= $(BUILD)/synth/$(DESIGN).v
SDC_FILE ?= constraints/$(DESIGN)_func.sdc
SHIFT_SDC_FILE ?= constraints/$(DESIGN)_shift.sdc
OPENROAD ?= openroad
PNR ?= $(OPENROAD)
FLOW_THREADS ?= 8

# Libraries
# Every threshold is read, since synthesis chooses the mix. The macros have typical views only.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
MACROS = $(DATA_KIND) fakeram7_256x32 fakeregfile_32x46 fakeregfile_128x64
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
# The core is sized for the routed cells. Scan, ties, port buffers, repair, the clock trees and hold buffers
# make the routed standard cells this many times the synthesized ones (make cell-classes).
CELL_GROWTH = 1.24
# Die, core, pins and macros of release 1.1, which the top has closed against (scripts/die_pins_def.py wrote it)
FLOORPLAN_START = layout/pianola_gse_1.1_die_pins.def

# Macros
# Bottoms of 2.16 um steps keep the macros on the rows and their M4 pins on the tracks.
MACRO_HALO = 1.08
MACRO_CHANNEL_HALO = 0.54
# Back-to-back macros keep the wide-metal spacing of M4 between their obstructions.
MACRO_PAIR_GAP = 0.072
MACRO_PIN_PITCH = 0.048
DATA_ROW_Y = 0.40
# The data row stands in pairs back to back (back_to_back), pairs face to face (face_to_face) or with every pin
# edge facing west (one_way). A channel in front of one pin edge takes OUTER_CHANNEL_WEIGHT of the width of one
# between two: 0.75 with eight 256x128, and 0.5 with four 256x256, which splits the free width 1:2:1.
DATA_ARRANGEMENT ?= back_to_back
ifeq ($(DATA_KIND),fakeram7_256x256)
OUTER_CHANNEL_WEIGHT ?= 0.5
else
OUTER_CHANNEL_WEIGHT ?= 0.75
endif
WAITER_BANK = 0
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
# Synthesis names the second stage after the port that it drives.
PT_STAGE_TWO = u_passthrough.pt_out*

# Taps
# The rule is 30 um from a tap along both wells.
TAP_CELL = TAPCELL_ASAP7_75t_R
TAP_DISTANCE = 25

# Power grid
# With M6 straps every 10.8 um and M7 every 21.6 um, the static drop reached 7.2% (VDD) and 8.3% (VSS) at the
# receive elastic-buffer macros, which draw about 5 mW each in the south strip. The drop there is mostly
# lateral M5 and M6 between the M7 straps and the macros, so both pitches are halved.
GRID_M5_PITCH = 4.32
GRID_M6_PITCH = 5.4
GRID_M7_PITCH = 10.8
GRID_DENSE_MACROS = fakeregfile_32x46
GRID_DENSE_M5_PITCH = 1.08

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
PLACE_DENSITY = 0.65
CELL_PAD = 1
# Density cap over the middle channel's mouth (x0 y0 x1 y1 in um, percent), in the timing-driven placement only
# Frame units of lanes 0 and 1 placed into the mouth overflowed global routing on M2 and M4 at its M5 strap
# columns in release 1.2. At 1.0 ns the global route has no overflow there without the cap, and a 70% cap
# over 100 64 113 107 cost 84 um2 of cells and 5% of wire in the trial of run 25, so the region is empty
# (no cap) until a layout overflows there again.
MOUTH_CAP_REGION =
MOUTH_CAP_DENSITY = 70
OCV_DERATE = 0.05
MACRO_LIB_CELLS = fakeram* fakeregfile*
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* DFFHQx4* DFFLQx4*
TIE_SEPARATION = 0.5
PORT_BUFFER = BUFx2_ASAP7_75t_R

# Spare cells
# A cluster holds the gates for a fix in metal alone and one tie cell for all their inputs, 1.7 um2 in all.
# A 6 x 8 grid leaves no row site farther than about 25 um from a cluster. Points on a macro move to the
# nearest free rows and three of them are dropped in the middle channel, so 45 clusters take about 0.6% of
# the standard-cell area.
SPARE_CELLS = NAND2x1_ASAP7_75t_R:3 NOR2x1_ASAP7_75t_R:3 INVx2_ASAP7_75t_R:2 BUFx2_ASAP7_75t_R:2 \
  AOI22x1_ASAP7_75t_R:1 OAI22x1_ASAP7_75t_R:1 DFFHQNx1_ASAP7_75t_R:2
SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R
SPARE_COLUMNS = 6
SPARE_ROWS = 8
SPARE_CLUSTER_ROWS = 3

# Checks
# The placed ceiling leaves about ten points for the clock tree and hold buffers before routing gets hard.
UTILIZATION_TOLERANCE = 1.0
PLACED_UTILIZATION_MAX = 62
ASPECT_TOLERANCE = 0.01

export DESIGN NETLIST SDC_FILE SHIFT_SDC_FILE FLOW_THREADS PLATFORM_DIR LEF_FILES LIB_FILES
export PLACE_SITE CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN CELL_GROWTH FLOORPLAN_START
export MACRO_HALO MACRO_CHANNEL_HALO MACRO_PAIR_GAP MACRO_PIN_PITCH DATA_ROW_Y DATA_ARRANGEMENT OUTER_CHANNEL_WEIGHT WAITER_BANK
export TX_SLOT_WIDTH ROW_MIN_SITES
export PIN_LENGTH PIN_LAYERS_NORTH PIN_LAYERS_SOUTH PIN_LAYERS_SIDES PT_PIN_SPAN PT_REGION_WIDTH PT_STAGE_ONE PT_STAGE_TWO
export TAP_CELL TAP_DISTANCE GRID_M5_PITCH GRID_M6_PITCH GRID_M7_PITCH GRID_DENSE_MACROS GRID_DENSE_M5_PITCH
export SCAN_CHAINS SCAN_IN SCAN_OUT SCAN_CLOCK SCAN_SKIP SCAN_CAPTURE_PORTS SCAN_MUX SCAN_INVERTER SCAN_OUT_BUFFER
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER PLACE_DENSITY CELL_PAD MOUTH_CAP_REGION MOUTH_CAP_DENSITY OCV_DERATE
export MACRO_LIB_CELLS DONT_USE_CELLS TIE_SEPARATION PORT_BUFFER UTILIZATION_TOLERANCE PLACED_UTILIZATION_MAX ASPECT_TOLERANCE
export SPARE_CELLS SPARE_TIE_CELL SPARE_COLUMNS SPARE_ROWS SPARE_CLUSTER_ROWS

# Corners
# Setup and hold are repaired at both corners from the clock tree on. The macros' typical views serve both.
FAST_LIB_FILES = $(subst _SS_,_FF_,$(LIB_FILES))

export FAST_LIB_FILES

# Clock structure
CORE_CLOCK = core_clk
DDR_OUTPUT_CELLS = u_link_tx.*.output_cell
DDR_INVERTER_NAME = clock_inverter
# The DDR cells, their leaf and their port buffers are SLVT. Their clock is also the data of the pins and earns
# no common-path credit, so each picosecond of the path costs a tenth of one in the window, and the faster cells
# also switch their rising and falling outputs closer together.
DDR_OUTPUT_CELL = AO22x2_ASAP7_75t_SL
DDR_INVERTER = INVx2_ASAP7_75t_SL
DDR_LEAF_BUFFER = BUFx24_ASAP7_75t_SL
DDR_LEAF_BUFFER_NAME = u_link_tx.ddr_clock_buffer
DDR_PORT_BUFFER = BUFx4_ASAP7_75t_SL
LANES = 4
LANE_MUX = u_clock_mux.mux_cell
CAPTURE_FLOPS = capture_rise* capture_fall*
CAPTURE_FLOPS_PER_LANE = 68
CAPTURE_BUFFER = BUFx16f_ASAP7_75t_L
# Two delay cells in series hold the shift-mode capture at FF, where core_clk reaches lanes 2 and 3 late
# through their clock muxes. Two HB2 cells left those lanes 3 ps short after extraction, with 82 ps of
# functional setup at SS, so the second cell is an HB3.
RX_DATA_PORTS = rx_data{lane}* rx_frame{lane} rx_parity{lane}
RX_PIN_DELAY_CELLS = HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
# A delay cell behind each scan input holds the first flop of its chain in shift, which extraction left
# 11 ps short at FF with the repair margin alone.
SCAN_IN_DELAY_CELL = HB2xp67_ASAP7_75t_R
LANE_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
SCAN_ENABLE = scan_en
SCAN_ENABLE_INVERTER = scan_en_inverter
SCAN_TREE_LEAF_FANOUT = 32
SCAN_TREE_BRANCH_FANOUT = 8
SCAN_TREE_LEAF_BUFFER = BUFx4f_ASAP7_75t_R
SCAN_TREE_BRANCH_BUFFER = BUFx8_ASAP7_75t_R

export CORE_CLOCK DDR_OUTPUT_CELLS DDR_INVERTER_NAME DDR_OUTPUT_CELL DDR_INVERTER DDR_LEAF_BUFFER DDR_LEAF_BUFFER_NAME DDR_PORT_BUFFER
export LANES LANE_MUX CAPTURE_FLOPS CAPTURE_FLOPS_PER_LANE CAPTURE_BUFFER LANE_ROOT_BUFFER RX_DATA_PORTS RX_PIN_DELAY_CELLS SCAN_IN_DELAY_CELL
export SCAN_ENABLE SCAN_ENABLE_INVERTER SCAN_TREE_LEAF_FANOUT SCAN_TREE_BRANCH_FANOUT SCAN_TREE_LEAF_BUFFER SCAN_TREE_BRANCH_BUFFER

# Clock trees
# Trunks run on M5 to M7, so the tree is estimated with M5 wire. Leaves span a few rows of registers.
CLOCK_WIRE_LAYER = M5
# The tree is SLVT. With the core_clk pin on the south edge, a buffer beside it and the gates' own trees, the LVT
# tree reached 362 ps at SS against the 350 ps limit. About 1,100 SLVT buffers are a 1.3% share of the cells.
CLOCK_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
CLOCK_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
CLOCK_CLUSTER_SIZE = 24
CLOCK_CLUSTER_DIAMETER = 20
CLOCK_MAX_SKEW = 50
MACRO_CLOCK_PINS = clk rclk wclk
MACRO_CLOCK_BUFFER = BUFx8_ASAP7_75t_SL
MACRO_CLOCK_REACH = 40
REGISTER_CLOCK_PINS = CLK
# The lane muxes take core_clk for shift mode from a tree net within this many microns.
LANE_MUX_REACH = 120
# A spare flop takes its clock from a register leaf within this many microns, else it stays tied.
SPARE_CLOCK_REACH = 20

export CLOCK_WIRE_LAYER CLOCK_BUFFERS CLOCK_ROOT_BUFFER CLOCK_CLUSTER_SIZE CLOCK_CLUSTER_DIAMETER CLOCK_MAX_SKEW
export MACRO_CLOCK_PINS MACRO_CLOCK_BUFFER MACRO_CLOCK_REACH REGISTER_CLOCK_PINS LANE_MUX_REACH SPARE_CLOCK_REACH

# Repair behind the trees
# Hold repair may use the kit's delay cells, which the bar on weak cells keeps from every other step, and
# mends only the ends that miss. What the extracted wires leave is repaired behind the detailed route. A
# margin of 5 ps covers the sign-off's reading of the macro input pins, which came out 2.8 ps worse at FF than
# the flow's with no margin.
SETUP_MARGIN = 0
HOLD_MARGIN = 5
HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Repair the routed derivative's hold ends below 2 ps, not only those below 0
# Its scan path into u_release.push_line[260] at FF read +0.2 ps in the flow and -0.3 ps in the sign-off.
ifeq ($(DATA_KIND),fakeram7_256x256)
ECO_HOLD_FLOOR = 2
else
ECO_HOLD_FLOOR = 0
endif

export SETUP_MARGIN HOLD_MARGIN HOLD_CELLS ECO_HOLD_FLOOR

# Global route
# Signals use M2 to M7 and clocks M4 to M7. The lower layers lose more room to pin access.
ROUTE_LAYER_ADJUSTMENTS = M2 0.2 M3 0.15 M4 0.05 M5 0 M6 0 M7 0

export ROUTE_LAYER_ADJUSTMENTS

# Detailed route
# A route that has not converged in this time stops with its violations reported.
ROUTE_TIME_LIMIT = 4500

export ROUTE_TIME_LIMIT

# Fill and final views
# Fill takes decaps where they fit and filler cells in the rest, as the kit's own blocks do. Each threshold
# has its own fill, since a gap takes the implant of the cells beside it.
FILL_CELLS = $(foreach vt,R L SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))
FINAL_OUT = $(FLOW_DIR)/$(DESIGN)
CELL_GDS_FILES = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY = fakeram* fakeregfile*
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

export FILL_CELLS FINAL_OUT CELL_GDS_FILES GDS_ALLOW_EMPTY

# Stage settings
# A stage runs again when one of these or the sum of an input file changes, never for a date alone.
COMMON_SETTINGS = LEF_FILES LIB_FILES FLOW_THREADS PNR OPENROAD
1_floorplan_SETTINGS = DESIGN PLACE_SITE CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN CELL_GROWTH
2_macros_SETTINGS = DATA_KIND DATA_PER_BANK MACRO_HALO MACRO_CHANNEL_HALO MACRO_PAIR_GAP MACRO_PIN_PITCH DATA_ROW_Y \
  DATA_ARRANGEMENT OUTER_CHANNEL_WEIGHT WAITER_BANK TX_SLOT_WIDTH ROW_MIN_SITES
3_pins_SETTINGS = DATA_KIND PIN_LENGTH PIN_LAYERS_NORTH PIN_LAYERS_SOUTH PIN_LAYERS_SIDES PT_PIN_SPAN PT_REGION_WIDTH PT_STAGE_ONE PT_STAGE_TWO MACRO_CHANNEL_HALO
4_taps_SETTINGS = TAP_CELL TAP_DISTANCE
5_grid_SETTINGS = GRID_M5_PITCH GRID_M6_PITCH GRID_M7_PITCH GRID_DENSE_MACROS GRID_DENSE_M5_PITCH
6_scan_SETTINGS = SCAN_SKIP SCAN_CAPTURE_PORTS SCAN_MUX SCAN_INVERTER
7_global_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER PLACE_DENSITY CELL_PAD
8_stitch_SETTINGS = SCAN_CHAINS SCAN_IN SCAN_OUT SCAN_CLOCK SCAN_OUT_BUFFER SCAN_SKIP
TIMING_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER OCV_DERATE MACRO_LIB_CELLS DONT_USE_CELLS
9_place_SETTINGS = $(TIMING_SETTINGS) PLACE_DENSITY CELL_PAD MOUTH_CAP_REGION MOUTH_CAP_DENSITY
10_repair_SETTINGS = $(TIMING_SETTINGS) TIE_SEPARATION PORT_BUFFER
10_spares_SETTINGS = SPARE_CELLS SPARE_TIE_CELL SPARE_COLUMNS SPARE_ROWS SPARE_CLUSTER_ROWS
11_detail_SETTINGS = TAP_CELL
timing_func_SETTINGS = $(TIMING_SETTINGS)
timing_shift_SETTINGS = $(TIMING_SETTINGS)
ci_check_SETTINGS = $(TIMING_SETTINGS)
12_structure_SETTINGS = CORE_CLOCK DDR_OUTPUT_CELLS DDR_INVERTER_NAME DDR_OUTPUT_CELL DDR_INVERTER \
  DDR_LEAF_BUFFER DDR_LEAF_BUFFER_NAME DDR_PORT_BUFFER LANES LANE_MUX CAPTURE_FLOPS CAPTURE_FLOPS_PER_LANE CAPTURE_BUFFER \
  LANE_ROOT_BUFFER RX_DATA_PORTS RX_PIN_DELAY_CELLS SCAN_IN SCAN_IN_DELAY_CELL SCAN_OUT_BUFFER \
  SCAN_ENABLE SCAN_ENABLE_INVERTER SCAN_TREE_LEAF_FANOUT SCAN_TREE_BRANCH_FANOUT SCAN_TREE_LEAF_BUFFER SCAN_TREE_BRANCH_BUFFER
13_clock_SETTINGS = $(TIMING_SETTINGS) FAST_LIB_FILES CLOCK_WIRE_LAYER CLOCK_BUFFERS CLOCK_ROOT_BUFFER CLOCK_CLUSTER_SIZE \
  CLOCK_CLUSTER_DIAMETER CLOCK_MAX_SKEW MACRO_CLOCK_PINS MACRO_CLOCK_BUFFER MACRO_CLOCK_REACH REGISTER_CLOCK_PINS LANE_MUX_REACH SPARE_CLOCK_REACH CORE_CLOCK LANES LANE_MUX DDR_LEAF_BUFFER_NAME DDR_OUTPUT_CELLS
14_repair_SETTINGS = $(TIMING_SETTINGS) FAST_LIB_FILES CLOCK_WIRE_LAYER SETUP_MARGIN HOLD_MARGIN DDR_LEAF_BUFFER_NAME DDR_OUTPUT_CELLS HOLD_CELLS
14_shift_SETTINGS = $(TIMING_SETTINGS) FAST_LIB_FILES CLOCK_WIRE_LAYER HOLD_MARGIN SHIFT_SDC_FILE HOLD_CELLS
15_global_route_SETTINGS = $(TIMING_SETTINGS) FAST_LIB_FILES ROUTE_LAYER_ADJUSTMENTS SETUP_MARGIN DDR_LEAF_BUFFER_NAME DDR_OUTPUT_CELLS
16_route_SETTINGS = $(TIMING_SETTINGS) FAST_LIB_FILES ROUTE_TIME_LIMIT DDR_LEAF_BUFFER_NAME DDR_OUTPUT_CELLS
16_eco_SETTINGS = $(TIMING_SETTINGS) FAST_LIB_FILES ROUTE_LAYER_ADJUSTMENTS ROUTE_TIME_LIMIT HOLD_MARGIN SHIFT_SDC_FILE DDR_LEAF_BUFFER_NAME DDR_OUTPUT_CELLS HOLD_CELLS ECO_HOLD_FLOOR
17_fill_SETTINGS = FAST_LIB_FILES FILL_CELLS FINAL_OUT TAP_CELL
gds_SETTINGS = CELL_GDS_FILES GDS_ALLOW_EMPTY KLAYOUT_PYTHON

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

$(FLOW_DIR)/1_floorplan.sum: $(NETLIST) flow/floorplan.tcl flow/libraries.tcl $(FLOORPLAN_START)
$(FLOW_DIR)/1_floorplan.def: $(FLOW_DIR)/1_floorplan.sum
	$(call run_stage,1_floorplan,,$(PNR_RUN) flow/floorplan.tcl)

$(FLOW_DIR)/2_macros.sum: $(FLOW_DIR)/1_floorplan.def flow/macros.py flow/layout.py
$(FLOW_DIR)/2_macros.def: $(FLOW_DIR)/2_macros.sum
	$(call run_stage,2_macros,1_floorplan,$(PYTHON_RUN) flow/macros.py)

$(FLOW_DIR)/3_pins.sum: $(FLOW_DIR)/2_macros.def flow/pins.py flow/layout.py $(FLOORPLAN_START)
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

$(FLOW_DIR)/10_spares.sum: $(FLOW_DIR)/10_repair.def flow/spares.py flow/layout.py
$(FLOW_DIR)/10_spares.def: $(FLOW_DIR)/10_spares.sum
	$(call run_stage,10_spares,10_repair,$(PYTHON_RUN) flow/spares.py)

$(FLOW_DIR)/11_detail.sum: $(FLOW_DIR)/10_spares.def flow/detail.tcl flow/supplies.tcl flow/libraries.tcl
$(FLOW_DIR)/11_detail.def: $(FLOW_DIR)/11_detail.sum
	$(call run_stage,11_detail,10_spares,$(PNR_RUN) flow/detail.tcl)

$(FLOW_DIR)/12_structure.sum: $(FLOW_DIR)/11_detail.def flow/clock_structure.py flow/layout.py
$(FLOW_DIR)/12_structure.def: $(FLOW_DIR)/12_structure.sum
	$(call run_stage,12_structure,11_detail,$(PYTHON_RUN) flow/clock_structure.py)

$(FLOW_DIR)/13_clock.sum: $(FLOW_DIR)/12_structure.def flow/clock_tree.tcl flow/keep.tcl flow/corners.tcl flow/timing.tcl flow/supplies.tcl \
  $(CLOCK_TREE_HOOK) $(SDC_FILE)
$(FLOW_DIR)/13_clock.def: $(FLOW_DIR)/13_clock.sum
	$(call run_stage,13_clock,12_structure,$(PNR_RUN) flow/clock_tree.tcl)

$(FLOW_DIR)/14_repair.sum: $(FLOW_DIR)/13_clock.def flow/clock_repair.tcl flow/keep.tcl flow/corners.tcl flow/timing.tcl \
  flow/supplies.tcl $(HOLD_REPAIR_HOOK) $(SDC_FILE)
$(FLOW_DIR)/14_repair.def: $(FLOW_DIR)/14_repair.sum
	$(call run_stage,14_repair,13_clock,$(PNR_RUN) flow/clock_repair.tcl)

$(FLOW_DIR)/14_shift.sum: $(FLOW_DIR)/14_repair.def flow/shift_repair.tcl flow/keep.tcl flow/corners.tcl flow/timing.tcl \
  flow/supplies.tcl $(HOLD_REPAIR_HOOK) $(SHIFT_SDC_FILE)
$(FLOW_DIR)/14_shift.def: $(FLOW_DIR)/14_shift.sum
	$(call run_stage,14_shift,14_repair,SDC_FILE=$(SHIFT_SDC_FILE) $(PNR_RUN) flow/shift_repair.tcl)

$(FLOW_DIR)/15_global_route.sum: $(FLOW_DIR)/14_shift.def flow/global_route.tcl flow/keep.tcl flow/corners.tcl flow/timing.tcl \
  flow/supplies.tcl $(SDC_FILE)
$(FLOW_DIR)/15_global_route.def: $(FLOW_DIR)/15_global_route.sum
	$(call run_stage,15_global_route,14_shift,$(PNR_RUN) flow/global_route.tcl)

$(FLOW_DIR)/16_route.sum: $(FLOW_DIR)/15_global_route.def flow/detail_route.tcl flow/keep.tcl flow/corners.tcl flow/timing.tcl \
  flow/supplies.tcl $(DETAIL_ROUTE_HOOK) $(SDC_FILE)
$(FLOW_DIR)/16_route.def: $(FLOW_DIR)/16_route.sum
	$(call run_stage,16_route,15_global_route,$(PNR_RUN) flow/detail_route.tcl)

# Repair what the extracted wires show, one mode and corner at a time
# Hold at FF comes after the SS rounds, since sizing for slew at SS once broke a hold end at FF that was already
# mended. One session at SS repairs slew and load with the mode ports free of their case analysis. The nets that
# a round changes are routed again and can take a longer way (a macro's write data lost 57 ps so at 1.0 ns),
# so a functional round at SS follows the SS rounds and the FF rounds, and one at FF closes the chain. A round
# with nothing to mend passes the layout through.
ECO_RUN = FLOW_REPORT=$(FLOW_DIR)/16_eco.rpt $(PNR_RUN) flow/eco.tcl
ECO_SHIFT = SDC_FILE=$(SHIFT_SDC_FILE)
$(FLOW_DIR)/16_eco.sum: $(FLOW_DIR)/16_route.def flow/eco.tcl flow/keep.tcl flow/timing.tcl \
  flow/supplies.tcl $(DETAIL_ROUTE_HOOK) $(HOLD_REPAIR_HOOK) $(SDC_FILE) $(SHIFT_SDC_FILE)
$(FLOW_DIR)/16_eco.def: $(FLOW_DIR)/16_eco.sum
	@rm -f $(FLOW_DIR)/16_eco.rpt
	$(call run_stage,16_eco_func_ss,16_route,ECO_CORNER=ss $(ECO_RUN))
	$(call run_stage,16_eco_shift_ss,16_eco_func_ss,ECO_CORNER=ss $(ECO_SHIFT) $(ECO_RUN))
	$(call run_stage,16_eco_modes_ss,16_eco_shift_ss,ECO_CORNER=ss ECO_MODE_NETS=1 $(ECO_RUN))
	$(call run_stage,16_eco_again_ss,16_eco_modes_ss,ECO_CORNER=ss $(ECO_RUN))
	$(call run_stage,16_eco_func_ff,16_eco_again_ss,ECO_CORNER=ff $(ECO_RUN))
	$(call run_stage,16_eco_shift_ff,16_eco_func_ff,ECO_CORNER=ff $(ECO_SHIFT) $(ECO_RUN))
	$(call run_stage,16_eco_last_ss,16_eco_shift_ff,ECO_CORNER=ss $(ECO_RUN))
	$(call run_stage,16_eco,16_eco_last_ss,ECO_CORNER=ff $(ECO_RUN))
	@cat $(FLOW_DIR)/16_eco.rpt

$(FLOW_DIR)/17_fill.sum: $(FLOW_DIR)/16_eco.def flow/fill.tcl flow/corners.tcl flow/supplies.tcl
$(FLOW_DIR)/17_fill.def: $(FLOW_DIR)/17_fill.sum
	$(call run_stage,17_fill,16_eco,$(PNR_RUN) flow/fill.tcl)
$(FINAL_OUT).odb $(FINAL_OUT).def $(FINAL_OUT).v: $(FLOW_DIR)/17_fill.def
	@test -f $@ || { echo "flow: 17_fill wrote no $@"; exit 1; }

# Stream the final layout with the kit's cells
$(FLOW_DIR)/gds.sum: $(FINAL_OUT).def flow/gds.py
$(FINAL_OUT).gds: $(FLOW_DIR)/gds.sum
	$(call run_stage,gds,$(DESIGN),GDS_OUT=$@ $(KLAYOUT_PYTHON) flow/gds.py)

include flow/views.mk

# Stage reports at the slow and fast corners
REPORT_STAGES = 13_clock 14_repair 15_global_route 16_route 17_fill
13_clock_PARASITICS = placement
14_repair_PARASITICS = placement
15_global_route_PARASITICS = global_routing
16_route_PARASITICS = extracted
17_fill_PARASITICS = extracted
define stage_report
$(1)_$(2)_SETTINGS = $$(TIMING_SETTINGS) FAST_LIB_FILES CLOCK_WIRE_LAYER LANES MACRO_CLOCK_PINS
$$(FLOW_DIR)/$(1)_$(2).sum: $$(FLOW_DIR)/$(1).def flow/stage_report.tcl flow/timing.tcl $$(SDC_FILE)
$$(FLOW_DIR)/$(1)_$(2).rpt: $$(FLOW_DIR)/$(1)_$(2).sum
	$$(call run_stage,$(1)_$(2),$(1),REPORT_CORNER=$(2) PARASITICS=$$($(1)_PARASITICS) $$(PNR_RUN) flow/stage_report.tcl)
endef
$(foreach stage,$(REPORT_STAGES),$(foreach corner,ss ff,$(eval $(call stage_report,$(stage),$(corner)))))

# Shift mode on the final layout
define shift_report
17_fill_shift_$(1)_SETTINGS = $$(TIMING_SETTINGS) FAST_LIB_FILES CLOCK_WIRE_LAYER LANES MACRO_CLOCK_PINS
$$(FLOW_DIR)/17_fill_shift_$(1).sum: $$(FLOW_DIR)/17_fill.def flow/stage_report.tcl flow/timing.tcl $$(SHIFT_SDC_FILE)
$$(FLOW_DIR)/17_fill_shift_$(1).rpt: $$(FLOW_DIR)/17_fill_shift_$(1).sum
	$$(call run_stage,17_fill_shift_$(1),17_fill,SDC_FILE=$$(SHIFT_SDC_FILE) REPORT_CORNER=$(1) PARASITICS=extracted $$(PNR_RUN) flow/stage_report.tcl)
endef
$(foreach corner,ss ff,$(eval $(call shift_report,$(corner))))
stage_reports = $(foreach corner,ss ff,$(FLOW_DIR)/$(1)_$(corner).rpt)

# Cell classes by the stage that added them
CLASS_STAGES = 9_place 10_repair 10_spares 11_detail 12_structure 13_clock 14_repair 14_shift 15_global_route 16_route 16_eco 17_fill
$(FLOW_DIR)/cell_classes.rpt: $(foreach stage,$(CLASS_STAGES),$(FLOW_DIR)/$(stage).def) flow/cell_classes.py $(NETLIST)
	$(call run_stage,cell_classes,,CLASS_STAGES="$(CLASS_STAGES)" FLOW_DIR=$(FLOW_DIR) $(PYTHON_RUN) flow/cell_classes.py)
cell-classes: $(FLOW_DIR)/cell_classes.rpt
	@cat $<

# Routed netlist for the equivalence check
EQUIV_NETLIST = $(FINAL_OUT).v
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

# Show the check failing on a data macro turned with its pins against its neighbour's back
TURNED_MACRO = u_linebuf.g_bank\\[0\\].g_quarter\\[$(if $(filter face_to_face,$(DATA_ARRANGEMENT)),1,0)\\].u_data.u_macro
check-floorplan-turned-bad: $(FLOW_DIR)/11_detail.def $(FLOW_DIR)/1_floorplan.def
	@awk -v name='$(TURNED_MACRO)' '$$1 == "-" && $$2 == name {turned = 1; if (!sub(/\) N \+/, ") FN +")) sub(/\) FN \+/, ") N +")} {print} \
	  END {exit turned ? 0 : 1}' $< > $(FLOW_DIR)/bad_turned_macro.def \
	  || { echo "check-floorplan-turned-bad: no $(TURNED_MACRO) in $<"; exit 1; }
	@if PLACED_DEF=$(FLOW_DIR)/bad_turned_macro.def $(CHECK_FLOORPLAN); then \
	  echo "check-floorplan-turned-bad: the check passed a data macro turned against its neighbour"; exit 1; \
	else echo "check-floorplan-turned-bad: the check failed as it must"; fi

# Picture of the placed layout
PICTURE = doc/images/placed.png
# Cells show only at about 1,400 pixels, so the picture is drawn there and halved.
picture: $(FLOW_DIR)/11_detail.def
	FLOW_IN=$(FLOW_DIR)/11_detail PICTURE=$(FLOW_DIR)/placed_full.png PICTURE_WIDTH=1400 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1
	python3 flow/shrink_picture.py $(FLOW_DIR)/placed_full.png $(PICTURE) 2

# Picture of the spare clusters on the placed layout
SPARES_PICTURE = doc/images/spares.png
spares-picture: $(FLOW_DIR)/11_detail.def flow/spares_picture.py flow/layout.py
	$(PYTHON_RUN) flow/spares_picture.py $< $(SPARES_PICTURE)

# Early sign-off on the placed DEF
early: $(FLOW_DIR)/11_detail.def
	signoff run $(CONFIG) --early $< --out $(FLOW_DIR)/early -j $(FLOW_THREADS)

# Pictures of the global routes' congestion and of the routed layout
# The congestion map counts the guides' wires in each gcell against an estimate of its tracks.
$(FLOW_DIR)/congestion.png: $(FLOW_DIR)/15_global_route.def flow/congestion_picture.py
	python3 flow/congestion_picture.py $(FLOW_DIR)/15_global_route.guide $< $@
# The route stage draws the picture into the build folder, and make routed-picture copies it into the
# documents, so that a build leaves the checkout clean.
ROUTED_PICTURE = $(FLOW_DIR)/routed.png
$(ROUTED_PICTURE): $(FINAL_OUT).def flow/picture.tcl flow/shrink_picture.py
	FLOW_IN=$(FINAL_OUT) PICTURE=$(FLOW_DIR)/routed_full.png PICTURE_WIDTH=1400 PICTURE_LAYERS_OFF="V1 V2 V3 V4 V5 V6" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_DIR)/logs/routed_picture.log 2>&1
	python3 flow/shrink_picture.py $(FLOW_DIR)/routed_full.png $@ 2

# Write the die, core, pins and macros of a routed layout as the start of the floorplan
# FLOORPLAN_START came so from the routed layout of release 1.1 (build/eco/flow/pianola_gse.def of commit 671f2a9).
START_LAYOUT ?=
START_RELEASE ?= 1.1
die-pins-def:
	@test -f "$(START_LAYOUT)" || { echo "die-pins-def: give START_LAYOUT, the routed DEF of release $(START_RELEASE)"; exit 1; }
	python3 scripts/die_pins_def.py $(START_LAYOUT) $(FLOORPLAN_START) $(START_RELEASE) fakeram fakeregfile

routed-picture: $(ROUTED_PICTURE)
	cp $< doc/images/routed$(if $(filter fakeram7_256x256,$(DATA_KIND)),_w).png

floorplan: $(FLOW_DIR)/6_scan.def
place: $(FLOW_DIR)/11_detail.def $(FLOW_DIR)/timing_func.rpt $(if $(wildcard $(SHIFT_SDC_FILE)),$(FLOW_DIR)/timing_shift.rpt)
flow-ci: synth $(FLOW_DIR)/ci_check.rpt
clock: $(FLOW_DIR)/14_repair.def $(call stage_reports,13_clock) $(call stage_reports,14_repair)
global-route: clock $(FLOW_DIR)/15_global_route.def $(call stage_reports,15_global_route) $(FLOW_DIR)/congestion.png
route: global-route $(FINAL_OUT).def $(FINAL_OUT).v $(FINAL_OUT).gds $(call stage_reports,16_route) $(call stage_reports,17_fill) \
  $(FLOW_DIR)/17_fill_shift_ss.rpt $(FLOW_DIR)/17_fill_shift_ff.rpt $(ROUTED_PICTURE)

FORCE:
.PHONY: die-pins-def routed-picture floorplan place flow-ci clock global-route route early cell-classes check-floorplan check-floorplan-bad check-floorplan-turned-bad picture
.PHONY: spares-picture FORCE
.DELETE_ON_ERROR:
