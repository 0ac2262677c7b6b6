# Global placement, timed, with the scan flip-flops in

source flow/setup.tcl
open_stage $build/scan_swap.odb
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)

global_placement -timing_driven -density $place(density)

write_db $build/global_place.odb
