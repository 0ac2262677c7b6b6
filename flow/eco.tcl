# ECO on the routed design: repair of the last setup, hold and slew misses, and a route of what changed

source flow/corners.tcl
source flow/reports.tcl
open_stage $build/route.odb
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set block [ord::get_db_block]

proc signal_nets {} {
  lmap net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set net
  }
}
proc connections {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
proc placing {inst} {
  list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]
}

# Rounds
# The first round works on the parasitics extracted after routing. The new wires of one round can break
# limits again where they detour, so each later round extracts what the one before routed, until a round
# finds nothing to mend.
read_spef $build/route.spef
file delete $build/eco_drc.rpt
set violations [drc_markers $build/route_drc.rpt]
for {set round 1} {$round <= $eco(rounds)} {incr round} {
  set rounds $round
  if {$round > 1} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$route(extract_options)
    write_spef $build/eco.spef
    read_spef $build/eco.spef
  }

  # Cells and connections as routed
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [placing $inst]
  }
  set routed {}
  foreach net [signal_nets] {
    dict set routed [$net getName] [connections $net]
  }

  # Repair
  remove_fillers
  global_route -start_incremental -congestion_report_file $build/eco_congestion.rpt
  repair_design -slew_margin $eco(slew_margin)
  repair_timing -setup -setup_margin $eco(setup_margin)
  unset_dont_use $route(hold_cells)
  repair_timing -hold -hold_margin $eco(hold_margin) {*}$route(hold_options)
  set_dont_use $route(hold_cells)
  detailed_placement
  check_placement

  # New wires for the nets whose pins changed or moved
  # Repair in incremental mode already drops the wires of the nets that it splits, so a net counts as
  # touched whether or not it still has a wire.
  set touched 0
  foreach net [signal_nets] {
    set name [$net getName]
    set changed [expr {![dict exists $routed $name] || [dict get $routed $name] ne [connections $net]}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$changed || ![dict exists $cells [$inst getName]] || [dict get $cells [$inst getName]] ne [placing $inst]} {
        set changed 1
        break
      }
    }
    if {$changed} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  puts "eco: round $round took up the wires of $touched nets"
  global_route -end_incremental
  if {$touched} {
    detailed_route -output_drc $build/eco_drc.rpt -verbose 1
    set violations [drc_markers $build/eco_drc.rpt]
  }

  # Fill
  filler_placement $route(fillers)
  global_connect
  check_placement
  if {!$touched} {
    break
  }
}

write_db $build/eco.odb

# Routed timing
# The database is written first: extraction drops the router's patches in OpenROAD.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$route(extract_options)
write_spef $build/eco.spef
read_spef $build/eco.spef
report_stage eco
set summary [open $build/eco_timing.txt a]
puts $summary "detailed route violations $violations after $rounds rounds"
close $summary
