# Timing setup

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Derate for on-chip variation
set_timing_derate -early [expr {1.0 - $::env(OCV_DERATE)}]
set_timing_derate -late [expr {1.0 + $::env(OCV_DERATE)}]

# The macros have a typical view only, so they take twice the derate.
set macro_cells [get_lib_cells -quiet $::env(MACRO_LIB_CELLS)]
set_timing_derate -cell_delay -early [expr {1.0 - 2.0 * $::env(OCV_DERATE)}] $macro_cells
set_timing_derate -cell_delay -late [expr {1.0 + 2.0 * $::env(OCV_DERATE)}] $macro_cells
set_dont_use $::env(DONT_USE_CELLS)

# Aim repair 20 ps under the cells' 320 ps slew limit
# The sign-off's extraction read nine nets up to 15 ps slower than the flow's, over the limit at SS.
set_max_transition 300 [current_design]
