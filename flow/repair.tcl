# Design repair

source flow/libraries.tcl
read_def $::env(FLOW_IN).def
source flow/timing.tcl

# Give each constant load its own tie cell
# Synthesis leaves one tie cell of each kind, and buffering its net would cost hundreds of buffers.
set tie_ports {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match TIE* [$master getName]]} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        lappend tie_ports [$master getName]/[$mterm getName]
      }
    }
  }
}
foreach port [lsort -unique $tie_ports] {
  repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_lib_pins */$port]
}

# Give every port its own buffer
# The receive and transmit pins get matched cells in place of these in the clock structure stage.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# Fix slew, capacitance and fanout on placed wires
estimate_parasitics -placement
repair_design
report_design_area

# Connect supplies of new cells
source flow/supplies.tcl

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
