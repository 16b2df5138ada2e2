# First global placement

source flow/libraries.tcl
read_def $::env(FLOW_IN).def
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Spread cells without timing
# Only the flop locations matter here, for stitching the chains.
global_placement -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

# Connect supplies of new cells
source flow/supplies.tcl

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
