# Engine supply grid

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, then M5 and M6 straps; the M6 straps are the pins the top connects to
# The M5 straps stand 4.32 um apart (eight rows), closer than the M6 pins' 5.4 um:
# in the shift mode the rails under u_path_search's densest cells carry twice
# the engine's mean power density, and on a 5.4 um pitch release 1.4's first
# layout dropped 0.516% on VSS against the engine's 0.5% share. The same
# placement with the grid rebuilt on 4.32 um read 0.396% (3.6 um: 0.369%,
# 2.7 um: 0.260%), for a quarter more of M5 and of the via stacks below it.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Buffers: their M4 straps meet the M5 straps above them
define_pdn_grid -name buffers -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo [lrepeat 4 $plan_halo]
add_pdn_connect -grid buffers -layers {M4 M5}
