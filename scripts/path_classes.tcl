# Setup path classes

set database $::env(PATH_CLASSES_DB)
set constraints $::env(SDC_FILE)
set report_file $::env(PATH_CLASSES_REPORT)
set macro_patterns {fakeram* fakeregfile*}

# Refuse missing inputs
foreach input [list $database $constraints] {
  if {![file isfile $input]} {
    puts "FAIL  inputs: $input does not exist"
    exit 1
  }
}

# Read the placed layout at the slow corner
set_thread_count $::env(FLOW_THREADS)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $database
source flow/timing.tcl

# Estimate the wires of a placement, or extract those of a routed layout behind its clock tree
set wires [expr {[info exists ::env(PATH_CLASSES_WIRES)] ? $::env(PATH_CLASSES_WIRES) : "placement"}]
set below [expr {[info exists ::env(PATH_CLASSES_BELOW)] ? $::env(PATH_CLASSES_BELOW) : 0.0}]
switch $wires {
  placement {
    estimate_parasitics -placement
    set clocks "ideal clocks"
  }
  extracted {
    set ::clock_tree_built 1
    source flow/timing.tcl
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
    set clocks "propagated clocks"
  }
  default {
    puts "FAIL  inputs: wires must be placement or extracted, not $wires"
    exit 1
  }
}
set block [ord::get_db_block]
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
set header "path classes: [file tail $database] ([llength [$block getInsts]] instances, $macro_count macros),\
[file tail $constraints] ([llength [all_clocks]] clocks), slow corner, $wires parasitics, $clocks"
puts $header
if {[llength [all_clocks]] == 0 || $macro_count == 0} {
  puts "FAIL  inputs: no clocks or no macros read"
  exit 1
}

# Name a unit with its bit and generate indices collapsed
proc unit_name {name} {
  set name [string map {\\ {}} $name]
  regsub {\$_[A-Za-z0-9_]+$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

# Tell the kind and unit of a start or end pin
proc classify {pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[string first / $name] < 0} {
    set direction [get_property [get_ports $name] direction]
    return [list "$direction port" [unit_name $name]]
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set pin_name [unit_name [file tail $name]]
  set inst [unit_name [file dirname $name]]
  foreach pattern $::macro_patterns {
    if {[string match $pattern $master]} {
      return [list "macro $master" "$inst/$pin_name"]
    }
  }
  if {[string match ICG* $master]} {
    return [list "clock gate" "$inst/$pin_name"]
  }
  if {$pin_name in {CLK D Q QN}} {
    return [list register $inst]
  }
  return [list "register $pin_name" $inst]
}

proc is_macro {cell} {
  set master [get_property $cell ref_name]
  foreach pattern $::macro_patterns {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Find when the launching clock edge reaches the start cell
# The kit's negative-edge flops are the DFFL and SDFL cells. The path end gives its source latency in seconds.
proc launch_clock_arrival {path cell} {
  set offset 0.0
  if {[string match DFFL* [get_property $cell ref_name]] || [string match SDFL* [get_property $cell ref_name]]} {
    set offset [expr {[get_property [get_property $path startpoint_clock] period] / 2.0}]
  }
  return [expr {$offset + 1e12 * [$path source_clk_latency]}]
}

# Split the data delay of a path into launch, cells and wires
# The path's first point is the output of its register or macro, so the launch counts from the clock edge
# at that cell, and a port's path from the port's own arrival. A point's arrival minus the one before is a wire when the
# point is a cell input or an output port, and a cell otherwise.
proc path_figures {path} {
  set points [get_property $path points]
  set first [lindex $points 0]
  set first_pin [get_property $first pin]
  set previous [get_property $first arrival]
  set start_arrival $previous
  set launch 0.0
  set macro 0.0
  set cells {}
  if {[string first / [get_full_name $first_pin]] >= 0} {
    set cell [get_cells -of_objects $first_pin]
    set start_arrival [launch_clock_arrival $path $cell]
    set launch [expr {$previous - $start_arrival}]
    if {[is_macro $cell]} {
      set macro $launch
    }
    lappend cells "[get_property $cell ref_name] (launch)"
  }
  set wire 0.0
  set levels 0
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set delay [expr {$arrival - $previous}]
    set previous $arrival
    if {[string first / [get_full_name $pin]] < 0 || [get_property $pin direction] eq "input"} {
      set wire [expr {$wire + $delay}]
      continue
    }
    incr levels
    lappend cells [get_property [get_cells -of_objects $pin] ref_name]
  }
  set data [expr {$previous - $start_arrival}]
  return [list $data $macro $wire $levels $cells]
}

# Take the worst path of every endpoint under the bound, by default every failing one
# A forwarded clock is the data of its own pins and is judged only behind the tree, so its group is left out.
set worst_by_end [dict create]
set forwarded 0
# Keep to the paths from or to the given pins where PATH_CLASSES_FROM or PATH_CLASSES_TO names them
set limits {}
foreach {option name} {-from PATH_CLASSES_FROM -to PATH_CLASSES_TO} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set pins [get_pins -quiet $::env($name)]
    if {[llength $pins] == 0} {
      puts "FAIL  inputs: $name matches no pin"
      exit 1
    }
    lappend limits $option $pins
    puts "path classes: $name, [llength $pins] pins"
  }
}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $below {*}$limits] {
  set slack [get_property $path slack]
  if {$slack >= $below} {
    continue
  }
  set end_clock [get_property $path endpoint_clock]
  if {$end_clock ne "" && [get_ports -quiet [get_full_name $end_clock]] ne ""
      && [get_property [get_ports [get_full_name $end_clock]] direction] eq "output"} {
    incr forwarded
    continue
  }
  set end [get_full_name [get_property $path endpoint]]
  if {![dict exists $worst_by_end $end] || $slack < [get_property [dict get $worst_by_end $end] slack]} {
    dict set worst_by_end $end $path
  }
}
puts "path classes: [dict size $worst_by_end] endpoints with setup slack under $below ps, $forwarded on forwarded clocks left out"

# Group them by the kinds and units of both ends
set classes [dict create]
dict for {end path} $worst_by_end {
  set key [concat [classify [get_property $path startpoint]] [classify [get_property $path endpoint]]]
  set slack [get_property $path slack]
  if {![dict exists $classes $key]} {
    dict set classes $key [dict create count 0 worst $path]
  }
  dict with classes $key {
    incr count
    if {$slack < [get_property $worst slack]} {
      set worst $path
    }
  }
}

# Rank the classes by worst slack, then by endpoint count
set rows {}
dict for {key class} $classes {
  set path [dict get $class worst]
  lassign [path_figures $path] data macro wire levels cells
  lappend rows [list $key [dict get $class count] [get_property $path slack] $data $macro $wire $levels $cells \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set rows [lsort -real -index 2 [lsort -integer -decreasing -index 1 $rows]]

set report [open $report_file w]
puts $report $header
puts $report "[dict size $worst_by_end] endpoints with setup slack under $below ps in [llength $rows] classes, $forwarded on forwarded clocks left out"
puts $report "Times in ps. Data counts from the launching clock edge, or from a port's own arrival. The macro share is the"
puts $report "clock-to-output of a launching macro, the wire share the sum of net delays, both of the data time."
set rank 0
foreach row $rows {
  lassign $row key count slack data macro wire levels cells start end
  lassign $key start_kind start_unit end_kind end_unit
  incr rank
  set macro_share [expr {$data > 0 ? 100.0 * $macro / $data : 0.0}]
  set wire_share [expr {$data > 0 ? 100.0 * $wire / $data : 0.0}]
  puts $report ""
  puts $report [format "%3d  %s %s" $rank $start_kind $start_unit]
  puts $report [format "     to %s %s" $end_kind $end_unit]
  puts $report [format "     endpoints %d  worst slack %.1f  levels %d  data %.1f  macro %.0f%%  wires %.0f%%" \
    $count $slack $levels $data $macro_share $wire_share]
  puts $report "     example [string map {\\ {}} $start] -> [string map {\\ {}} $end]"
  puts $report "     cells [join $cells { > }]"
}

# Summarize each class on one line
puts $report ""
puts $report "Summary: rank | start | end | endpoints | worst slack | levels | macro share | wire share"
set rank 0
foreach row $rows {
  lassign $row key count slack data macro wire levels
  lassign $key start_kind start_unit end_kind end_unit
  incr rank
  set macro_share [expr {$data > 0 ? 100.0 * $macro / $data : 0.0}]
  set wire_share [expr {$data > 0 ? 100.0 * $wire / $data : 0.0}]
  puts $report [format "%d | %s %s | %s %s | %d | %.1f | %d | %.0f%% | %.0f%%" $rank $start_kind $start_unit \
    $end_kind $end_unit $count $slack $levels $macro_share $wire_share]
}
close $report
puts "path classes: [llength $rows] classes written to $report_file"
