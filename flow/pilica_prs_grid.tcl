# Top supply grid

set_voltage_domain -name CORE -power VDD -ground VSS

# Bump columns and rows, the rows a bump pitch apart about the die's centre line
set block [ord::get_db_block]
set core_west [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_south [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set bump_half [expr {$plan_bump_pitch / 2}]
set bump_row [expr {$die_height / 2 - $bump_half}]

# Rails and lower straps over the top's own rows, a mesh from M7 to M9 over the whole die
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# Close each row that ends at a memory's west halo with an M5 pair 0.1 um inside
# its end. The rails beyond the last strap otherwise hang up to 3 um on their own,
# and a clock leaf buffer there saw the zone's worst drop.
set row_ends {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {fakeregfile_64x64 fakeram_256x64}} {
    lappend row_ends [expr {[ord::dbu_to_microns [[$inst getBBox] xMin]] - $plan_halo}]
  }
}
foreach row_end [lsort -real -unique $row_ends] {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -number_of_straps 1 \
    -offset [expr {$row_end - 0.1 - 0.12 - 0.072 - 0.06 - $core_west}]
}

# Lay M8 at the layer's widest, each net every 10 um, so that both nets cross every
# bump's pad 2.5 um either side of its centre. A pitch of 20 um left one row's VSS
# bumps without an M8 strap under the pad, and their M9 straps carried the zone's
# current alone. At 6.25 um, 1.125 um apart, the grid dropped every VSS strap.
set m8_pitch 10.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch $m8_pitch -nets VDD \
  -offset [expr {fmod($bump_row - 2.5 - $core_south, $m8_pitch)}]
add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch $m8_pitch -nets VSS \
  -offset [expr {fmod($bump_row + 2.5 - $core_south, $m8_pitch)}]

# Lay three M9 straps of each net under every bump column, 4.5 um apart, so that the
# bump's 12 um pad covers all three and feeds them side by side. The rule deck allows
# M9 2 um wide at most (M9.W.5), which the technology LEF does not say. Offsets count
# from the core's west edge to each strap's centre line.
set m9_pitch 4.5
foreach {net column} [list VDD $bump_half VSS $plan_bump_pitch] {
  foreach side {-1 0 1} {
    add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch $plan_bump_pitch -nets $net \
      -offset [expr {$column + $side * $m9_pitch - $core_west}]
  }
}

# Fill the spans between bump columns with two more M9 straps of each net, which carry
# the current from the bump rows to the middle of the die, where the engines' pins saw
# the largest drop (2.18% on VDD at engine 0 with M9 under the pads alone)
foreach {net apart} {VDD 9.5 VSS 15.5} {
  foreach side {-1 1} {
    add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch $plan_bump_pitch -nets $net \
      -offset [expr {$plan_bump_pitch + $side * $apart - $core_west}]
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 and V8 cuts wider than pdngen would, as the rule deck asks
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Engines: M7 straps of their own, a VDD and a VSS strap either side of each engine's
# centre line, every 10.8 um as in the core. The IR analysis feeds every M6 supply pin of
# an engine at that line, and the core's pattern left up to 4.6 um of the 0.288 um pin
# between it and the nearest strap of its net (15 mV on VDD at engine 0). The straps of a
# pair lie 0.096 um apart.
set engine_width [ord::dbu_to_microns [[[ord::get_db] findMaster prs_engine] getWidth]]
set engine_pitch 10.8
define_pdn_grid -name engines -voltage_domains CORE -macro -cells prs_engine \
  -halo [lrepeat 4 0.0]
add_pdn_stripe -grid engines -layer M7 -width 0.544 -spacing 0.096 -pitch $engine_pitch \
  -offset [expr {fmod($engine_width / 2 - 0.048 - 0.272, $engine_pitch)}]
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid engines -layers {M7 M8}

# Keep the memories' grid 0.1 um short of their halo to the south and north. Where the
# halo's edge fell on a rail, the core's M5 straps stopped a row below it, so that rail had
# no via over the memory's width, and a clock buffer on it saw 22 mV on VSS.
set halo_y [expr {$plan_halo - 0.1}]

# Memories: a grid of their own from their M4 pins up to M8
# Each memory draws 3 to 8 mW through pins 0.096 um wide, which the core's M5
# straps met at one or two points a pin. The M5 straps here flank the memory's
# centre line, where the IR analysis feeds each pin, and the current climbs to
# M8 within the memory's outline. M7 takes every other M6 pitch, because the
# top also routes signals on it.
foreach master {fakeregfile_64x64 fakeram_256x64} {
  set width [ord::dbu_to_microns [[[ord::get_db] findMaster $master] getWidth]]
  define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master \
    -halo [list $plan_halo $halo_y $plan_halo $halo_y]
  add_pdn_stripe -grid $master -layer M5 -width 0.312 -spacing 0.408 -pitch 1.44 \
    -offset [expr {fmod($plan_halo + $width / 2 - 0.36, 1.44)}]
  add_pdn_stripe -grid $master -layer M6 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 0.5
  add_pdn_stripe -grid $master -layer M7 -width 0.544 -spacing 1.616 -pitch 4.32 -offset 0.5
  add_pdn_connect -grid $master -layers {M4 M5}
  add_pdn_connect -grid $master -layers {M5 M6}
  add_pdn_connect -grid $master -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $master -layers {M7 M8}
}
