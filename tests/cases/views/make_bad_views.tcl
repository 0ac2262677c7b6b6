# Bad hand-off views made from good ones, one fault planted in each case folder
# Usage: tclsh tests/cases/views/make_bad_views.tcl VIEWS_DIR OUT_DIR
# Views that a case leaves alone are links to the good ones.

lassign $argv good_dir out_dir
set good_dir [file normalize $good_dir]

proc read_view {name} {
  set file [open $::good_dir/$name]
  set text [read $file]
  close $file
  return $text
}

# A case folder of links, with the named view written anew
proc write_case {case name text} {
  set folder $::out_dir/$case
  file mkdir $folder
  foreach view [glob -directory $::good_dir -tails lfib*] {
    if {$view ne $name} {
      file link -symbolic $folder/$view $::good_dir/$view
    }
  }
  set file [open $folder/$name w]
  puts -nonewline $file $text
  close $file
}

proc replace_once {text pattern replacement what} {
  if {![regsub $pattern $text $replacement text]} {
    error "the good views have no $what"
  }
  return $text
}

# Abstract pin 48 nm off its place
set lef [read_view lfib.lef]
set start [string first "PIN prs_lse\[0\]\n" $lef]
set end [string first "END prs_lse\[0\]" $lef $start]
if {$start < 0 || $end < 0} {
  error "the good views have no LEF pin prs_lse\[0\]"
}
set pin [string range $lef $start $end]
if {![regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $pin -> x1 y1 x2 y2]} {
  error "LEF pin prs_lse\[0\] has no rectangle"
}
set moved [format "RECT  %s %.3f %s %.3f ;" $x1 [expr {$y1 + 0.048}] $x2 [expr {$y2 + 0.048}]]
write_case lef_pin_moved lfib.lef [string replace $lef $start $end [replace_once $pin {RECT\s+[^;]*;} $moved "rectangle"]]

# Fast timing model without the res_ready pin
set liberty [read_view lfib_FF.lib]
set start [string first "pin(\"res_ready\")" $liberty]
if {$start < 0} {
  error "the good views have no pin res_ready in lfib_FF.lib"
}
set depth 0
for {set end [string first "\{" $liberty $start]} {$end < [string length $liberty]} {incr end} {
  switch -- [string index $liberty $end] {
    "\{" { incr depth }
    "\}" { if {[incr depth -1] == 0} break }
  }
}
write_case liberty_port_missing lfib_FF.lib [string replace $liberty $start $end ""]

# Pin table row of apb_psel one track east
set table [read_view lfib_pins.csv]
if {![regexp -line {^apb_psel,([^,]+),([^,]+),([^,]+),([^,]+)$} $table row edge layer x y]} {
  error "the good views have no pin table row apb_psel"
}
write_case table_row_moved lfib_pins.csv \
  [string map [list $row [format "apb_psel,%s,%s,%.3f,%s" $edge $layer [expr {$x + 0.48}] $y]] $table]

# Typical parasitics empty
write_case spef_empty lfib_TT.spef ""

# Netlist without the scan enable port
set netlist [read_view lfib.v]
write_case netlist_port_missing lfib.v [replace_once $netlist {\n\s*input scan_en;} "" "netlist port scan_en"]

# The other outline's table with prs_valid[1] a track north
if {![regexp -line {^prs_valid\[1\],([^,]+),([^,]+),([^,]+),([^,]+)$} $table row edge layer x y]} {
  error "the good views have no pin table row prs_valid\[1\]"
}
write_case other_west_moved lfib_pins.csv $table
set file [open $out_dir/other_west_moved/other_pins.csv w]
puts -nonewline $file [string map [list $row [format "prs_valid\[1\],%s,%s,%s,%.3f" $edge $layer $x [expr {$y + 0.144}]]] $table]
close $file
