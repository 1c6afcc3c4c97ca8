# Shift phase stage: a repeated and delayed wire from each phase's port to its engine

source [file join [file dirname [info script]] common.tcl]

# Read the tree's layout in shift mode, where the phases are clocks
set ::clock_tree_built 1
set ::env(SDC) $::env(SHIFT_SDC)
read_stage 4_cts
source $flow_dir/${level}_settings.tcl
source $flow_dir/trees.tcl
foreach file $::env(BLOCK_INSERTION) {
  source $file
}
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Lay each phase's wire from its port's buffer to the engine's shift clock pin
# The first phase also drives the top's clock multiplexers, whose tree keeps
# the net at the port's buffer; the engine's wire leaves from that net too.
set wires {}
foreach {port engine} $plan_shift_phases {
  set iterm [$block findITerm $engine/shift_clk]
  if {$iterm eq "NULL"} {
    error "no pin $engine/shift_clk"
  }
  lappend wires $engine [lay_clock_wire [$iterm getNet] $iterm ${port}_repeater]
}
detailed_placement
estimate_parasitics -placement

# Delay each wire so that the engine's registers meet the top's on the first phase
# In shift mode that phase clocks the top's registers through the core and
# configuration trees, and each engine's registers lie the engine's own shift
# insertion delay behind its pin; the phases then keep their quarter periods.
foreach {engine first} $wires {
  set top_mean [mean_clock_arrival [lindex $plan_shift_phases 0] slow]
  set master [[[$block findInst $engine] getMaster] getName]
  set target [expr {$top_mean - $block_insertion($master,shift_clk)}]
  delay_clock_wire $first $engine/shift_clk $target [$first getName]_delay
}

check_placement -verbose
connect_supplies
write_stage 4_phases
