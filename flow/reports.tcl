# Stage reports at both corners: slack, clock tree, macro hold and cells

# Midpoint of the early and late arrival of a rising clock at a pin, in one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrives at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Registers that launch into a macro, by their clock pins on clk
proc launching_pins {inst_name} {
  set inputs [get_pins -filter "direction == input" $inst_name/*]
  set inputs [lsearch -all -inline -not -exact $inputs [get_pins $inst_name/clk]]
  set found {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {![get_property $pin is_port] && [get_property $pin is_register_clock] &&
        "clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      lappend found $pin
    }
  }
  return $found
}

proc slack_summary {side corner} {
  set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 1e9]
  set worst 1e9
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  format "%-6s %-3s worst %8.1f ps, total %10.1f ps, %5d failing ends" $side $corner $worst $total $failing
}

proc report_stage {stage} {
  global build
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]

  # Slack
  set summary [open $build/${stage}_timing.txt w]
  foreach side {max min} {
    foreach corner {ss ff} {
      puts $summary [slack_summary $side $corner]
    }
  }

  # Cells, Vt share and clock cells, taps, fillers and macros aside
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts $summary [format "standard cells %d, area %.1f um2, SLVT %d (%.1f%%)" $cells $area $slvt [expr {100.0 * $slvt / $cells}]]
  with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
  puts $summary "slew and capacitance violations [regexp -all {VIOLATED} $limits]"
  close $summary

  # Worst paths: setup at SS, hold at FF
  report_checks -path_delay max -scenes ss -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 \
    > $build/${stage}_paths.txt
  report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1 \
    > $build/${stage}_hold_paths.txt

  # Clock tree: register latency at each corner, skew, and every macro pin against its launching registers
  set clock [open $build/${stage}_clock.txt w]
  set registers {}
  foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
    if {![[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
      lappend registers $pin
    }
  }
  foreach corner {ss ff} {
    set times [lmap pin $registers {clock_arrival $pin $corner}]
    set sorted [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $clock [format "clk %s: %d registers, latency %.1f to %.1f ps, mean %.1f ps, farthest from the mean %.1f ps" \
      $corner [llength $times] [lindex $sorted 0] [lindex $sorted end] $mean \
      [expr {max($mean - [lindex $sorted 0], [lindex $sorted end] - $mean)}]]
  }
  foreach side {-setup -hold} {
    with_output_to_variable skew [list report_clock_skew $side -digits 1]
    puts $clock $skew
  }
  puts $clock [format "%-44s %-3s %8s %8s %8s %6s" macro corner pin earliest mean margin]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set launching [launching_pins $name]
    foreach corner {ss ff} {
      set pin_time [clock_arrival [get_pins $name/clk] $corner]
      set times [lmap pin $launching {clock_arrival $pin $corner}]
      set earliest [tcl::mathfunc::min {*}$times]
      puts $clock [format "%-44s %-3s %8.1f %8.1f %8.1f %6.1f" $name $corner $pin_time $earliest \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$earliest - $pin_time}]]
    }
  }
  close $clock

  # Hold at FF on every macro input
  set hold [open $build/${stage}_macro_hold.txt w]
  puts $hold [format "%-44s %6s %8s %6s" macro inputs worst failing]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set worst 1e9
    set failing 0
    set inputs [lsearch -all -inline -not -exact [get_pins -filter "direction == input" $name/*] [get_pins $name/clk]]
    foreach end [find_timing_paths -path_delay min -scenes ff -to $inputs -endpoint_path_count 1 -group_path_count 1000] {
      set slack [get_property $end slack]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        incr failing
      }
    }
    puts $hold [format "%-44s %6d %8.1f %6d" $name [llength $inputs] $worst $failing]
  }
  close $hold
}

# Violations in a report of the router
proc drc_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set report [open $file]
  set markers [llength [regexp -all -inline {violation type} [read $report]]]
  close $report
  return $markers
}
