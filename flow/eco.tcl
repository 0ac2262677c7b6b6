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
# finds over the clock path slew limit is taken to the next larger of the tree's buffers, once a round. A larger
# buffer loads its own driver more: where that puts the driver's net over the limit, as a one-size clock gate
# ahead of a tree's root was in the narrow refit's run 024, the size is taken back and the net is split instead.
set clock_buffers {BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
set eco(clock_move) 2.0
# Sign-off's extraction read the narrow refit's clock net clknet_3_2__f__10219_ slower than the router's:
# 65.2 ps at clkbuf_leaf_12__10219_/A against 59.4 ps, 9.7% more, where no other clock pin read more than
# 4.4 ps slower (run 051). Both give the net the same resistance and capacitance within 1%, but sign-off's
# lumps more of the capacitance toward the far pins (an Elmore delay of 16.3 ps to that pin against 14.6 ps,
# run 052). The refit's clock drivers are therefore taken a size up where a pin reads over an aim of
# eco(clock_slew_aim) ps, 10% under the limit; the constraints' limit is read again after each round's repair.
# Only a pin over the limit itself gets its net split: splitting the three nets at the aim whose drivers could
# not grow, in the first try of run 051, left the next round 16 ps further from setup. The base, whose clock
# pins all read within the limit with sign-off's parasitics, keeps the limit.
if {$outline eq "narrow"} {
  set eco(clock_slew_aim) 54
}

# Clock pins over the slew limit of the timer as it stands, as {pin limit} pairs
proc slew_violators {} {
  with_output_to_variable report {report_check_types -max_slew -violators -no_line_splits}
  set misses [regexp -all -inline -line {^(\S+)\s+(\S+)\s+\S+\s+\S+ \(VIOLATED\)$} $report]
  if {[llength $misses] / 3 != [regexp -all {\(VIOLATED\)} $report]} {
    error "eco: lines of the slew report that were not read"
  }
  set found {}
  foreach {- name limit} $misses {
    if {[llength [get_ports -quiet $name]]} {
      continue
    }
    set pin [get_pins $name]
    if {[llength [get_property $pin clocks]]} {
      lappend found $name $limit
    }
  }
  return $found
}

# Clock pins over the slew limit, or over the aim where one is set. Those over the limit itself are kept in
# over_limit.
proc clock_slew_misses {} {
  set ::over_limit [slew_violators]
  if {![info exists ::eco(clock_slew_aim)]} {
    return $::over_limit
  }
  set_max_transition -clock_path $::eco(clock_slew_aim) [all_clocks]
  return [slew_violators]
}
set over_limit {}

proc pin_centre {pin} {
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Where the largest driver still misses the limit, the wire sets the edge. A buffer then goes halfway from the
# driver to the load that misses by most, and takes the loads nearer to it than to the driver, which halves the
# wire that each drives. A net is split once in an ECO, and a net that a split buffer drives is not split
# again: in run 024 each round split the same net anew, chaining five buffers ahead of 58 registers, 193 ps
# late against the port skew bar. A miss left so stays in the report and fails sign-off.
proc split_clock_net {driver cell misses} {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set net [get_nets -of_objects $output]
  set net_name [get_full_name $net]
  if {[string match clock_split* [$driver getName]] || [dict exists $::split_nets $net_name]} {
    return 0
  }
  lassign [pin_centre $output] driver_x driver_y
  set worst {}
  set worst_slew -1
  foreach pin $misses {
    set slew [get_property [get_pins $pin] slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst $pin
    }
  }
  lassign [pin_centre [get_pins $worst]] far_x far_y
  set mid_x [expr {($driver_x + $far_x) / 2}]
  set mid_y [expr {($driver_y + $far_y) / 2}]
  set moved {}
  set total 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    incr total
    lassign [pin_centre $pin] x y
    if {abs($x - $mid_x) + abs($y - $mid_y) < abs($x - $driver_x) + abs($y - $driver_y)} {
      lappend moved $pin
    }
  }
  # Where every load lies nearer the halfway point, the buffer there repeats the driver's signal.
  if {![llength $moved]} {
    return 0
  }
  set units [$::block getDbUnitsPerMicron]
  set flavour [regsub {^BUFx\d+f?} [[$driver getMaster] getName] {}]
  if {![regexp {^_ASAP7_75t_\w+$} $flavour]} {
    set flavour _ASAP7_75t_L
  }

  # The tree's cells are held, and a macro branch's nets too, so they are freed for the edit and held again
  # after it
  set held [lmap pin [get_pins -of_objects $net] {sta::sta_to_db_inst [get_cells -of_objects $pin]}]
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  set db_net [sta::sta_to_db_net $net]
  set net_held [$db_net isDoNotTouch]
  $db_net setDoNotTouch 0
  insert_buffer -buffer_cell BUFx16f$flavour -load_pins $moved \
    -location [list [expr {$mid_x / double($units)}] [expr {$mid_y / double($units)}]] \
    -buffer_name clock_split -net_name clock_split
  foreach inst [$::block getInsts] {
    if {[string match clock_split* [$inst getName]]} {
      lappend held $inst
    }
  }
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  $db_net setDoNotTouch $net_held
  dict set ::split_nets $net_name 1
  puts [format "eco: %s split, %d of %d loads behind a buffer halfway to %s at (%.1f, %.1f)" $net_name \
    [llength $moved] $total $worst [expr {$mid_x / double($units)}] [expr {$mid_y / double($units)}]]
  return 1
}
set split_nets {}

proc upsize_clock_drivers {} {
  set misses [clock_slew_misses]
  set drivers {}
  set stuck {}
  foreach {name limit} $misses {
    set pin [get_pins $name]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} {
      lappend stuck $name
      continue
    }
    dict lappend drivers [get_full_name [get_cells -of_objects $driver]] $name
  }
  set sized 0
  dict for {name pins} $drivers {
    set cell [get_cells $name]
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
    if {$larger ne {}} {
      # The larger cell is placed at once. Where it has no room at its place, legalizing took it 20 um off its
      # driver in the narrow refit (run 024), and the driver's net missed the limit by 40 ps; it then keeps its
      # size. The larger input must also leave the driver's own net within the limit, with the repair's slew
      # margin in hand for the wires that the round's routing changes.
      lassign [$inst getLocation] x y
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster $larger]
      detailed_placement
      lassign [$inst getLocation] new_x new_y
      set moved [expr {(abs($new_x - $x) + abs($new_y - $y)) / double([$::block getDbUnitsPerMicron])}]
      set bound [expr {[dict get $misses [lindex $pins 0]] * (1 - $::eco(slew_margin) / 100.0)}]
      set slew [get_property [get_pins $name/A] slew_max]
      if {$moved > $::eco(clock_move) || $slew > $bound} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        $inst setLocation $x $y
        puts [format "eco: %s kept at %s, as %s would stand %.1f um away with %s/A at %.1f ps" \
          $name $master $larger $moved $name $slew]
        set larger {}
      }
      $inst setDoNotTouch 1
      if {$larger ne {}} {
        incr sized
        continue
      }
    }
    set beyond 0
    foreach pin $pins {
      if {[dict exists $::over_limit $pin]} {
        set beyond 1
      }
    }
    if {$beyond && [split_clock_net $inst $cell $pins]} {
      incr sized
    } else {
      lappend stuck "$name ($master)"
    }
  }
  puts "eco: [dict size $drivers] clock nets over the slew limit, $sized of their drivers taken a size up or split"
  if {[llength $stuck]} {
    puts "eco: left over the clock slew limit or aim: [join $stuck {, }]"
  }
  return $sized
}

# Macro clock branches
# The tree's branches up the macro channels clock each macro ahead of the registers that launch into it.
# Repair on global routes buffers their nets like any other, and in the narrow refit of run 029 three such
# buffers took banks 4 and 5 from 13.5 ps ahead at SS after the tree to 17.6 ps behind. Where a macro's clock
# arrives after its earliest launching register at either corner, the repair buffers between the macro and
# its branch's tap are taken out, and the branch nets are held so that no later repair buffers them again.
proc unbuffer_macro_clocks {} {
  set removed 0
  set macros {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set launching [launching_pins $name]
    set late 0
    foreach corner {ss ff} {
      set earliest [tcl::mathfunc::min {*}[lmap pin $launching {clock_arrival $pin $corner}]]
      if {[clock_arrival [get_pins $name/clk] $corner] > $earliest} {
        set late 1
      }
    }
    if {!$late} {
      continue
    }
    set iterm [$inst findITerm clk]
    while 1 {
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set buffer [$driver getInst]
      if {[string match clock_branch_* [$buffer getName]]} {
        $net setDoNotTouch 1
        if {[string match *_tap [$buffer getName]] || [string match *_pad* [$buffer getName]]} {
          break
        }
        set iterm [$buffer findITerm A]
        continue
      }
      # A held buffer, such as the split of a clock net, stays.
      if {[$buffer isDoNotTouch] || ![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
        break
      }
      # The buffer's loads go back on its input net, which an earlier walk may hold, and the buffer and its
      # output net go.
      set input [[$buffer findITerm A] getNet]
      set input_held [$input isDoNotTouch]
      $input setDoNotTouch 0
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {$cell ne $buffer} {
          set held [$cell isDoNotTouch]
          $cell setDoNotTouch 0
          $load disconnect
          $load connect $input
          $cell setDoNotTouch $held
        }
      }
      $input setDoNotTouch $input_held
      puts "eco: [$buffer getName] taken out of the clock branch of $name"
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr removed
      set iterm [$inst findITerm clk]
    }
  }
  puts "eco: $removed repair buffers taken out of macro clock branches"
}

# Useful skew at registers late on their data
# A register whose data misses by up to eco(skew_limit) ps, whose own launches have room for the delay and
# whose data has hold to spare at FF, gets buffers ahead of its clock pin, up to eco(skew_buffers) in all
# rounds together. prs_ready, fed by admission logic from clock-gated registers that the tree clocks up to
# 100 ps later, is such a register, and its path to the pin has over 100 ps to spare. Sign-off holds every
# register to the port skew bar (5% of the period from the mean arrival at each corner), since the scan enable
# reaches them all, so a buffer that takes a register over eco(port_skew) ps is taken out again. In the
# narrow refit a crossbar register was skewed 66 ps past the mean (run 025).

# Skew buffers already ahead of a clock pin
proc skew_chain {clock_pin} {
  set count 0
  set pin $clock_pin
  while 1 {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} {
      return $count
    }
    set cell [get_cells -of_objects $driver]
    if {![string match clock_skew* [get_full_name $cell]]} {
      return $count
    }
    incr count
    set pin [get_pins [get_full_name $cell]/A]
  }
}

proc skew_late_registers {} {
  set margin [expr {$::eco(skew_margin) * 1e-12}]
  set limit [expr {$::eco(skew_limit) * 1e-12}]
  set master [[ord::get_db] findMaster $::eco(skew_buffer)]
  set moved 0
  set means {}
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
    if {![llength $means]} {
      foreach corner {ss ff} {
        dict set means $corner [mean_clock_arrival clk $corner]
      }
    }
    for {set added [skew_chain $clock_pin]} {$added < $::eco(skew_buffers)} {incr added} {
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
      set off 0.0
      foreach corner {ss ff} {
        set off [expr {max($off, [clock_arrival $clock_pin $corner] - [dict get $means $corner])}]
      }
      if {$off > $::eco(port_skew)} {
        # Back out: the register goes back on the leaf net, and the buffer and its net go.
        set new_net [sta::sta_to_db_net [get_nets -of_objects $clock_pin]]
        set buffer [[$new_net getFirstOutput] getInst]
        set iterm [[sta::sta_to_db_inst [get_cells $register]] findITerm CLK]
        $iterm disconnect
        $iterm connect $leaf
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $new_net
        puts [format "eco: no further skew buffer at %s, which would arrive %.1f ps after the mean" $register $off]
        break
      }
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

# Skew buffers placed in one round are judged on estimated wires. Routed, the wire of a skew buffer placed
# away from its register can take the register well past the bar (u_crossbar.table_select[2] 107 ps after
# the mean in the base after the seventh freeze), and a later round only judged the buffers it added. So
# every round first takes the last buffer off any register that its extracted wires put past
# eco(port_skew), and the last round adds none, since nothing after it judges them.
proc unskew_past_bar {} {
  set means {}
  foreach corner {ss ff} {
    dict set means $corner [mean_clock_arrival clk $corner]
  }
  set removed 0
  foreach inst [$::block getInsts] {
    if {![string match clock_skew* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set loads [$output getITerms]
    set registers [lsearch -all -inline -not -exact [lmap iterm $loads {expr {[$iterm isOutputSignal] ? "" : $iterm}}] ""]
    if {[llength $registers] != 1} {
      continue
    }
    set load [lindex $registers 0]
    if {[string match clock_skew* [[$load getInst] getName]]} {
      continue
    }
    set clock_pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    set off 0.0
    foreach corner {ss ff} {
      set off [expr {max($off, [clock_arrival $clock_pin $corner] - [dict get $means $corner])}]
    }
    if {$off <= $::eco(port_skew)} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set held [$input isDoNotTouch]
    $input setDoNotTouch 0
    $load disconnect
    $load connect $input
    $input setDoNotTouch $held
    if {[$output getWire] ne "NULL"} {
      odb::dbWire_destroy [$output getWire]
    }
    puts [format "eco: %s taken off %s, which arrived %.1f ps after the mean" [$inst getName] [[$load getInst] getName] $off]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  puts "eco: $removed skew buffers taken off registers past the bar"
}

# Faster flip-flops on the last failing paths
# Repair never resizes the scan flip-flops, which the platform's list of cells that repair may not use names,
# so a path that still misses after repair and starts or ends on a low-Vt flip-flop gets the super-low-Vt
# twin of that flip-flop, in the same footprint and with the same pins, which routing does not see. The twin
# stays only where the path gains, and where the flip-flop's own paths keep eco(hold_margin) ps of hold at
# either corner. Each round takes the failing paths, and the routed result also those within
# eco(swap_margin) ps of failing, since sign-off's extraction read the base's setup 1.4 ps worse than the
# layout flow's (run 039).
proc swap_late_flops {margin} {
  set swapped 0
  set hold_margin [expr {$::eco(hold_margin) * 1e-12}]
  foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    set slack [$end slack]
    if {$slack >= $margin * 1e-12} {
      break
    }
    set endpoint [$end endpoint]
    foreach pin [list [$end startpoint] $endpoint] {
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [$inst getMaster]
      if {![regexp {^(SDF[HL]x[1-4]_ASAP7_75t)_L$} [$master getName] -> stem]} {
        continue
      }
      set twin [[ord::get_db] findMaster ${stem}_SL]
      if {$twin eq "NULL"} {
        continue
      }
      set before [$end slack]
      $inst swapMaster $twin
      set after [[lindex [find_timing_paths -path_delay max -to $endpoint -group_path_count 1] 0] slack]
      set name [$inst getName]
      set hold 1e9
      foreach path [concat [find_timing_paths -path_delay min -from [get_pins $name/CLK] -group_path_count 1] \
        [find_timing_paths -path_delay min -to [get_pins $name/D] -group_path_count 1]] {
        set hold [expr {min($hold, [$path slack])}]
      }
      if {$after <= $before || $hold < $hold_margin} {
        $inst swapMaster $master
        continue
      }
      puts [format "eco: %s to %s, %.1f ps to %.1f ps at %s" $name [$twin getName] [expr {$before * 1e12}] \
        [expr {$after * 1e12}] [get_full_name $endpoint]]
      incr swapped
      set end [lindex [find_timing_paths -path_delay max -to $endpoint -group_path_count 1] 0]
    }
  }
  puts "eco: $swapped flip-flops on failing paths taken to super-low Vt"
}

set eco(swap_margin) 3.0
set eco(skew_limit) 30
set eco(skew_margin) 5
set eco(skew_buffers) 3
set eco(skew_buffer) BUFx2_ASAP7_75t_L
set eco(port_skew) 40.0

# Hold cells no longer needed
# Delay cells that hold repair put on a path in an earlier stage can outlive their cause once the clocks and
# wires move. On the narrow refit two of them gave 106 ps at SS to a crossbar register that missed setup by
# 25 ps and had 50 ps of hold in hand (run 025), and setup repair leaves delay cells alone. On each failing
# path a delay cell is taken to a buffer where hold keeps eco(release_margin) ps over the hold margin.
set eco(release_margin) 5.0
set eco(release_buffer) BUFx2_ASAP7_75t_L

proc release_hold_cells {} {
  set released 0
  set buffer [[ord::get_db] findMaster $::eco(release_buffer)]
  set keep [expr {$::eco(hold_margin) + $::eco(release_margin)}]
  foreach end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
    if {[$end slack] >= 0} {
      continue
    }
    foreach pin [[$end path] pins] {
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [$inst getMaster]
      if {![string match HB* [$master getName]]} {
        continue
      }
      $inst swapMaster $buffer
      if {[get_property $pin slack_min] < $keep} {
        $inst swapMaster $master
      } else {
        incr released
      }
    }
  }
  puts "eco: $released delay cells on failing paths taken to buffers"
  if {$::eco(remove_hold_buffers) && $::round >= $::eco(rounds)} {
    remove_hold_buffers $keep
  }
}

# Buffers that hold repair put on a failing path, and the delay cells taken to buffers above, can also outlive
# their cause. On the narrow refit two such buffers ahead of u_crossbar.gen_lane[1].stored[104] gave 41 ps at
# SS to a path that the ECO left 7.3 ps short and sign-off read 0.077 ps short, where the register had 42 ps of
# hold in hand at FF (run 052). Where eco(remove_hold_buffers) is set, the hold buffers on each failing path
# are taken out while the hold slack through them, less the fast delays of those taken out, keeps the margin.
# A hold path through any of them loses at most the sum of those delays. This is done from round eco(rounds)
# on, once repair has settled: taken out from the first round on, the buffers of five registers went and the
# later rounds ended 27.5 ps short on another path (run 052).
set eco(remove_hold_buffers) 0
if {$outline eq "narrow"} {
  set eco(remove_hold_buffers) 1
}

proc remove_hold_buffers {keep} {
  set removed {}
  foreach end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
    if {[$end slack] >= 0} {
      continue
    }
    set found {}
    set least 1e9
    foreach pin [[$end path] pins] {
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set name [$inst getName]
      if {![string match hold* $name] || ![string match BUF* [[$inst getMaster] getName]] || $name in $removed} {
        continue
      }
      set input [get_pins $name/A]
      set delay 0.0
      foreach edge {rise fall} {
        set delay [expr {max($delay, [get_property $pin arrival_min_$edge] - [get_property $input arrival_min_$edge])}]
      }
      set least [expr {min($least, [get_property $pin slack_min])}]
      lappend found [list $name $delay]
    }
    set spent 0.0
    set taken {}
    foreach item $found {
      lassign $item name delay
      if {$least - $spent - $delay < $keep} {
        continue
      }
      set spent [expr {$spent + $delay}]
      lappend taken $name
    }
    if {[llength $taken]} {
      remove_buffers {*}$taken
      lappend removed {*}$taken
      puts [format "eco: hold buffers %s taken off the path to %s, %.1f ps of %.1f ps of hold" [join $taken {, }] \
        [get_full_name [$end endpoint]] $spent $least]
    }
  }
  puts "eco: [llength $removed] hold buffers on failing paths taken out"
}

# Hold cells on long wires
# Hold repair turns buffers into delay cells, whose weak output then drives the buffer's wire. On the narrow
# refit such a cell drove 13 fF to two ingress registers with a 250 ps edge at SS, where sign-off's extraction
# read 12 ps more delay than the router's (run 024). A delay cell that drives over eco(hold_load) fF on a path
# with under eco(hold_load_slack) ps of setup slack gets a buffer beside it for the wire.
set eco(hold_load) 8.0
set eco(hold_load_slack) 30.0
set eco(hold_load_buffer) BUFx2_ASAP7_75t_L

proc buffer_hold_cells {} {
  set buffered 0
  foreach inst [$::block getInsts] {
    if {![string match HB* [[$inst getMaster] getName]]} {
      continue
    }
    set output [get_pins [$inst getName]/Y]
    set net [get_nets -quiet -of_objects $output]
    if {![llength $net] || [get_property $net capacitance] <= $::eco(hold_load) ||
        [get_property $output slack_max] >= $::eco(hold_load_slack)} {
      continue
    }
    lassign [$inst getLocation] x y
    set units [expr {double([$::block getDbUnitsPerMicron])}]
    insert_buffer -buffer_cell $::eco(hold_load_buffer) -net [get_full_name $net] \
      -location [list [expr {$x / $units}] [expr {$y / $units}]] -buffer_name hold_wire -net_name hold_wire
    incr buffered
  }
  # Held, so that a later round's hold repair does not turn the buffer into a delay cell in its turn
  foreach inst [$::block getInsts] {
    if {[string match hold_wire* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  puts "eco: $buffered delay cells on long wires given a buffer"
}

# Scan enable branches
# The enable is timed from the mean arrival of clk, at 30% of the period, into the clock gates, whose clock
# comes early, and into the pclk registers under the one-period bound between the clocks. Repair builds one
# tree for all 9,440 enables and reached some gates 10 ps late through its weak leaves, so these pins get
# branches of their own on the port buffer's output, one buffer for the pins in each tile of the die. The
# buffers stand by the port buffer, so that its net stays short and each drives its own wire to its tile.
set eco(scan_enable_tile) 60.0
set eco(scan_enable_buffer) BUFx12f_ASAP7_75t_L
# Pins of one tile share a branch unless eco(scan_enable_loads) sets a limit, in which case they are cut into
# groups of that many from west to east.
if {![info exists eco(scan_enable_loads)]} {
  set eco(scan_enable_loads) 0
}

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
  set groups {}
  dict for {key loads} $tiles {
    if {$::eco(scan_enable_loads) > 0} {
      set loads [lsort -integer -index 1 $loads]
      for {set first 0} {$first < [llength $loads]} {incr first $::eco(scan_enable_loads)} {
        lappend groups [lrange $loads $first [expr {$first + $::eco(scan_enable_loads) - 1}]]
      }
    } else {
      lappend groups $loads
    }
  }
  foreach loads $groups {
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
    $buffer setDoNotTouch 1
    incr index
    incr pins [llength $loads]
  }
  puts "eco: $pins scan enables of clock gates and pclk registers on $index branches"
}

# Clock gate enables far from their logic
# A clock gate's enable is timed against the gate's own clock, which comes before the registers' (166 ps at
# SS in the narrow refit). In run 044's narrow refit res_ready missed egress's skid clock gate enable by 3.7 ps:
# the enable's OA21 and its inverter stood 65 um off by the other loads of the inverter and the drivers of the
# OA21's other inputs, which have 93 ps and more in hand, and res_ready came to it through a chain of six
# inverters that repair had laid up the column of egress's place decode; 350 um of wire for 126 um between
# the port buffer and the gate. Eight rounds of repair, which keeps the logic, left it there.
# When setup still fails after eco(rounds) rounds, up to eco(copy_rounds) more rounds first copy the logic gate
# that drives each failing enable (through buffers and inverters alone) to the clock gate, with an inverter
# copied behind it where those invert. Its other inputs have to have eco(copy_slack) ps in hand. The input on
# the path takes the signal from the earliest net of equal polarity along its chain of buffers and inverters,
# back to a port's buffer, through a new buffer beside that net's driver, so that the net's other loads see
# one more pin and no more wire (a buffer halfway to the clock gate added 8 fF to res_ready's port buffer, and
# its path into egress's count of results in flight lost 6 ps). The buffers and inverters that then drive
# nothing are taken out. Sign-off's frozen logic allows such copies, buffers and inverter pairs. Cells and
# nets get names apart: sign-off's netlist reader refuses a cell named as a net (run 045).
set eco(copy_rounds) 1
set eco(copy_slack) 50.0
set eco(copy_buffer) BUFx2_ASAP7_75t_SL

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}
proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc copy_enable_gates {} {
  set db [ord::get_db]
  set copies 0
  foreach end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    if {[$end slack] >= 0} {
      break
    }
    set endpoint [$end endpoint]
    if {[get_property $endpoint is_port]} {
      continue
    }
    set gate [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
    set enable [$gate findITerm ENA]
    if {![string match ICG* [[$gate getMaster] getName]] || [get_full_name $endpoint] ne "[$gate getName]/ENA"} {
      continue
    }
    # Back from the enable through buffers and inverters to the logic gate
    set net [$enable getNet]
    set inverted 0
    set inverter {}
    set logic {}
    while {1} {
      set driver [driver_iterm $net]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {![repeater $inst]} {
        set logic $inst
        break
      }
      if {[string match INV* [[$inst getMaster] getName]]} {
        set inverted [expr {!$inverted}]
        if {$inverter eq {}} {
          set inverter [$inst getMaster]
        }
      }
      set net [[input_iterm $inst] getNet]
    }
    if {$logic eq {} || [$logic isDoNotTouch] || [regexp {^(SDF|DFF|DHL|DLL|ICG|TIE)} [[$logic getMaster] getName]]} {
      continue
    }
    # The logic gate's input on the path, and time in hand on the others
    set path_pins [lmap pin [[$end path] pins] {get_full_name $pin}]
    set on_path NULL
    set others_ok 1
    foreach iterm [$logic getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set name [$logic getName]/[[$iterm getMTerm] getName]
      if {$name in $path_pins} {
        set on_path $iterm
        continue
      }
      set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
      if {[string is double -strict $slack] && $slack < $::eco(copy_slack)} {
        set others_ok 0
      }
    }
    if {$on_path eq "NULL" || !$others_ok} {
      puts "eco: [$logic getName] ahead of [$gate getName] left, its other inputs short of $::eco(copy_slack) ps"
      continue
    }
    # The earliest net of the same polarity along the input's chain, stopping at a port's buffer
    set source [$on_path getNet]
    set net $source
    set polarity 0
    while {1} {
      set driver [driver_iterm $net]
      if {$driver eq "NULL" || ![repeater [$driver getInst]] || [[$driver getInst] isDoNotTouch]} {
        break
      }
      set input_net [[input_iterm [$driver getInst]] getNet]
      if {$input_net eq "NULL" || [llength [$input_net getBTerms]]} {
        break
      }
      if {[string match INV* [[[$driver getInst] getMaster] getName]]} {
        set polarity [expr {!$polarity}]
      }
      set net $input_net
      if {!$polarity} {
        set source $net
      }
    }

    # The copies by the clock gate
    lassign [$gate getLocation] gate_x gate_y
    set units [$::block getDbUnitsPerMicron]
    set copy [odb::dbInst_create $::block [$logic getMaster] enable_copy_$copies]
    foreach iterm [$logic getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $iterm ne $on_path} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set input [$copy findITerm [[$on_path getMTerm] getName]]
    if {$source eq [$on_path getNet]} {
      $input connect $source
    } else {
      set feed [odb::dbNet_create $::block enable_feed_$copies]
      set buffer [odb::dbInst_create $::block [$db findMaster $::eco(copy_buffer)] enable_feed_buffer_$copies]
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $feed
      $input connect $feed
      lassign [[[driver_iterm $source] getInst] getLocation] source_x source_y
      $buffer setLocation $source_x $source_y
      $buffer setPlacementStatus PLACED
    }
    set out [odb::dbNet_create $::block enable_copy_net_$copies]
    [output_iterm $copy] connect $out
    $copy setLocation [expr {$gate_x - 3 * $units}] $gate_y
    $copy setPlacementStatus PLACED
    if {$inverted} {
      set flip [odb::dbInst_create $::block $inverter enable_copy_inverter_$copies]
      [input_iterm $flip] connect $out
      set out [odb::dbNet_create $::block enable_copy_out_$copies]
      [output_iterm $flip] connect $out
      $flip setLocation [expr {$gate_x - 1 * $units}] $gate_y
      $flip setPlacementStatus PLACED
    }
    set old [$enable getNet]
    $enable disconnect
    $enable connect $out

    # Buffers and inverters left without loads
    set removed 0
    while {[llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
      set driver [driver_iterm $old]
      if {$driver eq "NULL" || ![repeater [$driver getInst]]} {
        break
      }
      set inst [$driver getInst]
      set next [[input_iterm $inst] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old
      incr removed
      set old $next
    }
    puts [format "eco: %s copied to %s by %s%s, its input %s fed from %s, %d buffers and inverters taken out" \
      [$logic getName] [$copy getName] [$gate getName] [expr {$inverted ? " with an inverter" : ""}] \
      [[$on_path getMTerm] getName] [$source getName] $removed]
    incr copies
  }
  puts "eco: $copies gates ahead of failing clock gate enables copied"
  return $copies
}

# Rounds
# The first round works on the parasitics extracted after routing. The new wires of one round can break
# limits again where they detour, so each later round extracts what the one before routed, until a round
# finds nothing to mend.
read_spef $build/route.spef
file delete $build/eco_drc.rpt
set violations [drc_markers $build/route_drc.rpt]
set rounds 0
for {set round 1} {$round <= $eco(rounds) + $eco(copy_rounds)} {incr round} {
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
  # Rounds past eco(rounds) are taken only while setup fails, and copy gates ahead of failing enables first.
  if {$round > $eco(rounds) && [[lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0] slack] >= 0} {
    break
  }
  set rounds $round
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
  if {$round > $eco(rounds)} {
    copy_enable_gates
  }
  unbuffer_macro_clocks
  if {[upsize_clock_drivers] || [info exists eco(clock_slew_aim)]} {
    # Port budgets count from the tree's mean arrival, which larger drivers move, and the clock slew aim gives
    # way to the constraints' limit again.
    foreach file $design(sdc) {
      read_sdc $file
    }
    set_propagated_clock [all_clocks]
  }
  branch_scan_enable
  release_hold_cells
  unskew_past_bar
  if {$round < $eco(rounds)} {
    skew_late_registers
  }
  repair_design -slew_margin $eco(slew_margin)
  repair_timing -setup -setup_margin $eco(setup_margin)
  swap_late_flops 0.0
  unset_dont_use $route(hold_cells)
  repair_timing -hold -hold_margin $eco(hold_margin) {*}$route(hold_options)
  set_dont_use $route(hold_cells)
  buffer_hold_cells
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

# Last swaps on the final wires
# The wires of the last round are not judged by another round, and a swap needs no new wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$route(extract_options)
write_spef $build/eco.spef
read_spef $build/eco.spef
foreach file $design(sdc) {
  read_sdc $file
}
set_propagated_clock [all_clocks]
swap_late_flops $eco(swap_margin)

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
