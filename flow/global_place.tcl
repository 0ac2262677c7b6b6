# Global placement, timed, with the scan flip-flops in

source flow/setup.tcl
open_stage $build/scan_swap.odb
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)

# A run may draw another seed to see how far a result rests on the draw.
set seed $place(seed)
if {[info exists ::env(PLACE_SEED)]} {
  set seed $::env(PLACE_SEED)
}
# Routability-driven placement swells cells where its trial routes crowd.
global_placement -timing_driven -routability_driven -density $place(density) -random_seed $seed

# The east column's density cap serves global placement only: legalization reads a capped area as closed,
# and its taps would then lie under a blockage.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

write_db $build/global_place.odb
