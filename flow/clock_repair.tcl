# Timing repair behind the clock trees

source flow/corners.tcl
read_db $::env(FLOW_IN).odb

# Read the constraints again with the trees built
# Port budgets then count from the mean arrival of each clock at its registers.
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
source flow/keep.tcl
estimate_parasitics -placement

# Repair slew and load on the moved paths, then setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set tool_args {}
if {[info exists ::env(HOLD_REPAIR_HOOK)]} {
  source $::env(HOLD_REPAIR_HOOK)
}
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$tool_args
set_dont_use $::env(HOLD_CELLS)
report_worst_slack -max
report_worst_slack -min

# Repair slew on the mode nets as well
# Case analysis holds scan_mode and scan_en, so repair passes over the nets that only they drive, while the
# sign-off reads those nets' slew: one of 16 loads behind scan_mode's inverter reached 340 ps at SS. These
# nets run across the core, and their extracted slew came out well above the placement estimate, so they are
# repaired to a quarter under the limit.
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -slew_margin 25

# Legalize
detailed_placement
optimize_mirroring
check_placement
source flow/supplies.tcl
report_design_area

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
