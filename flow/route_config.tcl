# lfib layout settings from the clock tree on, by stage

# Clock tree
# A clock gate whose enable has under gate_slack ps of setup slack on ideal clocks, about what a gate high in
# the tree loses, and whose registers span more than gate_span um (width and height) is copied for each group
# of them, down to groups of gate_sinks.
set tree(gate_slack) 150.0
set tree(gate_span) 40.0
set tree(gate_sinks) 8
# Macro clock pins closer than branch_gap in x share a channel, and those at one height in it a branch. A
# branch has a buffer at least every branch_step um up the channel and up to branch_pads pads beside its tap,
# which lies within tap_radius um of its foot where it can; it arrives branch_margin ps ahead of the earliest
# register that launches into its macros.
set tree(branch_gap) 10.0
set tree(branch_step) 60.0
set tree(branch_buffer) BUFx12f_ASAP7_75t_L
set tree(branch_pad) BUFx2_ASAP7_75t_L
set tree(branch_pads) 8
set tree(branch_margin) 5.0
set tree(tap_radius) 60.0
set tree(hold_margin) 10
set tree(setup_margin) 0

# Hold repair
set route(hold_cells) {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Routing
# Signals route on M2 to M7, M1 serving only for pin access: where a net joins two pins of one cell, an M1
# jog between them broke the V0 width rule (V0.M1.AUX.3) over the cell's own vias.
set route(signal_layers) M2-M7
set route(clock_layers) M4-M7
set route(hold_options) {}
set route(setup_margin) 0
set route(global_route_repair_options) {}
set route(extract_options) {}
set route(fillers) {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO
# Sign-off's extraction read hold up to 4 ps and slews up to 23% worse than the router's on the routed base,
# so the ECO keeps that much in hand, in up to eco(rounds) rounds.
set eco(rounds) 8
set eco(setup_margin) 0
set eco(hold_margin) 5
# The narrow refit's routes read hold 7 ps worse at sign-off than in its ECO (-2.4 ps on scan paths at FF, run
# 024), so its ECO keeps 10 ps in hand.
if {$outline eq "narrow"} {
  set eco(hold_margin) 10
}
# In the narrow refit of run 027, 38 pclk registers in a row along the south edge shared one scan enable
# branch, whose last buffer drove 52 fF and missed the one-period bound between the clocks by 18 ps. Its
# branches take at most 12 pins each. The base, signed off in run 027, keeps one branch a tile.
if {$outline eq "narrow"} {
  set eco(scan_enable_loads) 12
}
set eco(slew_margin) 25
