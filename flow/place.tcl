# Timing-driven global placement

source flow/libraries.tcl
read_def $::env(FLOW_IN).def
source flow/timing.tcl

# Keep the scan enable inverter
# Timing-driven placement once replaced it by a repair buffer, and the clock structure step finds it by name.
set_dont_touch [get_cells $::env(SCAN_ENABLE_INVERTER)]

# Place again with the chains stitched
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

# Connect supplies of new cells
source flow/supplies.tcl

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
