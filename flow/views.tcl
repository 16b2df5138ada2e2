# Hand-off views at one corner

set_thread_count $::env(FLOW_THREADS)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
set corner $::env(VIEW_CORNER)
foreach lib [expr {$corner eq "ff" ? $::env(FAST_LIB_FILES) : $::env(LIB_FILES)}] {
  read_liberty $lib
}
read_db $::env(FLOW_IN).odb

# Copy the functional constraints without the port drivers
# A driving cell on the clock port would be counted into every arc of the timing model.
set source [open $::env(SDC_FILE)]
set lines [split [read $source] \n]
close $source
set view_sdc $::env(VIEW_DIR)/$::env(DESIGN)_model.sdc
set copy [open $view_sdc w]
puts $copy [join [lsearch -all -inline -not -glob $lines "set_driving_cell *"] \n]
close $copy

# Time the routed block with its extracted wires
set ::clock_tree_built 1
set ::env(SDC_FILE) $view_sdc
source flow/timing.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
write_spef $::env(VIEW_DIR)/$::env(DESIGN)_$corner.spef

# Write the timing model and, once, the abstract and netlist
write_timing_model -library_name $::env(DESIGN)_$corner $::env(VIEW_DIR)/$::env(DESIGN)_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN).lef
  write_verilog $::env(VIEW_DIR)/$::env(DESIGN).v
}
