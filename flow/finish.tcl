# Final views of the routed design: database, DEF, netlist, and timing on extracted wires

source flow/corners.tcl
source flow/reports.tcl
set routed eco
if {[info exists ::env(ROUTED_STAGE)]} {
  set routed $::env(ROUTED_STAGE)
}
open_stage $build/$routed.odb
set final $build/final
file mkdir $final

# Database and DEF
# Both are written before extraction, which drops the router's patches in OpenROAD.
write_db $final/lfib.odb
write_def $final/lfib.def

# Netlist without the cells that have no function
write_verilog -remove_cells [concat $route(fillers) $taps(cell)] $final/lfib.v

# Timing at both corners on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$route(extract_options)
write_spef $final/lfib.spef
read_spef $final/lfib.spef
# The port budgets count from the register nearest the tree's mean arrival, which sign-off finds on the
# extracted wires; the stage opened without them.
foreach file $design(sdc) {
  read_sdc $file
}
set_propagated_clock [all_clocks]
report_stage final/lfib
