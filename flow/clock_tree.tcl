# Clock trees

source flow/corners.tcl
read_def $::env(FLOW_IN).def
source flow/timing.tcl

# Estimate clock wires on the layer that carries the trunks
# The platform's clock wire value is for the lowest layers and overstates the tree's delay.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Legalize the DDR row, the lane buffers and the scan enable trees
detailed_placement
set block [ord::get_db_block]

# Take the DDR leaf off core_clk
# It joins the port net again once the tree is built, so that the DDR cells' clock, which is also the data
# of their pins, stays a short path beside the core_clk pin and shares none of the tree.
set ddr_leaf [$block findInst $::env(DDR_LEAF_BUFFER_NAME)]
set ddr_input [$ddr_leaf findITerm A]
$ddr_input disconnect

# Keep the hand-built parts of the clock network as they are
source flow/keep.tcl

# Take the macro clock pins off their nets
# The tree builder would give the macros a tree of their own, clocked well before the registers. Each one gets
# a buffer beside the nearest leaf of the register tree instead.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $::env(MACRO_CLOCK_PINS) && [$iterm getNet] ne "NULL"} {
      lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "clock tree: [llength $macro_clock_pins] macro clock pins taken off"

# Build every tree from its clock's source
# The builder then follows core_clk through the clock gates and balances the gated registers with the free
# ones. Trees built on the listed nets alone left the gated registers up to 150 ps late. The lane trees
# grow below the hand-built lane buffers in the same call.
# Free the clock buffers, in case a pattern of the bar on weak cells covers them
unset_dont_use [concat $::env(CLOCK_BUFFERS) $::env(CLOCK_ROOT_BUFFER) $::env(MACRO_CLOCK_BUFFER)]

set tool_args {}
if {[info exists ::env(CLOCK_TREE_HOOK)]} {
  source $::env(CLOCK_TREE_HOOK)
}
clock_tree_synthesis \
  -buf_list $::env(CLOCK_BUFFERS) \
  -root_buf $::env(CLOCK_ROOT_BUFFER) \
  -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) \
  {*}$tool_args

# Feed the DDR leaf from the core_clk pin
set port_net [[$block findBTerm $::env(CORE_CLOCK)] getNet]
$ddr_leaf setDoNotTouch 0
$ddr_input connect $port_net
$ddr_leaf setDoNotTouch 1
puts "clock tree: $::env(DDR_LEAF_BUFFER_NAME) on [$port_net getName], beside the tree's root"

# Drive the tree's root from a buffer beside the pin
# The builder put the root at the middle of the tree, about 80 um from the pin, and the DDR leaf then took
# 20 ps of that wire's delay. Moving the root itself unbalanced the first level by 40 ps.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
lassign [$ddr_leaf getLocation] leaf_x leaf_y
foreach iterm [$port_net getITerms] {
  if {[$iterm getInst] ne $ddr_leaf && [$iterm isInputSignal]} {
    set root_input $iterm
  }
}
set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)] $::env(CORE_CLOCK)_pin_buffer]
set trunk [odb::dbNet_create $block $::env(CORE_CLOCK)_trunk]
$trunk setSigType CLOCK
$root_input disconnect
$root_input connect $trunk
[$pin_buffer findITerm A] connect $port_net
[$pin_buffer findITerm Y] connect $trunk
$pin_buffer setLocation $leaf_x [expr {$leaf_y + 2 * $row_height}]
$pin_buffer setPlacementStatus PLACED
puts "clock tree: [[$root_input getInst] getName] driven from [$pin_buffer getName] beside the pin"

# Find every net of a tree below its root
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
        && [$inst getName] ne $::env(DDR_LEAF_BUFFER_NAME)} {
      set nets [concat $nets [tree_nets [[$inst findITerm Y] getNet]]]
    }
  }
  return $nets
}

# Find the leaf nets of a tree
# A leaf net is one that reaches a register clock pin. The DDR leaf is its own tree and takes no macro.
proc leaf_nets {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [$inst getName] ne $::env(DDR_LEAF_BUFFER_NAME)} {
      set leaves [concat $leaves [leaf_nets [[$inst findITerm Y] getNet]]]
    } elseif {[[$iterm getMTerm] getName] in $::env(REGISTER_CLOCK_PINS)} {
      set registers 1
    }
  }
  if {[info exists registers]} {
    lappend leaves $net
  }
  return $leaves
}

# Give each macro clock pin its own buffer beside a leaf buffer of its tree
# A macro clock pin loads as much as a dozen registers, so it takes the place of a leaf buffer's whole
# cluster, driven from the same parent net as that leaf buffer. Leaves sit at different depths of the
# tree, so of the leaves near the pin the one that reaches its registers nearest the tree's mean is taken.
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement
foreach entry $macro_clock_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found x y
  set leaves {}
  foreach leaf [leaf_nets [$block findNet $root]] {
    foreach driver [$leaf getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [[$driver getInst] getLocation] leaf_x leaf_y
        set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
        lappend leaves [list [$driver getInst] [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $arrival]
      }
    }
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap leaf $leaves {lindex $leaf 2}]] / [llength $leaves]}]
  set reach [expr {[lindex [lsort -real -index 1 $leaves] 0 1] + $::env(MACRO_CLOCK_REACH) * $dbu}]
  set nearest ""
  foreach leaf $leaves {
    lassign $leaf inst distance arrival
    if {$distance <= $reach && ($nearest eq "" || abs($arrival - $mean) < $nearest_miss)} {
      set nearest $inst
      set nearest_miss [expr {abs($arrival - $mean)}]
    }
  }
  set parent [[$nearest findITerm A] getNet]
  $iterm connect $parent
  set macro [[$iterm getInst] getName]
  set pin [[$iterm getMTerm] getName]
  # Name the buffer and net without brackets, which the parasitics file would escape.
  regsub -all {[].[\\]+} ${macro}_$pin _ name
  insert_buffer -buffer_cell $::env(MACRO_CLOCK_BUFFER) -load_pins [get_pins $macro/$pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${name}_buffer -net_name $name
  puts [format "clock tree: %s/%s beside %s, from %s" $macro $pin [$nearest getName] [$parent getName]]
}

# Take each lane mux's core_clk input from an early net of the register tree
# In shift mode a lane runs on core_clk through its mux, so its registers come a mux and a lane tree later
# than the core registers. Each nearby tree net that arrives early enough is tried on the mux input, and the
# one whose arrival at the mux comes nearest the core mean less the lane's own delay is kept.
estimate_parasitics -placement
set core_pins [all_registers -rise_clock [get_clocks $::env(CORE_CLOCK)] -clock_pins]
set core_mean 0.0
foreach pin $core_pins {
  set core_mean [expr {$core_mean + [get_property $pin arrival_max_rise]}]
}
set core_mean [expr {$core_mean / [llength $core_pins]}]
set tree_outputs {}
foreach net [tree_nets [$block findNet $::env(CORE_CLOCK)]] {
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      lappend tree_outputs $driver
    }
  }
}
for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
  set mux u_rx_lane$lane.$::env(LANE_MUX)
  set lane_pins [all_registers -rise_clock [get_clocks rx_fclk$lane] -clock_pins]
  set behind 0.0
  foreach pin $lane_pins {
    set behind [expr {$behind + [get_property $pin arrival_max_rise]}]
  }
  set behind [expr {$behind / [llength $lane_pins] - [get_property [get_pins $mux/A1] arrival_max_rise]}]
  set target [expr {$core_mean - $behind}]
  set input [[$block findInst $mux] findITerm B1]
  set mux_pin [get_pins $mux/B1]
  lassign [[$block findInst $mux] getLocation] mux_x mux_y
  set best [$input getNet]
  set best_miss [expr {abs([get_property $mux_pin arrival_max_rise] - $target)}]
  foreach driver $tree_outputs {
    lassign [[$driver getInst] getLocation] x y
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {abs($x - $mux_x) + abs($y - $mux_y) > $::env(LANE_MUX_REACH) * [$block getDbUnitsPerMicron]
        || [get_property $pin arrival_max_rise] > $target} {
      continue
    }
    $input disconnect
    $input connect [$driver getNet]
    estimate_parasitics -placement
    set miss [expr {abs([get_property $mux_pin arrival_max_rise] - $target)}]
    if {$miss < $best_miss} {
      set best [$driver getNet]
      set best_miss $miss
    }
  }
  $input disconnect
  $input connect $best
  puts [format "clock tree: %s/B1 on %s, aimed at %.1f ps, %.1f ps off" $mux [$best getName] $target $best_miss]
}

# Clock the spare flops from the nearest leaf of the free-running register tree
# Their clock pins wait on the tie net until here, since the tree builder stops at a kept register. A net
# that also feeds buffers or clock gates sits higher in the tree and clocked spare flops up to 100 ps early,
# so only nets that feed registers alone are taken. Each flop joins the one with the nearest pin. A flop
# farther than SPARE_CLOCK_REACH from every such pin stays on its tie net: stubs up to 57 um raised the worst
# clock pin slew at SS from 37 to 54 ps. A fix that needs such a flop clocks it in metal then.
set leaf_pins {}
foreach leaf [leaf_nets [$block findNet $::env(CORE_CLOCK)]] {
  set pins {}
  foreach iterm [$leaf getITerms] {
    set load [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ([string match BUF* $load] || [string match ICG* $load])} {
      set pins {}
      break
    }
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $leaf $x $y]
  }
  set leaf_pins [concat $leaf_pins $pins]
}
set spare_flops 0
set far_flops 0
set reach [expr {$::env(SPARE_CLOCK_REACH) * $dbu}]
set worst_distance 0
set worst_flop none
set worst_leaf none
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $::env(REGISTER_CLOCK_PINS)} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    foreach entry $leaf_pins {
      lassign $entry leaf leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $distance
      }
    }
    if {$nearest_distance > $reach} {
      incr far_flops
      continue
    }
    set tie [$iterm getNet]
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    $iterm disconnect
    $iterm connect $nearest
    $tie setDoNotTouch 1
    $inst setDoNotTouch 1
    incr spare_flops
    if {$nearest_distance > $worst_distance} {
      set worst_distance $nearest_distance
      set worst_flop [$inst getName]
      set worst_leaf [$nearest getName]
    }
  }
}
puts [format "clock tree: %d spare flops on leaves of %s, farthest %.1f um from a leaf pin (%s on %s), %d beyond %s um left tied" \
  $spare_flops $::env(CORE_CLOCK) [expr {double($worst_distance) / $dbu}] $worst_flop $worst_leaf $far_flops $::env(SPARE_CLOCK_REACH)]

# Legalize the tree buffers
detailed_placement
check_placement
source flow/supplies.tcl
report_design_area

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
