# Flow checks on the stitched placement: constraints, macros and supplies

source flow/setup.tcl
if {[info exists ::env(CHECK_SDC)]} {
  set design(sdc) $::env(CHECK_SDC)
}

# Constraints that match nothing
# While the SDC is read, every query must find something unless it is asked to be quiet.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query matched_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [matched_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "QUERY $args matches nothing"
    }
    return $found
  }]
}
open_stage $build/scan_stitch.odb
foreach query $queries {
  rename $query {}
  rename matched_$query $query
}
set block [ord::get_db_block]
set faults {}

# A test case may break the database here, to see each check fail.
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}

# Unconstrained endpoints
if {![check_setup -verbose -unconstrained_endpoints]} {
  lappend faults "unconstrained endpoints (listed above)"
}

# Macros: fixed, inside the core, on the manufacturing grid and clear of each other
set core [$block getCoreArea]
set manufacturing_grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $manufacturing_grid || $y % $manufacturing_grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name $box]
}
if {[llength $macros] != 12} {
  lappend faults "[llength $macros] macros, not 12"
}

# Supplies: every supply pin on a net, and each net one connected grid
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  lappend faults "$open_pins supply pins on no net"
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -floorplanning]} {
    lappend faults "supply $net is not one connected grid"
  }
}

if {[llength $faults]} {
  error "flow checks failed:\n  [join $faults "\n  "]"
}
puts "flow checks passed: constraints, [llength $macros] macros and both supplies"
