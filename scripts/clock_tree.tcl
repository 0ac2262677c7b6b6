# Clock tree of a layout after clock tree synthesis: insertion delay and skew, the bank clock rule and clock slew

source scripts/layout.tcl
source flow/config.tcl
set check clock

foreach setting {CHECK_LAYOUT CHECK_CORNER CHECK_MODE} {
  if {![info exists ::env($setting)]} {
    verdict $check 0 "$setting is not set"
  }
}
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set scene "$corner $mode"

read_corner $check $corner
read_layout $check $::env(CHECK_LAYOUT)

# Constraints of the mode
# The timer has no query for a clock path slew limit, so each limit is caught as the constraints set it.
set clock_slew_limits {}
rename set_max_transition constraints_set_max_transition
proc set_max_transition {args} {
  constraints_set_max_transition {*}$args
  if {"-clock_path" ni $args} {
    return
  }
  lassign [lsearch -all -inline -not -glob $args -*] limit objects
  set transition [expr {"-rise" in $args ? "rise" : ("-fall" in $args ? "fall" : "both")}]
  foreach clock [get_clocks -quiet $objects] {
    dict set ::clock_slew_limits [get_name $clock] $transition $limit
  }
}
set constraints $design(sdc)
if {[info exists ::env(CHECK_SDC)]} {
  set constraints $::env(CHECK_SDC)
}
set ::env(SIGNOFF_MODE) $mode
foreach file $constraints {
  if {![file readable $file]} {
    verdict $check 0 "$scene: no constraints file $file"
  }
  read_sdc $file
}
rename set_max_transition {}
rename constraints_set_max_transition set_max_transition
set_propagated_clock [all_clocks]

# Parasitics: those of CHECK_SPEF where it is given, else extracted once routed and estimated from placement
# before. The router's own extraction read the narrow refit's clkbuf_leaf_12__10219_/A at 59.4 ps where sign-off's
# read 65.2 ps (run 051), so on a final layout the check reads the sign-off command's parasitics of it.
source $platform/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" || [$net getSigType] eq "SIGNAL"} {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
}
if {[info exists ::env(CHECK_SPEF)]} {
  if {![file readable $::env(CHECK_SPEF)]} {
    verdict $check 0 "$scene: no parasitics file $::env(CHECK_SPEF)"
  }
  puts "$check: $scene: parasitics read from $::env(CHECK_SPEF)"
  read_spef $::env(CHECK_SPEF)
} elseif {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef_file [file tempfile spef_path lfib_clock.spef]
  close $spef_file
  write_spef $spef_path
  read_spef $spef_path
  file delete $spef_path
} else {
  estimate_parasitics -placement
}

# Clock network from the clock's source
# Register and macro clock pins end the walk; any other cell on the clock (buffer, inverter, gate or
# mux) passes it on from its outputs.
proc walk_clock {clock} {
  set register_pins {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    dict set register_pins [get_full_name $pin] 1
  }
  set network [dict create tree {} registers {} macros {} other {} buffers 0 gates 0]
  set queue [get_nets -of_objects [get_property [get_clocks $clock] sources]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[dict exists $register_pins $name]} {
        dict lappend network [expr {$master in $::sram_macros ? "macros" : "registers"}] $pin
        continue
      }
      set lib_cell [get_lib_cells -of_objects $cell]
      if {$master in $::sram_macros
          || ([get_property $lib_cell is_sequential] && ![get_property $lib_cell is_clock_gate])} {
        dict lappend network other $pin
        continue
      }
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        dict incr network buffers
      } else {
        dict incr network gates
      }
      dict lappend network tree $pin
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        dict lappend network tree $output
        lappend queue {*}[get_nets -quiet -of_objects $output]
      }
    }
  }
  return $network
}

# Latest rising arrival at each pin, in ps
proc arrivals {pins} {
  return [lmap pin $pins {get_property $pin arrival_max_rise}]
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [format "latency %.1f to %.1f ps, skew %.1f ps" $low $high [expr {$high - $low}]]
}

set faults {}
set network [walk_clock clk]
set registers [dict get $network registers]
set macros [dict get $network macros]
if {![llength $registers] || ![llength $macros]} {
  verdict $check 0 "$scene: clk reaches [llength $registers] registers and [llength $macros] macros"
}
if {[dict get $network buffers] == 0} {
  lappend faults "clk has no buffer or inverter between its pin and the registers, so no tree is built"
}
if {[llength [dict get $network other]]} {
  lappend faults "clk reaches [llength [dict get $network other]] data pins, such as\
    [get_full_name [lindex [dict get $network other] 0]]"
}

# Insertion delay and skew
set register_arrivals [arrivals $registers]
set macro_arrivals [arrivals $macros]
puts "$check: $scene: [dict get $network buffers] buffers and inverters, [dict get $network gates] gates on clk"
puts "$check: $scene: [llength $registers] registers, [spread $register_arrivals]"
puts "$check: $scene: [llength $macros] macros, [spread $macro_arrivals]"
puts "$check: $scene: all clk sinks, [spread [concat $register_arrivals $macro_arrivals]]"

# Bank clock rule: a label bank's clock arrives no later than every register that launches into it.
set register_arrival [dict create]
foreach pin $registers arrival $register_arrivals {
  dict set register_arrival [get_full_name [get_cells -of_objects $pin]] $arrival
}
set worst_margin Inf
set late_banks 0
foreach pin $macros arrival $macro_arrivals {
  set bank [get_cells -of_objects $pin]
  if {[get_property $bank ref_name] ne "fakeram7_2048x39"} {
    continue
  }
  set inputs [get_pins -of_objects $bank -filter "direction == input"]
  set inputs [lsearch -all -inline -not -exact $inputs $pin]
  set launch {}
  foreach start [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set name [get_full_name $start]
    if {[dict exists $register_arrival $name]} {
      lappend launch [list [dict get $register_arrival $name] $name]
    }
  }
  if {![llength $launch]} {
    lappend faults "no clk register launches into [get_full_name $bank]"
    continue
  }
  lassign [lindex [lsort -real -index 0 $launch] 0] earliest_arrival earliest
  set margin [expr {$earliest_arrival - $arrival}]
  puts [format "$check: $scene: %s clock at %.1f ps, %d launching registers from %.1f ps (%s), margin %.1f ps%s" \
    [get_full_name $bank] $arrival [llength $launch] $earliest_arrival $earliest $margin \
    [expr {$margin < 0 ? ", late" : ""}]]
  set worst_margin [expr {min($worst_margin, $margin)}]
  if {$margin < 0} {
    incr late_banks
  }
}
if {$late_banks} {
  lappend faults "$late_banks label banks are clocked after a register that launches into them"
}
if {$worst_margin == Inf} {
  lappend faults "no label bank found on clk"
}

# Clock slew limits
if {![dict size $clock_slew_limits]} {
  puts "$check: $scene: the constraints set no clock path slew limit (set_max_transition -clock_path), so slew is not checked"
  set slew_figure "no clock slew limit"
} else {
  set slew_figure ""
  dict for {clock limits} $clock_slew_limits {
    set clock_network [expr {$clock eq "clk" ? $network : [walk_clock $clock]}]
    set tree_pins [concat [dict get $clock_network tree] [dict get $clock_network registers] [dict get $clock_network macros]]
    set over 0
    set worst 0.0
    dict for {transition limit} $limits {
      set property [dict get {rise slew_max_rise fall slew_max_fall both slew_max} $transition]
      foreach pin $tree_pins {
        set slew [get_property $pin $property]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $limit} {
          if {$over < 5} {
            lappend faults [format "%s %.1f ps at %s over the %s limit of %.1f ps" \
              [dict get {rise "rising slew" fall "falling slew" both slew} $transition] $slew \
              [get_full_name $pin] $clock $limit]
          }
          incr over
        }
      }
    }
    if {$over > 5} {
      lappend faults "[expr {$over - 5}] more $clock pins over the slew limit"
    }
    puts [format "$check: $scene: %s slew at %d tree pins, worst %.1f ps, limit %s" $clock [llength $tree_pins] \
      $worst [join [dict values $limits] /]]
    lappend slew_figure [format "%s slew %.1f ps" $clock $worst]
  }
  set slew_figure [join $slew_figure {, }]
}

foreach fault $faults {
  puts "$check: $scene: $fault"
}
verdict $check [expr {![llength $faults]}] [format "%s: clk %s, worst bank margin %.1f ps, %s, %d faults" \
  $scene [spread [concat $register_arrivals $macro_arrivals]] $worst_margin $slew_figure [llength $faults]]
