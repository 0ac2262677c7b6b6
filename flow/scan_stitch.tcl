# Scan stitch by location: seven clk chains and one pclk chain; a refit keeps the base's chains

source flow/setup.tcl
open_stage $build/global_place.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Scan flip-flops of a clock, with their places in um
proc scan_cells {clock} {
  set found {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [$::block findInst [get_full_name $cell]]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    lappend found [list $inst $x $y]
  }
  return $found
}

# Order along a serpentine over strips of rows, east on even strips and west on odd ones
proc serpentine {cells} {
  set keyed {}
  foreach cell $cells {
    lassign $cell inst x y
    set strip [expr {int($y / $::scan(strip))}]
    set along [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $strip $along $inst]
  }
  return [lmap entry [lsort -real -index 1 [lsort -integer -index 0 $keyed]] {lindex $entry 2}]
}

# A chain must not end on the first stage of a synchronizer: the last cell that is no such stage moves
# to the end.
proc settle_end {chain} {
  for {set at [expr {[llength $chain] - 1}]} {$at >= 0} {incr at -1} {
    if {![regexp $::scan(sync_first) [[lindex $chain $at] getName]]} {
      break
    }
  }
  if {$at < 0} {
    error "scan stitch: a chain of synchronizer first stages alone"
  }
  return [concat [lreplace $chain $at $at] [list [lindex $chain $at]]]
}

proc port_net {name} {
  set term [$::block findBTerm $name]
  if {$term eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $term connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[incr ::scan_nets]"]
    $iterm connect $net
  }
  return $net
}

# The scan output port keeps its buffer; only the constant behind it gives way.
proc drive_output {name net} {
  set port_net [port_net $name]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[info exists driver] && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set term [$::block findBTerm $name]
    set old $port_net
    $term disconnect
    $term connect $net
  }
  lappend ::loose $old
}

proc stitch {chain number} {
  set previous [port_net "scan_in\[$number\]"]
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst]
  }
  drive_output "scan_out\[$number\]" $previous
  puts $::record "chain $number [llength $chain] [join [lmap inst $chain {$inst getName}]]"
}

# Scan cell on a net, behind any buffers or inverters: the load whose SI the net reaches, or the port that
# it drives. Repair also puts clock inverters (CKINVDC) and hold buffers on data nets, so they count as well.
proc chain_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list cell $inst]
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set found [chain_load [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  foreach term [$net getBTerms] {
    if {[string match scan_out* [$term getName]]} {
      return [list port [$term getName]]
    }
  }
  return ""
}

# The refit keeps the base's chains as its netlist holds them, and records each from its scan input.
proc trace {number} {
  set net [port_net "scan_in\[$number\]"]
  set chain {}
  while 1 {
    lassign [chain_load $net] kind found
    if {$kind eq "cell"} {
      lappend chain $found
      incr ::traced
      set net [output_net $found]
    } elseif {$kind eq "port" && $found eq "scan_out\[$number\]"} {
      break
    } else {
      error "scan stitch: chain $number ends after [llength $chain] cells without reaching scan_out\[$number\]"
    }
  }
  puts $::record "chain $number [llength $chain] [join [lmap inst $chain {$inst getName}]]"
}

set scan_nets 0
set loose {}
set record [open $build/scan_chains.txt w]
set chains $scan(clk_chains)

if {$outline eq "narrow"} {
  set traced 0
  for {set chain 0} {$chain <= $chains} {incr chain} {
    trace $chain
  }
} else {
  # Core clock: the serpentine is cut into equal runs, one chain each.
  set cells [serpentine [scan_cells clk]]
  set count [llength $cells]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set from [expr {$chain * $count / $chains}]
    set to [expr {($chain + 1) * $count / $chains - 1}]
    stitch [settle_end [lrange $cells $from $to]] $chain
  }

  # APB clock: one chain
  stitch [settle_end [serpentine [scan_cells pclk]]] $chains
}
close $record

# Constants that only fed the scan outputs
foreach net [lsort -unique $loose] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}

# Every scan flip-flop is on a chain.
set open_si 0
set scan_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_count
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      incr open_si
    }
  }
}
if {$open_si} {
  error "scan stitch: $open_si scan flip-flops are on no chain"
}
if {$outline eq "narrow" && $traced != $scan_count} {
  error "scan stitch: the chains hold $traced of $scan_count scan flip-flops"
}

write_db $build/scan_stitch.odb
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $build/scan_stitch.v
