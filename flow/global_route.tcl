# Global route

source flow/corners.tcl
read_db $::env(FLOW_IN).odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
source flow/keep.tcl

# Reserve room on each layer for the detailed router
# M8 and M9 stay free for the top level.
foreach {layer share} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

# Route and judge the congestion before any repair
global_route -congestion_report_file $::env(FLOW_OUT).congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair what the routes cost, then route again from the start
# Hold is left to the repair on the extracted wires. Here hold repair added 385 to 447 buffers where only the
# transmit pins failed, and those it cannot mend.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement
global_route -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Check antennas on the routes
# The kit's LEF has no antenna rules, so this is expected to find nothing.
check_antennas
source flow/supplies.tcl
report_design_area

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
write_guides $::env(FLOW_OUT).guide
