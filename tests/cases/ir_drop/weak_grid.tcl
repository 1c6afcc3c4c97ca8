# Weak-grid case layout

set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz
read_verilog [file dirname [info script]]/weak_grid.v
link_design prs_engine

# Outline of one long row pair
initialize_floorplan -die_area {0 0 110.16 6.48} -core_area {1.08 1.08 109.08 5.4} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the flops along the east half of the row, far from the feed
set x 55.0
foreach inst [lsort -dictionary [get_cells u_flop*]] {
  set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
  $db_inst setLocation [expr {int($x * 1000)}] 1080
  $db_inst setPlacementStatus PLACED
  set x [expr {$x + 1.3}]
}
place_pins -hor_layers M4 -ver_layers M5
detailed_placement

# Feed the rails through a single M5 strap at the west end, under M6 straps that are the pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 200 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen
write_def [file dirname [info script]]/weak_grid.def
