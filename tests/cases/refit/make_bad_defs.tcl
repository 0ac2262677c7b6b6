# Bad narrow outlines made from a good DEF, one pin rule broken in each
# Usage: tclsh tests/cases/refit/make_bad_defs.tcl GOOD_DEF OUT_DIR

lassign $argv good_path out_dir
set file [open $good_path]
set good [read $file]
close $file
file mkdir $out_dir

proc pin_statement {text name} {
  set start [string first "\n    - $name + NET" $text]
  if {$start < 0} {
    error "no pin $name"
  }
  return [list $start [string first ";" $text $start]]
}

# Rewrites one pin's place; body gets x, y and the orientation and returns the new three.
proc move_pin {text name body} {
  lassign [pin_statement $text $name] start end
  set statement [string range $text $start $end]
  if {![regexp {(PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) (\S+)} $statement -> kind x y orientation]} {
    error "pin $name has no place"
  }
  lassign [apply [list {x y orientation} $body] $x $y $orientation] x y orientation
  regsub {(PLACED|FIXED) \( -?[0-9]+ -?[0-9]+ \) \S+} $statement "$kind ( $x $y ) $orientation" statement
  return [string replace $text $start $end $statement]
}

proc write_case {out_dir name text} {
  set file [open $out_dir/$name.def w]
  puts -nonewline $file $text
  close $file
}

regexp {\nDIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \) ;} $good -> die_east die_north

# A west pin one M4 track off
write_case $out_dir west_moved [move_pin $good {prs_lse[0]} {list $x [expr {$y + 48}] $orientation}]

# A south pin on another layer
lassign [pin_statement $good apb_psel] start end
set statement [string range $good $start $end]
regsub {LAYER M(5|7) } $statement {LAYER M3 } statement
write_case $out_dir south_layer [string replace $good $start $end $statement]

# Two east pins on M4 swapped along the edge
regexp {FIXED \( ([0-9]+) ([0-9]+) \)} [string range $good {*}[pin_statement $good res_ready]] -> ready_x ready_y
regexp {FIXED \( ([0-9]+) ([0-9]+) \)} [string range $good {*}[pin_statement $good {res_slot[0]}]] -> slot_x slot_y
set swapped [move_pin $good res_ready "list $slot_x $slot_y \$orientation"]
set swapped [move_pin $swapped {res_slot[0]} "list $ready_x $ready_y \$orientation"]
write_case $out_dir east_order $swapped

# A scan pin on the north edge
write_case $out_dir north_pin [move_pin $good {scan_out[7]} "list \$x [expr {$die_north - 42}] \$orientation"]

# An outline cut so far that the last south pin sits on its east edge; east pins follow the edge.
regexp {FIXED \( ([0-9]+) [0-9]+ \)} [string range $good {*}[pin_statement $good {scan_out[7]}]] -> last_south
set cut [expr {$die_east - $last_south}]
set narrow [string map [list "DIEAREA ( 0 0 ) ( $die_east $die_north )" "DIEAREA ( 0 0 ) ( $last_south $die_north )"] $good]
foreach name [regexp -all -inline {\n    - (res_\S+) \+ NET} $narrow] {
  if {[string match res_* $name]} {
    set narrow [move_pin $narrow $name "list \[expr {\$x - $cut}\] \$y \$orientation"]
  }
}
write_case $out_dir south_outside $narrow
