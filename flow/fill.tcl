# Fill and final views

source flow/corners.tcl
read_db $::env(FLOW_IN).odb

# Fill every gap in the rows
# The taps stay where they are. Fill cells carry only the supply rails, so the routes are kept.
filler_placement $::env(FILL_CELLS)
check_placement
source flow/supplies.tcl

# Count the router's violations afresh
drt::check_drc -output_file $::env(FLOW_OUT).drc.rpt
report_design_area

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def

# Write the final database, layout and netlist
# The netlist leaves out taps and fill, which have no function.
write_db $::env(FINAL_OUT).odb
write_def $::env(FINAL_OUT).def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(FINAL_OUT).v
