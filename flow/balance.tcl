# Tree balance stage: the delay between trees that exchange data, set on extracted wires

source [file join [file dirname [info script]] common.tcl]
set input $::env(INPUT_STAGE)
set output $::env(OUTPUT_STAGE)

# Read the routed layout with its extracted wires in one mode
set ::clock_tree_built 1
read_stage $input 1
source $flow_dir/${level}_settings.tcl
source $flow_dir/trees.tcl
foreach file $::env(BLOCK_INSERTION) {
  source $file
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports

# Find each block's wire in this mode, as pairs of its first cell and the pin it drives
# In the functional mode these are the engines' clock wires, in shift mode the
# phases' wires; each is set against the top's mean on its own tree.
set wires {}
if {$::env(BALANCE_MODE) eq "func"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![string match fake* [[$inst getMaster] getName]]} {
      set name [$inst getName]
      lappend wires [$block findInst ${name}_clk_repeater1] $name/clk ${name}_clk_delay \
        [expr {[mean_clock_arrival core_clk slow] - $block_insertion([[$inst getMaster] getName],core_clk)}]
    }
  }
} else {
  foreach {port engine} $plan_shift_phases {
    set master [[[$block findInst $engine] getMaster] getName]
    lappend wires [$block findInst ${port}_repeater1] $engine/shift_clk ${port}_repeater1_delay \
      [expr {[mean_clock_arrival [lindex $plan_shift_phases 0] slow] - $block_insertion($master,shift_clk)}]
  }
}

# Lengthen or shorten each delay chain, lift the data input registers' leaves,
# and route the nets that changed
set pairs $plan_tree_pairs
set lift [expr {$::env(BALANCE_MODE) eq "func" && [info exists plan_port_leaf_inputs]}]
if {[llength $pairs] > 0 || [llength $wires] > 0 || $lift} {
  remove_fillers
  global_route -start_incremental
  if {[llength $pairs] > 0} {
    balance_trees adjust $::env(BALANCE_MODE)
  }

  # Lift the data input registers' leaves where they clock past the bound
  if {$lift} {
    set lifted [lift_port_leaves $plan_port_leaf_inputs $plan_port_leaf_late $plan_port_leaf_levels]
    foreach net $lifted {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "trees: [llength $lifted] clock nets changed by lifting port register leaves"
  }

  # Measure both delay cells at both corners on these wires
  if {[llength $wires] > 0} {
    source $flow_dir/taps.tcl
    set tap_cells {}
    set wire_cells {}
    foreach inst [$block getInsts] {
      if {[string match *_clock_delay* [$inst getName]]} {
        lappend tap_cells [$inst getName]
      } elseif {[string match [expr {$::env(BALANCE_MODE) eq "func" ? "u_engine*_clk_delay*" : "*_repeater1_delay*"}] [$inst getName]]
                && ![string match *_fine* [$inst getName]]} {
        lappend wire_cells [$inst getName]
      }
    }
    if {[llength $tap_cells] > 0} {
      set plan_tap_step [cell_delay $tap_cells fast]
      set plan_tap_step_slow [cell_delay $tap_cells slow]
    }
    if {[llength $wire_cells] > 0} {
      set plan_delay_step [cell_delay $wire_cells slow]
      set plan_delay_step_fast [cell_delay $wire_cells fast]
    }
    puts [format "taps: delay cells %.1f ps at slow and %.1f ps at fast, tap cells %.1f and %.1f ps" \
      $plan_delay_step $plan_delay_step_fast $plan_tap_step_slow $plan_tap_step]

    # Set each engine's wire against the top's mean at both corners in the
    # functional mode, and in shift mode the wire of the engine on the top's
    # phase against its taps; the other phases lie a quarter period or more apart
    foreach {first pin prefix target} $wires {
      lassign [split $pin /] engine pin_name
      if {$::env(BALANCE_MODE) eq "shift" && $engine eq [lindex $plan_shift_phases 1]} {
        solve_engine_wire $engine $first $prefix shift_clk
      } elseif {$::env(BALANCE_MODE) eq "func"} {
        solve_engine_wire $engine $first $prefix core_clk top
      } else {
        adjust_clock_wire $first $pin $target $prefix
      }
    }
    if {$::env(BALANCE_MODE) eq "func" && [llength $wires] > 0} {
      set taps [delay_taps 1]
      set tap_clock core_clk
    } elseif {[llength $wires] > 0} {
      set engine [lindex $plan_shift_phases 1]
      regexp {(\d+)$} $engine -> index
      set taps [lmap item [tap_groups $index] {list $engine {*}$item}]
      set taps [join $taps]
      set tap_clock shift_clk
    }
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/${output}_drc.rpt
  filler_placement $plan_fill_cells
  connect_supplies
  check_placement -verbose
}

write_stage $output
extract_stage $output [info exists taps]
if {[info exists taps]} {
  report_taps $taps $tap_clock
}
