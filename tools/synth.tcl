# Pianola-GSE synthesis

set top $::env(TOP)
set out_dir $::env(SYNTH_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Threads
set_thread_count $::env(THREADS)

# Standard cells at the slow corner
# The first threshold gives the flip-flops. SLVT is taken only where a path needs it, because its
# leakier cells count as larger.
set thresholds {LVT RVT SLVT}
set flop_threshold [lindex $thresholds 0]
read_liberty $lib_dir/asap7sc7p5t_SEQ_${flop_threshold}_SS_nldm_220123.lib
foreach threshold $thresholds {
  foreach group {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $threshold].lib.gz
  }
}

# Macros last, so the cells set the units
# DATA_KIND names the line buffer's data macro of the build.
foreach macro [list $::env(DATA_KIND) fakeram7_256x32 fakeregfile_32x46 fakeregfile_128x64] {
  read_liberty $lib_dir/$macro.lib
}

# Cells kept out of the netlist
# Sub-unit drives follow the platform's own list. Scan, clock-gate and latch cells are left to later
# steps, and the Q-output flops are barred because they have no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* DFFHQx4* DFFLQx4*}

# Sources
# Bits of unpacked arrays are named as the slang reader of the RTL names them: a memory by row and bit,
# any other array by its flat bit (age[55] for age[9][1]), so that the sign-off can pair them.
read_rtl -top $top -ignore_assertions -arrays bits $::env(SYNTH_FILES)

# Registers as written
# Keep every register of the text under its name, so that the sign-off register checks can pair them.
# The synchronizer stages are listed by row and bit, as the RTL reading has them, because the rows of
# these constant-index arrays would otherwise be joined into one (stage[0][17:0]). The log then warns
# that the other registers are not in the list.
set like_list $out_dir/$top.registers.txt
set like [open $like_list w]
foreach lane {0 1 2 3} {
  foreach {instance rows width} {u_pair_sync 3 6 u_rx_reset_sync 2 1} {
    for {set row 0} {$row < $rows} {incr row} {
      if {$width == 1} {
        puts $like "u_rx_lane$lane.$instance.stage\[$row\]"
        continue
      }
      for {set bit 0} {$bit < $width} {incr bit} {
        puts $like "u_rx_lane$lane.$instance.stage\[$row\]\[$bit\]"
      }
    }
  }
}
close $like
set_register_policy -like $like_list keep
set_keep_registers
set_design_rules -same_polarity

# Functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build at high effort
# At 1.0 ns it gave 4% fewer cells and 77 um2 less area than the default effort for the same estimated slack,
# which the floorplan band needs, in about five times the run time.
synthesize -effort high -stages $out_dir/stages

# Reports
report_results > $out_dir/$top.results.txt
report_cell_usage -flat > $out_dir/$top.cells.txt
report_design_area >> $out_dir/$top.cells.txt
report_estimate -path_count 4 > $out_dir/$top.estimate.txt
report_checks -path_count 20 > $out_dir/$top.checks.txt

# Summary by cell kind and threshold
set counts [dict create cells 0 buffers 0 inverters 0 macros 0 SL 0 L 0 R 0]
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell liberty_cell]
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  dict incr counts cells
  set area [expr {$area + [get_property $cell area]}]
  if {[get_property $master is_buffer]} { dict incr counts buffers }
  if {[get_property $master is_inverter]} { dict incr counts inverters }
  if {[regexp {_75t_(SL|L|R)$} [get_property $cell ref_name] -> flavour]} { dict incr counts $flavour }
}
set cells [dict get $counts cells]
set registers [expr {[llength [all_registers -cells]] - [dict get $counts macros]}]
set summary [open $out_dir/$top.summary.txt w]
puts $summary "standard cells [format %d $cells]"
puts $summary "registers [format %d $registers]"
puts $summary "buffers [dict get $counts buffers]"
puts $summary "inverters [dict get $counts inverters]"
puts $summary "logic cells [expr {$cells - $registers - [dict get $counts buffers] - [dict get $counts inverters]}]"
puts $summary "macros [dict get $counts macros]"
puts $summary "cell_area_um2 [format %.1f $area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
foreach {flavour name} {SL SLVT L LVT R RVT} {
  puts $summary "[format {%s_pct %.1f} $name [expr {100.0 * [dict get $counts $flavour] / $cells}]]"
}
puts $summary "worst_slack_ps [format %.1f [worst_slack -max]]"
close $summary

# Netlist
write_netlist $out_dir/$top.v
