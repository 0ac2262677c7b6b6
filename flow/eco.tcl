# ECO on the routed design: repair of the last setup, hold and slew misses, and a route of what changed

source flow/corners.tcl
source flow/reports.tcl
source flow/port_buffers.tcl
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

# Clock slew
# Repair leaves clock nets alone, and the tree's cells are held, so the driver of each clock net that the timer
# finds over the clock path slew limit is taken to the next larger of the tree's buffers, once a round.
set clock_buffers {BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}

# Where the largest driver still misses the limit, the wire sets the edge. The loads farther from the driver
# than the median then get a buffer of their own at their centre, which halves the wire that each drives.
proc split_clock_net {driver cell} {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set net [get_nets -of_objects $output]
  set box [$driver getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $pin]
  }
  if {[llength $loads] < 2} {
    return 0
  }
  set loads [lsort -real -index 0 $loads]
  set far [lrange $loads [expr {[llength $loads] / 2}] end]
  set units [$::block getDbUnitsPerMicron]
  set x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far] / double($units)}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / [llength $far] / double($units)}]
  set flavour [regsub {^BUFx\d+f?} [[$driver getMaster] getName] {}]

  # The tree's cells are held, so the net's cells are freed for the edit and held again after it
  set held [lmap pin [get_pins -of_objects $net] {sta::sta_to_db_inst [get_cells -of_objects $pin]}]
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  insert_buffer -buffer_cell BUFx16f$flavour -load_pins [lmap load $far {lindex $load 3}] \
    -location [list $x $y] -buffer_name clock_split -net_name clock_split
  foreach inst [$::block getInsts] {
    if {[string match clock_split* [$inst getName]]} {
      lappend held $inst
    }
  }
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  puts [format "eco: %s split, %d of %d loads behind a buffer at (%.1f, %.1f)" [get_full_name $net] \
    [llength $far] [llength $loads] $x $y]
  return 1
}
proc upsize_clock_drivers {} {
  with_output_to_variable report {report_check_types -max_slew -violators -no_line_splits}
  set drivers {}
  set stuck {}
  set misses [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $report]
  if {[llength $misses] / 2 != [regexp -all {\(VIOLATED\)} $report]} {
    error "eco: lines of the slew report that were not read"
  }
  foreach {- name} $misses {
    if {[llength [get_ports -quiet $name]]} {
      continue
    }
    set pin [get_pins $name]
    if {![llength [get_property $pin clocks]]} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} {
      lappend stuck $name
      continue
    }
    dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_cells -of_objects $driver]
  }
  set sized 0
  dict for {name cell} $drivers {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    set larger {}
    if {[regexp {^BUFx(\d+)f?(_ASAP7_75t_\w+)$} $master -> strength flavour]} {
      foreach size $::clock_buffers {
        if {[string trimright [string range $size 4 end] f] > $strength} {
          set larger $size$flavour
          break
        }
      }
    }
    if {$larger eq {}} {
      if {[split_clock_net $inst $cell]} {
        incr sized
      } else {
        lappend stuck "$name ($master)"
      }
      continue
    }
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $larger]
    $inst setDoNotTouch 1
    incr sized
  }
  puts "eco: [dict size $drivers] clock nets over the slew limit, $sized drivers taken a size up"
  if {[llength $stuck]} {
    puts "eco: no larger tree buffer for [join $stuck {, }]"
  }
  return $sized
}

# Useful skew at registers late on their data
# A register whose data misses by up to eco(skew_limit) ps, whose own launches have room for the delay and
# whose data has hold to spare at FF, gets up to eco(skew_buffers) buffers ahead of its clock pin. prs_ready,
# fed by admission logic from clock-gated registers that the tree clocks up to 100 ps later, is such a
# register, and its path to the pin has over 100 ps to spare.
proc skew_late_registers {} {
  set margin [expr {$::eco(skew_margin) * 1e-12}]
  set limit [expr {$::eco(skew_limit) * 1e-12}]
  set master [[ord::get_db] findMaster $::eco(skew_buffer)]
  set moved 0
  foreach end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set slack [$end slack]
    if {$slack >= 0 || $slack < -$limit} {
      continue
    }
    set data [get_full_name [$end endpoint]]
    if {![regexp {^(.*)/D$} $data -> register]} {
      continue
    }
    set clock_pin [get_pins $register/CLK]
    for {set added 0} {$added < $::eco(skew_buffers)} {incr added} {
      set late [lindex [find_timing_paths -path_delay max -to [get_pins $data] -group_path_count 1] 0]
      if {[$late slack] >= $margin} {
        break
      }
      set launch [lindex [find_timing_paths -path_delay max -from $clock_pin -group_path_count 1] 0]
      set hold [lindex [find_timing_paths -path_delay min -to [get_pins $data] -group_path_count 1] 0]
      set need [expr {$margin - [$late slack]}]
      if {[$launch slack] < $need + $margin || [$hold slack] < $need + $margin} {
        break
      }
      set leaf [sta::sta_to_db_net [get_nets -of_objects $clock_pin]]
      set held [$leaf isDoNotTouch]
      $leaf setDoNotTouch 0
      insert_buffer -buffer_cell [$master getName] -load_pins $clock_pin -buffer_name clock_skew -net_name clock_skew
      $leaf setDoNotTouch $held
      incr moved
    }
  }
  foreach inst [$::block getInsts] {
    if {[string match clock_skew* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  puts "eco: $moved clock buffers put ahead of registers late on their data"
}

set eco(skew_limit) 30
set eco(skew_margin) 5
set eco(skew_buffers) 3
set eco(skew_buffer) BUFx2_ASAP7_75t_L

# Scan enable branches
# The enable is timed from the mean arrival of clk, at 30% of the period, into the clock gates, whose clock
# comes early, and into the pclk registers under the one-period bound between the clocks. Repair builds one
# tree for all 9,440 enables and reached some gates 10 ps late through its weak leaves, so these pins get
# branches of their own on the port buffer's output, one buffer for the pins in each tile of the die. The
# buffers stand by the port buffer, so that its net stays short and each drives its own wire to its tile.
set eco(scan_enable_tile) 60.0
set eco(scan_enable_buffer) BUFx12f_ASAP7_75t_L

proc branch_scan_enable {} {
  if {[$::block findNet scan_enable_branch_0] ne "NULL"} {
    return
  }
  # The port needs its one buffer first: the refit's repair can leave it driving two pins.
  restore_port_buffers
  set port_loads [[$::block findNet $::scan(enable)] getITerms]
  if {[llength $port_loads] != 1} {
    error "eco: $::scan(enable) drives [llength $port_loads] pins, not its port buffer alone"
  }
  set port_buffer [[lindex $port_loads 0] getInst]
  set trunk_net [[$port_buffer findITerm Y] getNet]
  lassign [$port_buffer getLocation] trunk_x trunk_y
  set units [$::block getDbUnitsPerMicron]
  set tile [expr {int($::eco(scan_enable_tile) * $units)}]
  set tiles {}
  foreach pin [get_fanout -from [get_ports $::scan(enable)] -endpoints_only] {
    if {![string match */SE [get_full_name $pin]]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set gate [string match ICG* [[$inst getMaster] getName]]
    set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
    if {!$gate && $clocks ne "pclk"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend tiles [expr {$x / $tile}],[expr {$y / $tile}] [list [$inst findITerm SE] $x $y]
  }
  if {![dict size $tiles]} {
    error "eco: no clock gate or pclk register on $::scan(enable)"
  }
  set master [[ord::get_db] findMaster $::eco(scan_enable_buffer)]
  set index 0
  set pins 0
  # A net and a cell of one name left the net without parasitics in sign-off's reading, so the buffers and
  # their nets are named apart.
  dict for {key loads} $tiles {
    set net [odb::dbNet_create $::block scan_enable_branch_$index]
    set buffer [odb::dbInst_create $::block $master scan_enable_buffer_$index]
    [$buffer findITerm A] connect $trunk_net
    [$buffer findITerm Y] connect $net
    foreach load $loads {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation $trunk_x $trunk_y
    $buffer setPlacementStatus PLACED
    incr index
    incr pins [llength $loads]
  }
  puts "eco: $pins scan enables of clock gates and pclk registers on $index branches"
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

  # Port budgets on these wires
  # They count from the register nearest the tree's mean arrival, which the wires, the skew buffers and the
  # larger drivers of the round before move.
  foreach file $design(sdc) {
    read_sdc $file
  }
  set_propagated_clock [all_clocks]
  puts "eco: round $round starts at [slack_summary max ss]"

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
  if {[upsize_clock_drivers]} {
    # Port budgets count from the tree's mean arrival, which larger drivers move.
    foreach file $design(sdc) {
      read_sdc $file
    }
    set_propagated_clock [all_clocks]
  }
  branch_scan_enable
  skew_late_registers
  repair_design -slew_margin $eco(slew_margin)
  repair_timing -setup -setup_margin $eco(setup_margin)
  unset_dont_use $route(hold_cells)
  repair_timing -hold -hold_margin $eco(hold_margin) {*}$route(hold_options)
  set_dont_use $route(hold_cells)
  restore_port_buffers
  detailed_placement
  check_placement

  # New wires for the nets whose pins changed or moved
  # Repair in incremental mode already drops the wires of the nets that it splits, so a net counts as
  # touched whether or not it still has a wire. It also drops the wires of nets that it tried and left as
  # they were, so a routed net that has lost its wire counts too.
  set touched 0
  foreach net [signal_nets] {
    set name [$net getName]
    set changed [expr {![dict exists $routed $name] || [dict get $routed $name] ne [connections $net]}]
    if {[$net getWire] eq "NULL" && [dict exists $routed $name] && [llength [dict get $routed $name]] + [llength [$net getBTerms]] > 1} {
      set changed 1
    }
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
# The database is written first: extraction drops the router's patches in OpenROAD. The port budgets are read
# again on the final tree, as sign-off reads them.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$route(extract_options)
write_spef $build/eco.spef
read_spef $build/eco.spef
foreach file $design(sdc) {
  read_sdc $file
}
set_propagated_clock [all_clocks]
report_stage eco
set summary [open $build/eco_timing.txt a]
puts $summary "detailed route violations $violations after $rounds rounds"
close $summary
