# Floorplan stage

source [file join [file dirname [info script]] common.tcl]

read_verilog $build/1_synth.v
link_design $level
read_constraints
source $build/2_floorplan.plan.tcl
set block [ord::get_db_block]

# Lay out the die, rows and tracks
initialize_floorplan -die_area $plan_die -core_area $plan_core -site $plan_site
source $platform/openRoad/make_tracks.tcl

# Place the macros and hardened blocks
foreach item $plan_macros {
  lassign $item name x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}
check_macros

# Guide each unit's cells into its region
foreach guide $plan_guides {
  lassign $guide name pattern box
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "guide $name: $members cells in $box"
}

# Set the routing layers
set_routing_layers -signal [join $plan_signal_layers -] -clock [join $plan_clock_layers -]

# Insert taps and end caps
tapcell -distance $plan_tap_distance -tapcell_master $plan_tap_master \
  -endcap_master $plan_tap_master -halo_width_x $plan_halo -halo_width_y $plan_halo

# Build the supply grid
connect_supplies
source $flow_dir/${level}_grid.tcl
pdngen

# Place the pins
source $build/2_floorplan.pins.tcl
run_hook floorplan

check_supplies -floorplanning
report_design_area
write_stage 2_1_floorplan
