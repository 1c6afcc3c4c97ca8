# The engine's final layout with its supply grid built again at another M5 strap
# pitch, written as DEF for the shift-mode IR drop check; a measurement that
# leaves the layout's cells and signal wires as they are

source [file join [file dirname [info script]] .. flow common.tcl]
set pitch $::env(REGRID_PITCH)
read_def $::build/final.def
connect_supplies
uplevel #0 [list source $::build/2_floorplan.plan.tcl]

# Take the grid off, then build the level's own grid with the M5 pitch replaced
pdngen -ripup
pdngen -reset
set stream [open [file join $::flow_dir ${level}_grid.tcl]]
set grid [read $stream]
close $stream
set count [regsub {(-layer M5 -width \S+ -spacing \S+ -pitch )\S+} $grid "\\1$pitch" grid]
if {$count != 1} {
  error "ir_regrid: the grid of $level has no single M5 strap line to change"
}
uplevel #0 $grid
pdngen
write_def $::env(REGRID_DEF)
puts "ir_regrid: $level with M5 straps on a $pitch um pitch in $::env(REGRID_DEF)"
