# Static IR drop of the placed design at the typical corner, fed where the chip's M8 straps cross the M7 pins

source flow/setup.tcl
open_stage $build/place.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# Powers
# Cells take their own from the typical Liberty at the default activity, with ideal clocks; each macro
# takes the specification's figure.
set macros 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $grid(macro_mw) $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $grid(macro_mw) $master] / 1000.0}]
    incr macros
  }
}
report_power > $build/ir_power.txt
set_pdnsim_net_voltage -net VDD -voltage $grid(typical_volts)
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Feed points and drop, net by net
set core_south [expr {[[$block getCoreArea] yMin] / $dbu}]
set core_north [expr {[[$block getCoreArea] yMax] / $dbu}]
set report [open $build/ir_drop.txt w]
set sources [open $build/ir_sources.toml w]
puts $sources "# Feed points of \[power\] sources, written by flow/ir_drop.tcl"
foreach {net volts offset} [list VDD $grid(typical_volts) $grid(feed_offset) \
    VSS 0.0 [expr {$grid(feed_offset) + $grid(feed_pitch) / 2}]] {
  set points {}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M7"} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set width [expr {([$box xMax] - [$box xMin]) / $dbu}]
        for {set y [expr {$core_south + $offset}]} {$y < $core_north} {set y [expr {$y + $grid(feed_pitch)}]} {
          if {$y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
            lappend points [list $x $y $width]
          }
        }
      }
    }
  }
  if {![llength $points]} {
    error "ir drop: no M7 pin of $net meets a feed row"
  }
  set vsrc [open $build/ir_$net.vsrc w]
  foreach point [lsort -real -index 0 [lsort -real -index 1 $points]] {
    lassign $point x y width
    puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" $x $y $width $volts]
  }
  close $vsrc
  analyze_power_grid -net $net -vsrc $build/ir_$net.vsrc -voltage_file $build/ir_$net.csv

  # Worst pin from the voltage file, since the tool prints its figures only to the log
  set file [open $build/ir_$net.csv]
  gets $file
  set worst 0.0
  set where {}
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst term layer x y voltage
    set drop [expr {abs($voltage - $volts)}]
    if {$drop > $worst} {
      set worst $drop
      set where [format "%s at (%.1f, %.1f) um" $inst $x $y]
    }
  }
  close $file
  puts $report [format "%s: %d feed points, worst drop %.1f mV (%.2f%% of %.2f V, limit %.1f%%) at %s" \
    $net [llength $points] [expr {$worst * 1000}] [expr {100 * $worst / $grid(typical_volts)}] \
    $grid(typical_volts) $grid(drop_limit_pct) $where]

  # One line of sources for each M7 pin
  set lines {}
  foreach x [lsort -real -unique [lmap point $points {lindex $point 0}]] {
    set row {}
    foreach point $points {
      if {[lindex $point 0] == $x} {
        lappend row [format {["M7", %.3f, %.3f]} $x [lindex $point 1]]
      }
    }
    lappend lines "  [join $row {, }]"
  }
  puts $sources "sources.$net = \[\n[join $lines ",\n"],\n\]"
}
puts $report "power: [llength [$block getInsts]] instances, $macros macros at the specification's figures; see ir_power.txt"
close $report
close $sources
puts [exec cat $build/ir_drop.txt]
