# Layout picture

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(FLOW_IN).def

# Show cells and macros with the M7 straps only, unless other layers are named
set options {}
set hidden {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5 V6}
if {[info exists ::env(PICTURE_LAYERS_OFF)]} {
  set hidden $::env(PICTURE_LAYERS_OFF)
}
foreach layer $hidden {
  lappend options -display_option [list "Layers/$layer" false]
}
foreach control {"Misc/Instances/Names"} {
  lappend options -display_option [list $control false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE)
