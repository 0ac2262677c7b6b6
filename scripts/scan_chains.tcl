# Chain lengths and clocks for the scan shift testbench, from the stitch's chain record
# Usage: tclsh scripts/scan_chains.tcl CHAIN_RECORD HEADER

source scripts/verdict.tcl

proc fail {message} {
  verdict scan 0 $message
}

if {$argc != 2} {
  fail "usage: scan_chains.tcl CHAIN_RECORD HEADER"
}
lassign $argv record_path header_path

# Clock chains come first, then the pclk chain, as the stitch numbers them.
source flow/config.tcl
set clk_chains $scan(clk_chains)

if {![file readable $record_path]} {
  fail "no chain record $record_path"
}
set record [open $record_path]
set lengths {}
set line_number 0
while {[gets $record line] >= 0} {
  incr line_number
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^chain ([0-9]+) ([0-9]+) (.*)$} $line -> chain length cells]} {
    fail "line $line_number of $record_path can't be read"
  }
  if {$chain != [dict size $lengths]} {
    fail "chain $chain out of order on line $line_number"
  }
  if {[llength $cells] != $length} {
    fail "chain $chain gives $length cells but names [llength $cells]"
  }
  if {$length == 0} {
    fail "chain $chain is empty"
  }
  dict set lengths $chain $length
}
close $record

set chains [dict size $lengths]
if {$chains != $clk_chains + 1} {
  fail "$chains chains in $record_path, expected $clk_chains on clk and one on pclk"
}

set header [open $header_path w]
puts $header "// Written by scripts/scan_chains.tcl from $record_path"
puts $header "localparam int CHAINS = $chains;"
puts $header "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join [dict values $lengths] {, }]};"
set on_pclk [lmap chain [dict keys $lengths] {expr {$chain >= $clk_chains}}]
puts $header "localparam bit CHAIN_ON_PCLK \[CHAINS\] = '{[join $on_pclk {, }]};"
close $header
