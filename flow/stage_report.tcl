# Stage report at one corner

set_thread_count $::env(FLOW_THREADS)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
set corner $::env(REPORT_CORNER)
foreach lib [expr {$corner eq "ff" ? $::env(FAST_LIB_FILES) : $::env(LIB_FILES)}] {
  read_liberty $lib
}
read_db $::env(FLOW_IN).odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Estimate or extract the wires
switch $::env(PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extracted {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
  }
}
set report [open $::env(FLOW_REPORT) w]
puts $report "[file tail $::env(FLOW_IN)], corner $corner, [file tail $::env(SDC_FILE)], $::env(PARASITICS) parasitics"

# Sum slack by clock
puts $report "\ntiming (ps)"
set groups {}
foreach clock [all_clocks] {
  lappend groups [get_name $clock]
}
foreach group [concat $groups {asynchronous}] {
  set line [format "%-12s" $group]
  foreach check {max min} {
    set worst ""
    set total 0.0
    set failing 0
    set ends [find_timing_paths -path_group $group -path_delay $check -group_path_count 100000 -endpoint_path_count 1]
    foreach path $ends {
      set slack [get_property $path slack]
      if {$slack < 1e20 && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    # Give the worst slack itself, met or not, so the margin shows.
    append line [format "  %s worst %8s TNS %10.1f failing %5d of %5d" \
      [expr {$check eq "max" ? "setup" : "hold"}] [expr {$worst eq "" ? "-" : [format %.1f $worst]}] $total $failing [llength $ends]]
  }
  puts $report $line
}

# Find the latency of a register clock pin at its active edge, midway between early and late
proc latency {pin edge period} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  set offset [expr {$edge eq "fall" ? $period / 2.0 : 0.0}]
  return [expr {($early + $late) / 2.0 - $offset}]
}

# Measure insertion and skew of each clock over registers and macros
puts $report "\nclock latency (ps)"
set block [ord::get_db_block]
foreach clock [get_clocks -quiet {core_clk rx_fclk*}] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set latencies {}
  set slew 0.0
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      lappend latencies [latency $pin $edge $period]
      set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  set macro_latencies {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin_name $::env(MACRO_CLOCK_PINS) {
      set pin [get_pins -quiet [$inst getName]/$pin_name]
      if {$pin ne "" && $name in [get_name [get_property $pin clocks]]} {
        lappend macro_latencies [latency $pin rise $period]
      }
    }
  }
  set all [concat $latencies $macro_latencies]
  puts $report [format "%-12s registers %5d macros %2d  insertion %6.1f  earliest %6.1f  mean %6.1f  skew %5.1f  skew without macros %5.1f  clock pin slew %5.1f" \
    $name [llength $latencies] [llength $macro_latencies] [tcl::mathfunc::max {*}$all] [tcl::mathfunc::min {*}$all] \
    [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
    [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}] $slew]
}

# Measure data minus clock from the pins to each capture register
puts $report "\nreceive capture, data minus clock from the pins (ps)"
for {set lane 0} {$lane < $::env(LANES) && [get_clocks -quiet rx_fclk$lane] ne ""} {incr lane} {
  set period [get_property [get_clocks rx_fclk$lane] period]
  set values {}
  foreach port [get_ports [list rx_data$lane\[*\] rx_frame$lane rx_parity$lane]] {
    foreach end [find_timing_paths -from $port -path_delay max -group_path_count 16 -endpoint_path_count 1] {
      set data_pin [get_property $end endpoint]
      set flop [get_cells -of_objects $data_pin]
      set edge [expr {[string match *capture_fall* [get_full_name $flop]] ? "fall" : "rise"}]
      set data [expr {max([get_property $data_pin arrival_max_rise] - [get_property $port arrival_max_rise],
                          [get_property $data_pin arrival_max_fall] - [get_property $port arrival_max_fall])}]
      set clock_arrival [get_property [get_pins [get_full_name $flop]/CLK] arrival_max_$edge]
      set clock_arrival [expr {$clock_arrival - ($edge eq "fall" ? $period / 2.0 : 0.0)}]
      lappend values [expr {$data - $clock_arrival}]
    }
  }
  puts $report [format "lane %d  registers %2d  data minus clock %6.1f to %6.1f  spread %5.1f" $lane [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}

# Compare each transmit pin with tx_fclk at both edges
# A data pin switches at a clock edge through the cell's clock input (A1) or through its inverter (B1). The
# pins are held low in the shift mode, which has no tx_fclk.
if {[llength [get_clocks -quiet tx_fclk]] == 0} {
  puts $report "\ntransmit pins: no tx_fclk in this mode"
} else {
  puts $report "\ntransmit pins against tx_fclk (ps)"
  set forwarded [get_ports tx_fclk]
  set worst 0.0
  set worst_pin ""
  foreach port [get_ports tx_data*] {
    set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]]

    # Step back over the port buffer to the output cell
    while {[string match BUF* [get_property $cell ref_name]]} {
      set input [get_pins [get_full_name $cell]/A]
      set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
    }
    foreach clock_edge {rise fall} {
      set reference [get_property $forwarded arrival_max_$clock_edge]
      foreach select {A1 B1} {
        foreach pin_edge {rise fall} {
          set paths [find_timing_paths -${clock_edge}_from [get_clocks core_clk] -through [get_pins [get_full_name $cell]/$select] \
            -${pin_edge}_to $port -path_delay max]
          foreach path $paths {
            set arrival [get_property [lindex [get_property $path points] end] arrival]
            set offset [expr {$arrival - $reference}]
            if {abs($offset) > abs($worst)} {
              set worst $offset
              set worst_pin "[get_full_name $port] $select $clock_edge"
            }
          }
        }
      }
    }
  }
  puts $report [format "tx_fclk at the pin: rise %.1f, fall %.1f after the core_clk edge" \
    [get_property $forwarded arrival_max_rise] \
    [expr {[get_property $forwarded arrival_max_fall] - [get_property [get_clocks core_clk] period] / 2.0}]]
  puts $report [format "largest offset of a data pin %.1f (%s)" $worst $worst_pin]
}

# Report area and electrical misses
puts $report ""
close $report
report_design_area >> $::env(FLOW_REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(FLOW_REPORT)
report_checks -path_delay max -group_path_count 2 -digits 1 >> $::env(FLOW_REPORT)
report_checks -path_delay min -group_path_count 2 -digits 1 >> $::env(FLOW_REPORT)
