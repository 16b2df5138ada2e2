# Power grid

source flow/libraries.tcl
read_def $::env(FLOW_IN).def

# Connect supply pins
source flow/supplies.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# The M7 straps are the block's supply pins, and M8 and M9 stay free for the top.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Keep the M5 pitch under the narrowest channel, so that every row segment beside a macro meets both nets.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(GRID_M5_PITCH) -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(GRID_M6_PITCH) -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $::env(GRID_M7_PITCH) -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants 45 nm between V6 cuts, and the default array leaves 34.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Connect the macros
# Their supply pins are M4 bars across the whole width, which the core's M5 straps cross.
# Rows are cut at the macro halos already, so the grid needs no halo of its own.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set dense_masters $::env(GRID_DENSE_MACROS)
define_pdn_grid -name macros -macro -cells [lsort -unique [lmap name $macro_masters {
  expr {$name in $dense_masters ? [continue] : $name}
}]] -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Cross the small, busy macros with their own fine M5 straps
# Each elastic-buffer macro draws about 5 mW through M4 supply bars 6 um long. With one core M5 strap
# over it, the drop along the bars to the via column reached 22 mV.
define_pdn_grid -name dense_macros -macro -cells $dense_masters -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid dense_macros -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(GRID_DENSE_M5_PITCH) -offset 0.3
add_pdn_connect -grid dense_macros -layers {M4 M5}
add_pdn_connect -grid dense_macros -layers {M5 M6}
pdngen

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
