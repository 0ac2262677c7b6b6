# Global placement, timed, with the scan flip-flops in

source flow/setup.tcl
open_stage $build/scan_swap.odb
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)

# A run may draw another seed to see how far a result rests on the draw.
set seed $place(seed)
if {[info exists ::env(PLACE_SEED)]} {
  set seed $::env(PLACE_SEED)
}
global_placement -timing_driven -density $place(density) -random_seed $seed

write_db $build/global_place.odb
