# Placement checks for CI

source flow/libraries.tcl
read_def $::env(FLOW_IN).def

# Count every query in the constraints that matches nothing
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command strict_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [strict_COMMAND {*}$args]
    if {$found eq "" && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
source flow/timing.tcl
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ""
  rename strict_$command $command
}

# Record one check
set report [open $::env(FLOW_REPORT) w]
set failures 0
proc record {name problems} {
  upvar report report failures failures
  if {[llength $problems] == 0} {
    set line "pass  $name"
  } else {
    set line "FAIL  $name: [llength $problems], such as [lrange $problems 0 4]"
    incr failures
  }
  puts $report $line
  puts "ci check: $line"
}
record "constraints that match nothing" $::unmatched

# Find unconstrained endpoints
# A clock's own output port and an end that only a path exception bounds count as constrained, as at sign-off.
check_setup -verbose -unconstrained_endpoints > $::env(FLOW_OUT).endpoints
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set unconstrained {}
set endpoints [open $::env(FLOW_OUT).endpoints]
foreach line [split [read $endpoints] "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name] || $name in $clock_sources} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {$pins eq ""} {
    set pins [get_ports -quiet $name]
  }
  set bounded 0
  foreach path [find_timing_paths -to $pins -path_delay max] {
    if {[get_property $path slack] < 1e20} {
      set bounded 1
    }
  }
  if {!$bounded} {
    lappend unconstrained $name
  }
}
close $endpoints
record "unconstrained endpoints" $unconstrained

# Check macros
# Each must be fixed, inside the core, on the rows and the site grid, in a legal orientation, and clear of the others.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend illegal "$name off the placement grid"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend illegal "$name in [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
record "illegal macros ([llength $macros] macros)" $illegal

# Check supplies
# Every supply pin must be on its supply net, and the grid must reach each instance.
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend floating "$net: $message"
  }
}
record "unconnected supplies" $floating

close $report
if {$failures} {
  puts "ci check: $failures checks failed"
  exit 1
}
