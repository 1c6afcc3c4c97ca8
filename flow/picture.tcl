# Picture of a level at one stage

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
set stage $::env(PICTURE_STAGE)
read_def $::env(BUILD_DIR)/$stage.def

# Show the cells, macros and pins; of the wires only the routed signal layers
set options {}
set hidden {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
if {$stage eq "final"} {
  set hidden {M1 M8 M9 Pad}
}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(BUILD_DIR)/$stage.png
