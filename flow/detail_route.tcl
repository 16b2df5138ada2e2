# Detailed route

source flow/corners.tcl
read_db $::env(FLOW_IN).odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
source flow/keep.tcl

# Route on the global routes' guides
set tool_args {}
if {[info exists ::env(DETAIL_ROUTE_HOOK)]} {
  source $::env(DETAIL_ROUTE_HOOK)
}
detailed_route -output_drc $::env(FLOW_OUT).drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1 {*}$tool_args
source flow/supplies.tcl

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
