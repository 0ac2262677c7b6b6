# Refit pin rules between the base and the narrow outline's DEFs
# Usage: tclsh scripts/refit_pins.tcl BASE_DEF NARROW_DEF

set check refit

source scripts/verdict.tcl

proc fail {message} {
  verdict refit 0 $message
}

# Pin rectangle after the pin's orientation, relative to its place
proc orient {orientation x y} {
  switch $orientation {
    N { return [list $x $y] }
    S { return [list [expr {-$x}] [expr {-$y}]] }
    W { return [list [expr {-$y}] $x] }
    E { return [list $y [expr {-$x}]] }
    FN { return [list [expr {-$x}] $y] }
    FS { return [list $x [expr {-$y}]] }
    FW { return [list $y $x] }
    FE { return [list [expr {-$y}] [expr {-$x}]] }
  }
  fail "pin orientation $orientation is not a DEF orientation"
}

# Signal pins of a DEF: name -> {side layer west south east north}, in DEF units
proc read_pins {path} {
  if {![file readable $path]} {
    fail "no DEF $path"
  }
  set file [open $path]
  set text [read $file]
  close $file

  if {![regexp {\nDIEAREA\s+([^;]*);} $text -> die_text]} {
    fail "$path has no DIEAREA"
  }
  set die_points [regexp -all -inline {\-?[0-9]+} $die_text]
  if {[llength $die_points] != 4} {
    fail "the die of $path is not a rectangle given by two corners"
  }
  lassign $die_points die_west die_south die_east die_north

  set start [string first "\nPINS " $text]
  set end [string first "\nEND PINS" $text]
  if {$start < 0 || $end < $start} {
    fail "$path has no PINS section"
  }
  set statements [split [string range $text [string first ";" $text $start]+1 $end] ";"]

  set pins {}
  foreach statement $statements {
    set words [regexp -all -inline {\S+} $statement]
    if {![llength $words]} {
      continue
    }
    if {[lindex $words 0] ne "-"} {
      fail "a PINS statement of $path can't be read: [string range $statement 0 80]"
    }
    set name [lindex $words 1]
    set use SIGNAL
    set shapes {}
    set places {}
    set layer ""
    for {set index 2} {$index < [llength $words]} {incr index} {
      set word [lindex $words $index]
      switch $word {
        USE {
          set use [lindex $words [incr index]]
        }
        LAYER {
          set layer [lindex $words [incr index]]
          # Optional MASK and spacing words stand before the rectangle.
          while {[lindex $words $index+1] ne "("} {
            incr index
          }
          set corners [lmap position {2 3 6 7} {lindex $words $index+$position}]
          lappend shapes [list $layer {*}$corners]
          incr index 8
        }
        PLACED - FIXED - COVER {
          lassign [lmap position {2 3 5} {lindex $words $index+$position}] x y orientation
          lappend places [list $x $y $orientation]
          incr index 5
        }
      }
    }
    if {$use in {POWER GROUND}} {
      continue
    }
    if {[llength $shapes] != 1 || [llength $places] != 1} {
      fail "pin $name of $path has [llength $shapes] shapes and [llength $places] places, not one of each"
    }
    lassign [lindex $shapes 0] layer x1 y1 x2 y2
    lassign [lindex $places 0] x y orientation
    if {![string is integer -strict $x1] || ![string is integer -strict $y2] || ![string is integer -strict $x]} {
      fail "pin $name of $path can't be read"
    }
    lassign [orient $orientation $x1 $y1] ax ay
    lassign [orient $orientation $x2 $y2] bx by
    set west [expr {$x + min($ax, $bx)}]
    set east [expr {$x + max($ax, $bx)}]
    set south [expr {$y + min($ay, $by)}]
    set north [expr {$y + max($ay, $by)}]

    set sides {}
    if {$west <= $die_west} { lappend sides west }
    if {$east >= $die_east} { lappend sides east }
    if {$south <= $die_south} { lappend sides south }
    if {$north >= $die_north} { lappend sides north }
    if {$west < $die_west || $east > $die_east || $south < $die_south || $north > $die_north} {
      lappend ::faults "pin $name of $path reaches outside the die"
    }
    if {[llength $sides] != 1} {
      lappend ::faults "pin $name of $path touches [expr {[llength $sides] ? [join $sides { and }] : {no edge}}] of the die"
      set sides unknown
    }
    dict set pins $name [list [lindex $sides 0] $layer $west $south $east $north]
  }
  if {![dict size $pins]} {
    fail "$path has no signal pins"
  }
  return [list $pins [list $die_west $die_south $die_east $die_north]]
}

proc on_side {pins side} {
  return [dict filter $pins script {name pin} {expr {[lindex $pin 0] eq $side}}]
}

# East pins from south to north
proc east_order {pins} {
  set east [on_side $pins east]
  return [lmap entry [lsort -integer -index 1 [lmap {name pin} $east {list $name [lindex $pin 3]}]] {lindex $entry 0}]
}

if {$argc != 2} {
  fail "usage: refit_pins.tcl BASE_DEF NARROW_DEF"
}
lassign $argv base_path narrow_path
set faults {}
lassign [read_pins $base_path] base_pins base_die
lassign [read_pins $narrow_path] narrow_pins narrow_die
set narrow_east [lindex $narrow_die 2]

# West and south pins keep their exact rectangles and layers.
foreach side {west south} {
  set base_side [on_side $base_pins $side]
  set narrow_side [on_side $narrow_pins $side]
  foreach name [lsort -dictionary [dict keys $base_side]] {
    if {![dict exists $narrow_side $name]} {
      lappend faults "$side pin $name is not on the narrow outline's $side edge"
    } elseif {[dict get $base_side $name] ne [dict get $narrow_side $name]} {
      lappend faults "$side pin $name moved: [lrange [dict get $base_side $name] 1 end] in the base,\
        [lrange [dict get $narrow_side $name] 1 end] in the narrow outline"
    }
  }
  foreach name [lsort -dictionary [dict keys $narrow_side]] {
    if {![dict exists $base_side $name]} {
      lappend faults "$side pin $name of the narrow outline is not on the base's $side edge"
    }
  }
}

# East pins keep their order along the edge.
set base_east [east_order $base_pins]
set narrow_east_order [east_order $narrow_pins]
if {$base_east ne $narrow_east_order} {
  foreach base_name $base_east narrow_name $narrow_east_order {
    if {$base_name ne $narrow_name} {
      lappend faults "east pins leave the base's order: $base_name in the base where the narrow outline has $narrow_name"
      break
    }
  }
}

# No signal pin on the north edge
foreach {outline pins} [list base $base_pins narrow $narrow_pins] {
  foreach name [lsort -dictionary [dict keys [on_side $pins north]]] {
    lappend faults "signal pin $name is on the $outline outline's north edge"
  }
}

# South pins lie west of the narrow outline's east edge.
foreach {outline pins} [list base $base_pins narrow $narrow_pins] {
  foreach {name pin} [on_side $pins south] {
    if {[lindex $pin 4] >= $narrow_east} {
      lappend faults "south pin $name of the $outline outline reaches the narrow outline's east edge"
    }
  }
}

set counts [lmap side {west south east} {string cat [dict size [on_side $base_pins $side]] " " $side}]
puts "$check: base pins [join $counts {, }]; die east edge [lindex $base_die 2] in the base,\
  $narrow_east in the narrow outline (DEF units)"
foreach fault [lrange $faults 0 19] {
  puts "$check: $fault"
}
if {[llength $faults] > 20} {
  puts "$check: and [expr {[llength $faults] - 20}] more"
}
verdict $check [expr {![llength $faults]}] "[llength $faults] pin faults over [dict size $base_pins] signal pins"
