# laypnr settings for the stages from the clock tree on
# At normal effort and the default price of area, repair after the tree left the clock gates' enable paths
# 45 to 105 ps short; high effort with area priced at 20 % a percent of period closed them (run 003).
set_effort high
set_opt_config -area_per_period 20 -close_reachable 1

# Hold repair also pads every end that meets hold narrowly: on global routes that took 3,594 buffers for one
# end 0.05 ps short, and overflowed the west channel. Every stage mends misses only.
set ::route(hold_options) {-hold_missed_only}
