# Routing: global route without overflow, antennas, detailed route and fill

source flow/corners.tcl
source flow/reports.tcl
open_stage $build/cts.odb
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)

# Global route
# Overflow stops the run here, with the router's error and its congestion report: detailed routing would
# only turn it into violations.
file delete $build/route_congestion.rpt
global_route -congestion_report_file $build/route_congestion.rpt
estimate_parasitics -global_routing
report_stage global_route

# Setup repair on global routes
# The estimates of placement miss the detours of global routing: one narrow layout met setup after the clock
# tree and missed by 196 ps on its global routes. Setup is repaired on these routes, on the failing paths'
# cells alone where the layout tool can be held to them, and the design is routed globally again around them.
# Repair of every cell there (15,474 cells of the narrow outline resized) and hold buffers left detailed
# routing six times the violations to start from, and it did not converge; hold is left to the ECO.
repair_design
repair_timing -setup -setup_margin $route(setup_margin) {*}$route(global_route_repair_options)
detailed_placement
check_placement
global_route -congestion_report_file $build/route_congestion.rpt
estimate_parasitics -global_routing
report_stage global_route_repaired

# Antennas
# The technology states no antenna rules, and the kit has no diode, so none is found and the router's own
# cure in detailed routing is all there is; a violation after it stops the run.
set antennas [check_antennas -report_file $build/route_antennas.rpt]
puts "route: $antennas antenna violations on global routes"

# Detailed route
# Violations the router leaves stand in route_drc.rpt and in the summary; sign-off judges them.
detailed_route -output_drc $build/route_drc.rpt -verbose 1
set violations [drc_markers $build/route_drc.rpt]
puts "route: $violations violations left by the router"
set antennas [check_antennas -report_file $build/route_antennas.rpt]
if {$antennas} {
  error "route: $antennas antenna violations after detailed routing (route_antennas.rpt)"
}

# Fill
# Every row is filled, with the taps in place, so that every n-well reaches a tap.
filler_placement $route(fillers)
global_connect
check_placement

write_db $build/route.odb

# Routed timing
# The database is written first, since OpenROAD's extraction drops the router's patches. Repair on these wires
# is the ECO stage's, which starts from this database and the SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$route(extract_options)
write_spef $build/route.spef
read_spef $build/route.spef
report_stage route
set summary [open $build/route_timing.txt a]
puts $summary "detailed route violations $violations"
close $summary
