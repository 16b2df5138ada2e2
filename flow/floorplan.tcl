# Floorplan

source flow/libraries.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# Sum cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Find the row site
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Size the outline for the routed cells
# Scan, ties, port buffers, repair, the clock trees and hold buffers grow the synthesized cells by the
# factor CELL_GROWTH before routing ends, and the utilization is judged on the routed cells. The die keeps
# the aspect ratio exactly, and the core inside the margin holds the utilization.
set routed_area [expr {$cell_area * $::env(CELL_GROWTH) + $macro_area}]
set core_area [expr {$routed_area * 100.0 / $::env(CORE_UTILIZATION)}]
set aspect $::env(CORE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set a $aspect
set b [expr {-2.0 * $margin * (1.0 + $aspect)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set core_width [expr {round(($die_width - 2.0 * $margin) / $site_width) * $site_width}]
set core_height [expr {round(($aspect * $die_width - 2.0 * $margin) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]
puts [format "floorplan: cells %.1f um2, routed %.1f um2 at a growth of %s, macros %.1f um2" \
  $cell_area [expr {$cell_area * $::env(CELL_GROWTH)}] $::env(CELL_GROWTH) $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um (%.0f um2), routed utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}] \
  [expr {100.0 * $routed_area / ($core_width * $core_height)}]]

set die_box [list 0 0 $die_width $die_height]
set core_box [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Keep the die and core of the layout that the top has closed against
# Its DEF gives the die and the rows, whose extent is the core. The utilization then follows the cells.
if {$::env(FLOORPLAN_START) ne ""} {
  set stream [open $::env(FLOORPLAN_START)]
  set text [read $stream]
  close $stream
  set units [lindex [regexp -inline {UNITS DISTANCE MICRONS (\d+)} $text] 1]
  regexp {DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)} $text -> x0 y0 x1 y1
  set die_box [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $units}}]
  set rows [regexp -all -inline -line {^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\S+) BY 1 STEP (\S+) 0} $text]
  if {$rows eq ""} {
    error "floorplan: no rows in $::env(FLOORPLAN_START)"
  }
  set core_box {}
  foreach {line x y count step} $rows {
    set box [list $x $y [expr {$x + $count * $step}] [expr {$y + round($row_height * $units)}]]
    if {$core_box eq ""} {
      set core_box $box
    } else {
      set core_box [list [expr {min([lindex $core_box 0], [lindex $box 0])}] [expr {min([lindex $core_box 1], [lindex $box 1])}] \
        [expr {max([lindex $core_box 2], [lindex $box 2])}] [expr {max([lindex $core_box 3], [lindex $box 3])}]]
    }
  }
  set core_box [lmap value $core_box {expr {double($value) / $units}}]
  set core_width [expr {[lindex $core_box 2] - [lindex $core_box 0]}]
  set core_height [expr {[lindex $core_box 3] - [lindex $core_box 1]}]
  puts [format "floorplan: die %s and core %s um from %s, routed utilization %.1f%%" $die_box $core_box \
    $::env(FLOORPLAN_START) [expr {100.0 * $routed_area / ($core_width * $core_height)}]]
}

# Make rows and tracks
initialize_floorplan -site $::env(PLACE_SITE) -die_area $die_box -core_area $core_box
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
