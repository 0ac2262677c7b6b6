# A stitched netlist in which chain 3 skips its first cell: the second cell's SI takes scan_in[3]
# Usage: tclsh tests/cases/scan/skip_cell.tcl GOOD_NETLIST CHAIN_RECORD BAD_NETLIST

lassign $argv good_path record_path bad_path
set record [open $record_path]
while {[gets $record line] >= 0} {
  if {[lindex $line 0] eq "chain" && [lindex $line 1] == 3} {
    lassign [lrange $line 3 4] first second
  }
}
close $record

set file [open $good_path]
set netlist [read $file]
close $file

# Instance statements name cells as escaped Verilog identifiers.
proc scan_input {netlist name} {
  set start [string first " \\[string map {\\ {}} $name] " $netlist]
  if {$start < 0} {
    error "no instance $name"
  }
  set end [string first ";" $netlist $start]
  if {![regexp -indices {\.SI\(([^)]*)\)} [string range $netlist $start $end] -> net]} {
    error "instance $name has no SI"
  }
  return [list [expr {$start + [lindex $net 0]}] [expr {$start + [lindex $net 1]}]]
}

lassign [scan_input $netlist $first] from to
set chain_input [string range $netlist $from $to]
lassign [scan_input $netlist $second] from to
set netlist [string replace $netlist $from $to $chain_input]

set file [open $bad_path w]
puts -nonewline $file $netlist
close $file
