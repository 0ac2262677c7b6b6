# Placed density by region: the band, each bank channel, the west channel and the east column

source flow/setup.tcl
read_db $build/place.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set halo $floor(halo)
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / $dbu}]
set core_south [expr {[$core yMin] / $dbu}]
set core_east [expr {[$core xMax] / $dbu}]
set core_north [expr {[$core yMax] / $dbu}]

# Macros, west to east, in um
set banks {}
set small_east $core_west
set row_bottom $core_north
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set west [expr {[$box xMin] / $dbu}]
  set east [expr {[$box xMax] / $dbu}]
  set row_bottom [expr {min($row_bottom, [$box yMin] / $dbu)}]
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    lappend banks [list $west $east]
  } else {
    set small_east [expr {max($small_east, $east)}]
  }
}
set banks [lsort -real -index 0 $banks]

# Regions clear of every macro and halo
# The band lies below the lowest macro's halo; the channels run from there to the north edge.
set band_top [expr {$row_bottom - $halo}]
set regions [list [list band $core_west $core_south $core_east $band_top]]
lappend regions [list "west channel" [expr {$small_east + $halo}] $band_top \
  [expr {[lindex $banks 0 0] - $halo}] $core_north]
set channel 0
foreach bank [lrange $banks 0 end-1] next [lrange $banks 1 end] {
  if {[lindex $next 0] - [lindex $bank 1] > 2 * $halo} {
    lappend regions [list "channel $channel" [expr {[lindex $bank 1] + $halo}] $band_top \
      [expr {[lindex $next 0] - $halo}] $core_north]
    incr channel
  }
}
lappend regions [list "east column" [expr {[lindex $banks end 1] + $halo}] $band_top $core_east $core_north]

# Standard-cell area by region, taps and endcaps aside, each cell counted where its centre lies
set areas [lrepeat [llength $regions] 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set index 0
  foreach region $regions {
    lassign $region name west south east north
    if {$x >= $west && $x < $east && $y >= $south && $y < $north} {
      lset areas $index [expr {[lindex $areas $index] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
      break
    }
    incr index
  }
}

set report [open $build/place_regions.txt w]
puts $report [format "%-14s %8s %8s %10s %10s %8s" region width height area_um2 cells_um2 density]
foreach region $regions area $areas {
  lassign $region name west south east north
  set size [expr {($east - $west) * ($north - $south)}]
  puts $report [format "%-14s %8.2f %8.2f %10.1f %10.1f %7.1f%%" $name [expr {$east - $west}] \
    [expr {$north - $south}] $size $area [expr {100.0 * $area / $size}]]
}
close $report
puts [exec cat $build/place_regions.txt]
