# Tap cells

source flow/libraries.tcl
read_def $::env(FLOW_IN).def

# Insert taps and end caps
# Rows are already cut around the macros' halos, so the halo here is zero.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x 0 -halo_width_y 0

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
