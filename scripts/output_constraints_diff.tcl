# Output slack under the block's constraints and the top's copy

set step $::env(OUTPUT_DIFF_STEP)

# Group the outputs, in report order, each with its mode
# tx_fclk is left out, because it is the forwarded clock and no set gives it an output delay.
set groups {
  tup_*      func  {tup_*}
  pt_out     func  {pt_out*}
  reg_*      func  {reg_*}
  idx_tready func  {idx_tready}
  tx_*       func  {tx_data*}
  scan_out   shift {scan_out*}
}
set skipped {tx_fclk}

proc group_of {name} {
  foreach {group mode pattern} $::groups {
    if {[string match $pattern $name]} {
      return [list $group $mode]
    }
  }
  return {}
}

if {$step eq "time"} {
  set mode $::env(OUTPUT_DIFF_MODE)
  set table_file $::env(OUTPUT_DIFF_TABLE)
  puts "output diff: $mode outputs at $::env(OUTPUT_DIFF_CORNER) under [file tail $::env(OUTPUT_DIFF_SDC)]"

  # Load one corner and the routed block
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  foreach lib $::env(OUTPUT_DIFF_LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(OUTPUT_DIFF_LAYOUT)
  read_spef $::env(OUTPUT_DIFF_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(OUTPUT_DIFF_SDC)
  set_propagated_clock [all_clocks]

  # Log where the port budgets count from
  if {[info exists ::core_clk_early]} {
    puts "output diff: the copy takes core_clk at $::core_clk_early to $::core_clk_late ps"
  } elseif {[info exists ::core_outside] && [dict exists $::core_outside -reference_pin]} {
    set reference [dict get $::core_outside -reference_pin]
    puts [format "output diff: core_clk reaches the reference %s at %.1f to %.1f ps" [get_full_name $reference] \
      [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]
  }

  # Write the worst setup and hold slack of every output of this mode, in ps
  set rows {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ne "output" || $name in $skipped} continue
    set found [group_of $name]
    if {![llength $found]} {
      error "output diff: $name is in no group"
    }
    if {[lindex $found 1] ne $mode} continue
    set slacks {}
    foreach delay {max min} {
      set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -sort_by_slack]
      lappend slacks [expr {[llength $paths] ? [format %.2f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    lappend rows [join [list $name {*}$slacks]]
  }
  set table [open $table_file w]
  puts $table [join [lsort -dictionary $rows] \n]
  close $table
  puts "output diff: wrote [llength $rows] outputs to $table_file"
  exit 0
}

# Read one table into a dict of port to {setup hold}
# A line that does not parse stops the comparison, as does a port without a path.
proc read_table {path} {
  set source [open $path]
  set lines [split [string trimright [read $source] \n] \n]
  close $source
  set number {-?[0-9]+\.[0-9]+|none}
  set slacks {}
  set missing {}
  foreach line $lines {
    if {![regexp "^(\\S+) ($number) ($number)\$" $line -> name setup hold]} {
      error "output diff: can't parse '$line' in $path"
    }
    if {$setup eq "none" || $hold eq "none"} {
      lappend missing $name
    }
    dict set slacks $name [list $setup $hold]
  }
  if {[llength $missing]} {
    error "output diff: [llength $missing] outputs have no timed path in $path: [lrange $missing 0 9]"
  }
  if {![dict size $slacks]} {
    error "output diff: no outputs in $path"
  }
  return $slacks
}

# Compare the two sets, group by group and corner by corner
if {$step ne "compare"} {
  error "output diff: no step $step"
}
set work $::env(OUTPUT_DIFF_WORK)
set lines {}
lappend lines [format "%-10s %-6s %-5s %6s %9s %9s %8s %8s" group corner check ports own copy diff_min diff_max]
foreach corner $::env(OUTPUT_DIFF_CORNERS) {
  foreach mode {func shift} {
    set own [read_table $work/${mode}_${corner}_own.txt]
    set copy [read_table $work/${mode}_${corner}_copy.txt]
    if {[lsort [dict keys $own]] ne [lsort [dict keys $copy]]} {
      error "output diff: the $mode tables at $corner list different outputs"
    }
    foreach {group group_mode pattern} $groups {
      if {$group_mode ne $mode} continue
      foreach check {setup hold} index {0 1} {
        set own_worst {}
        set copy_worst {}
        set differences {}
        dict for {name pair} $own {
          if {[lindex [group_of $name] 0] ne $group} continue
          set own_slack [lindex $pair $index]
          set copy_slack [lindex [dict get $copy $name] $index]
          lappend own_worst $own_slack
          lappend copy_worst $copy_slack
          lappend differences [expr {$copy_slack - $own_slack}]
        }
        if {![llength $differences]} {
          error "output diff: no $group outputs in the $mode tables at $corner"
        }
        lappend lines [format "%-10s %-6s %-5s %6d %9.2f %9.2f %8.2f %8.2f" $group [string toupper $corner] $check \
          [llength $differences] [tcl::mathfunc::min {*}$own_worst] [tcl::mathfunc::min {*}$copy_worst] \
          [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
      }
    }
  }
}

# Write the report
set report [open $::env(OUTPUT_DIFF_REPORT) w]
puts $report "Worst output slack in ps under the block's constraints (own) and the top's copy (copy), and the copy's"
puts $report "slack less the own per output (diff). scan_out is timed in shift mode, the others in functional mode."
puts $report "Layout $::env(OUTPUT_DIFF_LAYOUT), copies from $::env(OUTPUT_DIFF_VIEWS)."
puts $report ""
puts $report [join $lines \n]
close $report
puts [join $lines \n]
puts "output diff: wrote $::env(OUTPUT_DIFF_REPORT)"
exit 0
