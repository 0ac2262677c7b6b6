# Agreement of an outline's hand-off views with its final DEF and the RTL
# Usage: tclsh scripts/check_views.tcl VIEWS_DIR FINAL_DEF RTL_DIR OTHER_OUTLINE_PINS_CSV

source scripts/verdict.tcl

set check views
set corners {SS TT FF}
set modes {func shift}
set faults {}

proc fault {message} {
  lappend ::faults $message
}

# A view that can't be read ends the check.
proc stop {message} {
  verdict views 0 $message
}

proc lines_of {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  return $lines
}

# Faults where two dictionaries of names differ, by name or by value
proc compare {kind found found_label expected expected_label} {
  dict for {name value} $expected {
    if {![dict exists $found $name]} {
      fault "$kind $name of $expected_label is not in $found_label"
    } elseif {[dict get $found $name] ne $value} {
      fault "$kind $name is [dict get $found $name] in $found_label and $value in $expected_label"
    }
  }
  foreach name [dict keys $found] {
    if {![dict exists $expected $name]} {
      fault "$kind $name of $found_label is not in $expected_label"
    }
  }
}

# Die, units and pins of a DEF: name -> {direction use shapes}, each shape {layer west south east north}
proc read_def {path} {
  set file [open $path]
  set units ""
  set die ""
  while {[gets $file line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS ([0-9]+) ;} $line -> units
    if {[regexp {^DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \) ;} $line -> x1 y1 x2 y2]} {
      set die [list $x1 $y1 $x2 $y2]
    }
    if {[regexp {^PINS [0-9]+ ;} $line]} {
      break
    }
  }
  if {$units eq "" || $die eq ""} {
    close $file
    stop "$path has no units, rectangular die or PINS section before its pins"
  }
  set pins {}
  set statement ""
  set ended 0
  while {[gets $file line] >= 0} {
    if {[string trim $line] eq "END PINS"} {
      set ended 1
      break
    }
    append statement " " $line
    if {[string index [string trimright $line] end] eq ";"} {
      lassign [read_def_pin $path $statement] name pin
      dict set pins $name $pin
      set statement ""
    }
  }
  close $file
  if {!$ended} {
    stop "$path ends inside its PINS section"
  }
  return [list $units $die $pins]
}

proc read_def_pin {path statement} {
  set words [regexp -all -inline {\S+} $statement]
  if {[lindex $words 0] ne "-"} {
    stop "a pin statement of $path can't be read: [string range $statement 0 80]"
  }
  set name [lindex $words 1]
  set direction ""
  set use SIGNAL
  set ports {}
  set shapes {}
  for {set index 2} {$index < [llength $words]} {incr index} {
    switch [lindex $words $index] {
      DIRECTION { set direction [lindex $words [incr index]] }
      USE { set use [lindex $words [incr index]] }
      PORT {
        lappend ports $shapes
        set shapes {}
      }
      LAYER {
        set layer [lindex $words [incr index]]
        while {[lindex $words $index] ne "("} {
          incr index
        }
        lappend shapes [list $layer {*}[lmap offset {1 2 5 6} {lindex $words $index+$offset}]]
        incr index 7
      }
      FIXED - PLACED - COVER {
        lassign [lmap offset {2 3 5} {lindex $words $index+$offset}] x y orientation
        if {$orientation ne "N"} {
          stop "pin $name of $path is placed in orientation $orientation, which this check does not read"
        }
        set placed {}
        foreach shape $shapes {
          lassign $shape layer x1 y1 x2 y2
          lappend placed [list $layer [expr {$x + min($x1, $x2)}] [expr {$y + min($y1, $y2)}] \
            [expr {$x + max($x1, $x2)}] [expr {$y + max($y1, $y2)}]]
        }
        set shapes $placed
        incr index 5
      }
    }
  }
  lappend ports $shapes
  return [list $name [list $direction $use [lsort [concat {*}$ports]]]]
}

# Size, pins and obstructions of the abstract's macro, in DEF units
proc read_lef {path units} {
  set words [regexp -all -inline {\S+} [join [lmap line [lines_of $path] {regsub {#.*} $line {}}] " "]]
  set size ""
  set pins {}
  set obstructions {}
  set macro ""
  set state top
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -glob $state,$word {
      top,MACRO {
        set macro [lindex $words [incr index]]
        set state macro
      }
      macro,SIZE {
        set size [lmap offset {1 3} {expr {round([lindex $words $index+$offset] * $units)}}]
        incr index 4
      }
      macro,PIN {
        set name [lindex $words [incr index]]
        set direction ""
        set use SIGNAL
        set shapes {}
        set state pin
      }
      pin,DIRECTION { set direction [lindex $words [incr index]]; incr index }
      pin,USE { set use [lindex $words [incr index]]; incr index }
      pin,PORT { set state port }
      port,LAYER - obstruction,LAYER {
        set layer [lindex $words [incr index]]
        if {[lindex $words [incr index]] ne ";"} {
          stop "$path: LAYER $layer in a port or obstruction of $macro has options that this check does not read"
        }
      }
      port,RECT - obstruction,RECT {
        if {[lindex $words $index+1] eq "MASK"} {
          incr index 2
        }
        set corners [lmap offset {1 2 3 4} {expr {round([lindex $words $index+$offset] * $units)}}]
        lassign $corners x1 y1 x2 y2
        set shape [list $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
        if {$state eq "port"} {
          lappend shapes $shape
        } else {
          lappend obstructions $shape
        }
        incr index 5
      }
      port,END { set state pin }
      pin,END {
        dict set pins $name [list $direction $use [lsort $shapes]]
        incr index
        set state macro
      }
      macro,OBS { set state obstruction }
      obstruction,END { set state macro }
      macro,END {
        incr index
        set state done
      }
      port,* - obstruction,* {
        stop "$path: [lindex $words $index] in a port or obstruction of $macro is not read by this check"
      }
      macro,* - pin,* {
        while {[lindex $words $index] ne ";" && $index < [llength $words]} {
          incr index
        }
      }
    }
  }
  if {$macro ne "lfib" || $state ne "done"} {
    stop "$path holds no complete macro lfib"
  }
  return [list $size $pins $obstructions]
}

# Ports of the netlist: name -> {direction width}
proc read_netlist {path} {
  set text [join [lines_of $path] \n]
  if {![regexp {(?n)^\s*module\s+lfib\M} $text]} {
    stop "$path has no module lfib"
  }
  set ports {}
  foreach {-> direction msb lsb name} [regexp -all -inline -line \
      {^\s*(input|output|inout)\s+(?:\[(-?[0-9]+):(-?[0-9]+)\]\s*)?([^\s;]+)\s*;} $text] {
    dict set ports $name [list $direction [expr {$msb eq "" ? "" : "$msb:$lsb"}]]
  }
  return $ports
}

# Ports of the RTL's top module, with widths from the package's parameters
proc evaluate {text} {
  return [expr [subst [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {[parameter &]}]]]
}

proc parameter {name} {
  if {![dict exists $::parameters $name]} {
    stop "the RTL's port widths use $name, which is not a parameter of the package"
  }
  return [evaluate [dict get $::parameters $name]]
}

proc read_rtl {directory} {
  set ::parameters {}
  foreach line [lines_of $directory/lfib_pkg.sv] {
    if {[regexp {^\s*localparam\s+(?:int\s+(?:unsigned\s+)?)?([A-Za-z_][A-Za-z0-9_]*)\s*=\s*([^;]+);} $line -> name value]} {
      dict set ::parameters $name $value
    }
  }
  set ports {}
  set inside 0
  foreach line [lines_of $directory/lfib.sv] {
    set line [regsub {//.*} $line {}]
    if {[regexp {^\s*module\s+lfib\M} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*\);} $line]} {
      return $ports
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(?:logic\s+|wire\s+)?(?:\[([^]:]+):([^]]+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*,?\s*$} \
        $line -> direction msb lsb name]} {
      set range ""
      if {$msb ne ""} {
        set range [evaluate $msb]:[evaluate $lsb]
      }
      dict set ports $name [list $direction $range]
    } elseif {$inside && [regexp {\m(input|output|inout)\M} $line]} {
      stop "a port line of $directory/lfib.sv can't be read: [string trim $line]"
    }
  }
  stop "$directory/lfib.sv has no complete port list of module lfib"
}

# Port bits: name -> direction
proc port_bits {ports} {
  set bits {}
  dict for {name port} $ports {
    lassign $port direction range
    if {$range eq ""} {
      dict set bits $name $direction
    } else {
      lassign [split $range :] msb lsb
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set bits "$name\[$bit\]" $direction
      }
    }
  }
  return $bits
}

# Pins, clock pins and directions of a Liberty cell lfib
proc read_liberty {path} {
  set library ""
  set cell ""
  set pin ""
  set pins {}
  set clocks {}
  foreach line [lines_of $path] {
    if {[regexp {^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> library]} {
    } elseif {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
      dict set pins $pin ""
    } elseif {[regexp {^\s*bus\s*\(} $line]} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction]} {
      dict set pins $pin $direction
    } elseif {$pin ne "" && [regexp {^\s*clock\s*:\s*true\s*;} $line]} {
      lappend clocks $pin
    }
  }
  return [list $library $cell $pins $clocks]
}

if {$argc != 4} {
  stop "usage: check_views.tcl VIEWS_DIR FINAL_DEF RTL_DIR OTHER_OUTLINE_PINS_CSV"
}
lassign $argv views def_path rtl_dir other_pins

# Every view present and not empty
set names [list lfib.gds lfib.v lfib.lef lfib_pins.csv]
foreach corner $corners {
  lappend names lfib_$corner.spef lfib_$corner.lib
}
foreach mode $modes {
  lappend names lfib_$mode.sdc
}
set present {}
foreach name $names {
  if {![file exists $views/$name]} {
    fault "$name is missing"
  } elseif {[file size $views/$name] == 0} {
    fault "$name is empty"
  } else {
    lappend present $name
  }
}
if {![file readable $def_path]} {
  stop "no final DEF $def_path"
}
lassign [read_def $def_path] units die def_pins
lassign $die die_west die_south die_east die_north
set def_signals [dict filter $def_pins script {name pin} {expr {[lindex $pin 1] ni {POWER GROUND}}}]
set def_supplies [dict filter $def_pins script {name pin} {expr {[lindex $pin 1] in {POWER GROUND}}}]

# GDS stream header and SPEF headers
if {"lfib.gds" in $present} {
  set file [open $views/lfib.gds rb]
  binary scan [read $file 4] H8 header
  close $file
  if {$header ne "00060002"} {
    fault "lfib.gds does not begin with a GDS header record"
  }
}
foreach corner $corners {
  if {"lfib_$corner.spef" in $present} {
    set file [open $views/lfib_$corner.spef]
    set head [read $file 2000]
    close $file
    if {![string match {\*SPEF*} $head] || ![regexp {\*DESIGN\s+"lfib"} $head]} {
      fault "lfib_$corner.spef is no SPEF of the design lfib"
    }
  }
}

# Netlist ports against the RTL's, and the DEF's pins against both
set rtl_ports [read_rtl $rtl_dir]
set port_bits [port_bits $rtl_ports]
if {"lfib.v" in $present} {
  compare port [read_netlist $views/lfib.v] "the netlist" $rtl_ports "the RTL"
}
set def_directions [dict map {name pin} $def_signals {string tolower [lindex $pin 0]}]
compare pin $def_directions "the DEF" $port_bits "the RTL"

# Abstract: outline, every pin's shapes, supplies, obstructions on M1 to M7 and nothing above
if {"lfib.lef" in $present} {
  lassign [read_lef $views/lfib.lef $units] size lef_pins obstructions
  if {$size ne [list [expr {$die_east - $die_west}] [expr {$die_north - $die_south}]]} {
    fault "the LEF's size $size differs from the DEF's die $die"
  }
  dict for {name pin} $def_pins {
    if {![dict exists $lef_pins $name]} {
      fault "pin $name of the DEF is not in the LEF"
      continue
    }
    lassign $pin direction use shapes
    lassign [dict get $lef_pins $name] lef_direction lef_use lef_shapes
    set shifted [lmap shape $shapes {
      lassign $shape layer x1 y1 x2 y2
      list $layer [expr {$x1 - $die_west}] [expr {$y1 - $die_south}] [expr {$x2 - $die_west}] [expr {$y2 - $die_south}]
    }]
    if {$lef_direction ne $direction || $lef_use ne $use || $lef_shapes ne [lsort $shifted]} {
      fault "LEF pin $name differs from the DEF: $lef_direction $lef_use [lrange $lef_shapes 0 1] against\
        $direction $use [lrange [lsort $shifted] 0 1]"
    }
  }
  foreach name [dict keys $lef_pins] {
    if {![dict exists $def_pins $name]} {
      fault "LEF pin $name is not in the DEF"
    }
  }
  foreach use {POWER GROUND} {
    if {![llength [dict keys [dict filter $lef_pins script {name pin} {expr {[lindex $pin 1] eq $use}}]]]} {
      fault "the LEF has no pin of use $use"
    }
  }
  set blocked [lsort -unique [lmap shape $obstructions {lindex $shape 0}]]
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $blocked} {
      fault "the LEF has no obstruction on $layer"
    }
  }
  foreach shape [concat $obstructions {*}[lmap pin [dict values $lef_pins] {lindex $pin 2}]] {
    if {[regexp {^M([0-9]+)$} [lindex $shape 0] -> level] && $level > 7 || [lindex $shape 0] eq "Pad"} {
      fault "the LEF has a shape on [lindex $shape 0], above M7"
      break
    }
  }
}

# Pin table against the DEF
proc table_rows {path} {
  set lines [lsearch -all -inline -not -exact [lines_of $path] ""]
  if {[lindex $lines 0] ne "name,edge,layer,x,y"} {
    stop "$path does not begin with the line name,edge,layer,x,y"
  }
  set rows {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    if {[llength $fields] != 5} {
      stop "a row of $path can't be read: $line"
    }
    dict set rows [lindex $fields 0] $line
  }
  return $rows
}

set table {}
if {"lfib_pins.csv" in $present} {
  set table [table_rows $views/lfib_pins.csv]
  set expected {}
  dict for {name pin} $def_signals {
    set shapes [lindex $pin 2]
    if {[llength $shapes] != 1} {
      fault "DEF pin $name has [llength $shapes] shapes, not one"
      continue
    }
    lassign [lindex $shapes 0] layer x1 y1 x2 y2
    set edges {}
    if {$x1 <= $die_west} { lappend edges west }
    if {$y1 <= $die_south} { lappend edges south }
    if {$x2 >= $die_east} { lappend edges east }
    if {$y2 >= $die_north} { lappend edges north }
    dict set expected $name [format "%s,%s,%s,%.3f,%.3f" $name [join $edges +] $layer \
      [expr {($x1 + $x2) / 2.0 / $units}] [expr {($y1 + $y2) / 2.0 / $units}]]
  }
  compare row $table "the pin table" $expected "the DEF"
}

# Timing models: the clocks of the constraints and every port, with its direction
set clock_ports {}
if {"lfib_func.sdc" in $present} {
  foreach line [lines_of $views/lfib_func.sdc] {
    if {[regexp {^create_clock\s.*\[get_ports\s+\{?([^\]\}\s]+)\}?\]} $line -> port]} {
      lappend clock_ports $port
    }
  }
  if {![llength $clock_ports]} {
    fault "lfib_func.sdc creates no clock on a port"
  }
}
foreach mode $modes {
  if {"lfib_$mode.sdc" in $present} {
    set text [join [lines_of $views/lfib_$mode.sdc] \n]
    foreach port $clock_ports {
      if {![regexp "(?n)^create_clock\\s.*\\\[get_ports \\\{?$port\\\}?\\\]" $text]} {
        fault "lfib_$mode.sdc creates no clock on $port"
      }
    }
    set held [regexp {(?n)^set_case_analysis 1 \[get_ports \{?scan_en\}?\]} $text]
    if {$held != ($mode eq "shift")} {
      fault "lfib_$mode.sdc [expr {$held ? {holds} : {does not hold}}] scan_en at 1"
    }
  }
}
foreach corner $corners {
  set name lfib_$corner.lib
  if {$name ni $present} {
    continue
  }
  lassign [read_liberty $views/$name] library cell pins clocks
  if {$library ne "lfib_$corner" || $cell ne "lfib"} {
    fault "$name holds cell $cell of library $library, not lfib of lfib_$corner"
  }
  foreach port $clock_ports {
    if {$port ni $clocks} {
      fault "$name has no clock pin $port"
    }
  }
  compare pin $pins $name $port_bits "the RTL"
}

# West and south rows against the other outline's table
if {![file exists $other_pins]} {
  puts "$check: no pin table of the other outline at $other_pins, so west and south rows are not compared"
} elseif {[llength $table]} {
  set other [table_rows $other_pins]
  foreach edge {west south} {
    set ours [dict filter $table script {name row} {expr {[lindex [split $row ,] 1] eq $edge}}]
    set theirs [dict filter $other script {name row} {expr {[lindex [split $row ,] 1] eq $edge}}]
    compare "$edge row" $ours "this outline's table" $theirs "the other outline's"
  }
  puts "$check: west and south rows compared with $other_pins"
}

foreach message [lrange $faults 0 19] {
  puts "$check: $message"
}
if {[llength $faults] > 20} {
  puts "$check: and [expr {[llength $faults] - 20}] more"
}
set count [llength $faults]
verdict $check [expr {!$count}] "$count fault[expr {$count == 1 ? {} : {s}}] over [llength $names] views,\
  [dict size $def_signals] signal pins, [dict size $def_supplies] supply pins and [dict size $rtl_ports] RTL ports"
