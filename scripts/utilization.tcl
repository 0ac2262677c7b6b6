# Utilization over the free area: standard cells over the core less macros and their halos

source scripts/layout.tcl
source flow/config.tcl
set check utilization

set halo $floor(halo)
if {[info exists ::env(CHECK_HALO)]} {
  set halo $::env(CHECK_HALO)
}
set cells_only [info exists ::env(CHECK_CELLS_ONLY)]
foreach setting [expr {$cells_only ? {CHECK_LAYOUT} : {CHECK_LAYOUT CHECK_TARGET}}] {
  if {![info exists ::env($setting)]} {
    verdict $check 0 "$setting is not set"
  }
}
set tolerance 1.0

read_layout $check $::env(CHECK_LAYOUT)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / $dbu}]
set core_south [expr {[$core yMin] / $dbu}]
set core_east [expr {[$core xMax] / $dbu}]
set core_north [expr {[$core yMax] / $dbu}]
set core_area [expr {($core_east - $core_west) * ($core_north - $core_south)}]
if {$core_area <= 0} {
  verdict $check 0 "the layout has no core rows"
}

# Cells by kind
# Taps, fill and decap are physical only and stay out of the cell area, as in the outline's derivation.
set physical {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
  ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set cell_area 0.0
set cells 0
set physical_cells 0
set halo_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend halo_boxes [list \
      [expr {max($core_west, [$box xMin] / $dbu - $halo)}] [expr {max($core_south, [$box yMin] / $dbu - $halo)}] \
      [expr {min($core_east, [$box xMax] / $dbu + $halo)}] [expr {min($core_north, [$box yMax] / $dbu + $halo)}]]
  } elseif {[$master getType] in $physical} {
    incr physical_cells
  } elseif {[string match CORE* [$master getType]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    incr cells
  } else {
    verdict $check 0 "[$inst getName] is a [$master getName] of class [$master getType], neither cell nor macro"
  }
}
if {$cells_only} {
  puts [format "$check: cells of the starting netlist %.1f um2 in %d standard cells, %s" $cell_area $cells \
    $::env(CHECK_LAYOUT)]
  exit 0
}
if {![llength $halo_boxes]} {
  verdict $check 0 "the layout has no macros"
}

# Macros with their halos, as a union over the grid of their edges
set xs [lsort -real -unique [concat {*}[lmap box $halo_boxes {list [lindex $box 0] [lindex $box 2]}]]]
set ys [lsort -real -unique [concat {*}[lmap box $halo_boxes {list [lindex $box 1] [lindex $box 3]}]]]
set blocked_area 0.0
foreach west [lrange $xs 0 end-1] east [lrange $xs 1 end] {
  foreach south [lrange $ys 0 end-1] north [lrange $ys 1 end] {
    set x [expr {($west + $east) / 2}]
    set y [expr {($south + $north) / 2}]
    foreach box $halo_boxes {
      lassign $box box_west box_south box_east box_north
      if {$x > $box_west && $x < $box_east && $y > $box_south && $y < $box_north} {
        set blocked_area [expr {$blocked_area + ($east - $west) * ($north - $south)}]
        break
      }
    }
  }
}

set free_area [expr {$core_area - $blocked_area}]
puts [format "$check: core %.2f x %.2f um, %.1f um2; macros with %.2f um halos %.1f um2; free %.1f um2" \
  [expr {$core_east - $core_west}] [expr {$core_north - $core_south}] $core_area $halo $blocked_area $free_area]
puts [format "$check: %d standard cells, %.1f um2 (%.2f%% of the free area); %d physical cells left out" \
  $cells $cell_area [expr {100.0 * $cell_area / $free_area}] $physical_cells]

# A refit's starting utilization counts the cells of the netlist that the base started from.
set target $::env(CHECK_TARGET)
if {[info exists ::env(CHECK_CELL_AREA)]} {
  if {![string is double -strict $::env(CHECK_CELL_AREA)] || $::env(CHECK_CELL_AREA) <= 0} {
    verdict $check 0 "cell area '$::env(CHECK_CELL_AREA)' is not a positive number"
  }
  set cell_area $::env(CHECK_CELL_AREA)
  puts [format "$check: starting netlist %.1f um2, from %s" $cell_area $::env(CHECK_CELLS_FROM)]
}
set utilization [expr {100.0 * $cell_area / $free_area}]
verdict $check [expr {abs($utilization - $target) <= $tolerance}] \
  [format "%.2f%% of the free area, target %.0f%% within %.0f point" $utilization $target $tolerance]
