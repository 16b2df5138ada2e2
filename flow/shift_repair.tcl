# Hold repair in scan shift

source flow/corners.tcl
read_db $::env(FLOW_IN).odb

# Read the shift constraints with the trees built
# The functional constraints cut every scan input, so the chain hops and the scan_in pins get their
# hold buffers here, at both corners.
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
source flow/keep.tcl
estimate_parasitics -placement

# Repair hold only
# Setup in shift has the 10 ns period to spare.
report_worst_slack -min
set tool_args {}
if {[info exists ::env(HOLD_REPAIR_HOOK)]} {
  source $::env(HOLD_REPAIR_HOOK)
}
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$tool_args
set_dont_use $::env(HOLD_CELLS)
repair_design
report_worst_slack -min
report_worst_slack -max

# Legalize
detailed_placement
check_placement
source flow/supplies.tcl
report_design_area

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
