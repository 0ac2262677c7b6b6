# Global placement, timed, with the scan flip-flops in

source flow/setup.tcl
open_stage $build/scan_swap.odb
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)

# A run may draw another seed to see how far a result rests on the draw.
set seed $place(seed)
if {[info exists ::env(PLACE_SEED)]} {
  set seed $::env(PLACE_SEED)
}
# Admission by the parser pins
# prs_ready leaves admission from a flip-flop, with a third of the period for its way to the pin. Left free,
# global placement took admission and the ingress registers to the far corner of the east column in one
# layout, over 200 um from the parser pins. A region in the west of the band holds their registers. Global
# placement keeps all other cells out of a region, so it is only as wide as the outline can spare.
if {$place(admission_width) > 0} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set band_top [$core yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block admission]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$core xMin] [$core yMin] [expr {[$core xMin] + int($place(admission_width) * $dbu)}] \
    [expr {$band_top - int($floor(halo) * $dbu)}]
  set held 0
  foreach inst [$block getInsts] {
    if {[regexp $place(admission_cells) [$inst getName]]} {
      $region addInst $inst
      incr held
    }
  }
  puts "global_place: $held admission registers held in the west of the band"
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
