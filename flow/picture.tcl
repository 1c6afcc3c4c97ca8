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
# Draw the die 2,400 pixels wide
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dx] / [ord::microns_to_dbu 1] / 2400.0}]
save_image -resolution $resolution {*}$options $::env(BUILD_DIR)/3_place.png
