# Global placement stage

source [file join [file dirname [info script]] common.tcl]

read_stage 2_floorplan
run_hook global_place
set block [ord::get_db_block]

# Spread the cells inside their units' guides
# The placer closes a region to every cell outside it, repair buffers
# included, so the guides shape only this first spread and are then removed.
if {[llength [$block getRegions]] > 0} {
  global_placement -density $plan_density
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  set incremental -incremental
} else {
  set incremental {}
}

# Place again with the timing in view
global_placement -timing_driven -density $plan_density {*}$incremental
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage 3_1_gplace
