# A final netlist in which the result valid register of lane 0 loads an unknown value, so that reset
# leaves res_valid[0] unknown
# Usage: tclsh tests/cases/xstate/unknown_valid.tcl GOOD_NETLIST BAD_NETLIST

lassign $argv good_path bad_path
set file [open $good_path]
set netlist [read $file]
close $file

set name {\u_egress.res_valid[0]$_DFFE_PP_}
set start [string first " $name " $netlist]
if {$start < 0} {
  error "no instance $name"
}
set end [string first ";" $netlist $start]
if {![regexp -indices {\.D\(([^)]*)\)} [string range $netlist $start $end] -> net]} {
  error "instance $name has no D"
}
set netlist [string replace $netlist [expr {$start + [lindex $net 0]}] [expr {$start + [lindex $net 1]}] "1'bx"]

set file [open $bad_path w]
puts -nonewline $file $netlist
close $file
