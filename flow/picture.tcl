# Picture of a placed level

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/3_place.def

# Show the cells, macros and pins without the wires and straps
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad} {
  lappend options -display_option [list Layers/$layer false]
}
# Draw a tenth of a micron a pixel, fine enough to show each cell
save_image -resolution 0.1 {*}$options $::env(BUILD_DIR)/3_place.png
