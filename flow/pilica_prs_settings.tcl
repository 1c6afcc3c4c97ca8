# Top settings of the clock tree and routing stages

# Tree cells in SLVT, which cut the insertion delay by a sixth, and with it
# the derates' share of every clock path, for some hundreds of cells
set plan_clock_root BUFx16f_ASAP7_75t_SL
set plan_clock_buffers {BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# Leaf clusters of about 20 flops within 30 um
set plan_clock_cluster 20
set plan_clock_diameter 30

# Skew bound in ps; the engines' clock pins count with their insertion delay
set plan_clock_skew 25

# The configuration tree is delayed until its registers that exchange data
# with the core tree meet the core registers they exchange data with, within
# this gap in ps at SS and FF. Each entry names the later tree's clock port and
# the earlier one's. The delay chain is built from SLVT BUFx4 cells, which slow
# from FF to SS nearly as the tree does, at a quarter of a BUFx12f's power: a
# chain of BUFx12f alone put 0.11 mW into the top's power at the workload. A
# few BUFx12f, the tree's own buffer, which keeps more of its delay at FF, and
# LVT BUFx4, which keeps less, set the fast corner against the slow one.
set plan_tree_pairs {clk cfg_clk}
set plan_tree_gap 10
set plan_tree_chain_cells {BUFx4_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx4_ASAP7_75t_L}
set plan_tree_chain_limit 64
set plan_tree_chain_trim 6
set plan_tree_chain_batch 6

# Delay cell on the configuration clock port's own path, which sets the
# functional mode against the test modes
set plan_tree_root_cell BUFx2_ASAP7_75t_L

# Of the chains that bring the gaps as near, within this many ps, the one that
# moves the fewest cells is taken
set plan_tree_chain_slack 1.0

# Delay cell of the blocks' clock wires
set plan_tree_delay_cell BUFx4_ASAP7_75t_L

# Stages that repair hold; the repair on routed wires always does. The top
# leaves it to that repair alone: its trees are long, and each earlier estimate
# of their wires moved hold by tens of ps, so every stage padded again.
set plan_hold_stages {}

# Delay cells that hold repair alone may use
set plan_hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Hold margin in ps beyond the constraints' 8 ps. The functional closing resizes
# cells on paths that the test modes' first passes repaired, and the passes after
# it mend only ends that miss: ends repaired to 7.6 ps in shift mode read 3.2 ps
# at sign-off.
set plan_hold_margin 8

# Hold margin in ps at the input ports in the test modes' closing passes, for flat
# timing, whose mean over every register lies 9.7 ps before the top's own at FF in
# shift mode (the project's clock tree measurement). Only endpoints with this much
# functional setup slack at SS take a hold cell: the cell costs up to 30 ps, and flat
# timing reads the ports' setup up to 17 ps worse than the top.
set plan_port_hold_margin 10.5
set plan_port_setup_spare 100

# Clock the memories this far ahead of the registers that launch into the
# inputs each clock pin times, in ps at SS, chosen among the tree nets whose
# arrival through a buffer of the tree comes nearest that mark
set plan_memory_lead 45
set plan_memory_candidates 16
set plan_memory_inputs {
  wclk {wdata_in* waddr_in* wen_in* wmask_in*}
  rclk {raddr_in* ren_in*}
  clk {addr_in* wd_in* we_in* ce_in*}
}

# Drive each memory's clock pins alone from this buffer, from a tree net with a
# pin within this many um of them, where the buffer stands. Of the nets that
# bring the pins within this many ps of the best, the nearest is taken, since
# the buffer's wire switches every cycle: at a reach of 120 um from the nets'
# drivers, seven such wires cost 0.17 mW at the workload.
set plan_memory_buffer BUFx6f_ASAP7_75t_SL
set plan_memory_reach 120
set plan_memory_slack 5

# Share of each lower layer's tracks that global routing leaves to the
# detailed router, which needs them for pin access and via landings. The
# strips carry every bus between the engines and the west zone on M2, M4 and
# M6 alone, so the top keeps back less than the engine does.
set plan_route_adjustments {M2 0.3 M3 0.2 M4 0.1}

# Fill, decoupling cells first and the narrowest filler last, in both
# threshold flavors so that each gap matches the implant of its neighbours
set plan_fill_cells {}
foreach flavor {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend plan_fill_cells ${cell}_ASAP7_75t_$flavor
  }
}

# Setup slack in ps that the repair on routed wires aims to keep in hand; flat
# timing reads port paths up to 15 ps worse, since its port budgets count from
# the mean over the engines' registers too
set plan_eco_setup_margin 20

# Rounds of repair on extracted wires in the closing stage
set plan_eco_rounds 3

# Each engine's shift phase and the engine that takes it
set plan_shift_phases {shift_clk_p0 u_engine0 shift_clk_p1 u_engine1 shift_clk_p2 u_engine2 shift_clk_p3 u_engine3}

# Repeated wires to the blocks' clock pins: a repeater every so many um, on
# a rule of the kit's next allowed width (0.12 um on M4 and M5, 0.16 um on M6
# and M7) with the 0.072 um that wide metal keeps from its neighbours
set plan_wire_spacing 100
set plan_wire_repeater BUFx12f_ASAP7_75t_SL
set plan_wire_rule {block_clock_wire {M4 0.12 M5 0.12 M6 0.16 M7 0.16} {M4 0.072 M5 0.072 M6 0.072 M7 0.072}}

# The taps that launch into an engine are clocked on leaves of their own, no
# earlier than the engine's mean register arrival plus this window in ps at
# the fast corner, both as a hold check sees them (the tap's early arrival,
# the engine's late), through delay cells of the tree's own threshold flavor
# that move about this many ps each at that corner
set plan_tap_window 12
set plan_tap_cell BUFx2_ASAP7_75t_SL
set plan_tap_step 10
set plan_tap_step_slow 15

# An engine may be clocked this many ps later than its taps' window at SS,
# where the taps' clock to output is 30.4 ps longer than at FF; the engine's
# 45 ps minimum input delay then keeps 2 ps in hand there
set plan_tap_slow_room 30

# Each engine's registers, on their late arrival, are clocked no later than the
# top's mean at FF, and no more than this many ps after it at SS, so that its
# taps fit between their window and the port register limit below
set plan_engine_slow_room 10

# No tap flop goes later than this many ps after the top's mean at either
# corner, inside sign-off's 44.4 ps for registers at ports
set plan_tap_port_skew 36

# Delay of one of the tree's delay cells on extracted wires, in ps at SS, by
# which the balance stage sets the blocks' clock wires again
set plan_delay_step 25
set plan_delay_step_fast 13.7
