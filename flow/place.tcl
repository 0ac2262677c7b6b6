# Placement: repair, legalization and the placed timing at the slow corner

source flow/setup.tcl
open_stage $build/scan_stitch.odb
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)

# Port buffers
# Each input port drives one buffer, so that what the port sees does not follow the logic behind it.
buffer_ports -inputs

# Repair and legalization
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

# Timing with ideal clocks, scan flip-flops, clock gates, derates and uncertainty
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 30 -sort_by_slack -fields {fanout cap slew} -digits 1 > $build/place_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/place_hold_paths.txt
report_worst_slack -max -digits 1 > $build/place_timing.txt
report_tns -digits 1 >> $build/place_timing.txt
report_worst_slack -min -digits 1 >> $build/place_timing.txt
report_design_area >> $build/place_timing.txt

# Cells and Vt share, taps and endcaps aside
set cells 0
set slvt 0
set area 0.0
set dbu [[ord::get_db_block] getDefUnits]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set summary [open $build/place_timing.txt a]
puts $summary [format "standard cells %d, area %.1f um2, SLVT %d (%.1f%%)" $cells $area $slvt [expr {100.0 * $slvt / $cells}]]
close $summary

# Worst ends, one line each: slack, logic levels, start and end; then the same ends grouped by the
# registers' names without their indices, worst first.
set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1]
set worst [open $build/place_worst.txt w]
set groups {}
foreach end [lsort -real -index 0 [lmap end $ends {list [$end slack] $end}]] {
  lassign $end slack path_end
  set levels [expr {([llength [[$path_end path] pins]] - 2) / 2}]
  set from [get_full_name [$path_end startpoint]]
  set to [get_full_name [$path_end endpoint]]
  puts $worst [format "%8.1f %3d %s -> %s" [expr {$slack * 1e12}] $levels $from $to]
  set group [regsub -all {\[[0-9]+\]|\$_[A-Z_]+} "$from -> $to" {}]
  if {![dict exists $groups $group]} {
    dict set groups $group [list [expr {$slack * 1e12}] $levels 0]
  }
  dict set groups $group [lreplace [dict get $groups $group] 2 2 [expr {[lindex [dict get $groups $group] 2] + 1}]]
}
puts $worst "\nGroups: worst slack, its levels, ends among these, start and end"
dict for {group figures} $groups {
  puts $worst [format "%8.1f %3d %4d %s" {*}$figures $group]
}
close $worst

write_db $build/place.odb
write_def $build/place.def

# Routability: a trial global route after the database is saved; every overflowing gcell edge is a marker
# in the congestion report.
file delete $build/place_congestion.rpt
global_route -allow_congestion -congestion_report_file $build/place_congestion.rpt
set markers 0
if {[file exists $build/place_congestion.rpt]} {
  set report [open $build/place_congestion.rpt]
  set markers [llength [regexp -all -inline {violation type} [read $report]]]
  close $report
}
set summary [open $build/place_timing.txt a]
puts $summary "global route overflow markers $markers"
close $summary
