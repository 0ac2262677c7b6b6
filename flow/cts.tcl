# Clock tree: one register tree from the south middle, and a branch up each macro channel

source flow/corners.tcl
source flow/reports.tcl
open_stage $build/place.odb 0
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

proc center {box} {
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock gate copies
# A gate whose registers spread over the die sits high in the tree, and its enable path loses most of the tree's
# latency. A gate whose enable has less slack than that on ideal clocks gets one copy for each group of its
# registers that lie together, so that every copy sits beside its group, low in the tree. A group that spans a
# macro is split too: its clock would cross the macro on M6, the only layer across the macro row that runs
# east to west.
estimate_parasitics -placement
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

proc split_sinks {sinks} {
  set xs [lsort -real [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -real [lmap sink $sinks {lindex $sink 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set across 0
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {[lindex $xs 0] < $left && [lindex $xs end] > $right && [lindex $ys 0] < $top && [lindex $ys end] > $bottom} {
      set across 1
    }
  }
  if {($width + $height <= $::tree(gate_span) && !$across) || [llength $sinks] < 2 * $::tree(gate_sinks)} {
    return [list $sinks]
  }
  set axis [expr {$across || $width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [split_sinks [lrange $sorted 0 $half-1]] [split_sinks [lrange $sorted $half end]]
}

set gate_copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] ||
      [get_property [get_pins [$inst getName]/ENA] slack_max] >= $tree(gate_slack)} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[center [[$iterm getInst] getBBox]]]
    }
  }
  set groups [split_sinks $sinks]
  foreach group [lrange $groups 1 end] {
    set name "[$inst getName]_copy[incr copies([$inst getName])]"
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $output} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block "[$output getName]_copy$copies([$inst getName])"]
    [$copy findITerm GCLK] connect $net
    set x 0.0
    set y 0.0
    foreach sink $group {
      lassign $sink iterm sink_x sink_y
      $iterm disconnect
      $iterm connect $net
      set x [expr {$x + $sink_x / [llength $group]}]
      set y [expr {$y + $sink_y / [llength $group]}]
    }
    $copy setLocation [dbu $x] [dbu $y]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
}
puts "cts: $gate_copies clock gate copies"
global_connect
detailed_placement

# Macro clock pins off the net
# The tree builder gives macros a tree of their own, clocked well ahead of the registers, so their pins wait off
# the net and join the register tree by branches once it stands.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend macros $inst
  }
}

# Register tree
# The tree builder prices a clock net by its estimated length, but the trunks behind the clock gates, which
# route without the trunk's rule, carried up to 1.8 times the estimated capacitance once routed, and their edges
# reached 90 ps at SS. So the tree is built with the clock layers' capacitance raised by tree_wire_load, and of
# the strong buffers alone, since the weak ones drove 100 to 250 um of trunk. Leaves aim at half the clock path
# slew limit: at the tree builder's own aim from the limit, 46 ps, the registers spread over 36 ps against 29.
set tree_wire_load 1.5
set tree_buffers {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set tree_leaf_slew 30
regexp {M(\d+)-M(\d+)} $place(clock_layers) -> lowest highest
with_output_to_variable layer_values {report_layer_rc -corner ss}
foreach {- level resistance capacitance} [regexp -all -inline -line {^\s+M(\d+) \|\s+(\S+) \|\s+(\S+)\s*$} $layer_values] {
  if {$level >= $lowest && $level <= $highest} {
    set_layer_rc -layer M$level -resistance $resistance -capacitance [expr {$tree_wire_load * $capacitance}]
  }
}
clock_tree_synthesis -buf_list $tree_buffers -max_slew $tree_leaf_slew
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set root [[$block findBTerm clk] getNet]
estimate_parasitics -placement

# Branches
# Clock pins are taken west to east, and a gap wider than branch_gap starts a new channel. Within a channel,
# the pins at one height share a branch, which runs up the channel from a foot at the band.
set clock_pins [lsort -real -index 1 [lmap inst $macros {list $inst {*}[center [[$inst findITerm clk] getBBox]]}]]
set channels {}
set channel {}
foreach entry $clock_pins {
  if {[llength $channel] && [lindex $entry 1] - [lindex $channel end 1] > $tree(branch_gap)} {
    lappend channels $channel
    set channel {}
  }
  lappend channel $entry
}
lappend channels $channel

# The free span that a macro's clock pin faces, up to the next macro or the core's edge
proc facing_span {inst} {
  lassign [center [[$inst findITerm clk] getBBox]] x y
  set box [$inst getBBox]
  set core [$::block getCoreArea]
  set east [expr {abs($x - [um [$box xMax]]) < abs($x - [um [$box xMin]])}]
  set far [um [expr {$east ? [$core xMax] : [$core xMin]}]]
  foreach other $::macros {
    set other_box [$other getBBox]
    if {[um [$other_box yMin]] > $y || [um [$other_box yMax]] < $y} {
      continue
    }
    if {$east && [um [$other_box xMin]] >= $x} {
      set far [expr {min($far, [um [$other_box xMin]])}]
    } elseif {!$east && [um [$other_box xMax]] <= $x} {
      set far [expr {max($far, [um [$other_box xMax]])}]
    }
  }
  return [lsort -real [list $x $far]]
}

# Nets of the tree ahead of every clock gate that carry the clock upright, with the place and arrival of their
# drivers; the tree has inverters in pairs. The port's own net is left out, since its driver is the outside's.
proc ungated_nets {root} {
  set found {}
  set queue [list [list $root NULL 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net driver inverted
    if {$driver eq "NULL"} {
      set term [lindex [$net getBTerms] 0]
      set pin [get_ports [$term getName]]
      lassign [center [[lindex [$term getBPins] 0] getBBox]] x y
    } else {
      set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      lassign [center [[$driver getInst] getBBox]] x y
    }
    if {!$inverted && $driver ne "NULL"} {
      lappend found [list $net $x $y [clock_arrival $pin ss] [clock_arrival $pin ff]]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV)} $cell -> kind] || [string match clock_branch* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $output [expr {$kind eq "BUF" ? $inverted : !$inverted}]]
      }
    }
  }
  return $found
}

# Sites for the branches: the rows, less the fixed cells in them and the macros with their halos
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set halo [dbu $floor(halo)]
set keepouts [lmap inst $macros {
  set box [$inst getBBox]
  list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]
set settled {}

# Fixes a branch buffer on the free site nearest a point, so that legalizing moves the cells around it and
# not the buffer: the channels are full, and a buffer left to the legalizer lands up to 20 um away.
proc settle {inst x y} {
  global rows taken site_width keepouts settled
  dict unset settled $inst
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set left [expr {[dbu $x] - $width / 2}]
  set bottom [dbu $y]
  set best {}
  foreach row [lrange [lsort -integer -index 0 [lmap row $rows {list [expr {abs([lindex $row 0] - $bottom)}] {*}$row}]] 0 15] {
    lassign $row distance row_y row_left row_right orient
    set others [concat [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}] \
      [lmap {name box} $settled {if {[lindex $box 0] != $row_y} continue; lrange $box 1 2}]]
    set start [expr {$row_left + round(double($left - $row_left) / $site_width) * $site_width}]
    for {set step 0} {$step <= 120} {incr step} {
      set from [expr {$start + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site_width}]
      set to [expr {$from + $width}]
      set cost [expr {abs($from - $left) + $distance}]
      if {$from < $row_left || $to > $row_right || ($best ne {} && $cost >= [lindex $best 0])} {
        continue
      }
      set free 1
      foreach other $others {
        if {$from < [lindex $other 1] && [lindex $other 0] < $to} {
          set free 0
          break
        }
      }
      foreach box $keepouts {
        lassign $box box_left box_bottom box_right box_top
        if {$from < $box_right && $box_left < $to && $row_y < $box_top && $box_bottom < $row_y + $height} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $cost $from $row_y $orient]
      }
    }
  }
  if {$best eq {}} {
    error "cts: no free site for [$inst getName] near $x, $y um"
  }
  lassign $best cost from row_y orient
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $from $row_y
  $inst setPlacementStatus FIRM
  dict set settled $inst [list $row_y $from [expr {$from + $width}]]
}

# A buffer of the branches, and the net it drives; a cell and a net of one name stop the sign-off's netlist
# reader.
proc branch_buffer {name cell x y input} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] $name]
  settle $buffer $x $y
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  [$buffer findITerm Y] connect $output
  $buffer setDoNotTouch 1
  return $buffer
}

# Targets: every macro pin no later than the earliest register that launches into it, less a margin
proc branch_targets {insts margin} {
  set targets {}
  foreach inst $insts {
    set launching [launching_pins [$inst getName]]
    foreach corner {ss ff} {
      set earliest [tcl::mathfunc::min {*}[lmap pin $launching {clock_arrival $pin $corner}]]
      dict set targets [$inst getName] $corner [expr {$earliest - $margin}]
    }
  }
  return $targets
}

# How much earlier than its target each corner's latest macro pin of a branch arrives
proc branch_margins {insts targets} {
  estimate_parasitics -placement
  set margins {}
  foreach corner {ss ff} {
    dict set margins $corner [tcl::mathfunc::min {*}[lmap inst $insts {
      expr {[dict get $targets [$inst getName] $corner] - [clock_arrival [get_pins [$inst getName]/clk] $corner]}
    }]]
  }
  return $margins
}

proc fits {margins} {
  expr {[dict get $margins ss] >= 0 && [dict get $margins ff] >= 0}
}

# Moves a pin to another net, also where its cell is held
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}

proc remove_buffer {buffer} {
  set output [[$buffer findITerm Y] getNet]
  dict unset ::settled $buffer
  $buffer setDoNotTouch 0
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Tap: the latest net of the tree near the foot that still meets the targets, found by trying. The branch's
# input moves from net to net, and each try tells how far past its targets the branch arrives from its tap.
# Where no net is expected to meet them, the earliest one is tried last, and the branch stays on the best.
proc tap_branch {record targets} {
  set delays {}
  set tried {}
  set nearest {}
  while {[llength $tried] < 12 && ![fits [dict get $record margins]]} {
    set best {}
    set earliest {}
    foreach radius [list $::tree(tap_radius) [expr {2 * $::tree(tap_radius)}] 1e9] {
      foreach candidate $::candidates {
        lassign $candidate net net_x net_y ss ff
        if {$net in $tried || hypot($net_x - [dict get $record x], $net_y - [dict get $record foot]) > $radius} {
          continue
        }
        if {$earliest eq {} || $ss + $ff < [lindex $earliest 3] + [lindex $earliest 4]} {
          set earliest $candidate
        }
        if {$delays ne {} && ($ss + [dict get $delays ss] > 0 || $ff + [dict get $delays ff] > 0)} {
          continue
        }
        if {$best eq {} || $ss > [lindex $best 3]} {
          set best $candidate
        }
      }
      if {$best ne {}} {
        break
      }
    }
    if {$best eq {}} {
      set best $earliest
    }
    if {$best eq {}} {
      break
    }
    lappend tried [lindex $best 0]
    set record [move_tap $record $best $targets]
    set margins [dict get $record margins]
    set shortfall [expr {min([dict get $margins ss], [dict get $margins ff])}]
    if {$nearest eq {} || $shortfall > [lindex $nearest 0]} {
      set nearest [list $shortfall $best]
    }
    if {$best eq $earliest && $delays ne {}} {
      break
    }
    lassign $best net net_x net_y ss ff
    set delays [dict create ss [expr {-[dict get $margins ss] - $ss}] ff [expr {-[dict get $margins ff] - $ff}]]
  }
  if {$nearest eq {}} {
    error "cts: no net of the tree is free to feed branch [dict get $record number]"
  }
  if {![fits [dict get $record margins]]} {
    set record [move_tap $record [lindex $nearest 1] $targets]
    puts "cts: branch [dict get $record number] comes later than its earliest launching register from every tap tried"
  }
  return $record
}

# Moves a branch's input, with the buffers beside the tap, to a net of the tree
proc move_tap {record candidate targets} {
  lassign $candidate net net_x net_y
  foreach buffer [concat [list [[dict get $record chain_input] getInst]] [dict get $record pads]] {
    settle $buffer $net_x $net_y
  }
  rewire [dict get $record input] $net
  dict set record tap $net
  dict set record tap_x $net_x
  dict set record tap_y $net_y
  dict set record margins [branch_margins [dict get $record insts] $targets]
  return $record
}

# Pads beside the tap, each between the tap and the one before, bring a branch up to its targets.
proc pad_branch {record targets} {
  dict with record {
    while {[llength $pads] < $::tree(branch_pads)} {
      set pad [branch_buffer "clock_branch_${number}_pad[llength $pads]" $::tree(branch_pad) $tap_x $tap_y $tap]
      rewire $input [[$pad findITerm Y] getNet]
      set margins [branch_margins $insts $targets]
      if {![fits $margins]} {
        rewire $input $tap
        remove_buffer $pad
        set margins [branch_margins $insts $targets]
        break
      }
      set input [$pad findITerm A]
      lappend pads $pad
    }
  }
  return $record
}

# A branch that has come late gives up pads, the tap's side first, and then looks for an earlier tap.
proc unpad_branch {record targets} {
  dict with record {
    set margins [branch_margins $insts $targets]
    while {![fits $margins] && [llength $pads]} {
      set pad [lindex $pads end]
      set pads [lrange $pads 0 end-1]
      set input [expr {[llength $pads] ? [[lindex $pads end] findITerm A] : $chain_input}]
      rewire $input $tap
      remove_buffer $pad
      set margins [branch_margins $insts $targets]
    }
  }
  if {![fits [dict get $record margins]]} {
    set record [tap_branch $record $targets]
  }
  return $record
}

proc describe_branch {record} {
  dict with record {
    format "branch %d: %s; x %.2f um, foot %.2f um, pins at %s um, %d buffers and %d pads, tap %s at %.1f, %.1f um, margin %.1f ps at SS, %.1f ps at FF" \
      $number [join [lmap inst $insts {$inst getName}]] $x $foot $height [llength $chain] [llength $pads] [$tap getName] \
      $tap_x $tap_y [dict get $margins ss] [dict get $margins ff]
  }
}

set candidates [ungated_nets $root]
set branches {}
foreach channel $channels {
  set channel_insts [lmap entry $channel {lindex $entry 0}]
  lassign [lindex [lsort -real -index 2 [lmap inst $channel_insts {
    lassign [facing_span $inst] from to
    list $from $to [expr {$to - $from}]
  }]] 0] from to
  set x [expr {($from + $to) / 2}]
  set foot [expr {[tcl::mathfunc::min {*}[lmap inst $channel_insts {um [[$inst getBBox] yMin]}]] - $floor(halo) - 1.0}]
  set heights {}
  foreach entry $channel {
    dict lappend heights [format %.0f [lindex $entry 2]] $entry
  }
  dict for {height entries} $heights {
    set number [llength $branches]
    set insts [lmap entry $entries {lindex $entry 0}]

    # A buffer at the tap keeps the branch's wire off the tree. The chain then runs up from the foot, with one
    # buffer at least every branch_step um, and ends in a buffer beside each clock pin.
    set steps [expr {max(1, int(ceil(($height - $foot) / $tree(branch_step))))}]
    set buffer [branch_buffer "clock_branch_${number}_tap" $tree(branch_buffer) $x $foot $root]
    set feed [[$buffer findITerm Y] getNet]
    set chain [list $buffer]
    for {set step 1} {$step < $steps} {incr step} {
      set buffer [branch_buffer "clock_branch_${number}_$step" $tree(branch_buffer) $x \
        [expr {$foot + ($height - $foot) * $step / $steps}] $feed]
      set feed [[$buffer findITerm Y] getNet]
      lappend chain $buffer
    }
    foreach entry $entries {
      lassign $entry inst pin_x pin_y
      set buffer [branch_buffer "clock_branch_${number}_${steps}_[lsearch $entries $entry]" $tree(branch_buffer) \
        [expr {($pin_x + $x) / 2}] [expr {$pin_y - 0.135}] $feed]
      [$inst findITerm clk] connect [[$buffer findITerm Y] getNet]
      lappend chain $buffer
    }
    set chain_input [[lindex $chain 0] findITerm A]
    set record [dict create number $number insts $insts x $x foot $foot height $height chain $chain \
      chain_input $chain_input input $chain_input pads {} tap $root tap_x 0 tap_y 0 margins {ss -1 ff -1}]
    set targets [branch_targets $insts $tree(branch_margin)]
    set record [pad_branch [tap_branch $record $targets] $targets]
    lappend branches $record
  }
}
set report [open $build/cts_branches.txt w]
foreach record $branches {
  puts $report [describe_branch $record]
}
close $report

# The tree as built stays: repairs must not move registers away from the mean arrival, since every register
# is on a port path through scan_en.
foreach port {clk pclk} {
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName] -> kind]} {
        continue
      }
      if {$kind ne "ICG"} {
        $inst setDoNotTouch 1
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
estimate_parasitics -placement
detailed_placement

# Port budgets from the tree
# With the tree built, the constraints are read again so that port delays count from its mean arrival.
set ::clock_tree_built 1
foreach file $design(sdc) {
  read_sdc $file
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Setup and hold repair at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $tree(setup_margin)

# Branches after setup repair
# Repair sizes and moves the registers that launch into the macros, so each branch is fitted to them again,
# now without the margin. One that still comes late is left to hold repair at its macros' inputs.
set report [open $build/cts_branches.txt a]
set branches [lmap record $branches {
  set record [unpad_branch $record [branch_targets [dict get $record insts] 0]]
  puts $report "after setup repair, [describe_branch $record]"
  set record
}]
close $report

# Hold repair may use the delay cells, which the platform bars elsewhere for their pin access.
unset_dont_use $route(hold_cells)
repair_timing -hold -hold_margin $tree(hold_margin) {*}$route(hold_options)
set_dont_use $route(hold_cells)
detailed_placement
check_placement
estimate_parasitics -placement

write_db $build/cts.odb
report_stage cts
