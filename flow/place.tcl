# Timing-driven global placement

source flow/libraries.tcl
read_def $::env(FLOW_IN).def
source flow/timing.tcl

# Cap the density at the middle channel's mouth for this placement alone
# The cap comes off before legalization, because a blockage left over the fixed taps fails the placement check.
# An empty region places without it.
set mouth_cap ""
if {$::env(MOUTH_CAP_REGION) ne ""} {
  set mouth_cap [create_blockage -region $::env(MOUTH_CAP_REGION) -max_density $::env(MOUTH_CAP_DENSITY)]
}

# Place again with the chains stitched
# The placer's own repair cells are not kept. Its inverter pairs on scan_en left the scan enable inverter
# behind an inverter, which the clock structure stage then drove from its own tree, and design repair
# behind placement leaves the scan enable nets alone.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD) -keep_resize_below_overflow 0
if {$mouth_cap ne ""} {
  odb::dbBlockage_destroy $mouth_cap
}

# Connect supplies of new cells
source flow/supplies.tcl

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
