# Hand-off views at one corner

set_thread_count $::env(FLOW_THREADS)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLOW_IN).odb
set view_dir $::env(VIEW_DIR)
set design $::env(DESIGN)
puts "views: $mode mode at $corner from $::env(FLOW_IN).odb"

# Time the routed block
# The timing model is written from the constraints without port drivers, because a driving cell on the
# clock port would be counted into every arc of the model.
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]

# Extract in the functional session, and read that extraction in the shift session
# The kit has one set of RC rules, so every corner's SPEF holds the same wires.
set spef $view_dir/${design}_$corner.spef
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
  write_spef $spef
} else {
  read_spef $spef
}

# Write the timing model and, once, the abstract and netlists
if {$mode eq "func"} {
  write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
}
if {$mode eq "func" && $corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  set physical_only [concat $::env(TAP_CELL) $::env(FILL_CELLS)]
  write_verilog -remove_cells $physical_only $view_dir/$design.v
  write_verilog -include_pwr_gnd $view_dir/${design}_pg.v
}

# Put the port drivers back, as sign-off times the block
set source [open $::env(VIEW_SDC_SOURCE)]
set text [read $source]
close $source
foreach line [split $text \n] {
  if {[string match "set_driving_cell *" $line]} {
    eval $line
  }
}

# Measure core_clk at the register that the budgets count from
# The sign-off constraints give port delays from the register nearest the mean arrival, so the top's copy
# takes that register's late and early arrival at this corner as numbers.
set reference [dict get [at_mean_arrival core_clk] -reference_pin]
set late [format %.1f [get_property $reference arrival_max_rise]]
set early [format %.1f [get_property $reference arrival_min_rise]]
puts "views: core_clk reaches [get_full_name $reference] at $early to $late ps"

# Write the constraints for the top
# Only the helper and the inner pins of port exceptions are replaced. Every other line and comment stays
# as the block was timed.
set source_lines [split [string trimright $text \n] \n]
set through_lists {}
foreach line $source_lines {
  if {[regexp {^set (\w+) \[get_pins } $line -> name]} {
    dict set through_lists $name 1
  }
}
foreach line $source_lines {
  dict for {name keep} $through_lists {
    if {[string match "*\$$name*" $line] && ![string match "*-through \$$name*" $line] && ![string match "set $name *" $line]} {
      dict set through_lists $name 0
    }
  }
}
set lines {}
foreach line $source_lines {
  if {[regexp {^source .*sdc\.tcl$} $line] || ($line eq "" && [lindex $lines end] eq "")} {
    continue
  }
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
    if {$clock ne "core_clk"} {
      error "views: the helper's arrival of $clock has no expansion"
    }
    lappend lines "# Count these budgets from core_clk at the block's register nearest the mean arrival, which it"
    lappend lines "# reaches $early ps (early) to $late ps (late) after the core_clk pin at [string toupper $corner] on this layout."
    lappend lines "set core_clk_early $early"
    lappend lines "set core_clk_late $late"
    lappend lines "set $name {-clock $clock}"
    continue
  }
  if {[string match {*\{\*\}$core_outside*} $line]} {
    if {[string match set_output_delay* $line]} {
      regsub -- {-max ([0-9.]+)} $line {-max [expr {\1 - $core_clk_early}]} line
      regsub -- {-min ([0-9.]+)} $line {-min [expr {\1 - $core_clk_late}]} line
    } else {
      regsub -- {-max ([0-9.]+)} $line {-max [expr {\1 + $core_clk_late}]} line
      regsub -- {-min ([0-9.]+)} $line {-min [expr {\1 + $core_clk_early}]} line
    }
  }
  if {[regexp {^set (\w+) \[get_pins } $line -> name] && [dict get $through_lists $name]} {
    lappend lines "# The copy for the top names no inner pin in a port exception. Each path that the exceptions"
    lappend lines "# below start at a port passes these pins already, so they match the same paths on the netlist"
    lappend lines "# and on the timing model."
    continue
  }
  dict for {name keep} $through_lists {
    if {$keep} {
      regsub -all -- " -through \\\$$name\\M" $line "" line
    }
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/|/work/|/var/|/tmp/|/home/} $line]} {
    error "views: this line would not stand alone at the top: $line"
  }
  lappend lines $line
}
set title [string map {" constraints" " constraints for the top"} [lindex $lines 0]]
set lines [lreplace $lines 0 0 $title \
  "# Written by flow/views.tcl from [file tail $::env(VIEW_SDC_SOURCE)] at [string toupper $corner] on the routed layout" \
  "# [file tail $::env(FLOW_IN)].odb, for the block's ports and its own instance names."]
set copy [open $view_dir/${design}_${mode}_$corner.sdc w]
puts $copy [join $lines \n]
close $copy
puts "views: wrote $view_dir/${design}_${mode}_$corner.sdc"
