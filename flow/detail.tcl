# Detailed placement

source flow/libraries.tcl
read_def $::env(FLOW_IN).def

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area
source flow/supplies.tcl

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def

# Write the netlist without the taps, which have no function
write_verilog -remove_cells $::env(TAP_CELL) $::env(FLOW_OUT).v
