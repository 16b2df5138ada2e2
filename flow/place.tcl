# Timing-driven global placement

source flow/libraries.tcl
read_def $::env(FLOW_IN).def
source flow/timing.tcl

# Place again with the chains stitched
# The placer's own repair cells are not kept. Its inverter pairs on scan_en left the scan enable inverter
# behind an inverter, which the clock structure stage then drove from its own tree, and design repair
# behind placement leaves the scan enable nets alone.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD) -keep_resize_below_overflow 0

# Connect supplies of new cells
source flow/supplies.tcl

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
