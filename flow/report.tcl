# Placed timing

source flow/libraries.tcl
read_def $::env(FLOW_IN).def
source flow/timing.tcl
estimate_parasitics -placement

# Sum slack by path group
# Clocks are still ideal, so forwarded clocks and the clock paths through output cells are not judged here.
set report [open $::env(FLOW_REPORT) w]
puts $report "placed timing, slow corner, [file tail $::env(SDC_FILE)], [expr {round(100 * $::env(OCV_DERATE))}]% derate, ideal clocks"
set groups {}
foreach clock [all_clocks] {
  lappend groups [get_name $clock]
}
foreach group [concat $groups {asynchronous}] {
  set ends [find_timing_paths -path_group $group -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  set worst 0.0
  set total 0.0
  set failing 0
  foreach path $ends {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts $report [format "%-13s endpoints %6d  WNS %9.1f ps  TNS %11.1f ps  failing %d" \
    $group [llength $ends] $worst $total $failing]
}
close $report

# Append the worst paths and electrical misses
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> $::env(FLOW_REPORT)
report_checks -path_delay min -group_path_count 1 -digits 1 >> $::env(FLOW_REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(FLOW_REPORT)
