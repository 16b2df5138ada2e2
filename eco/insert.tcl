# Lane error logic into the routed 1.0 layout

source flow/corners.tcl
read_db $::env(FLOW_IN).odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
source flow/keep.tcl
source $::env(ECO_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(FLOW_REPORT) w]
set prefix $::env(ECO_PREFIX)

# Find a master by name
proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    error "eco: no master $name"
  }
  return $found
}

# Name as the layout stores it, with its brackets escaped
proc stored {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Net of a pin, or an error
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin has no net"
  }
  return $net
}

# Driver of a net
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: net [$net getName] has no driver"
}

# Centre of a placed cell
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Record every cell and the pins of every signal net
proc cells {block} {
  set found {}
  foreach inst [$block getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $found
}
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

# Index the registers by their RTL name
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && [regexp {^([^$]+)\$} $name -> rtl]} {
    dict set registers $rtl $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name in the layout"
  }
  return [dict get $::registers $name]
}

# Find the scan mux in front of a reset register
proc scan_mux {inst} {
  set mux [[driver [pin_net $inst D]] getInst]
  if {![string match AO22* [[$mux getMaster] getName]]} {
    error "eco: [$inst getName] has no scan mux"
  }
  return $mux
}

# Take out the fill
# Fill holds no logic and is put back by the fill stage around the new cells.
set fill_masters $::env(FILL_CELLS)
set removed_fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    odb::dbInst_destroy $inst
    incr removed_fill
  }
}
puts $report "removed $removed_fill fill cells"

# Record the start and open the incremental global route
set start_cells [cells $block]
set start_nets [connections $block]
foreach {layer share} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# Map the new logic's inputs to the layout's nets
# Every register of the layout keeps only QN, so the new logic reads the inverted register outputs.
proc input_net {port} {
  if {[regexp {^busy_n$} $port]} {
    return [pin_net [register u_regs.busy] QN]
  }
  if {[regexp {^request_write_n$} $port]} {
    return [pin_net [register u_regs.request_write] QN]
  }
  if {[regexp {^request_address_n\[(\d+)\]$} $port -> bit]} {
    return [pin_net [register "u_regs.request_address\[$bit\]"] QN]
  }
  if {[regexp {^lane_bad_n\[(\d+)\]$} $port -> lane]} {
    return [pin_net [register "g_frame\[$lane\].u_rx_frame.ev_bad"] QN]
  }
  if {[regexp {^read_data\[(\d+)\]$} $port -> bit]} {
    return [pin_net [scan_mux [register "u_regs.reg_rdata\[$bit\]"]] A1]
  }
  error "eco: no layout net for input $port"
}

# Create the cells and their nets
# Registers take the RTL's names under u_regs, other cells and nets the ECO prefix.
set new_cells {}
set new_flops {}
set net_of {}
proc new_net {name} {
  if {![dict exists $::net_of $name]} {
    dict set ::net_of $name [odb::dbNet_create $::block "${::prefix}_net[string map {[ _ ] _ $ _} $name]"]
  }
  return [dict get $::net_of $name]
}
set ports {}
foreach entry $eco_ports {
  dict set ports [lindex $entry 0] [lindex $entry 1]
}
foreach entry $eco_cells {
  lassign $entry name cell pins
  if {[string match DFF* $cell]} {
    set inst [odb::dbInst_create $block [master $cell] [stored "u_regs.$name"]]
    lappend new_flops $inst
  } else {
    set inst [odb::dbInst_create $block [master $cell] "${prefix}_[string trim $name _]"]
  }
  lappend new_cells $inst
  foreach connection $pins {
    lassign $connection pin net
    if {$net in {core_clk core_reset_n}} {
      if {![string match DFF* $cell] || $pin ni {CLK RESETN}} {
        error "eco: $name/$pin takes $net, which only register clock and reset pins may"
      }
      continue
    }
    if {[dict exists $ports $net] && [dict get $ports $net] eq "input"} {
      [$inst findITerm $pin] connect [input_net $net]
    } else {
      [$inst findITerm $pin] connect [new_net $net]
    }
  }
}
puts $report "created [llength $new_cells] cells of the new logic, [llength $new_flops] of them registers"

# Feed the read data registers from the new logic
foreach name [dict keys $ports] {
  if {![regexp {^read_data_next\[(\d+)\]$} $name -> bit]} {
    continue
  }
  set mux [scan_mux [register "u_regs.reg_rdata\[$bit\]"]]
  [$mux findITerm A1] disconnect
  [$mux findITerm A1] connect [new_net $name]
}

# Guess a place for each new cell
# Each round puts a cell at the mean of the other pins on its nets. Nets with many pins (clock, reset,
# scan enable) are left out, since they span the core.
set anchor [centre [register {u_regs.reg_rdata[0]}]]
set guess {}
foreach inst $new_cells {
  dict set guess [$inst getName] $anchor
}
proc position {inst} {
  if {[dict exists $::guess [$inst getName]]} {
    return [dict get $::guess [$inst getName]]
  }
  return [centre $inst]
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_cells {
    set xs 0.0
    set ys 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        lassign [position [$other getInst]] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set guess [$inst getName] [list [expr {int($xs / $count)}] [expr {int($ys / $count)}]]
    }
  }
}

# Put each new register on the scan chains
# Reset registers take a scan mux in front of D, as the layout's own do, with the scan enable nets of the
# nearest existing mux. The new registers form one run, cut into the chain at the existing scan input
# nearest to them.
set scan_muxes {}
foreach inst [$block getInsts] {
  if {[string match scan_mux_* [$inst getName]]} {
    lappend scan_muxes $inst
  }
}
proc nearest {insts point} {
  lassign $point px py
  set best ""
  set best_distance 1e30
  foreach inst $insts {
    lassign [centre $inst] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}
set ordered [lsort -command {apply {{a b} {
  lassign [dict get $::guess [$a getName]] ax ay
  lassign [dict get $::guess [$b getName]] bx by
  expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
}}} $new_flops]
set regs_muxes {}
dict for {name inst} $registers {
  if {[string match u_regs.* $name] && [string match DFFASRHQN* [[$inst getMaster] getName]]} {
    set mux [[driver [pin_net $inst D]] getInst]
    if {[string match scan_mux_* [$mux getName]]} {
      lappend regs_muxes $mux
    }
  }
}
set cut_mux [nearest $regs_muxes [dict get $guess [[lindex $ordered 0] getName]]]
set chain_net [pin_net $cut_mux B1]
[$cut_mux findITerm B1] disconnect
set number 0
foreach flop $ordered {
  set flavour [lindex [split [[$flop getMaster] getName] _] end]
  set mux [odb::dbInst_create $block [master "$::env(SCAN_MUX)_$flavour"] "${prefix}_scan_mux_$number"]
  set near [nearest $scan_muxes [dict get $guess [$flop getName]]]
  set data [$flop findITerm D]
  set functional [$data getNet]
  $data disconnect
  $data connect [odb::dbNet_create $block "${prefix}_scan_d_$number"]
  [$mux findITerm Y] connect [$data getNet]
  [$mux findITerm A1] connect $functional
  [$mux findITerm A2] connect [pin_net $near A2]
  [$mux findITerm B2] connect [pin_net $near B2]
  [$mux findITerm B1] connect $chain_net
  set chain_net [pin_net $flop QN]
  dict set guess [$mux getName] [dict get $guess [$flop getName]]
  lappend new_cells $mux
  incr number
}
[$cut_mux findITerm B1] connect $chain_net
puts $report "scan: $number registers joined the chain at [$cut_mux getName]/B1"

# Reset each register from the reset net of the nearest register port flop that resets to 0
# A flop that resets to 1 takes the reset on SETN and has a tie cell on RESETN.
set reset_flops {}
dict for {name inst} $registers {
  if {[string match u_regs.* $name] && [string match DFFASRHQN* [[$inst getMaster] getName]]
      && ![string match TIE* [[[[driver [pin_net $inst RESETN]] getInst] getMaster] getName]]} {
    lappend reset_flops $inst
  }
}
foreach flop $new_flops {
  set near [nearest $reset_flops [dict get $guess [$flop getName]]]
  [$flop findITerm RESETN] connect [pin_net $near RESETN]
}
puts $report "reset: from the reset nets of [llength $reset_flops] register port flops that reset to 0"

# Clock the registers from new leaf buffers on the branch of the register port's own leaf
# The leaf that clocks the read data registers is not gated, and its siblings carry about 14 registers.
set leaf [[driver [pin_net [register {u_regs.reg_rdata[0]}] CLK]] getInst]
set branch [pin_net $leaf A]
set leaf_size $::env(ECO_LEAF_SIZE)
set leaves [expr {([llength $new_flops] + $leaf_size - 1) / $leaf_size}]
set by_x [lsort -command {apply {{a b} {
  expr {[lindex [dict get $::guess [$a getName]] 0] - [lindex [dict get $::guess [$b getName]] 0]}
}}} $new_flops]
for {set index 0} {$index < $leaves} {incr index} {
  set buffer [odb::dbInst_create $block [$leaf getMaster] "${prefix}_clkbuf_leaf_$index"]
  set clock_net [odb::dbNet_create $block "${prefix}_clknet_leaf_$index"]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $clock_net
  set xs 0
  set ys 0
  set group [lrange $by_x [expr {$index * $leaf_size}] [expr {($index + 1) * $leaf_size - 1}]]
  foreach flop $group {
    [$flop findITerm CLK] connect $clock_net
    lassign [dict get $guess [$flop getName]] x y
    incr xs $x
    incr ys $y
  }
  dict set guess [$buffer getName] [list [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]]
  lappend new_cells $buffer
}
puts $report "clock: $leaves leaf buffers ([[$leaf getMaster] getName]) on [$branch getName], beside [$leaf getName]"

# Place the new cells at their guesses, and legalize them around the held start cells
foreach inst $new_cells {
  lassign [dict get $guess [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement
set moved 0
dict for {name entry} $start_cells {
  set inst [$block findInst $name]
  lassign $entry cell location orient status
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
  }
  $inst setPlacementStatus $status
}
source flow/supplies.tcl
set distance 0.0
foreach inst $new_cells {
  lassign [dict get $guess [$inst getName]] gx gy
  lassign [centre $inst] x y
  set distance [expr {$distance + abs($x - $gx) + abs($y - $gy)}]
}
set dbu [[$db getTech] getDbUnitsPerMicron]
puts $report [format "placed %d new cells, mean move from the guess %.2f um; %d start cells moved" \
  [llength $new_cells] [expr {$distance / [llength $new_cells] / $dbu}] $moved]
if {$moved > 0} {
  error "eco: legalization moved $moved start cells"
}

# Route the nets whose pins changed, and the new ones
set touched {}
dict for {name pins} [connections $block] {
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "nets to route: [dict size $touched]"
global_route -end_incremental
set tool_args {}
if {[info exists ::env(DETAIL_ROUTE_HOOK)]} {
  source $::env(DETAIL_ROUTE_HOOK)
}
detailed_route -output_drc $::env(FLOW_OUT).drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1 {*}$tool_args
source flow/supplies.tcl

# Judge the new layout
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
close $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
