# Timing repair on the routed layout

# Load one corner, as sign-off does
# With both corners in one session the port budgets at FF came out up to 2 ps kinder than in a session of
# their own, so each mode and corner is repaired in a session of its own.
set_thread_count $::env(FLOW_THREADS)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
set corner $::env(ECO_CORNER)
foreach lib [expr {$corner eq "ff" ? $::env(FAST_LIB_FILES) : $::env(LIB_FILES)}] {
  read_liberty $lib
}
read_db $::env(FLOW_IN).odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
source flow/keep.tcl
set block [ord::get_db_block]

# Free the mode ports for a session of slew and load repair alone
# Case analysis holds scan_mode and scan_en, so the timer reads no slew on the nets that only they drive,
# while the sign-off reads it there: the net behind scan_mode's inverter spans the core and reached 340 ps.
set mode_nets [expr {[info exists ::env(ECO_MODE_NETS)] && $::env(ECO_MODE_NETS)}]
if {$mode_nets} {
  unset_case_analysis [get_ports {scan_mode scan_en}]
}
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Count what fails
# Ends on ports whose nets are kept (the transmit pins) are counted apart, since no repair here reaches them.
# A hold end fails below the build's floor.
proc failures {block} {
  set found {}
  foreach check {max min} {
    set count 0
    set kept 0
    set worst 0.0
    set total 0.0
    set end ""
    set limit [expr {$check eq "min" ? $::env(ECO_HOLD_FLOOR) : 0}]
    foreach path [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      if {[get_property $pin is_port] && [[[$block findBTerm $name] getNet] isDoNotTouch]} {
        incr kept
        continue
      }
      set slack [get_property $path slack]
      if {$slack < $worst} {
        set worst $slack
        set end $name
      }
      set total [expr {$total + $slack}]
      incr count
    }
    dict set found $check [list $count $worst $total $end $kept]
  }
  dict set found slew [sta::max_slew_violation_count]
  dict set found capacitance [sta::max_capacitance_violation_count]
  dict set found fanout [sta::max_fanout_violation_count]
  return $found
}

# Write the counts as report lines
proc describe {found} {
  set lines {}
  foreach check {max min} name {setup hold} {
    lassign [dict get $found $check] count worst total end kept
    lappend lines [format "  %-5s %5d ends fail, worst %7.1f ps, total %9.1f ps%s; %d more on kept pins" \
      $name $count $worst $total [expr {$end eq "" ? "" : ", worst at $end"}] $kept]
  }
  lappend lines [format "  slew %d, capacitance %d, fanout %d over their limits" \
    [dict get $found slew] [dict get $found capacitance] [dict get $found fanout]]
  return [join $lines "\n"]
}

# Record every cell as routed
proc cells {block} {
  set found {}
  foreach inst [$block getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $found
}

# Record the pins of every signal net
proc connections {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# Extract the routed wires and judge them
extract_parasitics -ext_model_file $rules -for_timing
set before [failures $block]
set report [open $::env(FLOW_REPORT) a]
puts $report "[file tail $::env(FLOW_IN)], corner $corner, [file tail $::env(SDC_FILE)][expr {$mode_nets ? ", mode ports free, slew and load only" : ""}][expr {$::env(ECO_HOLD_FLOOR) > 0 ? ", hold ends below $::env(ECO_HOLD_FLOOR) ps fail" : ""}], extracted parasitics\nbefore:\n[describe $before]"
flush $report

# Pass the layout through when nothing fails that a repair can reach
set electrical [expr {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout]}]
set setup [expr {$mode_nets ? 0 : [lindex [dict get $before max] 0]}]
set hold [expr {$mode_nets ? 0 : [lindex [dict get $before min] 0]}]
if {$electrical + $setup + $hold == 0} {
  puts $report "nothing to repair, the layout is passed through unchanged\n"
  close $report
  file copy -force $::env(FLOW_IN).odb $::env(FLOW_OUT).odb
  file copy -force $::env(FLOW_IN).def $::env(FLOW_OUT).def
  exit
}

# Repair setup by sizing, then hold, then slew and load
# Setup repair only sizes cells, so that no routed net is cut. Hold repair may use the delay cells. Slew is
# repaired last, because a hold buffer on a net to several macros once left a 380 ps slew at SS.
set routed [cells $block]
set routed_nets [connections $block]
foreach {layer share} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental
if {$setup > 0} {
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
}
if {$hold > 0} {
  set tool_args {}
  if {[info exists ::env(HOLD_REPAIR_HOOK)]} {
    source $::env(HOLD_REPAIR_HOOK)
  }
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$tool_args
  set_dont_use $::env(HOLD_CELLS)
}
repair_design

# Put back the cells that kept their master, and hold them there
set repaired [cells $block]
set added 0
set resized 0
set removed 0
dict for {name entry} $repaired {
  if {![dict exists $routed $name]} {
    incr added
    continue
  }
  lassign [dict get $routed $name] master location orient
  if {[lindex $entry 0] ne $master} {
    incr resized
    continue
  }
  set inst [$block findInst $name]
  $inst setLocation {*}$location
  $inst setOrient $orient
  $inst setPlacementStatus LOCKED
}
foreach name [dict keys $routed] {
  if {![dict exists $repaired $name]} {
    incr removed
  }
}
set changed [expr {$added + $resized + $removed}]
if {$changed == 0} {
  global_route -end_incremental
  puts $report "repair changed no cell, the layout is passed through unchanged\n"
  close $report
  file copy -force $::env(FLOW_IN).odb $::env(FLOW_OUT).odb
  file copy -force $::env(FLOW_IN).def $::env(FLOW_OUT).def
  exit
}

# Legalize the new and resized cells around the held ones
detailed_placement
check_placement
foreach name [dict keys $routed] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $routed $name] 3]
  }
}
source flow/supplies.tcl

# Find the nets whose pins changed, or whose cells are new, resized or moved
set placed [cells $block]
set touched {}
dict for {name pins} [connections $block] {
  if {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne $pins} {
    dict set touched $name 1
  }
}
dict for {name entry} $placed {
  if {![dict exists $routed $name] || [lrange [dict get $routed $name] 0 2] ne [lrange $entry 0 2]} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
}

# Route the touched nets again
# A net that repair cut may have lost its wires already.
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental
set tool_args {}
if {[info exists ::env(DETAIL_ROUTE_HOOK)]} {
  source $::env(DETAIL_ROUTE_HOOK)
}
detailed_route -output_drc $::env(FLOW_OUT).drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1 {*}$tool_args

# Judge the repaired layout
extract_parasitics -ext_model_file $rules -for_timing
set after [failures $block]
puts $report [format "changed: %d cells added, %d resized, %d removed, %d nets touched, %d routed again" \
  $added $resized $removed [dict size $touched] $rerouted]
puts $report "after:\n[describe $after]\n"
close $report
report_design_area

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
