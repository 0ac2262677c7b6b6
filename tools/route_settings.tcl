# laypnr settings for the stages from the clock tree on

# Repairs after the tree
# At normal effort and the default price of area, repair left the clock gates' enable paths 45 to 105 ps
# short on an earlier placement; high effort with area priced at 20% for 1% of period closed them (run record
# Clock tree with a branch up each macro channel).
set_effort high
set_opt_config -area_per_period 20 -close_reachable 1

# Repairs keep the buffers that stand at ports, which sign-off asks for at every port that switches.
set_opt_config -keep_port_buffers 1

# Hold repair also pads every end that meets hold narrowly: on global routes that took 3,594 buffers for one
# end 0.05 ps short. Every stage mends misses only.
set ::route(hold_options) {-hold_missed_only}

# Extraction refuses a route that the router left with shorts (RCX-0577); the routed timing is reported
# anyway, beside the router's violation count, and sign-off extracts afresh.
set ::route(extract_options) {-allow_connection_faults}

# On global routes, repair_timing first sizes every cell together for slack and area; -few_cells keeps it to
# the cells of failing paths, so that the routes stay where global routing put them.
set ::route(global_route_repair_options) {-few_cells}
