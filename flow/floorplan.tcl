# Floorplan: outline, macro row, pins and taps

source flow/setup.tcl
read_verilog $::env(NETLIST)
link_design $design(top)

# A refit starts from the base's final netlist, which holds the base's clock tree, repair and hold buffers.
# They all go, and the refit buffers its own placement; the logic, its sizes and the scan chains stay.
if {[info exists ::env(REFIT_BASE)]} {
  set before [llength [get_cells *]]
  remove_buffers
  puts "floorplan: [expr {$before - [llength [get_cells *]]}] buffers of the base taken out"
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { return [expr {$value / double($::dbu)}] }
set site_width 0.054
set row_height 0.27
proc on_site {x} { return [expr {ceil($x / $::site_width - 1e-6) * $::site_width}] }

# Macros by kind
# Label banks west to east in index order; the small tables stack from the north edge in the order of
# floor(stack), so the lowest sit next to the band that reads them.
set banks {}
set small {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "fakeram7_2048x39"} {
    lappend banks [list [$inst getName] $inst]
  } else {
    lappend small [list [lsearch $floor(stack) [$master getName]] [$inst getName] $inst]
  }
}
set banks [lmap entry [lsort -dictionary -index 0 $banks] {lindex $entry 1}]
set small [lmap entry [lsort -integer -index 0 [lsort -dictionary -index 1 $small]] {lindex $entry 2}]
if {[llength $banks] != 8 || [llength $small] != 4} {
  error "floorplan: expected 8 label banks and 4 small tables, found [llength $banks] and [llength $small]"
}
set bank_width [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $banks 0] getMaster] getHeight]]

# Macro row, measured from the north-west corner of the core
# x runs east from the west edge, depth runs south from the north edge.
set halo $floor(halo)
set row {}
set depth 0.0
set small_width 0.0
# A gap between stacked tables keeps each one's corner pins clear of the table below.
foreach inst $small {
  set width [um [[$inst getMaster] getWidth]]
  set height [um [[$inst getMaster] getHeight]]
  set depth [expr {$depth + $height}]
  lappend row [list $inst 0.0 $depth MY $width $height]
  set depth [expr {$depth + $floor(stack_gap)}]
  set small_width [expr {max($small_width, $width)}]
}
# Each pair's east bank starts on the site grid, so rounding never closes a channel. Pairs abut back to
# back: a sliver of 28 nm between two banks broke the M4 spacing rule between their obstructions.
set x [on_site [expr {$small_width + $floor(west_channel)}]]
foreach {west east} $banks {
  lappend row [list $west $x $bank_height MY $bank_width $bank_height]
  set x [on_site [expr {$x + $bank_width + $floor(bank_channel)}]]
  lappend row [list $east $x $bank_height R0 $bank_width $bank_height]
  set x [expr {$x + $bank_width}]
}
set row_end $x

# Areas
set macro_area 0.0
foreach entry $row {
  lassign $entry inst x depth orient width height
  set macro_area [expr {$macro_area + $width * $height}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

# Halo area: the union of the macros grown by the halo, less the macros, swept in slabs of depth
set boxes {}
foreach entry $row {
  lassign $entry inst x depth orient width height
  lappend boxes [list [expr {max(0.0, $x - $halo)}] [expr {$x + $width + $halo}] \
    [expr {$depth - $height - $halo}] [expr {$depth + $halo}]]
}
set edges {}
foreach box $boxes {
  lappend edges [expr {max(0.0, [lindex $box 2])}] [lindex $box 3]
}
set edges [lsort -real -unique $edges]
set covered 0.0
foreach top [lrange $edges 0 end-1] bottom [lrange $edges 1 end] {
  set spans {}
  foreach box $boxes {
    if {[lindex $box 2] < $bottom && [lindex $box 3] > $top} {
      lappend spans [lrange $box 0 1]
    }
  }
  set reach -1.0
  set length 0.0
  foreach span [lsort -real -index 0 $spans] {
    lassign $span from to
    set from [expr {max($from, $reach)}]
    if {$to > $from} {
      set length [expr {$length + $to - $from}]
      set reach $to
    }
  }
  set covered [expr {$covered + $length * ($bottom - $top)}]
}
set halo_area [expr {$covered - $macro_area}]

# Outline
# core = macros + halos + cells / utilization. The aspect (width over height) is the preferred one, held
# within what the band under the banks and the east column need; a refit passes its own outline.
set core_area [expr {$macro_area + $halo_area + $cell_area / $floor(utilization)}]
set least_height [expr {$bank_height + $halo + $floor(band_min)}]
set least_width [expr {$row_end + $floor(east_column_min)}]
set aspect_low [expr {max($floor(aspect_min), $least_width ** 2 / $core_area)}]
set aspect_high [expr {min($floor(aspect_max), $core_area / $least_height ** 2)}]
if {[info exists ::env(REFIT_BASE)]} {
  # Refit: the base's core less its strip, the same height
  set file [open $::env(REFIT_BASE)/floorplan.txt]
  set base [concat {*}[split [read $file] "\n"]]
  close $file
  set core_width [expr {[dict get $base core_width_um] - [dict get $base refit_strip_um]}]
  set core_height [dict get $base core_height_um]
} else {
  # Where no aspect gives both, the macro row and the east column win and the band comes out shallower.
  if {$aspect_low > $aspect_high} {
    puts [format "floorplan: no aspect from %.3f to %.3f fits %.0f um2 of core; the band gives way" \
      $aspect_low $aspect_high $core_area]
  }
  set aspect [expr {max(min($floor(aspect), $aspect_high), $aspect_low)}]
  set core_height [expr {sqrt($core_area / $aspect)}]
  set core_width [expr {$core_area / $core_height}]
}
set core_height [expr {ceil($core_height / $row_height - 1e-9) * $row_height}]
set core_width [on_site $core_width]
set band [expr {$core_height - $bank_height - $halo}]
set east_column [expr {$core_width - $row_end}]
set free_area [expr {$core_width * $core_height - $macro_area - $halo_area}]
set strip [expr {$free_area / 8.0 / $core_height}]

set report [open $build/floorplan.txt w]
foreach {name value} [list \
    macro_area_um2 $macro_area halo_area_um2 $halo_area cell_area_um2 $cell_area \
    derived_core_area_um2 $core_area core_width_um $core_width core_height_um $core_height \
    aspect [expr {$core_width / $core_height}] free_area_um2 $free_area \
    utilization_pct [expr {100.0 * $cell_area / $free_area}] band_um $band \
    east_column_um $east_column refit_strip_um $strip] {
  puts $report [format "%-24s %10.2f" $name $value]
}
close $report
puts [exec cat $build/floorplan.txt]
if {$east_column < 0} {
  error "floorplan: the macro row does not fit the core"
}
if {$band < $floor(band_min) || $east_column < $floor(east_column_min)} {
  puts "floorplan: band $band um or east column $east_column um below the plan's minimum"
}

# Die and rows
set margin $floor(core_margin)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Macros
# Each macro's lower edge lands on the M4 pitch, so its pins sit on tracks.
set core_top [expr {$margin + $core_height}]
foreach entry $row {
  lassign $entry inst x depth orient width height
  set left [expr {$margin + $x}]
  set bottom [expr {floor(($core_top - $depth) / 0.048) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Channel mouths
# Where each pin channel opens onto the band, wires up to the bank pins and down from the read data meet the
# band's own; a soft blockage in the band below it keeps that spot for them and for repair buffers.
set mouth_top [expr {$core_top - $bank_height - $halo - $row_height}]
set mouth_bottom [expr {$mouth_top - $floor(mouth_depth)}]
foreach {west east} [expr {$floor(mouth_depth) > 0 ? $banks : {}}] {
  set west_edge [expr {[um [[$west getBBox] xMax]] - $floor(mouth_overhang)}]
  set east_edge [expr {[um [[$east getBBox] xMin]] + $floor(mouth_overhang)}]
  create_blockage -region [list $west_edge $mouth_bottom $east_edge $mouth_top] -soft
}

# East column
# Above the band the column holds mostly the egress pool, whose wires run its whole height; a density cap
# there leaves room for them, so that they do not spill over bank 7 and crowd the M6 tracks at its edge.
if {$floor(east_column_density) > 0} {
  set column_west [expr {$margin + $row_end + $halo}]
  create_blockage -region [list $column_west $mouth_top [expr {$margin + $core_width}] $core_top] \
    -max_density $floor(east_column_density)
}

# West channel
# The small tables' wires run down the west channel to the band; a cap there keeps cells from taking the
# tracks that they need. The rectangle also covers the small tables, where no row lies.
if {$floor(west_channel_density) > 0} {
  set channel_east [expr {[um [[[lindex $banks 0] getBBox] xMin]] - $halo}]
  create_blockage -region [list $margin $mouth_top $channel_east $core_top] -max_density $floor(west_channel_density)
}

# Pins
# Parser pins on the west edge and result pins on the east edge, both beside the logic band;
# APB, clocks, resets and scan on the south edge, all west of the refit strip; none on the north edge.
# A refit places the base's pins instead: west and south ones where they were, east ones at the same
# height on the new edge.
proc bits {pattern} {
  set found {}
  foreach term [$::block getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend found [$term getName]
    }
  }
  return [lsort -dictionary $found]
}

proc field {port width index} {
  set names {}
  for {set bit [expr {$index * $width}]} {$bit < ($index + 1) * $width} {incr bit} {
    lappend names "$port\[$bit\]"
  }
  return $names
}

proc place_edge {names edge layers from to} {
  set step [expr {($to - $from) / max(1, [llength $names] - 1)}]
  set position $from
  set count 0
  foreach name $names {
    set layer [lindex $layers [expr {$count % [llength $layers]}]]
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list $::die_width $position] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
    incr count
  }
}

if {[info exists ::env(REFIT_BASE)]} {
  set file [open $::env(REFIT_BASE)/pins.txt]
  while {[gets $file line] >= 0} {
    lassign $line name edge layer x y
    if {$edge eq "east"} {
      set x $die_width
    } elseif {$x >= $margin + $core_width} {
      error "floorplan: base pin $name lies beyond the refit's core"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  }
  close $file
} else {
  set parser {}
  for {set lane 0} {$lane < 2} {incr lane} {
    lappend parser "prs_valid\[$lane\]"
    lappend parser {*}[field prs_lse 128 $lane] {*}[field prs_count 3 $lane]
    lappend parser {*}[field prs_iface 8 $lane] {*}[field prs_slot 6 $lane]
    if {$lane == 0} {
      lappend parser prs_ready
    }
  }
  set band_low [expr {$margin + $pins(edge_margin)}]
  set band_high [expr {$margin + $band - $pins(edge_margin)}]
  place_edge $parser west $pins(parser_layers) $band_low $band_high

  set result {res_ready}
  for {set lane 0} {$lane < 2} {incr lane} {
    lappend result "res_valid\[$lane\]"
    lappend result {*}[field res_slot 6 $lane] {*}[field res_op 3 $lane] {*}[field res_push 2 $lane]
    lappend result {*}[field res_lse 64 $lane] {*}[field res_next_hop 16 $lane] "res_exception\[$lane\]"
  }
  place_edge $result east $pins(result_layers) $band_low $band_high

  # South edge, west to east: APB with its clock and reset, the core clock and reset at the middle, then scan.
  set apb [concat apb_psel apb_penable apb_pwrite [bits apb_paddr*] [bits apb_pwdata*] \
    [bits apb_prdata*] apb_pready apb_pslverr]
  set middle [expr {$margin + $core_width / 2}]
  set apb_end [expr {$middle - 4 * $pins(scan_pitch)}]
  set apb_start [expr {$apb_end - ([llength $apb] - 1) * $pins(south_pitch)}]
  place_edge $apb south $pins(south_layers) $apb_start $apb_end
  place_edge {pclk presetn} south $pins(south_layers) [expr {$apb_end + $pins(scan_pitch)}] \
    [expr {$apb_end + 2 * $pins(scan_pitch)}]
  place_edge {clk rst_n} south $pins(south_layers) $middle [expr {$middle + $pins(scan_pitch)}]
  set scan_pins [concat scan_en [bits scan_in*] [bits scan_out*]]
  set scan_start [expr {$middle + 3 * $pins(scan_pitch)}]
  set scan_end [expr {$scan_start + ([llength $scan_pins] - 1) * $pins(scan_pitch)}]
  place_edge $scan_pins south $pins(south_layers) $scan_start $scan_end
  if {$scan_end > $margin + $core_width - $strip} {
    error "floorplan: south pins reach into the refit strip"
  }
}

# Pin record: name, edge, layer and centre in um, for a refit and the hand-off
set record [open $build/pins.txt w]
foreach term [lsort -dictionary -index 0 [lmap term [$block getBTerms] {list [$term getName] $term}]] {
  lassign $term name term
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port $name has no place"
  }
  set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set edge [expr {$x < $margin ? "west" : ($x > $margin + $core_width ? "east" : ($y < $margin ? "south" : "north"))}]
  puts $record [format "%-20s %-5s %s %.3f %.3f" $name $edge [[$box getTechLayer] getName] $x $y]
}
close $record

# Taps
tapcell -tapcell_master $taps(cell) -endcap_master $taps(cell) -distance $taps(distance) \
  -halo_width_x $halo -halo_width_y $halo

write_db $build/floorplan.odb
