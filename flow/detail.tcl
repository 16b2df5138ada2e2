# Detailed placement

source flow/libraries.tcl
read_def $::env(FLOW_IN).def

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Fix the spare cells where they now stand
# Later legalizations would otherwise shift them, and a metal-only fix needs them where the base layers have them.
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr spares
  }
}
puts "detail: $spares spare cells fixed"
report_design_area
source flow/supplies.tcl

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def

# Write the netlist without the taps, which have no function
write_verilog -remove_cells $::env(TAP_CELL) $::env(FLOW_OUT).v
