# Top supply grid

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and lower straps over the top's own rows, a mesh from M7 to M9 over the whole die
# The M9 straps lie under the bump columns, VDD and VSS a half bump pitch apart.
set bump_half [expr {$plan_bump_pitch / 2}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 4.0
# Each net's M9 straps are centred under its own bump column; offsets count
# from the core's west edge to the strap's centre line
set core_west [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
add_pdn_stripe -grid core -layer M9 -width 3.2 -pitch $plan_bump_pitch -nets VDD \
  -offset [expr {$bump_half - $core_west}]
add_pdn_stripe -grid core -layer M9 -width 3.2 -pitch $plan_bump_pitch -nets VSS \
  -offset [expr {$plan_bump_pitch - $core_west}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 and V8 cuts wider than pdngen would, as the rule deck asks
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Engines: the M7 straps meet their M6 supply pins
define_pdn_grid -name engines -voltage_domains CORE -macro -cells prs_engine \
  -halo [lrepeat 4 0.0]
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078

# Memories: their M4 straps meet the M5 straps above them
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeregfile_64x64 fakeram_256x64} -halo [lrepeat 4 $plan_halo]
add_pdn_connect -grid memories -layers {M4 M5}
