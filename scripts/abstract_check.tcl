# Timing abstract against flat timing

set step $::env(ABSTRACT_STEP)
set corner $::env(ABSTRACT_CORNER)
set design $::env(DESIGN)
set work $::env(ABSTRACT_WORK)
set limit 3.0
set flat_table $work/flat_$corner.txt
set wrapper $work/${design}_wrapper.v
puts "abstract check: $step timing at $corner"

# Sample the ports of each group
# The clock ports are left out, since each arc of the model counts from them.
set groups {
  index {idx_tdata* 6 idx_tvalid 1 idx_tlast 1 idx_tready 1}
  tuple {tup_tdata* 6 tup_tuser* 2 tup_tvalid 1 tup_tlast 1 tup_tready 1}
  register {reg_addr* 2 reg_wdata* 3 reg_rdata* 3 reg_req 1 reg_write 1 reg_ack 1}
  pass-through {pt_in* 4 pt_out* 4}
  receive {rx_data* 12 rx_frame* 4 rx_parity* 4}
  transmit {tx_data* 8}
  scan {scan_in* 3 scan_out* 3 scan_en 1 scan_mode 1}
  reset {core_rst_n 1 rx_rst_n* 4}
}

# Report the reset pins without judging them
# Their bound ignores clock latency, which a Liberty check arc cannot express. The model subtracts the
# synchronizers' clock latency and reads that much too optimistic, so the top checks them on the netlist.
set unjudged {reset}
proc sample {patterns} {
  set picked {}
  foreach {pattern count} $patterns {
    set names [lsort -dictionary [lmap port [get_ports -quiet $pattern] { get_full_name $port }]]
    if {[llength $names] <= $count} {
      lappend picked {*}$names
      continue
    }
    for {set i 0} {$i < $count} {incr i} {
      lappend picked [lindex $names [expr {$count == 1 ? 0 : round($i * ([llength $names] - 1.0) / ($count - 1))}]]
    }
  }
  return [lsort -dictionary -unique $picked]
}

# Find the worst setup and hold slack of the paths through a port, in ps
proc port_slack {name} {
  set port [get_ports $name]
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set slacks {}
  foreach delay {max min} {
    set ends [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -sort_by_slack]
    lappend slacks [expr {[llength $ends] ? [format %.2f [get_property [lindex $ends 0] slack]] : "none"}]
  }
  return $slacks
}

# Read the libraries
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(ABSTRACT_LIB_FILES) {
  read_liberty $lib
}

if {$step eq "flat"} {
  # Time the routed block with its extraction
  read_db $::env(ABSTRACT_LAYOUT)
  read_spef $::env(ABSTRACT_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(ABSTRACT_SDC)
  set_propagated_clock [all_clocks]

  # Write the sample's slacks
  set table [open $flat_table w]
  foreach {group patterns} $groups {
    foreach name [sample $patterns] {
      puts $table [list $group $name {*}[port_slack $name]]
    }
  }
  close $table

  # Write a wrapper that holds the block as one instance, with ports of the same names
  set directions {}
  set bits {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
      dict set directions $base $direction
      dict lappend bits $base $index
    } else {
      dict set directions $name $direction
    }
  }
  set netlist [open $wrapper w]
  puts $netlist "module ${design}_wrapper ([join [dict keys $directions] {, }]);"
  set connections {}
  dict for {base direction} $directions {
    set range ""
    if {[dict exists $bits $base]} {
      set indices [dict get $bits $base]
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    puts $netlist "  $direction $range$base;"
    lappend connections ".$base\($base\)"
  }
  puts $netlist "  $design u_block ([join $connections {, }]);"
  puts $netlist "endmodule"
  close $netlist
  puts "abstract check: wrote $flat_table and $wrapper"
  exit 0
}

# Time the wrapper with the abstract
read_lef $::env(ABSTRACT_LEF)
read_liberty $::env(ABSTRACT_LIBERTY)
read_verilog $wrapper
link_design ${design}_wrapper
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]

# Compare the sample, group by group
if {![file exists $flat_table]} {
  error "abstract check: no flat timing in $flat_table"
}
set source [open $flat_table]
set rows [split [string trim [read $source]] \n]
close $source
set failures 0
set summary {}
set details {}
foreach {group patterns} $groups {
  set timed 0
  set extra 0
  set worst 0.0
  set bad 0
  set label [expr {$group in $unjudged ? "differs" : "FAIL"}]
  foreach row $rows {
    lassign $row row_group name flat_setup flat_hold
    if {$row_group ne $group} continue
    lassign [port_slack $name] model_setup model_hold
    set verdicts {}
    foreach check {setup hold} flat [list $flat_setup $flat_hold] model [list $model_setup $model_hold] {
      if {$flat eq "none" && $model eq "none"} {
        lappend verdicts "$check none"
        continue
      }
      # Count a check that only the model has as tighter, since the block's exceptions with -to are
      # left out of the model.
      if {$flat eq "none"} {
        incr extra
        lappend verdicts [format "%s model only %.1f" $check $model]
        continue
      }
      if {$model eq "none"} {
        incr bad
        lappend verdicts [format "%s %s flat %.1f model none" $check $label $flat]
        continue
      }
      incr timed
      set difference [expr {$model - $flat}]
      if {abs($difference) > abs($worst)} {
        set worst $difference
      }
      if {abs($difference) > $limit} {
        incr bad
        lappend verdicts [format "%s %s flat %.1f model %.1f" $check $label $flat $model]
      } else {
        lappend verdicts [format "%s flat %.1f model %.1f" $check $flat $model]
      }
    }
    lappend details [format "%-12s %-16s %s" $group $name [join $verdicts {, }]]
  }
  if {$group in $unjudged} {
    set result "not judged"
  } else {
    if {$timed == 0} {
      incr bad
    }
    set result [expr {$bad ? "FAIL" : "pass"}]
    incr failures $bad
  }
  lappend summary [format "%-12s %5d %10d %7.1f  %s" $group $timed $extra $worst $result]
}

# Write the report
set report [open $::env(ABSTRACT_REPORT) w]
puts $report "Timing abstract [file tail $::env(ABSTRACT_LIBERTY)] against flat timing of the routed block at [string toupper $corner]"
puts $report "Worst setup and hold slack at each sampled port, in ps, of the routed block and of the model in a wrapper,"
puts $report "both under [file tail $::env(ABSTRACT_SDC)]. A difference over [format %.0f $limit] ps fails, as does a check that only"
puts $report "flat timing has. The reset pins are listed but not judged."
puts $report ""
puts $report [format "%-12s %5s %10s %7s  %s" group timed model_only worst result]
puts $report [join $summary \n]
puts $report ""
puts $report [join $details \n]
puts $report ""
puts $report "Verdict: [expr {$failures ? "FAIL" : "pass"}]"
close $report
puts [join $summary \n]
puts "abstract check: [string toupper $corner] [expr {$failures ? "failed" : "passed"}], see $::env(ABSTRACT_REPORT)"
exit [expr {$failures ? 1 : 0}]
