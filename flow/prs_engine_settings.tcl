# Engine settings of the clock tree and routing stages

# Tree cells in SLVT, which cut the insertion delay by a sixth, and with it
# the derates' share of every clock path, for some hundreds of cells
set plan_clock_root BUFx16f_ASAP7_75t_SL
set plan_clock_buffers {BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# Leaf clusters of about 20 flops within 30 um, so that a leaf's wire stays
# short beside the bin buffers
set plan_clock_cluster 20
set plan_clock_diameter 30

# Skew bound in ps, under the 30 ps that port registers may lie from the mean
set plan_clock_skew 25

# Stages that repair hold; the repair on routed wires always does. The engine
# leaves it to that repair alone, as the top does: its chains are stitched again
# along the tree after the balance on extracted wires, and the cells that earlier
# stages padded sat on links that the new order removes.
set plan_hold_stages {}

# Delay cells that hold repair alone may use
set plan_hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Hold margin in ps beyond the constraints' 8 ps, since flat timing at the top
# reads hold inside an engine a few ps worse than the engine alone
set plan_hold_margin 6

# Clock the bin buffers this far ahead of the registers' mean, in ps, chosen
# among the tree nets whose drivers are nearest the buffer
set plan_memory_lead 45
set plan_memory_candidates 16

# Drive each bin buffer's clock pin alone from this buffer, from a tree net with
# a pin within this many um of it, and of the nets that bring the pin within
# this many ps of the best, take the nearest. Hung on a tree net straight, a
# bin buffer's pin loaded a net that also drove the leaves of the data input
# registers, which then clocked 40 to 48 ps past the mean at FF on routed wires.
set plan_memory_buffer BUFx6f_ASAP7_75t_SL
set plan_memory_reach 100
set plan_memory_slack 5

# Data input ports whose registers' leaves are lifted up the tree on extracted
# wires, how far past the registers' mean at SS such a leaf may clock, and how
# many levels it may rise. The ports may change 45 ps after the reference's
# early arrival, while the registers capture on their late one, and at FF the
# derates alone part the two by about 14 ps; leaves 5 ps past the mean at SS
# left the registers 8 to 13 ps of hold, and the repair, on its own estimate
# of the wires, padded 62 inputs.
set plan_port_leaf_inputs {re_valid re_data* re_last re_user* ctx_valid ctx_lane* ctx_data*}
set plan_port_leaf_late 0
set plan_port_leaf_levels 3

# Share of each lower layer's tracks that global routing leaves to the
# detailed router, which needs them for pin access and via landings
set plan_route_adjustments {M2 0.5 M3 0.3 M4 0.2}

# Fill, decoupling cells first and the narrowest filler last, in both
# threshold flavors so that each gap matches the implant of its neighbours
set plan_fill_cells {}
foreach flavor {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend plan_fill_cells ${cell}_ASAP7_75t_$flavor
  }
}

# Trees to balance against each other: none, the engine has one clock at a time
set plan_tree_pairs {}

# Setup slack in ps that the repair on routed wires aims to keep in hand. The
# shift mode's hold cells now go in after routing, and moving around them took
# one routed path from 27.9 to 22.7 ps, under the engine's lowest signed-off
# setup so far (22.8 ps); the repair lifts it for 0.1 um2.
set plan_eco_setup_margin 25

# Rounds of repair on extracted wires in the closing stage
set plan_eco_rounds 3

# The engine's one shift clock reaches its tree through the root multiplexer,
# so it needs no wire of its own
set plan_shift_phases {}

# Repeated wires to the blocks' clock pins: a repeater every so many um
set plan_wire_spacing 100
set plan_wire_repeater BUFx12f_ASAP7_75t_SL

# Delay of one delay cell on extracted wires, in ps at SS
set plan_delay_step 25
